source [file dirname [file normalize [info script]]]/handoff_libraries.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(FOLDER)
set blocks $::env(BLOCKS)

# hand-off views
foreach file [handoff_liberty_files $folder $corner $blocks] {
  read_liberty $file
}
read_verilog $folder/$level/$level.v
link_design $level
read_sdc $folder/$level/${level}_${mode}_$corner.sdc
read_spef $folder/$level/${level}_$corner.spef

# Paths from the ports named in EXCLUDE_FROM, such as the scan ports in mission mode, can be
# left out of the list.
set excluded {}
if {[info exists ::env(EXCLUDE_FROM)] && $::env(EXCLUDE_FROM) ne ""} {
  foreach pattern $::env(EXCLUDE_FROM) {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    lappend excluded {*}$ports
  }
  set_false_path -from $excluded
}

# paths
# Every group gives its own worst endpoints, so the worst endpoints of all groups together
# are among them.
set count 5
if {[info exists ::env(COUNT)]} {
  set count $::env(COUNT)
}
if {![string is integer -strict $count] || $count < 1} {
  error "path count $count is not a positive integer"
}
set options [list -path_delay max -group_path_count $count -endpoint_path_count 1]

proc split_reports {text} {
  set reports {}
  foreach line [split $text \n] {
    if {[string match "Startpoint: *" $line]} {
      lappend reports [list $line]
    } elseif {[llength $reports] > 0} {
      lset reports end [concat [lindex $reports end] [list $line]]
    } elseif {[string trim $line] ne ""} {
      error "unread line before the first path: $line"
    }
  }
  if {[llength $reports] == 0} {
    error "no setup path reported"
  }
  return $reports
}

# The figures come from the full_clock format. The expanded format leaves out the generated
# clock's own network, the input delay and the port when the reference pin of an input delay
# is clocked by a generated clock (the AXI inputs), so it is only printed.
with_output_to_variable text [concat report_checks $options -format full_clock -fields input_pins -digits 3]
set reports [split_reports $text]
with_output_to_variable text [concat report_checks $options -format full_clock_expanded -fields input_pins -digits 3]
set expanded [split_reports $text]
if {[llength $expanded] != [llength $reports]} {
  error "the two formats report [llength $reports] and [llength $expanded] paths"
}

# The path ends are read at once, because the next search deletes them.
set ends {}
foreach end [find_timing_paths {*}$options] {
  lappend ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}

proc instance_of {pin} {
  return [string range $pin 0 [string last / $pin]-1]
}

# Splits one path of report_checks into clock latency, cell and wire delay. Every line must
# be understood, and the sums must give the arrival, required time and slack of the report.
proc parse_path {lines blocks} {
  set path [dict create launch_edge 0 capture_edge 0 launch {} capture {} crpr 0 cell 0 wire 0 \
    partition_arc 0 setup 0 uncertainty 0 port 0 port_out 0 cells 0 partitions {} arrival 0 required 0 terms 0]
  set section header
  set launching 0
  set launch_pin {}
  set number {-?\d+\.\d+}
  foreach line $lines {
    set delay {}
    set description {}
    if {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(\\S.*?)\\s*$" $line -> delay time description]} {
      dict incr path terms
    } elseif {[regexp "^\\s+($number)\\s+(data arrival time|data required time|slack \\((?:MET|VIOLATED)\\))$" $line -> time description]} {
    } elseif {[regexp {^\s*$|^-+$} $line]} {
      continue
    } elseif {$section eq "header"} {
      if {[regexp {^Startpoint: (\S+)} $line -> name]} {
        dict set path start $name
      } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
        dict set path group $name
      } elseif {[regexp {^Path Type: (\S+)$} $line -> type]} {
        if {$type ne "max"} {
          error "path type $type is not max"
        }
      } elseif {![regexp {^Endpoint: \S+|^\s+\(.+\)$|^\s+Delay\s+Time\s+Description$} $line]} {
        error "unread line: $line"
      }
      continue
    } else {
      error "unread line: $line"
    }
    if {$section eq "header"} {
      set section arrival
    }

    switch -regexp -matchvar match -- "$section/$description" {
      {^arrival/clock (\S+) \((rise|fall) edge\)$} {
        dict set path launch_edge $delay
        dict set path launch 0
        set launching 1
      }
      {^arrival/(clock source latency|clock network delay \((propagated|ideal)\))$} {
        if {!$launching} {
          error "clock latency outside the launch clock: $line"
        }
        dict set path launch [expr {[dict get $path launch] + $delay}]
      }
      {^arrival/input external delay$} {
        set launching 0
        dict set path port [expr {[dict get $path port] + $delay}]
      }
      {^arrival/(\S+) \((\S+)\)$} {
        set name [lindex $match 1]
        set cell [lindex $match 2]
        if {$launching} {
          dict set path launch [expr {[dict get $path launch] + $delay}]
          if {[instance_of $name] eq [dict get $path start]} {
            set launching 0
            set launch_pin $name
          }
          continue
        }
        dict set path end $name
        dict set path end_cell $cell
        if {$cell eq "in"} {
          dict set path port [expr {[dict get $path port] + $delay}]
        } elseif {$cell eq "out"} {
          dict set path wire [expr {[dict get $path wire] + $delay}]
        } else {
          set pin [get_pins -quiet $name]
          if {[llength $pin] != 1} {
            error "pin $name not found"
          }
          set direction [get_property $pin direction]
          set instance [instance_of $name]
          if {$direction eq "input"} {
            dict set path wire [expr {[dict get $path wire] + $delay}]
          } elseif {$direction ne "output"} {
            error "pin $name has direction $direction"
          } elseif {$cell in $blocks} {
            dict set path partition_arc [expr {[dict get $path partition_arc] + $delay}]
            if {$instance eq [instance_of $launch_pin]} {
              dict lappend path partitions "launch $instance"
            } else {
              dict lappend path partitions "through $instance"
            }
          } else {
            dict set path cell [expr {[dict get $path cell] + $delay}]
            dict incr path cells
          }
        }
      }
      {^arrival/data arrival time$} {
        if {$launching} {
          error "launch clock pin of [dict get $path start] not found"
        }
        dict set path arrival $time
        set section required
      }
      {^required/clock (\S+) \((rise|fall) edge\)$} -
      {^required/max_delay$} {
        dict set path capture_edge $delay
        if {[string match clock* $description]} {
          dict set path capture 0
        }
      }
      {^required/(clock source latency|clock network delay \((propagated|ideal)\)|\S+ \(\S+\))$} {
        if {[dict get $path capture] eq ""} {
          error "clock latency outside the capture clock: $line"
        }
        dict set path capture [expr {[dict get $path capture] + $delay}]
      }
      {^required/(clock uncertainty|inter-clock uncertainty)$} {
        dict set path uncertainty [expr {[dict get $path uncertainty] - $delay}]
      }
      {^required/clock reconvergence pessimism$} {
        dict set path crpr [expr {[dict get $path crpr] + $delay}]
      }
      {^required/(library setup time|library recovery time|clock gating setup time)$} {
        dict set path setup [expr {[dict get $path setup] - $delay}]
      }
      {^required/output external delay$} {
        dict set path port_out [expr {[dict get $path port_out] - $delay}]
      }
      {^required/data required time$} {
        dict set path required $time
        set section summary
      }
      {^summary/data (required|arrival) time$} {
      }
      {^summary/slack} {
        dict set path slack $time
        set section done
      }
      default {
        error "unread line: $line"
      }
    }
  }
  if {$section ne "done"} {
    error "path of [dict get $path start] ends without a slack"
  }
  if {[dict get $path end_cell] in $blocks} {
    dict lappend path partitions "capture [instance_of [dict get $path end]]"
  }

  # Each printed delay is rounded to half a unit of its last digit.
  set tolerance [expr {0.0005 * ([dict get $path terms] + 2)}]
  dict with path {
    set arrival_sum [expr {$launch_edge + ($launch eq "" ? 0 : $launch) + $port + $cell + $wire + $partition_arc}]
    set required_sum [expr {$capture_edge + ($capture eq "" ? 0 : $capture) + $crpr - $uncertainty - $setup - $port_out}]
    foreach {name sum reported} [list arrival $arrival_sum $arrival required $required_sum $required \
                                   slack [expr {$required - $arrival}] $slack] {
      if {abs($sum - $reported) > $tolerance} {
        error "$name of the path to $end adds up to $sum, not $reported"
      }
    }
  }
  return $path
}

set paths {}
foreach lines $reports other $expanded {
  set path [parse_path $lines $blocks]
  if {[lindex $lines 0] ne [lindex $other 0] || [lsearch -inline [lreverse $lines] "*slack (*"]
      ne [lsearch -inline [lreverse $other] "*slack (*"]} {
    error "the two formats report the paths in another order at [lindex $lines 0]"
  }
  dict set path report [join $lines \n]
  dict set path expanded [join $other \n]
  lappend paths $path
}

# The report and the path search must find the same paths, in ps.
if {[llength $paths] != [llength $ends]} {
  error "report_checks gave [llength $paths] paths, find_timing_paths [llength $ends]"
}
foreach path $paths {
  set found 0
  foreach end $ends {
    if {[lindex $end 0] eq [dict get $path end] && abs([lindex $end 1] - [dict get $path slack]) <= 0.001} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no path end to [dict get $path end] with slack [dict get $path slack] ps"
  }
}

# worst endpoints
set worst {}
set endpoints {}
foreach item [lsort -real -index 0 [lmap path $paths {list [dict get $path slack] $path}]] {
  set path [lindex $item 1]
  if {[dict get $path end] in $endpoints} {
    continue
  }
  lappend endpoints [dict get $path end]
  lappend worst $path
  if {[llength $worst] == $count} {
    break
  }
}

proc adds_up {report} {
  set sum 0
  set terms 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s} $line -> delay]} {
      set sum [expr {$sum + $delay}]
      incr terms
    } elseif {[regexp {^\s+(-?\d+\.\d+)\s+data arrival time$} $line -> arrival]} {
      return [expr {abs($sum - $arrival) <= 0.0005 * ($terms + 2)}]
    }
  }
  error "no data arrival time in [lindex [split $report \n] 0]"
}

# table
proc figure {value {sign ""}} {
  if {$value eq ""} {
    return -
  }
  return [format "%${sign}.1f" $value]
}

proc table_row {path} {
  dict with path {
    set skew {}
    if {$launch ne "" && $capture ne ""} {
      set skew [expr {$capture - $launch + $crpr}]
    }
    if {[llength $partitions] == 0} {
      set partitions -
    }
    return [list [figure $slack +] [figure [expr {$capture_edge - $launch_edge}]] [figure $launch] \
      [figure $capture] [figure $skew +] [figure $crpr] [figure $cell] [figure $wire] [figure $partition_arc] [figure $setup] \
      [figure $uncertainty] [figure [expr {$port + $port_out}]] $cells [string map {" " _} $group] $start $end [join $partitions ", "]]
  }
}

set rows [list {slack budget launch_latency capture_latency skew crpr cell_delay wire_delay partition_arc setup
  uncertainty port_delay cells group startpoint endpoint partition}]
foreach path $worst {
  lappend rows [table_row $path]
}
set widths {}
foreach column [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set table {}
foreach row $rows {
  set columns {}
  foreach value $row width $widths {
    lappend columns [format "%-${width}s" $value]
  }
  lappend table [string trimright [join $columns "  "]]
}

set stream [open $::env(RESULT).new w]
set leaving [expr {[llength $excluded] ? ", none from the ports $::env(EXCLUDE_FROM)" : ""}]
puts $stream "worst [llength $worst] setup paths of $level, revision $::env(REVISION), mode $mode, corner $corner$leaving, in ps\n"
puts $stream [join $table \n]
puts $stream "\nThe skew is the capture latency less the launch latency, with the reconvergence pessimism.
The port delay holds the external delays and the drive of an input port. At a partition pin
the setup time is the setup arc of the partition's timing view.\n\n"
foreach path $worst {
  puts $stream [dict get $path expanded]
  if {![adds_up [dict get $path expanded]]} {
    puts $stream "The expanded launch clock path above is incomplete, so the path follows with the full clock.\n"
    puts $stream [dict get $path report]
  }
}
close $stream
file rename -force $::env(RESULT).new $::env(RESULT)
