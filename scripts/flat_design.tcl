set root [file dirname [file dirname [file normalize [info script]]]]
set env(LEVEL) ukiah_ls
source $root/flow/setup.tcl
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set partition_levels $block_levels
set result_lines {}

proc result {key value} {
  lappend ::result_lines "$key $value"
}

proc write_result {} {
  set file [open $::env(RESULT) w]
  puts $file [join $::result_lines \n]
  close $file
}

# libraries
# The partitions are read as netlists, so their timing views stay out of the session. The
# sequential cells come from SEQ_DIR, whose clock gates pass the rising edge with the scan
# enable held high, as in shift mode.
set block_levels {}
foreach file [liberty_files $corner] {
  set name [file tail $file]
  if {[string match *_SEQ_* $name]} {
    set file $::env(SEQ_DIR)/$name
    if {![file exists $file]} {
      error "no sequential cells $file"
    }
  }
  read_liberty $file
}

# netlists
foreach level [concat ukiah_ls $partition_levels] {
  if {![file exists $::env(NETLIST_$level)]} {
    error "no netlist for $level: $::env(NETLIST_$level)"
  }
  read_verilog $::env(NETLIST_$level)
}
link_design ukiah_ls

set partitions [dict create]
foreach level $partition_levels {
  dict set partitions $level [get_cells -filter "ref_name == $level" *]
  foreach inst [dict get $partitions $level] {
    if {[llength [get_cells [get_full_name $inst]/*]] == 0} {
      error "partition [get_full_name $inst] has no cells"
    }
  }
}
if {[llength [dict get $partitions ls_quad]] != 4 || [llength [dict get $partitions ls_sched]] != 1} {
  error "partitions found: [dict map {level insts} $partitions {llength $insts}]"
}

# parasitics
# Every partition instance takes its level's parasitics under its own path.
if {$parasitics == "none"} {
  puts "no parasitics read"
} else {
  foreach level [concat ukiah_ls $partition_levels] {
    set spef $::env(SPEF_$level)
    if {![file exists $spef]} {
      error "no parasitics for $level: $spef"
    }
    if {$level == "ukiah_ls"} {
      read_spef $spef
    } else {
      foreach inst [dict get $partitions $level] {
        read_spef -path [get_full_name $inst] $spef
      }
    }
  }
}
result parasitics $parasitics
result corner $corner

# The level of a register from its instance path.
proc level_of {name} {
  foreach {level insts} $::partitions {
    foreach inst $insts {
      if {[string first "[get_full_name $inst]/" $name] == 0} {
        return $level
      }
    }
  }
  return ukiah_ls
}

# A built tree leaves no net driving more register and macro clock pins than a leaf
# cluster holds, while a net straight from a clock gate or the port drives hundreds.
proc clock_tree_state {max_fanout} {
  set loads [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] [get_full_name $pin]
  }
  set untreed 0
  set widest ""
  set widest_count 0
  dict for {net pins} $loads {
    set count [llength $pins]
    if {$count > $max_fanout} {
      incr untreed $count
    }
    if {$count > $widest_count} {
      set widest $net
      set widest_count $count
    }
  }
  return [list [expr {$untreed == 0}] $untreed $widest $widest_count [dict size $loads]]
}
