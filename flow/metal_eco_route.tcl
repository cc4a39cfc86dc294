source [file dirname [info script]]/setup.tcl

# Scratch session for a metal-only change with the other wires held. Every net that the
# change does not route becomes special, with its wires as special shapes, so the router
# sees them as fixed and leaves them as they are. The routed nets are spliced into the
# edited DEF afterwards.
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]

set routed {}
set branches [dict create]
set file [open $::env(NETS)]
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    route { lappend routed [lindex $words 1] }
    branch { dict set branches [lindex $words 1] [lrange $words 2 end] }
  }
}
close $file

proc iterm_of {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# branches
# A net that gains pins keeps its wires. Its new pins go on a branch net with the old pin
# nearest to them, whose access the router finds beside the old wire's.
# A branch that an earlier round found in a violation starts from the next nearest old pin,
# once more for each time that its net is listed in BRANCH_SKIPS.
set skips [dict create]
if {[info exists ::env(BRANCH_SKIPS)] && [file exists $::env(BRANCH_SKIPS)]} {
  set file [open $::env(BRANCH_SKIPS)]
  foreach name [regexp -all -inline {\S+} [read $file]] {
    dict incr skips $name
  }
  close $file
}
dict for {name pins} $branches {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block ${name}_eco_branch]
  lassign [iterm_center [iterm_of [lindex $pins 0]]] x y
  set old {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] >= 0} {
      continue
    }
    lassign [iterm_center $iterm] ix iy
    lappend old [list [expr {abs($ix - $x) + abs($iy - $y)}] $iterm]
  }
  set skip [expr {[dict exists $skips $name] ? [dict get $skips $name] : 0}]
  if {[llength $old] <= $skip} {
    error "net $name has no old pin to branch from after $skip skipped"
  }
  lassign [lindex [lsort -real -index 0 $old] $skip] best nearest
  foreach pin $pins {
    set iterm [iterm_of $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  puts "metal_eco_route branch $name from [[$nearest getInst] getName]/[[$nearest getMTerm] getName] [format %.1f [expr {$best / 1000.0}]] um"
  $nearest disconnect
  $nearest connect $branch
  lappend routed ${name}_eco_branch
}

# held wires
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[$shape getTechVia] != "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_eco_route nets_held $held shapes $shapes"
puts "metal_eco_route nets_routed [llength $routed]"

# route on the change's layers only
lassign $::env(ROUTE_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1

# A branch overlaps its own net's held wire where both reach the same pin. That is one
# net in the layout, so those shorts are counted apart.
set violations 0
set own 0
set file [open $out_dir/eco_route_drc.rpt]
foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} [read $file]] {
  set nets [lsort -unique [lmap source $sources {regsub {_eco_branch$} [regsub {^net:} $source {}] {}}]]
  if {[string match *Short $type] && [llength $nets] == 1 && [dict exists $branches [lindex $nets 0]]} {
    incr own
  } else {
    incr violations
  }
}
close $file
if {$violations + $own != [violation_count $out_dir/eco_route_drc.rpt]} {
  error "unread lines in $out_dir/eco_route_drc.rpt"
}
puts "route_violations $violations"
puts "route_branch_overlaps $own"
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
    error "net $name has no wires after routing"
  }
}
if {$violations > 0} {
  error "the route is not clean: $violations violations"
}
write_def $out_dir/eco_route.def
