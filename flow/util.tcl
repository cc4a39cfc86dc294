proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc insts_of_masters {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[lsearch -exact $::fill_cells [$master getName]] >= 0} {
      set fill [expr {$fill + $area}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] == "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set used [expr {$cells + $taps + $macros}]
  puts [format "core_area_um2 %.1f" $core_area]
  puts [format "cell_area_um2 %.1f" $cells]
  puts [format "tap_area_um2 %.1f" $taps]
  puts [format "macro_area_um2 %.1f" $macros]
  puts [format "fill_area_um2 %.1f" $fill]
  puts [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: [lrange $missing 0 20]"
  }
}

# The midpoint of the early and late arrival of a clock's rising edge at a pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc scene_worst_slack {scene side} {
  with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format slack_only}
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\S+\s+([-0-9.]+)$} $text] {
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Spread of the registers' clock arrival for each clock and corner. Macros and clock gates
# are left out, as in the port budgets.
proc report_clock_arrivals {scenes} {
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {![[$inst getMaster] isBlock]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    foreach scene $scenes {
      set times {}
      foreach pin $pins {
        lappend times [clock_arrival $pin $scene]
      }
      set times [lsort -real $times]
      puts [format "clock_arrival %s %s registers %d min %.1f mean %.1f max %.1f spread %.1f" \
        [get_name $clock] $scene [llength $times] [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
}

# Slack by corner on the terminal, and the paths behind it in the stage's report. Setup is
# given with scan_en free, as the layout constraints time it, and held low as in mission mode.
proc report_stage_timing {stage scenes} {
  set report $::out_dir/${stage}_timing.rpt
  foreach scene $scenes {
    puts [format "slack %s setup %s hold %s" $scene [scene_worst_slack $scene max] [scene_worst_slack $scene min]]
  }
  report_tns -digits 3
  set_case_analysis 0 [get_ports scan_en]
  foreach scene $scenes {
    puts [format "slack %s setup %s scan_en low" $scene [scene_worst_slack $scene max]]
  }
  report_tns -digits 3
  unset_case_analysis [get_ports scan_en]
  report_clock_arrivals $scenes
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets that join a partition's output straight to a port. A buffer on them would stand away
# from both pins. Inputs are left to repair, which puts the delay cells of the scheduler's
# request inputs into the channel between the west edge and the scheduler.
proc boundary_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getIoType] != "OUTPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [lsearch -exact $::block_levels [$master getName]] >= 0} {
        lappend nets [get_nets [$net getName]]
        break
      }
    }
  }
  return $nets
}

# Endpoints that the lead decides, the SRAM inputs and the read registers behind them,
# with less hold slack than the repair margin at either corner.
proc lead_misses {srams} {
  global hold_margin
  set misses 0
  foreach sram $srams {
    set bank [join [lrange [split [$sram getName] .] 0 end-2] .]
    set pins [get_pins -quiet "[$sram getName]/*" -filter "direction == input"]
    lappend pins {*}[get_pins -quiet "$bank.read_data*/D"]
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack != "INF" && $slack < $hold_margin} {
        incr misses
      }
    }
  }
  return $misses
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc bank_arrival {sram scene} {
  set bank [join [lrange [split [$sram getName] .] 0 end-2] .]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string first "$bank." [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend arrivals [clock_arrival "[$inst getName]/CLK" $scene]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no bank registers found for [$sram getName]"
  }
  return [mean $arrivals]
}

proc sram_lead {srams scene} {
  global sram_clock_pin
  set banks [mean [lmap sram $srams {bank_arrival $sram $scene}]]
  set clocked [mean [lmap sram $srams {clock_arrival "[$sram getName]/$sram_clock_pin" $scene}]]
  return [expr {$banks - $clocked}]
}

# Each delay cell at an SRAM input takes the smallest strength that leaves the input's
# hold slack above its target, in rounds from the smallest up.
proc size_sram_delays {cells parasitics} {
  global hold_delay_cells sram_delay_hold
  foreach cell $cells {
    $cell swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells 0]]
  }
  foreach master [lrange $hold_delay_cells 1 end] {
    detailed_placement
    estimate_parasitics -$parasitics
    set swapped 0
    foreach cell $cells {
      set slack [get_property [get_pins "[$cell getName]/Y"] slack_min]
      if {$slack != "INF" && $slack < $sram_delay_hold} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -$parasitics
}

proc sram_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sram_delay\d+$} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc sram_delay_report {} {
  set masters [dict create]
  set cells [sram_delay_cells]
  foreach cell $cells {
    dict incr masters [[$cell getMaster] getName]
  }
  return "cells [llength $cells] [dict map {master count} $masters {set count}]"
}

# Setup repair after the clock tree. With setup_vt_first, a first pass only swaps cells to
# faster threshold voltages in their own footprints, so that sizing up is left to the ends
# that this does not mend. With setup_spend_slack, the repair gives slack beyond its margin
# back as area and power. With setup_close_reachable, a repair whose worst end cannot be
# mended still closes the other ends that it can.
proc repair_setup_after_tree {} {
  global setup_margin setup_vt_first setup_spend_slack setup_close_reachable
  if {$setup_spend_slack} {
    tool_spend_slack 1
  }
  if {$setup_close_reachable} {
    tool_close_reachable 1
  }
  if {$setup_vt_first} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  }
  repair_timing -setup -setup_margin $setup_margin
  if {$setup_close_reachable} {
    tool_close_reachable 0
  }
  if {$setup_spend_slack} {
    tool_spend_slack 0
  }
}
