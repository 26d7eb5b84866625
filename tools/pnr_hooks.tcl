switch $hook_stage {
  global_place {
    set_opt_config -close_reachable 1
  }
  detail_place {
    # the clock is still out of reach of the netlist, so repair keeps closing every end it can
    set_opt_config -close_reachable 1 -effort high
  }
  eco_routed {
    # The repairs of the ECO stage stop on estimated wires and without SLVT. Rounds on extracted
    # parasitics, each routed and extracted again and undone if it gains too little, take the last
    # ends; SLVT is free again here since the stage left it under the budget, and the flow's own
    # check holds the share afterwards.
    unset_dont_use {*_ASAP7_75t_SL}
    repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
      -setup_margin 0 -hold_margin $::hold_margin -all_gains
  }
  routed_timing {
    # Gate inputs that carry one signal are timed one by one, as sign-off's timer does. Under the mbist
    # constraints the default of 1 took up to 160 ps of setup and 25 ps of hold slack off the lane
    # multipliers, where sign-off read func and mbist alike.
    set_joint_inputs 0
  }
}
