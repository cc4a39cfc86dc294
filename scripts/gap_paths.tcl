# The worst setup path into each endpoint of a list, on a level's routed layout with the
# parasitics that a sign-off run extracted, at the slow corner and the period of CLK_PERIOD.
# RUN is the sign-off run's folder, ENDPOINTS a file of endpoint names (pins or ports),
# one a line, and REPORT the file that gets the paths.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
set run $::env(RUN)
foreach file [list $run/layout/final.odb $run/parasitics/SS.spef $::env(ENDPOINTS)] {
  if {![file exists $file]} {
    error "no $file"
  }
}
read_libraries SS
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]

set stream [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $stream]] \n]
close $stream
set report [open $::env(REPORT) w]
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin == ""} {
    error "no pin or port $name"
  }
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -format full -fields {input_pin} -digits 4
  set text [sta::redirect_string_end]
  if {![string match "*slack*" $text]} {
    error "no setup path to $name"
  }
  puts $report "ENDPOINT $name"
  puts $report $text
}
close $report
puts "gap_paths: [llength $endpoints] paths"
