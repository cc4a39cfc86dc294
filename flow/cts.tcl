source [file dirname [info script]]/setup.tcl

load_stage 6_place $repair_corners
estimate_parasitics -placement
set block [ord::get_db_block]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# srams off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net and hung on the register tree after it.
set srams [insts_of_masters $sram_masters]
set sram_nets [dict create]
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  dict set sram_nets [$sram getName] [$pin getNet]
  $pin disconnect
}

# clock tree
clock_tree_synthesis -max_skew $cts_max_skew
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_arrivals $repair_corners

proc free_tree_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend found $iterm
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc hang_sram_tree {root tap} {
  global srams sram_clock_pin lead_scene
  set input [$root findITerm A]
  if {[$input getNet] != "NULL"} {
    $input disconnect
  }
  $input connect [$tap getNet]
  estimate_parasitics -placement
  set arrivals {}
  foreach sram $srams {
    lappend arrivals [clock_arrival "[$sram getName]/$sram_clock_pin" $lead_scene]
  }
  return [mean $arrivals]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $inst setPlacementStatus PLACED
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# srams on the register tree
# The SRAM inputs need 50 ps of hold at every corner, and their bank registers launch them,
# so the SRAMs are clocked ahead of their banks. The lead is spent inside the skew limit
# across the hierarchy: it is set at the slow corner, where the tree is slowest, and the
# fast corner's lead follows from it. A generated tree of several levels took 140 ps, so the
# SRAMs get a shallow tree of their own: one buffer for the SRAMs that face each logic
# channel and a root buffer between them. The root hangs on the register tree at its
# earliest tap.
set lead_scene SS
if {[llength $srams] > 0} {
  # one group for each channel, split where the pins' x coordinates leave a gap
  set pins {}
  foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    lappend pins [list {*}[centre $pin] $pin]
  }
  set pins [lsort -integer -index 0 $pins]
  set groups {}
  set group [list [lindex $pins 0]]
  foreach point [lrange $pins 1 end] {
    if {[lindex $point 0] - [lindex $group end 0] > [dbu $sram_clock_group_gap]} {
      lappend groups $group
      set group {}
    }
    lappend group $point
  }
  lappend groups $group

  set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root] sram_clock_root]
  set root_net [odb::dbNet_create $block sram_clock]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set leaf_points {}
  set sram_clock_cells {}
  set index 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_leaf] sram_clock_leaf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend leaf_points [place_at $leaf $group]
    lappend sram_clock_cells $leaf
    incr index
  }
  # The leaves' centre falls on an SRAM, and the legalizer takes the root to the nearest
  # free row, in one of the channels. The lead is measured after that.
  place_at $root $leaf_points
  lappend sram_clock_cells $root

  # tap and root
  # The SRAM tree hangs on the register tree's earliest tap, since the next level of the
  # tree comes some 60 ps later at the slow corner. The root then takes the strength that
  # leads by most without passing the limit.
  set tree_root [dict get $sram_nets [[lindex $srams 0] getName]]
  set loads {}
  foreach iterm [free_tree_loads $tree_root] {
    lappend loads [list [clock_arrival [iterm_name $iterm] $lead_scene] $iterm]
  }
  set tap [lindex [lsort -real -index 0 $loads] 0 1]
  hang_sram_tree $root $tap
  set tries {}
  foreach name $sram_clock_roots {
    $root swapMaster [[ord::get_db] findMaster $name]
    detailed_placement
    estimate_parasitics -placement
    set lead [sram_lead $srams $lead_scene]
    puts [format "sram_clock root %s lead %.1f" $name $lead]
    if {$lead <= $sram_clock_lead} {
      lappend tries [list $lead $name]
    }
  }
  if {[llength $tries] == 0} {
    error "every SRAM clock root leads by more than $sram_clock_lead ps"
  }
  $root swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $tries] end 1]]
  detailed_placement
  estimate_parasitics -placement

  set report {}
  foreach scene {SS FF} {
    set banks [mean [lmap sram $srams {bank_arrival $sram $scene}]]
    set clocked [mean [lmap sram $srams {clock_arrival "[$sram getName]/$sram_clock_pin" $scene}]]
    lappend report [format "%s banks %.1f srams %.1f lead %.1f" $scene $banks $clocked [expr {$banks - $clocked}]]
  }
  set sram_report "sram_clock root [[$root getMaster] getName] tap [iterm_name $tap] groups [llength $groups] [join $report { }]"
  puts $sram_report
  foreach cell $sram_clock_cells {
    $cell setDoNotTouch 1
  }

  # delay cells at the SRAM inputs
  # What the lead leaves of the SRAM inputs' hold at the fast corner is covered by one delay
  # cell at each input that needs it, the smallest that covers its remainder, placed at
  # the SRAM's pin. The repair that follows takes what the estimate misses.
  set short {}
  foreach sram $srams {
    foreach pin [get_pins -quiet "[$sram getName]/*" -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack != "INF" && $slack < $sram_delay_hold} {
        lappend short $pin
      }
    }
  }
  set index 0
  set delay_cells {}
  foreach pin $short {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_delay_cells 0]] sram_delay$index]
    set out [odb::dbNet_create $block sram_delay_net$index]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $iterm connect $out
    $cell setLocation {*}[centre $iterm]
    $cell setPlacementStatus PLACED
    lappend delay_cells $cell
    incr index
  }
  size_sram_delays $delay_cells placement
  set delay_report "sram_delay [sram_delay_report] misses [lead_misses $srams]"
  puts $delay_report
}

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement

# constraints against the tree
read_sdc $::env(SDC)
apply_timing_setup
estimate_parasitics -placement
set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
repair_design
estimate_parasitics -placement

# repair
# Setup is repaired in mission mode, with scan_en held low. Hold is repaired with scan_en
# free, so that the shift paths into the scan inputs get their hold too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
if {[llength $boundary] > 0} {
  unset_dont_touch $boundary
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_utilization
if {[llength $srams] > 0} {
  puts $sram_report
  puts $delay_report
}
puts $scan_report
report_stage_timing 7_cts $repair_corners
save_stage 7_cts
