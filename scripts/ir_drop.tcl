package require json
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set corner $::env(CORNER)
set supply_net $::env(NET)
set supply_volts [dict get {TT 0.70 SS 0.63 FF 0.77} $corner]
set accessed_mw $::env(ACCESSED_MW)
set idle_mw $::env(IDLE_MW)
set result [open $::env(RESULT) w]

read_physical
read_libraries $corner
read_def $::env(DEF)
read_sdc $::env(SDC)
apply_timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The kit's technology LEF gives M8 and M9 no resistance. They take 0.01, as in the
# sign-off drop.
if {$grid_kind == "top"} {
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
}

# standard-cell power
# Without the workload's activity the default activities stand in, and the drop is an
# estimate.
set activity $::env(ACTIVITY)
if {$activity == ""} {
  puts $result "activity default"
} else {
  if {[file extension $activity] == ".saif"} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $activity
  } else {
    read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
  }
  puts $result "activity $activity $::env(ACTIVITY_SCOPE)"
  with_output_to_variable annotation {report_activity_annotation}
  set annotated 0
  set unannotated -1
  foreach {line name count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    if {$name == "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$unannotated < 0} {
    error "activity annotation not reported: $annotation"
  }
  puts $result "activity_pins $annotated $unannotated"
}
with_output_to_variable power_json {report_power -format json}
set groups [json::json2dict $power_json]
set cell_mw 0.0
foreach group {Sequential Combinational Clock} {
  set cell_mw [expr {$cell_mw + 1e3 * [dict get $groups $group total]}]
}
puts $result [format "cell_power_mw %.3f" $cell_mw]
puts $result "corner $corner"
puts $result "net $supply_net"
puts $result "supply_v $supply_volts"

# loads whose power is replaced
# A quadrant's loads are its SRAMs. At the top they are the partitions, each at its
# own cell power plus the power of the SRAMs inside it.
set loads {}
set unit_power [dict create]
if {$grid_kind == "top"} {
  foreach {level file} $::env(PARTITION_RESULTS) {
    set lines [split [read [set channel [open $file]]] \n]
    close $channel
    if {[lsearch -exact $lines "complete 1"] < 0} {
      error "$file is incomplete"
    }
    set mw [lindex [lsearch -inline $lines "cell_power_mw *"] 1]
    set srams [llength [lsort -unique [lmap line [lsearch -all -inline $lines "load *"] {lindex $line 2}]]]
    dict set unit_power $level [list $mw $srams]
  }
  foreach inst [insts_of_masters $block_levels] {
    lappend loads $inst
  }
} else {
  foreach inst [insts_of_masters $sram_masters] {
    lappend loads $inst
  }
}

# Loads next to each other in a row or a column, from where they stand.
proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]]
}
proc neighbours {loads} {
  set edges {}
  foreach axis {0 1} {
    set lines [dict create]
    foreach inst $loads {
      set position [centre $inst]
      dict lappend lines [lindex $position [expr {1 - $axis}]] [list [lindex $position $axis] $inst]
    }
    dict for {line members} $lines {
      set members [lsort -integer -index 0 $members]
      for {set i 1} {$i < [llength $members]} {incr i} {
        lappend edges [list [lindex $members [expr {$i - 1}] 1] [lindex $members $i 1]]
      }
    }
  }
  return $edges
}

# cases
# A quadrant is run with every set of three adjacent SRAMs accessed. The top is run with
# three accessed SRAMs in each quadrant in turn.
set cases {}
if {$grid_kind == "top"} {
  foreach inst $loads {
    if {[[$inst getMaster] getName] == "ls_quad"} {
      lappend cases [list [$inst getName]]
    }
  }
} elseif {[llength $loads] >= 3} {
  set edges [neighbours $loads]
  set count [llength $loads]
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      for {set c [expr {$b + 1}]} {$c < $count} {incr c} {
        set triple [list [lindex $loads $a] [lindex $loads $b] [lindex $loads $c]]
        set links 0
        foreach edge $edges {
          if {[lsearch -exact $triple [lindex $edge 0]] >= 0 && [lsearch -exact $triple [lindex $edge 1]] >= 0} {
            incr links
          }
        }
        if {$links >= 2} {
          lappend cases [lmap inst $triple {$inst getName}]
        }
      }
    }
  }
} else {
  set cases [list {}]
}
if {[llength $cases] == 0} {
  error "no case to run"
}

set load_names [lmap inst $loads {$inst getName}]
set_pdnsim_net_voltage -net $supply_net -voltage [expr {$supply_net == "VDD" ? $supply_volts : 0.0}]
set voltage_file [file rootname $::env(RESULT)].csv
foreach case $cases {
  set label [expr {[llength $case] ? [join $case ,] : "none"}]
  set total_mw $cell_mw
  foreach inst $loads {
    set name [$inst getName]
    if {$grid_kind == "top"} {
      lassign [dict get $unit_power [[$inst getMaster] getName]] mw srams
      set mw [expr {$mw + $srams * $idle_mw}]
      if {[lsearch -exact $case $name] >= 0} {
        set mw [expr {$mw + 3 * ($accessed_mw - $idle_mw)}]
      }
    } else {
      set mw [expr {[lsearch -exact $case $name] >= 0 ? $accessed_mw : $idle_mw}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
    puts $result [format "load %s %s %s %.3f" $label $name [[$inst getMaster] getName] $mw]
    set total_mw [expr {$total_mw + $mw}]
  }

  # Each case writes its own voltages, so that a file left by an earlier case or run is
  # never read in place of them.
  file delete $voltage_file
  analyze_power_grid -net $supply_net -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    error "no voltage file written for case $label"
  }

  # worst instance pin
  set file [open $voltage_file]
  gets $file header
  set worst 0.0
  set worst_where ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$supply_net == "VDD" ? $supply_volts - $volts : $volts}]
    if {[lsearch -exact $load_names $inst] >= 0} {
      puts $result [format "load_drop %s %s %.3f" $label $inst [expr {1e3 * $drop}]]
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_where "$inst $x $y"
    }
  }
  close $file
  if {$worst_where == ""} {
    error "no voltages in $voltage_file"
  }
  puts $result [format "case %s total_mw %.3f drop_mv %.3f at %s" $label $total_mw [expr {1e3 * $worst}] $worst_where]
}
file delete $voltage_file

puts $result "complete 1"
close $result
