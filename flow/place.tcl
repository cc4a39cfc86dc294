source [file dirname [info script]]/setup.tcl

load_stage 5_scan_stitch

# spare cells
source $flow_dir/spares.tcl
insert_spares

# timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# repair
# The scan enable tree keeps its buffers through repair. Sign-off times its paths only in
# shift mode, on the 10 ns shift clock, and the repair would otherwise string the far
# branches into long chains.
set scan_tree [get_cells scan_en_buffer_*]
set_dont_touch $scan_tree
if {$buffer_ports} {
  buffer_ports -buffer_cell $port_buffer

  # Each port keeps its buffer as its only load. Left free, repair moved loads onto two
  # input nets and removed their buffers, and the hold cells of later stages went there too.
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$bterm getSigType] == "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
      $net setDoNotTouch 1
    }
  }
}
repair_design
estimate_parasitics -placement

# Setup repair works on the mission paths, with scan_en held low. The layout constraints time
# the scan enable at the core clock, though it switches only for shift, and left in, its far
# branches hold the repair on paths that it cannot mend.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_touch $scan_tree

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
# Slack is reported as the constraints give it, with scan_en free, and again with scan_en held
# low as in mission mode.
report_utilization
set report $out_dir/6_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach mode {free low} {
  if {$mode == "low"} {
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
  }
  puts "scan_en $mode"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
}
unset_case_analysis [get_ports scan_en]
write_verilog $out_dir/6_place.v
save_stage 6_place
