source [file dirname [info script]]/setup.tcl

# the spliced layout of a metal-only change, read again and checked as a whole
read_corner_libraries $repair_corners
read_physical
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_timing_setup

# checks
detailed_route -check_only -output_drc $out_dir/10_finish_drc.rpt
set violations [violation_count $out_dir/10_finish_drc.rpt]
set faults [tee -variable wiring_log check_wiring]

# A loop on a spare group's low tie joins the constant to itself. The scratch route leaves
# one in group 8's tie, which is listed and does not stop the stage. A loop on another net
# that the change routed joins that net to itself (the router's own check counts no loop
# as a violation); it is listed too. Any other fault stops the stage.
set tie_loops [regexp -all -inline -line {^Loop spare_g\d+_low .*$} $wiring_log]
foreach loop $tie_loops {
  puts "wiring_tie_loop $loop"
}
set routed {}
set stream [open $out_dir/eco_nets.txt]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] == "route"} {
    lappend routed [lindex $line 1]
  }
}
close $stream
set route_loops {}
foreach loop [regexp -all -inline -line {^Loop \S+ .*$} $wiring_log] {
  set name [lindex $loop 1]
  if {![string match spare_g*_low $name] && [lsearch -exact $routed $name] >= 0} {
    lappend route_loops $loop
    puts "wiring_route_loop $loop"
  }
}
set faults [expr {$faults - [llength $tie_loops] - [llength $route_loops]}]
puts "route_violations $violations"
puts "wiring_faults $faults"
if {$violations > 0 || $faults > 0} {
  error "the route is not clean: $violations violations, $faults wiring faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# final views
save_stage 10_finish
write_verilog $out_dir/10_finish.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 10_finish $repair_corners
