# Earliest data arrival at every input pin of each partition, flat across the hierarchy at
# one corner, counted from the mean clock arrival at that partition's registers, as the
# partitions' port budgets count. A partition's minimum input delay is derived from these.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/flat_design.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/ukiah_ls/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

proc arrival_text {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  return [sta::redirect_string_end]
}

proc early_arrival {pin} {
  set text [arrival_text $pin]
  set found {}
  foreach {match early} [regexp -all -inline {\) [rf] ([-0-9.]+):} $text] {
    lappend found $early
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

set out [open $::env(RESULT) w]
foreach level $partition_levels {
  foreach inst [dict get $partitions $level] {
    set name [get_full_name $inst]
    set clock_times {}
    foreach pin [all_registers -clock_pins] {
      set pin_name [get_full_name $pin]
      # the spare flip-flops' clock pins are tied low by plan
      if {[regexp {(^|/)spare_g[0-9]+_[^/]*/[^/]+$} $pin_name]} {
        continue
      }
      if {[string first "$name/" $pin_name] == 0 && ![string match *u_macro/* $pin_name]} {
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} [arrival_text $pin] -> early late]} {
          error "no clock arrival at $pin_name"
        }
        lappend clock_times [expr {($early + $late) / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$clock_times] / [llength $clock_times]}]
    puts $out "mean $level $name [format %.2f $mean] [llength $clock_times]"
    # every input pin but the clock, at the cells that it drives inside
    # Repair replaced some port buffers with cells of other names, so the loads are found
    # through the pin's net.
    foreach pin [get_pins $name/* -filter "direction == input"] {
      set port [get_full_name $pin]
      if {$port == "$name/clk"} {
        continue
      }
      set times {}
      foreach load [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
        if {[string first "$name/" [get_full_name $load]] != 0 || [get_property $load is_hierarchical]} {
          continue
        }
        set time [early_arrival $load]
        if {$time != ""} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        puts $out "pin $level $name $port none"
      } else {
        puts $out "pin $level $name $port [format %.2f [expr {[tcl::mathfunc::min {*}$times] - $mean}]]"
      }
    }
  }
}
close $out
