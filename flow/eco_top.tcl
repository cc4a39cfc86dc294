source [file dirname [info script]]/setup.tcl

# The base top is read from its DEF, so that the scheduler takes the final revision's
# abstract. The database would keep the base abstract that it was built with.
read_corner_libraries $repair_corners
read_physical
read_def $::env(BASE_DEF)

# A DEF carries no connection rules, so cells added below would stay off the rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_timing_setup

# The top's wires must still end on the final scheduler's pins and keep clear of its
# obstructions.
check_placement -verbose
detailed_route -check_only -output_drc $out_dir/10_finish_base_drc.rpt
set violations [violation_count $out_dir/10_finish_base_drc.rpt]
set faults [check_wiring]
puts "base_route_violations $violations"
puts "base_wiring_faults $faults"
if {$violations > 0 || $faults > 0} {
  error "the base top does not fit the final scheduler: $violations violations, $faults wiring faults"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 10_finish_base $repair_corners

# repair on the extracted wires
# The scheduler's new input timing is met by new buffers and delay cells in the top. Every
# base cell is held as it is, since a resized cell would have to be moved to stay legal.
remove_fillers
global_route -start_incremental

# base cells and their masters, fill aside
set block [ord::get_db_block]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set base_insts [get_cells *]
set_dont_touch $base_insts
set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
repair_design
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
if {[llength $boundary] > 0} {
  unset_dont_touch $boundary
}
unset_dont_touch $base_insts

# the spares stay held for a later metal-only fix
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Base cells that kept their master are locked, so that legalization moves only the new
# and resized cells.
set kept {}
set resized {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master status
  if {[[$inst getMaster] getName] != $master} {
    lappend resized $name
    continue
  }
  if {$status == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set removed 0
dict for {name cell} $base_cells {
  if {[$block findInst $name] == "NULL"} {
    incr removed
  }
}
puts "eco_top cells_added $added cells_resized [llength $resized] cells_removed $removed"
puts "eco_top resized [join $resized { }]"
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
filler_placement $fill_cells
global_connect
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out_dir/10_finish_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# checks
detailed_route -check_only -output_drc $out_dir/10_finish_drc.rpt
set violations [violation_count $out_dir/10_finish_drc.rpt]
set faults [check_wiring]
puts "route_violations $violations"
puts "wiring_faults $faults"
if {$violations > 0 || $faults > 0} {
  error "the route is not clean: $violations violations, $faults wiring faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_utilization
report_stage_timing 10_finish $repair_corners

# final views
save_stage 10_finish
write_verilog $out_dir/10_finish.v
