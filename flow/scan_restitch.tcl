# scan chains by clock leaf
# Chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves, and every such shift path needed a hold delay. The chains of
# each clock are stitched again leaf by leaf: the leaves are taken in strips across the
# scan port edge, as the first stitching took flops, and cut into chains of equal length.
# Each chain keeps its ports, and a shift path then crosses leaves about once a leaf.
proc scan_source {iterm} {
  return [lrange [scan_path [$iterm getNet]] 0 1]
}

# The flop or port that drives a net through buffers and inverters, and the input pin
# where the path to the net leaves the last net that it shares with other loads. A tail
# flop's scan output often also feeds a functional port through the same buffer, and only
# the scan branch may be moved.
proc scan_path {net} {
  set entry NULL
  set shared 0
  while {$net != "NULL"} {
    set driver NULL
    set loads 0
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 1} {
      set shared 1
    }
    if {$driver == "NULL"} {
      return [list port $net $entry]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] != "NULL"} {
      return [list flop $inst $entry]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list block $inst $entry]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      error "scan path through [$net getName] passes [$inst getName]"
    }
    if {!$shared} {
      set entry $input
    }
    set net [$input getNet]
  }
  error "scan path ends in an open input"
}

set scan_flops {}
set next_flop [dict create]
set chain_inputs {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si == "NULL" || [$inst findITerm QN] == "NULL" || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  lappend scan_flops $inst
  lassign [scan_source $si] kind source
  if {$kind == "flop"} {
    dict set next_flop [$source getName] $inst
  } else {
    lappend chain_inputs [list [$si getNet] $inst]
  }
}

# the input that each chain's last flop drives towards its scan output port
set chain_outputs [dict create]
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [scan_path [$bterm getNet]] kind source entry
  if {$kind == "flop"} {
    if {$entry == "NULL"} {
      error "[$bterm getName] has no buffer"
    }
    dict set chain_outputs [$source getName] [list $entry [$bterm getName]]
  }
}

proc flop_clocks {inst} {
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  return [join [lsort $clocks] +]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains as stitched, each with its ports, its clock and its place on the port edge
set chains {}
set crossings_before 0
foreach entry $chain_inputs {
  lassign $entry input_net first
  set chain [list $first]
  while {[dict exists $next_flop [[lindex $chain end] getName]]} {
    lappend chain [dict get $next_flop [[lindex $chain end] getName]]
  }
  if {![dict exists $chain_outputs [[lindex $chain end] getName]]} {
    error "chain from [$first getName] reaches no scan output"
  }
  set previous ""
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous != "" && $leaf != $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set place [expr {$driver == "" ? [centre_of $first] : [centre_of $driver]}]
  lassign [scan_path $input_net] kind port_net
  if {$kind != "port"} {
    error "chain from [$first getName] starts at no scan input port"
  }
  lassign [dict get $chain_outputs [[lindex $chain end] getName]] out_entry out_port
  lappend chains [list $input_net $out_entry [flop_clocks $first] $place [llength $chain] \
    [[lindex [$port_net getBTerms] 0] getName] $out_port]
}
if {[dict size $chain_outputs] != [llength $chains]} {
  error "[llength $chains] chains but [dict size $chain_outputs] scan outputs"
}

# the port edge runs along the axis on which the chains' inputs spread most
set xs [lmap chain $chains {lindex $chain 3 0}]
set ys [lmap chain $chains {lindex $chain 3 1}]
set across [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
set along [expr {1 - $across}]

# leaves of each clock
set leaves [dict create]
foreach flop $scan_flops {
  set clock [flop_clocks $flop]
  set leaf [[[$flop findITerm CLK] getNet] getName]
  dict set leaves $clock $leaf [concat [expr {[dict exists $leaves $clock $leaf] ? [dict get $leaves $clock $leaf] : {}}] [list $flop]]
}

set crossings_after 0
set restitched 0
set report [open $out_dir/scan_chains.txt w]
foreach clock [dict keys $leaves] {
  set slots [lsort -real -index [list 3 $across] [lsearch -all -inline -index 2 -exact $chains $clock]]
  if {[llength $slots] == 0} {
    error "no chain serves clock $clock"
  }

  # leaves across the edge, flops along it, in serpentine order
  set keyed {}
  dict for {leaf flops} [dict get $leaves $clock] {
    set centres [lmap flop $flops {lindex [centre_of $flop] $across}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$centres] / double([llength $centres])}] $flops]
  }
  set order {}
  set forward 1
  foreach entry [lsort -real -index 0 $keyed] {
    set flops [lmap flop [lindex $entry 1] {list [lindex [centre_of $flop] $along] $flop}]
    set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]
    if {!$forward} {
      set flops [lreverse $flops]
    }
    set forward [expr {!$forward}]
    lappend order {*}$flops
  }

  # equal cuts, one for each chain of the clock
  set count [llength $order]
  set start 0
  foreach slot $slots index [lsearch -all $slots *] {
    set end [expr {($index + 1) * $count / [llength $slots]}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end
    if {[llength $chain] > $scan_max_length} {
      error "a chain of clock $clock holds [llength $chain] flops, over $scan_max_length"
    }
    if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    set previous ""
    foreach flop $chain {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous != "" && $leaf != $previous} {
        incr crossings_after
      }
      set previous $leaf
    }
    lassign $slot input_net out_entry clock_name place length input_port output_port
    puts $report "$input_port $output_port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"

    # reconnect
    set si [[lindex $chain 0] findITerm SI]
    $si disconnect
    $si connect $input_net
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set source [[lindex $chain [expr {$k - 1}]] findITerm QN]
      if {[$source getNet] == "NULL"} {
        $source connect [odb::dbNet_create $block "scan_leaf_net_[incr restitched]"]
      }
      set si [[lindex $chain $k] findITerm SI]
      $si disconnect
      $si connect [$source getNet]
    }
    set last [[lindex $chain end] findITerm QN]
    if {[$last getNet] == "NULL"} {
      $last connect [odb::dbNet_create $block "scan_leaf_net_[incr restitched]"]
    }
    $out_entry disconnect
    $out_entry connect [$last getNet]
  }
}
close $report
if {[llength $chain_inputs] == 0} {
  error "no scan chain found"
}

# buffers and inverters that served only the old shift paths
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
      continue
    }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      incr removed
      set swept 1
    }
  }
}
set scan_report [format "scan_restitch chains %d flops %d leaf crossings before %d after %d cells removed %d" \
  [llength $chain_inputs] [llength $scan_flops] $crossings_before $crossings_after $removed]
puts $scan_report
