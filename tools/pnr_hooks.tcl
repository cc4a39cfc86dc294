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
