source [file dirname [info script]]/setup.tcl

load_stage 7_cts $repair_corners

# routing resources
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# nets of the metal change
# The change's own queries find the nets that it takes pins from, so that a new synthesis
# with other generated names holds the right ones.
if {[info exists change_edits]} {
  source $flow_dir/metal_eco_query.tcl
  set change_nets [nets_losing_pins $change_edits]
  puts "change_nets [lmap net $change_nets {$net getName}]"
  tool_net_layers [lmap net $change_nets {get_nets [$net getName]}] $change_layers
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
# Routed clock wires move the lead from its placement estimate. The SRAM tree's root takes
# again the strength that leads by most at the slow corner without passing the limit.
set root [[ord::get_db_block] findInst sram_clock_root]
if {$root != "NULL"} {
  set srams [insts_of_masters $sram_masters]
  $root setDoNotTouch 0
  set tries {}
  foreach root_name $sram_clock_roots {
    $root swapMaster [[ord::get_db] findMaster $root_name]
    estimate_parasitics -global_routing
    set lead [sram_lead $srams SS]
    puts [format "sram_clock root %s lead %.1f" $root_name $lead]
    if {$lead <= $sram_clock_lead} {
      lappend tries [list $lead $root_name]
    }
  }
  if {[llength $tries] == 0} {
    error "every SRAM clock root leads by more than $sram_clock_lead ps"
  }
  $root swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $tries] end 1]]
  $root setDoNotTouch 1
  estimate_parasitics -global_routing
  puts [format "sram_clock root %s lead SS %.1f FF %.1f" [[$root getMaster] getName] [sram_lead $srams SS] [sram_lead $srams FF]]
  size_sram_delays [sram_delay_cells] global_routing
  puts "sram_delay [sram_delay_report] misses [lead_misses $srams]"
}

set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_after_tree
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
