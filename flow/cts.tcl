source [file dirname [info script]]/setup.tcl

load_stage 6_place $repair_corners
estimate_parasitics -placement
set block [ord::get_db_block]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# srams off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net and hung on the register tree after it.
set srams [insts_of_masters $sram_masters]
set sram_nets [dict create]
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  dict set sram_nets [$sram getName] [$pin getNet]
  $pin disconnect
}

# clock tree
clock_tree_synthesis -max_skew $cts_max_skew
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_arrivals $repair_corners

proc free_tree_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend found $iterm
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc hang_sram_tree {root tap} {
  global srams sram_clock_pin lead_scene
  set input [$root findITerm A]
  if {[$input getNet] != "NULL"} {
    $input disconnect
  }
  $input connect [$tap getNet]
  estimate_parasitics -placement
  set arrivals {}
  foreach sram $srams {
    lappend arrivals [clock_arrival "[$sram getName]/$sram_clock_pin" $lead_scene]
  }
  return [mean $arrivals]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $inst setPlacementStatus PLACED
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc bank_arrival {sram scene} {
  set bank [join [lrange [split [$sram getName] .] 0 end-2] .]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string first "$bank." [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend arrivals [clock_arrival "[$inst getName]/CLK" $scene]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no bank registers found for [$sram getName]"
  }
  return [mean $arrivals]
}

# srams on the register tree
# The SRAM inputs need 50 ps of hold at every corner, and their bank registers launch
# them. The SRAMs are therefore clocked ahead of their banks by a lead that is set at the
# fast corner, where hold binds. A generated tree of several levels took 140 ps and left
# no lead at the fast corner, so the SRAMs get a shallow tree of their own: one buffer for
# the SRAMs that face each logic channel and a root buffer between them. The root hangs on
# the register tree at its earliest tap.
set lead_scene FF
if {[llength $srams] > 0} {
  set bank_arrivals [lmap sram $srams {bank_arrival $sram $lead_scene}]
  set target [expr {[mean $bank_arrivals] - $sram_clock_lead}]

  # one group for each channel, split where the pins' x coordinates leave a gap
  set pins {}
  foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    lappend pins [list {*}[centre $pin] $pin]
  }
  set pins [lsort -integer -index 0 $pins]
  set groups {}
  set group [list [lindex $pins 0]]
  foreach point [lrange $pins 1 end] {
    if {[lindex $point 0] - [lindex $group end 0] > [dbu $sram_clock_group_gap]} {
      lappend groups $group
      set group {}
    }
    lappend group $point
  }
  lappend groups $group

  set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root] sram_clock_root]
  set root_net [odb::dbNet_create $block sram_clock]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set leaf_points {}
  set sram_clock_cells {}
  set index 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_leaf] sram_clock_leaf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend leaf_points [place_at $leaf $group]
    lappend sram_clock_cells $leaf
    incr index
  }
  place_at $root $leaf_points
  lappend sram_clock_cells $root

  set tree_root [dict get $sram_nets [[lindex $srams 0] getName]]
  set loads {}
  foreach iterm [free_tree_loads $tree_root] {
    lappend loads [list [clock_arrival [iterm_name $iterm] $lead_scene] $iterm]
  }
  set loads [lsort -real -index 0 $loads]
  lassign [lindex $loads 0] tap_arrival tap
  set reached [hang_sram_tree $root $tap]

  # Where even the earliest tap leaves too little lead, the register branch is delayed
  # behind it by one clock buffer. The lead also sets the read registers' hold at the slow
  # corner, where the SRAM's access time stays as it is while the tree slows, so no lead
  # serves both corners with room. The buffer takes the strength that leaves the fewest
  # SRAM inputs and read registers under the hold margin, and global routing chooses again
  # on the routed clock.
  set delays 0
  if {$reached > $target + $sram_clock_tolerance} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_delays 0]] sram_clock_delay]
    set branch [odb::dbNet_create $block sram_clock_branch]
    $branch setSigType CLOCK
    set tap_net [$tap getNet]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] != $root} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$delay findITerm A] connect $tap_net
    [$delay findITerm Y] connect $branch
    $delay setLocation {*}[[$tap getInst] getLocation]
    $delay setPlacementStatus PLACED
    lappend sram_clock_cells $delay
    set tap [$delay findITerm A]
    set tries {}
    foreach name $sram_clock_delays {
      $delay swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set lead [expr {[mean [lmap sram $srams {bank_arrival $sram $lead_scene}]] - [hang_sram_tree $root $tap]}]
      set misses [lead_misses $srams]
      puts [format "sram_clock delay %s lead %.1f hold misses %d" $name $lead $misses]
      lappend tries [list $misses $name]
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex [lsort -integer -index 0 $tries] 0 1]]
    set target [expr {[mean [lmap sram $srams {bank_arrival $sram $lead_scene}]] - $sram_clock_lead}]
    set reached [hang_sram_tree $root $tap]
    set delays 1
  }

  set reached_slow {}
  foreach sram $srams {
    lappend reached_slow [clock_arrival "[$sram getName]/$sram_clock_pin" SS]
  }
  set bank_arrivals [lmap sram $srams {bank_arrival $sram $lead_scene}]
  set bank_arrivals_slow [lmap sram $srams {bank_arrival $sram SS}]
  set sram_report [format "sram_clock hold misses %d delay %d tap %s groups %d FF banks %.1f srams %.1f lead %.1f SS banks %.1f srams %.1f lead %.1f" \
    [lead_misses $srams] $delays [iterm_name $tap] [llength $groups] [mean $bank_arrivals] $reached [expr {[mean $bank_arrivals] - $reached}] \
    [mean $bank_arrivals_slow] [mean $reached_slow] [expr {[mean $bank_arrivals_slow] - [mean $reached_slow]}]]
  puts $sram_report
  foreach cell $sram_clock_cells {
    $cell setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement

# constraints against the tree
read_sdc $::env(SDC)
apply_timing_setup
estimate_parasitics -placement
set boundary [boundary_nets]
if {[llength $boundary] > 0} {
  set_dont_touch $boundary
}
repair_design
estimate_parasitics -placement

# repair
# Setup is repaired in mission mode, with scan_en held low. Hold is repaired with scan_en
# free, so that the shift paths into the scan inputs get their hold too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
if {[llength $boundary] > 0} {
  unset_dont_touch $boundary
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_utilization
if {[llength $srams] > 0} {
  puts $sram_report
}
puts $scan_report
report_stage_timing 7_cts $repair_corners
save_stage 7_cts
