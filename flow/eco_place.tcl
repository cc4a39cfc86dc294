source [file dirname [info script]]/setup.tcl

load_stage 5_scan_stitch
estimate_parasitics -placement

# repair
# There is no global placement here, so guided cells stay at their base places through
# repair. The rest follows the base placement stage: the scan enable tree keeps its
# buffers, every port keeps its buffer as its only load, and setup is repaired with scan_en
# held low.
set scan_tree [get_cells scan_en_buffer_*]
set_dont_touch $scan_tree
if {$buffer_ports} {
  buffer_ports -buffer_cell $port_buffer
  set clock_ports [get_full_name [get_property [all_clocks] sources]]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$bterm getSigType] == "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
      $net setDoNotTouch 1
    }
  }
}
repair_design
estimate_parasitics -placement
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
