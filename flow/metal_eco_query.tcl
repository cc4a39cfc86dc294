proc edit_pin {name line} {
  set slash [string last / $name]
  if {$slash < 1} {
    error "edit line $line: no instance in $name"
  }
  set inst [edit_inst [string range $name 0 [expr {$slash - 1}]] $line]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm == "NULL"} {
    error "edit line $line: no pin $name"
  }
  if {[$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} {
    error "edit line $line: $name is a supply pin"
  }
  return $iterm
}

# Pins and nets of an edit by query, so that the edits hold on a rebuilt layout whose
# generated names differ. loads:NET is every load of NET that is no spare, scan_next:INST
# the scan input that follows INST in its chain, pin:INST/PIN the net on that pin, and
# leaf:NET the leaf of the buffered clock tree on NET nearest the edited instance.
proc edit_pins {ref line} {
  global spare_pattern
  set block [ord::get_db_block]
  if {[regexp {^loads:(.+)$} $ref -> net_name]} {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      error "edit line $line: no net $net_name"
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match $spare_pattern [[$iterm getInst] getName]]} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] == 0} {
      error "edit line $line: net $net_name has no loads"
    }
  } elseif {[regexp {^scan_next:(.+)$} $ref -> inst_name]} {
    set inst [edit_inst $inst_name $line]
    set output [$inst findITerm QN]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      error "edit line $line: $inst_name has no connected QN"
    }
    set iterms {}
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] == "SI" && ![string match $spare_pattern [[$iterm getInst] getName]]} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] != 1} {
      error "edit line $line: $inst_name/QN reaches [llength $iterms] scan inputs, not one"
    }
  } else {
    set iterms [list [edit_pin $ref $line]]
  }
  foreach iterm $iterms {
    puts "metal_eco pin $ref [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $iterms
}

# whether a net has wires above the change's top routing layer, which the change holds
proc wired_above {net} {
  if {![info exists ::env(ROUTE_LAYERS)]} {
    return 0
  }
  set top_level [[[ord::get_db_tech] findLayer [lindex $::env(ROUTE_LAYERS) 1]] getRoutingLevel]
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        return 1
      }
    }
  }
  return 0
}

# An instance by name, or chain_low:INST, the first register from INST on along its scan
# chain whose scan output net is wired on the change's layers alone. The change takes the
# scan input after that register, and its output net, which loses that pin, is routed again.
proc edit_inst {ref line} {
  set block [ord::get_db_block]
  set low [regexp {^chain_low:(.+)$} $ref -> name]
  if {!$low} {
    set name $ref
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "edit line $line: no instance $name"
  }
  set steps 0
  while {$low} {
    set output [$inst findITerm QN]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      error "edit line $line: [$inst getName] has no connected QN"
    }
    if {![wired_above [$output getNet]]} {
      break
    }
    set next {}
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1 || [incr steps] > 400} {
      error "edit line $line: no register after $name in its chain has a scan output below the change's top layer"
    }
    set inst [lindex $next 0]
  }
  if {$low} {
    puts "metal_eco register $ref [$inst getName], $steps along the chain"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edit_net {ref target line} {
  set block [ord::get_db_block]
  if {[regexp {^pin:(.+)$} $ref -> pin_name]} {
    set net [[edit_pin $pin_name $line] getNet]
    if {$net == "NULL"} {
      error "edit line $line: $pin_name is open"
    }
  } elseif {[regexp {^leaf:(.+)$} $ref -> root_name]} {
    set root [$block findNet $root_name]
    if {$root == "NULL"} {
      error "edit line $line: no net $root_name"
    }
    # leaves: nets of the buffer tree on the root that clock flip-flops
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set clocks_registers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] == "CLK"} {
          set clocks_registers 1
        }
      }
      if {$clocks_registers} {
        lappend leaves $current
      }
    }
    lassign [inst_centre $target] x y
    set net NULL
    foreach leaf $leaves {
      set drivers [net_drivers $leaf]
      if {[llength $drivers] != 1 || [lindex $drivers 0 0] == ""} {
        continue
      }
      lassign [inst_centre [$block findInst [lindex $drivers 0 0]]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$net == "NULL" || $distance < $best} {
        set net $leaf
        set best $distance
      }
    }
    if {$net == "NULL"} {
      error "edit line $line: no clock leaf below $root_name"
    }
    puts [format "metal_eco leaf %s of %d below %s, driver %.1f um away" [$net getName] [llength $leaves] \
      $root_name [expr {$best / 1000.0}]]
  } else {
    set net [$block findNet $ref]
    if {$net == "NULL"} {
      error "edit line $line: no net $ref"
    }
  }
  puts "metal_eco net $ref [$net getName]"
  return $net
}

# drivers of a net, each as its instance (empty for a port) and pin
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend drivers [list {} [$bterm getName]]
    }
  }
  return $drivers
}

# Nets that lose a pin to the edits in a file, which the change routes again whole. A pin
# found by a chain_low walk is left out, because the walk reads the routed wires and stops
# at a register whose scan output already lies on the change's layers.
proc nets_losing_pins {path} {
  global spare_pattern
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  set line 0
  foreach text $lines {
    incr line
    set words [regexp -all -inline {\S+} [regsub {#.*} $text {}]]
    set pin_ref [lindex $words 1]
    switch -- [lindex $words 0] {
      connect {
        if {[string match *chain_low:* $pin_ref]} {
          continue
        }
        set iterms [edit_pins $pin_ref $line]
      }
      disconnect {
        set iterms [list [edit_pin $pin_ref $line]]
      }
      default {
        continue
      }
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        if {[lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      } elseif {![string match $spare_pattern [[$iterm getInst] getName]]} {
        error "edit line $line: $pin_ref is open"
      }
    }
  }
  if {[llength $nets] == 0} {
    error "no edit in $path takes a pin from a net"
  }
  return $nets
}
