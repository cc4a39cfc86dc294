source [file dirname [file normalize [info script]]]/handoff_libraries.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(FOLDER)
set blocks $::env(BLOCKS)
set sdc $folder/$level/${level}_${mode}_$corner.sdc
set result_lines [list "revision $::env(REVISION)" "level $level" "mode $mode" "corner $corner"]

# hand-off views
foreach file [handoff_liberty_files $folder $corner $blocks] {
  read_liberty $file
}
read_verilog $folder/$level/$level.v
link_design $level

# The constraints come before the parasitics, so that the output loads are timed with them.
puts "handoff_timing: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "handoff_timing: error: $message"
  exit 1
}
puts "handoff_timing: read $sdc"
read_spef $folder/$level/${level}_$corner.spef

# Output pins on no net, such as the spare cells', and on a net without loads, such as the
# logic that a metal-only change leaves behind, have nothing to annotate.
proc open_outputs {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[lsearch -exact {"" NULL} $net] >= 0} {
        incr count
      } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr count
      }
    }
  }
  return $count
}

# annotation
# Input ports that drive nothing have no net in the SPEF, so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation not reported"
}
set unloaded 0
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net == "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    incr unloaded
  }
}
lappend result_lines "unannotated_drivers $unannotated" "unloaded_inputs $unloaded" "open_outputs [open_outputs]"

# unconstrained endpoints and other gaps
# An endpoint that only a set_max_delay times, as a reset synchronizer's first stage, has a
# path and counts as constrained, and so does an asynchronous input that such a bound starts from.
proc listed {flag} {
  with_output_to_variable text [list check_setup -verbose $flag]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (are|is) \d+ } $line]} {
      error "unread check_setup line: $line"
    }
  }
  return $names
}

set unconstrained 0
set bounded 0
foreach name [listed -unconstrained_endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    incr bounded
  } else {
    incr unconstrained
    puts "handoff_timing: gap: unconstrained endpoint $name"
  }
}
set undelayed 0
foreach name [listed -no_input_delay] {
  if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} {
    incr bounded
  } else {
    incr undelayed
    puts "handoff_timing: gap: input $name has no input delay and no bound"
  }
}
# The spare flip-flops' clock pins are tied low by plan, so they are counted apart. Any other
# unclocked pin still counts as a gap.
set other 0
set spare_clocks 0
foreach flag {-no_output_delay -no_clock -multiple_clock -loops -generated_clocks} {
  with_output_to_variable text [list check_setup -verbose $flag]
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$flag eq "-no_clock" && [regexp {(^|/)spare_g[0-9]+_[^/]*/[^/]+$} $line]} {
      incr spare_clocks
      continue
    }
    if {$flag eq "-no_clock" && [regexp {^Warning: There (are|is) \d+ unclocked} $line]} {
      continue
    }
    incr other
    puts "handoff_timing: gap: $flag: $line"
  }
}
lappend result_lines "unconstrained_endpoints $unconstrained" "bounded_by_max_delay $bounded" \
  "inputs_without_delay $undelayed" "other_gaps $other" "spare_clocks $spare_clocks"

# slack
set report [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (\S+)} $worst -> slack]} {
    error "no $check slack reported: $worst"
  }
  lappend result_lines "${check}_ps $slack" "${check}_violations [sta::endpoint_violation_count $side]"
  with_output_to_variable path [list report_checks -path_delay $side -digits 1]
  puts $report "$check at $corner\n$path"
}
close $report

lappend result_lines "complete 1"
set stream [open $::env(RESULT) w]
puts $stream [join $result_lines \n]
close $stream
