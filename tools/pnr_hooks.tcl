switch $hook_stage {
  global_place {
    set_opt_config -close_reachable 1
  }
  detail_place {
    # the clock is still out of reach of the netlist, so repair keeps closing every end it can
    set_opt_config -close_reachable 1 -effort high
  }
  routed_timing {
    # Gate inputs that carry one signal are timed one by one, as sign-off's timer does. Under the mbist
    # constraints the default of 1 took up to 160 ps of setup and 25 ps of hold slack off the lane
    # multipliers, where sign-off read func and mbist alike.
    set_joint_inputs 0
  }
}
