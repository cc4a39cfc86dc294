source [file dirname [info script]]/setup.tcl

read_corner_libraries $repair_corners
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_timing_setup
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

source $flow_dir/metal_eco_query.tcl

# The spares and their tie nets are dont_touch, and odb refuses to change their connections
# (ODB-0369, ODB-0370), so the flag is lifted for the edits and set again after them.
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# wires of every net, to find the nets that the router changed
proc wire_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set shapes [$net getName] $data
  }
  return $shapes
}

# edits
set block [ord::get_db_block]
set start_wires [wire_shapes]
set held {}
set touched_nets [dict create]
set lost_pins [dict create]
set new_pins [dict create]
set touched_insts [dict create]
set new_nets {}
set moved_loads {}
set file [open $::env(EDITS)]
set lines [split [read $file] \n]
close $file
# neighbours that an earlier round of the change's check found too close to its new wires
if {[info exists ::env(REROUTE)] && [file exists $::env(REROUTE)]} {
  set file [open $::env(REROUTE)]
  foreach name [regexp -all -inline {\S+} [read $file]] {
    lappend lines "reroute $name"
  }
  close $file
}
set line 0
foreach text $lines {
  incr line
  set words [regexp -all -inline {\S+} [regsub {#.*} $text {}]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} {
        error "edit line $line: expected net NAME"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] != "NULL"} {
        error "edit line $line: net $name exists"
      }
      dict set touched_nets $name [odb::dbNet_create $block $name]
      lappend new_nets $name
      puts "metal_eco net $name"
    }
    connect {
      if {[llength $words] != 3} {
        error "edit line $line: expected connect PIN NET"
      }
      lassign $words - pin_ref net_ref
      set iterms [edit_pins $pin_ref $line]
      set net [edit_net $net_ref [[lindex $iterms 0] getInst] $line]
      set net_name [$net getName]
      if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
        error "edit line $line: $net_name is a supply net"
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set old [$iterm getNet]
        if {![string match $spare_pattern [$inst getName]]} {
          if {[$iterm getIoType] != "INPUT" || $old == "NULL"} {
            error "edit line $line: $pin_name is neither a spare pin nor a load that can move to a spare output"
          }
          lappend moved_loads [list $iterm $net $line]
        }
        release $inst
        release $net
        set old_name open
        if {$old != "NULL"} {
          set old_name [$old getName]
          release $old
          dict set touched_nets $old_name $old
          dict set lost_pins $old_name 1
          $iterm disconnect
        }
        $iterm connect $net
        dict lappend new_pins $net_name $pin_name
        dict set touched_nets $net_name $net
        dict set touched_insts [$inst getName] $inst
        puts "metal_eco connect $pin_name $old_name -> $net_name"
      }
    }
    disconnect {
      if {[llength $words] != 2} {
        error "edit line $line: expected disconnect INSTANCE/PIN"
      }
      set pin_name [lindex $words 1]
      set iterm [edit_pin $pin_name $line]
      set inst [$iterm getInst]
      if {![string match $spare_pattern [$inst getName]]} {
        error "edit line $line: $pin_name is no spare pin"
      }
      set old [$iterm getNet]
      if {$old == "NULL"} {
        error "edit line $line: $pin_name is open"
      }
      release $inst
      release $old
      $iterm disconnect
      dict set touched_nets [$old getName] $old
      dict set lost_pins [$old getName] 1
      dict set touched_insts [$inst getName] $inst
      puts "metal_eco disconnect $pin_name [$old getName]"
    }
    reroute {
      if {[llength $words] != 2} {
        error "edit line $line: expected reroute NET"
      }
      set net [$block findNet [lindex $words 1]]
      if {$net == "NULL" || [$net isSpecial]} {
        error "edit line $line: no signal net [lindex $words 1]"
      }
      if {[wired_above $net]} {
        puts "metal_eco reroute_held [lindex $words 1], wired above the change's layers"
        continue
      }
      release $net
      dict set touched_nets [lindex $words 1] $net
      dict set lost_pins [lindex $words 1] 1
      puts "metal_eco reroute [lindex $words 1]"
    }
    default {
      error "edit line $line: unknown edit [lindex $words 0]"
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
if {[dict size $touched_nets] == 0} {
  error "no edits in $::env(EDITS)"
}

# connections after the edits
# A net that lost a pin is routed whole, which a net wired above the change's layers cannot be.
foreach name [dict keys $lost_pins] {
  if {[wired_above [dict get $touched_nets $name]]} {
    error "net $name loses a pin and is wired above the change's layers"
  }
}
foreach load $moved_loads {
  lassign $load iterm net line
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1 || ![string match $spare_pattern [lindex $drivers 0 0]]} {
    error "edit line $line: [$net getName] is not driven by a spare output"
  }
}
dict for {name net} $touched_nets {
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set drivers [llength [net_drivers $net]]
  if {$pins == 0} {
    error "net $name has no pins after the edits"
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the edits"
  }
}
dict for {name inst} $touched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == "NULL"} {
      error "$name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Held wires: a net that only gains pins keeps its wires and gets a branch to each new pin,
# and only new nets and nets that lost a pin are routed whole. The routing itself runs in a
# scratch session on the DEF, with every other wire held.
if {[info exists ::env(HOLD_WIRES)] && $::env(HOLD_WIRES)} {
  # A net with wires above the change's layers, or a clock net, keeps its wires; every
  # other touched net is routed whole.
  set top_level [[[ord::get_db_tech] findLayer [lindex $::env(ROUTE_LAYERS) 1]] getRoutingLevel]
  set list [open $out_dir/eco_nets.txt w]
  dict for {name net} $touched_nets {
    set keep [expr {[$net getSigType] == "CLOCK"}]
    set wire [$net getWire]
    if {$wire != "NULL"} {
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
            set keep 1
          }
        }
      }
    }
    if {[lsearch -exact $new_nets $name] >= 0 || [dict exists $lost_pins $name] || !$keep} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $list "route $name"
    } else {
      puts $list "branch $name [dict get $new_pins $name]"
    }
  }
  close $list
  puts "metal_eco nets_touched [dict size $touched_nets]"
  puts "metal_eco nets_new [llength $new_nets]"
  puts "metal_eco nets_lost_pins [dict size $lost_pins]"
  puts "metal_eco instances_touched [dict size $touched_insts]"
  puts "metal_eco loads_moved [llength $moved_loads]"
  write_def $out_dir/eco_edited.def
  write_verilog $out_dir/eco_edited.v
  exit
}

# new routes for every touched net
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco nets_touched [dict size $touched_nets]"
puts "metal_eco nets_new [llength $new_nets]"
puts "metal_eco instances_touched [dict size $touched_insts]"
puts "metal_eco loads_moved [llength $moved_loads]"
puts "metal_eco touched [lsort [dict keys $touched_nets]]"
global_route -end_incremental

# detailed routing
# The router can stop on a pin without an access point (DRT-1231) on a net whose wires were
# kept. That net's wires are taken off as well and the route is run again.
lassign $signal_layers bottom_layer top_layer
set cleared {}
set route [list detailed_route -output_drc $out_dir/10_finish_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1]
while {[catch {tee -variable route_log $route} message]} {
  set nets {}
  foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst == "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch -exact $cleared [$net getName]] < 0} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "detailed routing failed: $message"
  }
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared [$net getName]
  }
  puts "metal_eco routed_again [lmap net $nets {$net getName}]"
}
puts "metal_eco nets_cleared [llength $cleared]"
set end_wires [wire_shapes]
set rerouted {}
set beside {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
  if {[dict exists $start_wires $name] && [dict exists $end_wires $name]
      && [dict get $start_wires $name] == [dict get $end_wires $name]} {
    continue
  }
  lappend rerouted $name
  if {![dict exists $touched_nets $name]} {
    lappend beside $name
  }
}
puts "metal_eco nets_rerouted [llength $rerouted]"
puts "metal_eco rerouted_beside [llength $beside] $beside"

# checks
detailed_route -check_only -output_drc $out_dir/10_finish_drc.rpt
set violations [violation_count $out_dir/10_finish_drc.rpt]
set faults [check_wiring]
puts "route_violations $violations"
puts "wiring_faults $faults"
if {$violations > 0 || $faults > 0} {
  error "the route is not clean: $violations violations, $faults wiring faults"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# final views
save_stage 10_finish
write_verilog $out_dir/10_finish.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 10_finish $repair_corners
