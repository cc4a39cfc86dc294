source [file dirname [info script]]/setup.tcl

# The base top is read from its DEF, so that the scheduler takes the final revision's
# abstract. The database would keep the base abstract that it was built with.
read_physical
read_def $::env(BASE_DEF)
global_connect

# The top's wires must still end on the final scheduler's pins and keep clear of its
# obstructions.
check_placement -verbose
detailed_route -check_only -output_drc $out_dir/10_finish_drc.rpt
set violations [violation_count $out_dir/10_finish_drc.rpt]
set faults [check_wiring]
puts "route_violations $violations"
puts "wiring_faults $faults"
if {$violations > 0 || $faults > 0} {
  error "the base top does not fit the final scheduler: $violations violations, $faults wiring faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 10_finish
