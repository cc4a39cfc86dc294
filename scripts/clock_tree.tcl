source [file dirname [file normalize [info script]]]/flat_design.tcl

lassign [clock_tree_state $::env(CLOCK_TREE_FANOUT)] tree_built untreed widest widest_count nets
result clock_tree $tree_built
result untreed_sinks $untreed
result widest_clock_net "$widest $widest_count"
if {!$tree_built} {
  puts "no clock tree: $untreed clock pins on nets of more than $::env(CLOCK_TREE_FANOUT), widest $widest with $widest_count"
  result complete 1
  write_result
  exit 0
}

set ::clock_tree_built 1
read_sdc $root/constraints/ukiah_ls/func.sdc
set_propagated_clock [all_clocks]

# latency of every register and macro clock pin
# Each sink counts at its rising edge, midway between the early and late arrival.
# The spare flip-flops' clock pins are tied low by plan, so they are counted apart until a
# change puts one on a clock.
set latencies [dict create]
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found 0
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict lappend latencies $clock [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    set found 1
  }
  if {$found} {
    continue
  }
  if {[regexp {(^|/)spare_g[0-9]+_[^/]*/[^/]+$} [get_full_name $pin]]} {
    incr spares
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
result unclocked_sinks [llength $unclocked]
result spare_sinks $spares

set report [open $::env(REPORT) w]
puts $report "corner $corner, parasitics $parasitics"
puts $report "unclocked sinks: [lrange $unclocked 0 20]"
puts $report "spare flip-flops, clock tied: $spares"
dict for {clock sinks} $latencies {
  set sorted [lsort -real -index 1 $sinks]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  result ${clock}_sinks [llength $sinks]
  result ${clock}_insertion_ps [format %.1f $late]
  result ${clock}_earliest_ps [format %.1f $early]
  result ${clock}_skew_ps [format %.1f [expr {$late - $early}]]
  puts $report "\n$clock: [llength $sinks] sinks, earliest $early_pin [format %.1f $early] ps, latest $late_pin [format %.1f $late] ps"

  # by level
  set levels [dict create]
  foreach sink $sinks {
    set group [level_of [lindex $sink 0]]
    set master [get_property [get_cells -of_objects [get_pins [lindex $sink 0]]] ref_name]
    if {[lsearch -exact $sram_masters $master] >= 0} {
      set group ${group}_srams
    }
    dict lappend levels $group [lindex $sink 1]
  }
  dict for {level times} $levels {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    result ${clock}_level_$level [format "%d %.1f %.1f %.1f" [llength $times] $low $mean $high]
    puts $report [format "  %-9s %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps" $level [llength $times] $low $mean $high]
  }
}
with_output_to_variable latency_report {report_clock_latency -digits 1}
puts $report "\n$latency_report"
close $report

result complete 1
write_result
