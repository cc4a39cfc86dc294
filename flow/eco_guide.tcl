source [file dirname [info script]]/setup.tcl
source $flow_dir/eco_util.tcl

load_stage 3_scan_swap
set block [ord::get_db_block]
set guide [read_guide]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# base places
set places [dict create]
foreach name [dict keys $guide] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "guided cell $name is not in the netlist"
  }
  lassign [dict get $guide $name] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set places $name [centre $inst]
}

# new cells at the centre of their connections
# Each new cell goes to the mean of the centres of its nets, and each net's centre is the
# mean of its placed pins. The rounds carry places from the guided cells and the ports into
# chains of new cells. Nets with many pins (clock, reset, scan enable) pull every cell to the
# middle, so they are left out.
set fanout_limit 32
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set places port:[$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_cells {}
set nets_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] || [[$inst getMaster] getType] == "CORE_WELLTAP"} {
    continue
  }
  lappend new_cells $inst
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set members {}
    foreach other [$net getITerms] {
      if {[$other getInst] != $inst} {
        lappend members [[$other getInst] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend members port:[$bterm getName]
    }
    if {[llength $members] > 0 && [llength $members] < $fanout_limit} {
      lappend nets $members
    }
  }
  dict set nets_of [$inst getName] $nets
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach members [dict get $nets_of [$inst getName]] {
      set net_x 0.0
      set net_y 0.0
      set known 0
      foreach member $members {
        if {[dict exists $places $member]} {
          lassign [dict get $places $member] x y
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr known
        }
      }
      if {$known > 0} {
        set sum_x [expr {$sum_x + $net_x / $known}]
        set sum_y [expr {$sum_y + $net_y / $known}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set places [dict merge $places $next]
}

# A cell that no round reached goes to the middle of the core.
set core [$block getCoreArea]
set stranded 0
foreach inst $new_cells {
  set master [$inst getMaster]
  if {[dict exists $places [$inst getName]]} {
    lassign [dict get $places [$inst getName]] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    incr stranded
  }
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco_guide [llength $new_cells] new cells, $stranded without a placed connection"

# legal placement
detailed_placement
check_placement -verbose
report_guided_moves $guide 4_global_place
report_utilization
save_stage 4_global_place
