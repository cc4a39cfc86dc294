# laypnr's own options behind the flow's settings

# clock tree slew aim as a share of the libraries' pace, empty for the tree builder's default
proc tool_clock_tree_options {slew_ratio} {
  if {$slew_ratio == ""} {
    return {}
  }
  return [list -load_ratio $slew_ratio]
}

# setup repair that gives slack beyond its margin back as area and power
proc tool_spend_slack {on} {
  set_opt_config -spend_slack $on
}

# nets held to a range of routing layers (M2-M4) by the global and detailed routers and the
# repairs; the range is kept in the database
proc tool_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# setup repair that, with the clock missed, still closes the ends within reach
proc tool_close_reachable {on} {
  set_opt_config -close_reachable $on
}

# nets of tool_net_layers whose wires leave their range
proc tool_net_layer_misses {} {
  sta::redirect_string_begin
  report_net_routing -violators
  set text [sta::redirect_string_end]
  if {![regexp {(\d+) of (\d+) nets miss} $text -> misses]} {
    error "no net layer report: $text"
  }
  return $misses
}
