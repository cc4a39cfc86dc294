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
clock_tree_synthesis -max_skew $cts_max_skew {*}[tool_clock_tree_options $cts_slew_ratio]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_arrivals $repair_corners

proc register_clock_mean {scene} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend times [clock_arrival [get_full_name $pin] $scene]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# insertion delay of the scheduler
# The top's tree is balanced to the partitions' views, and the final scheduler takes the
# base's place under the base top, so both revisions' trees must arrive alike. The tree
# builder's result moved by up to 40 ps between placements of one netlist, so the tree is
# delayed at the root by buffers until its registers' mean arrival at SS reaches a set
# target.
if {[info exists clock_latency_target]} {
  set root_bterm [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]
  set source_net [$root_bterm getNet]
  set mean [register_clock_mean SS]
  set chain {}
  while {[llength $chain] < $latency_buffer_limit && $mean < $clock_latency_target - $latency_tolerance} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $latency_buffers 0]] clock_latency[llength $chain]]
    set net [odb::dbNet_create $block clock_latency_net[llength $chain]]
    $net setSigType CLOCK
    foreach iterm [$source_net getITerms] {
      if {[[$iterm getMTerm] getIoType] == "INPUT"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    set box [$root_bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set previous $mean
    set mean [register_clock_mean SS]
    lappend chain $buffer
    set source_net $net
    puts [format "clock_latency buffers %d mean %.1f target %.1f" [llength $chain] $mean $clock_latency_target]
  }

  # the last buffer's strength sets the remainder
  if {[llength $chain] > 0 && $mean > $clock_latency_target + $latency_tolerance} {
    set last [lindex $chain end]
    set tries {}
    foreach master $latency_buffers {
      $last swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set mean [register_clock_mean SS]
      puts [format "clock_latency last %s mean %.1f" $master $mean]
      lappend tries [list [expr {abs($mean - $clock_latency_target)}] $master]
    }
    lappend tries [list [expr {abs($previous - $clock_latency_target)}] none]
    set best [lindex [lsort -real -index 0 $tries] 0 1]
    if {$best == "none"} {
      # without the last buffer
      set chain [lrange $chain 0 end-1]
      set input_net [[$last findITerm A] getNet]
      set out_net [[$last findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] != $last} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $out_net
    } else {
      $last swapMaster [[ord::get_db] findMaster $best]
    }
    detailed_placement
    estimate_parasitics -placement
    set mean [register_clock_mean SS]
  }
  foreach buffer $chain {
    $buffer setDoNotTouch 1
  }
  if {abs($mean - $clock_latency_target) > $latency_tolerance} {
    error [format "the tree's mean arrival %.1f ps misses its target %.1f ps" $mean $clock_latency_target]
  }
  puts [format "clock_latency target %.1f mean %.1f buffers %d" $clock_latency_target $mean [llength $chain]]
}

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
repair_setup_after_tree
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
