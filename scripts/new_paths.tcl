source [file dirname [file normalize [info script]]]/flat_design.tcl
set mode $::env(MODE)
set side [expr {$corner == "FF" ? "min" : "max"}]

# constraints as in the flat timing check
lassign [clock_tree_state $::env(CLOCK_TREE_FANOUT)] tree_built untreed widest widest_count
if {!$tree_built} {
  error "the clock trees are not built: $untreed register clock pins under nets without a tree"
}
set ::clock_tree_built 1
read_sdc $root/constraints/ukiah_ls/$mode.sdc
set_propagated_clock [all_clocks]
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram
result mode $mode
result check [expr {$side == "max" ? "setup" : "hold"}]

# worst path of every start and end pair
set report [open $::env(REPORT) w]
proc pair {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay $::side]
  if {[llength $ends] == 0} {
    return
  }
  set path [lindex $ends 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $::reported "$start $end"]} {
    return
  }
  dict set ::reported "$start $end" $slack
  lappend ::result_lines "path $start $end $slack"
  incr ::paths
  with_output_to_variable text [list report_checks -from $from -to $to -path_delay $::side -digits 1]
  puts $::report $text
}

set paths 0
set reported [dict create]
set flag [get_cells spare_g09_sdfh0]
set read_data [get_cells {u_axil_regs.s_axil_rdata\[2\]$_DFF_P_}]
if {[llength $flag] != 1 || [llength $read_data] != 1} {
  error "the write error flag or the STATUS bit 2 register is missing"
}

# into the flag and the read data register
foreach cell [list $flag $read_data] {
  foreach pin {D SI SE} {
    set end [get_pins [get_full_name $cell]/$pin]
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      pair $start $end
    }
  }
}

# out of the flag
foreach end [get_fanout -from [get_pins spare_g09_sdfh0/QN] -endpoints_only -flat] {
  pair [get_pins spare_g09_sdfh0/CLK] $end
}
close $report

if {$paths == 0} {
  error "no path found through the write error flag"
}
result paths $paths
result complete 1
write_result
