# Hold slack of every register and macro data pin of the partitions at one corner, either
# flat across the hierarchy (VIEW=flat, every level's netlist and parasitics) or in the
# partition's own session with its own constraints (VIEW=block, LEVEL=partition).
set root [file dirname [file dirname [file normalize [info script]]]]
set view $::env(VIEW)
if {$view == "flat"} {
  source $root/scripts/flat_design.tcl
  set ::clock_tree_built 1
  read_sdc $root/constraints/ukiah_ls/func.sdc
  set_propagated_clock [all_clocks]
  set sram [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
  set_timing_derate -early -cell_check 1.10 $sram
  set_timing_derate -late -cell_check 1.10 $sram
  set prefixes {}
  foreach level $partition_levels {
    foreach inst [dict get $partitions $level] {
      lappend prefixes "[get_full_name $inst]/" $level
    }
  }
} else {
  source $root/flow/setup.tcl
  set corner $::env(CORNER)
  read_libraries $corner
  read_verilog $::env(NETLIST_$level)
  link_design $level
  read_spef $::env(SPEF_$level)
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level/func.sdc
  set_propagated_clock [all_clocks]
  set prefixes [list "" $level]
}

set out [open $::env(RESULT) w]
set count 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  foreach {prefix level} $prefixes {
    if {$prefix == "" || [string first $prefix $name] == 0} {
      set slack [get_property $pin slack_min]
      if {$slack != "INF" && $slack != ""} {
        puts $out "$level [string range $name [string length $prefix] end] [string range $prefix 0 end-1] $slack"
        incr count
      }
      break
    }
  }
}
close $out
if {$count == 0} {
  error "no hold slack found"
}
puts "hold_gap $view endpoints $count"
