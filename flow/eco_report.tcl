source [file dirname [info script]]/setup.tcl
source $flow_dir/eco_util.tcl

read_db $out_dir/$::env(STAGE).odb
report_utilization
report_guided_moves [read_guide] $::env(STAGE)
