source [file dirname [file normalize [info script]]]/flat_design.tcl
set mode $::env(MODE)

# constraints
# Propagated clocks and the registers' mean arrival count only once every level has its tree.
lassign [clock_tree_state $::env(CLOCK_TREE_FANOUT)] tree_built untreed widest widest_count
set ::clock_tree_built $tree_built
read_sdc $root/constraints/ukiah_ls/$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
result mode $mode
result clocks [expr {$tree_built ? "propagated" : "ideal"}]

# The top's constraints know no SRAM, so the quadrants' derate of its typical view is
# applied here as in the quadrant's own constraints.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# Output pins on no net, such as the spare cells', and on a net without loads, such as the
# logic that a metal-only change leaves behind, have nothing to annotate.
proc open_outputs {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[lsearch -exact {"" NULL} $net] >= 0} {
        incr count
      } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr count
      }
    }
  }
  return $count
}

# annotation
with_output_to_variable annotation {report_parasitic_annotation}
if {$parasitics != "none"} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation not reported"
  }
  result unannotated_drivers $unannotated

  # input ports that drive nothing get no net from extraction, so they are counted apart
  set unloaded 0
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net == "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr unloaded
    }
  }
  result unloaded_inputs $unloaded
  result open_outputs [open_outputs]
}

# slack
set report [open $::env(REPORT) w]
puts $report "mode $mode, corner $corner, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]\n"
puts $report $annotation
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 2]
  with_output_to_variable total [list report_tns -$side -digits 2]
  if {![regexp {worst slack \S+ (\S+)} $worst -> wns] || ![regexp {tns \S+ (\S+)} $total -> tns]} {
    error "no $check slack reported: $worst $total"
  }
  result ${check}_wns_ps $wns
  result ${check}_tns_ps $tns
  result ${check}_violations [sta::endpoint_violation_count $side]
  with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1]
  puts $report "$check: worst $wns ps, total $tns ps\n"
  puts $report $paths
}

# paths from the scan enable, which shift mode times as an input and mission mode holds low
foreach {check side} {setup max hold min} {
  with_output_to_variable path [list report_checks -from [get_ports scan_en] -path_delay $side -digits 1]
  puts $report "$check from scan_en\n$path"
}

# paths between levels
foreach level $partition_levels {
  foreach inst [dict get $partitions $level] {
    set name [get_full_name $inst]
    foreach {check side} {setup max hold min} {
      with_output_to_variable path [list report_checks -through [get_pins $name/*] -path_delay $side -digits 1]
      puts $report "$check through the pins of $name\n$path"
    }
  }
}
close $report

result complete 1
write_result
