source [file dirname [info script]]/setup.tcl

load_stage 7_cts $repair_corners

# routing resources
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# The kit's technology file has no antenna rules, so this only confirms that none apply.
set antennas [check_antennas -report_file $out_dir/8_groute_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break antenna rules"
}

# repair on the global routes
global_route -start_incremental

# SRAM clock lead on the routed clock
# Routed clock wires move the lead from its placement estimate, and the lead decides the
# hold of the SRAM inputs at the fast corner and of the read registers at the slow one.
# The delay on the register branch and the SRAM tree's root take again the strengths that
# leave the fewest of those endpoints under the margin.
set delay [[ord::get_db_block] findInst sram_clock_delay]
set root [[ord::get_db_block] findInst sram_clock_root]
if {$delay != "NULL" && $root != "NULL"} {
  set srams [insts_of_masters $sram_masters]
  $delay setDoNotTouch 0
  $root setDoNotTouch 0
  set tries {}
  foreach delay_name $sram_clock_delays {
    $delay swapMaster [[ord::get_db] findMaster $delay_name]
    foreach root_name $sram_clock_roots {
      $root swapMaster [[ord::get_db] findMaster $root_name]
      estimate_parasitics -global_routing
      set misses [lead_misses $srams]
      puts [format "sram_clock delay %s root %s hold misses %d" $delay_name $root_name $misses]
      lappend tries [list $misses $delay_name $root_name]
    }
  }
  lassign [lindex [lsort -integer -index 0 $tries] 0] misses delay_name root_name
  $delay swapMaster [[ord::get_db] findMaster $delay_name]
  $root swapMaster [[ord::get_db] findMaster $root_name]
  $delay setDoNotTouch 1
  $root setDoNotTouch 1
  estimate_parasitics -global_routing
  puts "sram_clock delay $delay_name root $root_name hold misses $misses"
}

set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
repair_design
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
global_route -end_incremental -congestion_report_file $out_dir/8_groute_congestion.rpt
estimate_parasitics -global_routing

# reports
report_utilization
report_stage_timing 8_groute $repair_corners
write_guides $out_dir/8_groute.guide
save_stage 8_groute
