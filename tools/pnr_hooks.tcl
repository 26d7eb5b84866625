switch $hook_stage {
  global_place {
    set_opt_config -close_reachable 1
  }
  detail_place {
    # the clock is still out of reach of the netlist, so repair keeps closing every end it can
    set_opt_config -close_reachable 1 -effort high
  }
}
