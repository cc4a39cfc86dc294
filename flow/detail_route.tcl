source [file dirname [info script]]/setup.tcl

load_stage 8_groute $repair_corners
read_guides $out_dir/8_groute.guide

# fill
# The rows are filled before routing, largest cells first, so that the router keeps clear
# of the decap cells' M1. Decap cells placed after routing can come too close to wires.
filler_placement $fill_cells
global_connect

# detailed routing
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out_dir/9_droute_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
puts "route_violations [violation_count $out_dir/9_droute_drc.rpt]"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 9_droute_first $repair_corners

# repair on the extracted wires
# Hold tightens by a few picoseconds from the global routes to the extracted wires, so it is
# repaired once more here. The new cells are placed in the room of the fill, and only the
# nets that they touch are routed again.
remove_fillers
global_route -start_incremental
set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Delay cells placed away from their loads can break the slew limit at the slow corner, so
# slew is repaired after them and hold checked once more.
repair_design
repair_timing -hold -hold_margin $hold_margin
if {[llength $boundary] > 0} {
  unset_dont_touch $boundary
}
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out_dir/9_droute_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
puts "route_violations [violation_count $out_dir/9_droute_drc.rpt]"
if {[info exists change_edits]} {
  set misses [tool_net_layer_misses]
  puts "change_nets_off_layers $misses"
  if {$misses > 0} {
    error "$misses of the write error change's nets are wired outside $change_layers"
  }
}

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_utilization
report_stage_timing 9_droute $repair_corners
save_stage 9_droute
