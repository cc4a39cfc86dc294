source [file dirname [info script]]/setup.tcl

# One corner a session, because a view written with several corners loaded takes the slow
# clock-to-output for every corner.
set corner $::env(CORNER)
set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

# The top gives the partition pins no driving cell of its own, and a driving cell on the
# clock port would add its delay to every arc of the view, so those lines are left out.
foreach sdc [glob [file dirname $::env(SDC)]/*.sdc] {
  set sdc_in [open $sdc]
  set sdc_out [open $abstract_dir/[file tail $sdc] w]
  foreach line [split [read $sdc_in] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
}

read_libraries $corner
read_db $out_dir/10_finish.odb
set ::clock_tree_built 1
read_sdc $abstract_dir/[file tail $::env(SDC)]
apply_timing_setup

# parasitics of the routed partition
# The view takes sign-off's extraction, from which the hand-off SPEF also comes. The
# router's own extraction gave 6% more wire capacitance.
file copy -force $::env(SPEF) $abstract_dir/${level}_$corner.spef
read_spef $abstract_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib

# The partition owns every layer up to its top routing layer over its whole outline, so
# each of them is closed to the top.
if {$corner == "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  lassign $signal_layers low high
  for {set number 1} {$number <= [string range $high 1 end]} {incr number} {
    odb::dbObstruction_create $block [$tech findLayer M$number] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
