# spare cells
# Each group is a short row of gates, one flop and two tie cells. The groups stand at the
# centres of the clusters of the logic and of the pins where buffers and hold cells will go,
# locked, with every input on the group's low tie and every output open, so that a later
# fix can wire them in metal alone. The flops' clock pins are tied low as well. Hung on the
# ungated clock, a dozen spare sinks changed the tree builder's result by up to 85 ps of
# insertion delay, and most of the quadrant's registers sit behind clock gates, so the
# fix that takes a flop wires its clock to the leaf that it needs.

proc spare_kind {master} {
  regexp {^([A-Z0-9]+?)x[0-9]} $master -> kind
  return [string tolower $kind]
}

proc spare_logic_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"
        || [lsearch -exact $::fill_cells [$master getName]] >= 0} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # port buffers and the hold cells of macro and partition pins come later, at those pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "SIGNAL" && [$bterm getNet] != "NULL"} {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Repair after placement also buffers a port's net between its pin and its first loads,
  # where no cell stood at global placement (a write data buffer 33 um in from its pin lay
  # 52.7 um from the nearest group), so a level can have those ways covered too.
  if {$::spare_port_ways} {
    lappend points {*}[spare_port_way_points $block]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] == "SIGNAL" && [$iterm getNet] != "NULL"} {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# points along each signal port's way to the cells on its net
# The way leaves the pin square to its edge, as the router leaves it, and turns once, at
# the cell's row or column. Points stand one step apart and on a grid of that step, so
# that ways sharing a trunk add each point once. Points over a macro take no cell.
proc spare_port_way_points {block} {
  set step [expr {4 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set grid {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set upright [expr {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$upright} {
        set legs [list [list $pin_x $pin_y $pin_x $cell_y] [list $pin_x $cell_y $cell_x $cell_y]]
      } else {
        set legs [list [list $pin_x $pin_y $cell_x $pin_y] [list $cell_x $pin_y $cell_x $cell_y]]
      }
      foreach leg $legs {
        lassign $leg x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {$length / $step}]
        for {set index 0} {$index <= $count} {incr index} {
          set fraction [expr {$count == 0 ? 0.0 : double($index) / $count}]
          set x [expr {round(($x0 + ($x1 - $x0) * $fraction) / double($step)) * $step}]
          set y [expr {round(($y0 + ($y1 - $y0) * $fraction) / double($step)) * $step}]
          set inside 0
          foreach macro $macros {
            lassign $macro left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            dict set grid [list $x $y] 1
          }
        }
      }
    }
  }
  return [dict keys $grid]
}

# Manhattan distance to the nearest centre, and that centre's index
proc spare_nearest {point centres} {
  lassign $point x y
  set best -1
  set nearest 0
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return [list $best $nearest]
}

proc spare_worst {points centres} {
  set worst 0
  foreach point $points {
    set distance [lindex [spare_nearest $point $centres] 0]
    if {$distance > $worst} {
      set worst $distance
    }
  }
  return $worst
}

# Centres that keep the farthest logic cell near: the farthest-point choice, then each
# centre moved to the Manhattan middle of the cells that it serves while that helps.
proc spare_centres {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set first [lindex [lsort -real -index 0 [lmap point $points {
    list [lindex [spare_nearest $point [list $mean]] 0] {*}$point
  }]] 0]
  set centres [list [lrange $first 1 2]]
  set nearest [lmap point $points {lindex [spare_nearest $point $centres] 0}]
  while {[llength $centres] < $count} {
    set far 0
    set far_index 0
    set index 0
    foreach distance $nearest {
      if {$distance > $far} {
        set far $distance
        set far_index $index
      }
      incr index
    }
    set centre [lindex $points $far_index]
    lappend centres $centre
    set nearest [lmap point $points distance $nearest {
      expr {min($distance, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}
    }]
  }

  set worst [spare_worst $points $centres]
  for {set round 0} {$round < 20} {incr round} {
    set bounds [lrepeat $count {}]
    foreach point $points {
      set index [lindex [spare_nearest $point $centres] 1]
      lassign $point x y
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set box [lindex $bounds $index]
      if {$box == {}} {
        set box [list $u $v $u $v]
      } else {
        lassign $box u0 v0 u1 v1
        set box [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
      }
      lset bounds $index $box
    }
    set moved {}
    foreach box $bounds centre $centres {
      if {$box == {}} {
        lappend moved $centre
        continue
      }
      lassign $box u0 v0 u1 v1
      set u [expr {($u0 + $u1) / 2.0}]
      set v [expr {($v0 + $v1) / 2.0}]
      lappend moved [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
    }
    set moved_worst [spare_worst $points $moved]
    if {$moved_worst >= $worst} {
      break
    }
    set centres $moved
    set worst $moved_worst
  }

  # each centre on its nearest logic cell, so that it lies in the rows
  return [lmap centre $centres {
    lrange [lindex [lsort -integer -index 0 [lmap point $points {
      list [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}] {*}$point
    }]] 0] 1 2
  }]
}

# the free row stretch for a group of the given width nearest to a centre
proc spare_slot {block centre width taken obstacles} {
  lassign $centre x y
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate row_offset row
    if {$best != {} && $row_offset >= [lindex $best 3]} {
      break
    }
    set box [$row getBBox]
    set site [$row getSpacing]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
      continue
    }
    set blocked {}
    foreach used [concat $taken $obstacles] {
      lassign $used x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && $x1 > $low && $x0 < [$box xMax]} {
        lappend blocked [list $x0 $x1]
      }
    }
    set start [expr {$low + round(double($x - $width / 2 - $low) / $site) * $site}]
    set start [expr {min(max($start, $low), $low + (($high - $low) / $site) * $site)}]
    for {set step 0} {$step <= ($high - $low) / $site} {incr step} {
      set offset [expr {$row_offset + $step * $site}]
      if {$best != {} && $offset >= [lindex $best 3]} {
        break
      }
      set free 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < $low || $left > $high} {
          continue
        }
        set free 1
        foreach span $blocked {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set offset [expr {$row_offset + abs($left + $width / 2 - $x)}]
          if {$best == {} || $offset < [lindex $best 3]} {
            set best [list $left [$box yMin] [$row getOrient] $offset]
          }
          break
        }
      }
      if {$free} {
        break
      }
    }
  }
  if {$best == {}} {
    error "no free row stretch of [microns $width] um for a spare group near [microns $x] [microns $y]"
  }
  return $best
}

# fixed cells and placement blockages that cross a row
proc spare_obstacles {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

proc insert_spares {} {
  global out_dir spare_group spare_groups spare_order spare_tie_low
  set block [ord::get_db_block]
  set db [ord::get_db]

  set masters {}
  foreach master $spare_order {
    set count [dict get $spare_group $master]
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
    }
  }
  set width 0
  foreach master $masters {
    incr width [[$db findMaster $master] getWidth]
  }

  set points [spare_logic_points $block]
  set centres [spare_centres $points $spare_groups]
  set centres [lsort -command {apply {{a b} {
    expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
  }}} $centres]

  set record [open $out_dir/spares.csv w]
  puts $record "group,instance,master,x,y,orient"
  set obstacles [spare_obstacles $block]
  set taken {}
  set group 0
  foreach centre $centres {
    set prefix [format spare_g%02d $group]
    lassign [spare_slot $block $centre $width $taken $obstacles] left bottom orient offset
    set x $left
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set kinds [dict create]
    set insts {}
    foreach master $masters {
      set kind [spare_kind $master]
      dict incr kinds $kind
      set name ${prefix}_${kind}[expr {[dict get $kinds $kind] - 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus LOCKED
      incr x [[$db findMaster $master] getWidth]
      lappend insts $inst
      puts $record "$group,$name,$master,[join [$inst getLocation] ,],$orient"
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} {
          continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] == "INPUT"} {
          $iterm connect $low_net
        } elseif {[$inst getMaster] == [$db findMaster $spare_tie_low]} {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    set box [[lindex $insts 0] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
    puts [format "spare group %d at %.2f %.2f um, %.2f um from its centre" $group \
      [microns $left] [microns $bottom] [microns $offset]]
    incr group
  }
  close $record
  global_connect
  puts [format "spare_groups %d spare_cells %d spare_area_um2 %.2f largest_distance_um %.1f" $group \
    [expr {$group * [llength $masters]}] [expr {$group * [microns $width] * [microns [[$db findMaster [lindex $masters 0]] getHeight]]}] \
    [microns [spare_worst $points $centres]]]
}
