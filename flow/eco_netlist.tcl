source [file dirname [info script]]/setup.tcl

read_libraries SS
read_db $::env(BASE_DIR)/6_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Reads a flat netlist as the synthesis writes it: instances with named pin connections and
# nothing else. Any other statement stops the stage, since a skipped line would lose cells.
proc read_netlist {file} {
  set instances {}
  set inside 0
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {$inside} {
      if {[regexp {^\s*\.(\w+)\((\S*)\),?$} $line -> pin net]} {
        if {$net != ""} {
          lappend pins $pin $net
        }
      } elseif {[regexp {^\s*\);$} $line]} {
        lappend instances [list $name $master $pins]
        set inside 0
      } else {
        error "$file:$number: unread line in instance $name: $line"
      }
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
      if {[string index $name 0] == "\\"} {
        set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
      }
      set pins {}
      set inside 1
    } elseif {![regexp {^\s*(/\*.*\*/|(input|output|wire)\s[^=]*;|module\s[^=]*|[^=();]*,|[^=();]*\);|endmodule|)\s*$} $line]} {
      error "$file:$number: unread line: $line"
    }
  }
  close $handle
  if {$inside} {
    error "$file ends inside instance $name"
  }
  return $instances
}

proc is_counter_name {name} {
  return [regexp {^_[0-9]+_$} $name]
}

# function of a cell without its strength and threshold flavour, as in AO21 or INV
proc cell_function {master} {
  if {![regexp {^(.*?)x[0-9]+[a-z0-9]*_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return $master
  }
  return $function
}

proc output_pin {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  if {$mterm == "NULL"} {
    error "$master has no pin $pin"
  }
  return [expr {[$mterm getIoType] == "OUTPUT"}]
}

# Structure of one netlist: for each net its driving cell and pin, for each cell its inputs.
proc index_netlist {side instances} {
  global drivers inputs masters
  foreach instance $instances {
    lassign $instance name master pins
    dict set masters $side $name $master
    set terms {}
    foreach {pin net} $pins {
      if {[output_pin $master $pin]} {
        dict set drivers $side $net [list $name $pin]
      } else {
        lappend terms $pin $net
      }
    }
    dict set inputs $side $name $terms
  }
}

# Unpaired cells get a number for their structure: the function and the numbers of the
# signals on their inputs, in any order, since synthesis may swap like pins. Signals start at ports, at cells with names of their own
# (registers and clock gates) and at cells already paired, which stand for the same signal
# in both netlists. Equal numbers mean equal logic over equal sources.
proc structure_number {text} {
  global structures
  if {![dict exists $structures $text]} {
    dict set structures $text [dict size $structures]
  }
  return [dict get $structures $text]
}

# the base name that a cell goes by in both netlists, or nothing while it is unpaired
proc common_name {side name} {
  global partner taken
  if {$side == "final"} {
    if {[dict exists $partner $name]} {
      return [dict get $partner $name]
    }
  } elseif {[dict exists $taken $name]} {
    return $name
  }
  if {![is_counter_name $name]} {
    return $name
  }
  return ""
}

proc signal_number {side net} {
  global drivers signal_numbers
  if {[dict exists $signal_numbers $side $net]} {
    return [dict get $signal_numbers $side $net]
  }
  if {![dict exists $drivers $side $net]} {
    set number [structure_number "port $net"]
  } else {
    lassign [dict get $drivers $side $net] name pin
    set common [common_name $side $name]
    if {$common != ""} {
      set number [structure_number "cell $common/$pin"]
    } else {
      set number [structure_number "[cell_number $side $name]/$pin"]
    }
  }
  dict set signal_numbers $side $net $number
  return $number
}

proc cell_number {side name} {
  global inputs masters cell_numbers
  if {[dict exists $cell_numbers $side $name]} {
    return [dict get $cell_numbers $side $name]
  }
  set terms {}
  foreach {pin net} [dict get $inputs $side $name] {
    lappend terms [signal_number $side $net]
  }
  set number [structure_number "[cell_function [dict get $masters $side $name]] [lsort $terms]"]
  dict set cell_numbers $side $name $number
  return $number
}

# A cell whose inputs changed is known by its loads: the pins that it feeds, named as in
# the base.
proc load_key {side name} {
  global loads
  set key {}
  foreach {pin sink sink_pin} [dict get $loads $side $name] {
    if {$sink != "port"} {
      set sink [common_name $side $sink]
      if {$sink == ""} {
        return ""
      }
    }
    lappend key "$pin>$sink/$sink_pin"
  }
  return [lsort $key]
}

proc pair {final base} {
  global partner taken
  dict set partner $final $base
  dict set taken $base 1
}

# Cells of each side that are still open are grouped by a key, and a key that exactly one
# cell of each side has pairs them.
proc pair_by {key_command} {
  global masters partner taken
  set groups [dict create]
  foreach side {base final} {
    foreach name [dict keys [dict get $masters $side]] {
      if {[common_name $side $name] != ""} {
        continue
      }
      set key [{*}$key_command $side $name]
      if {$key != ""} {
        dict lappend groups $key [list $side $name]
      }
    }
  }
  set count 0
  dict for {key cells} $groups {
    if {[llength $cells] == 2 && [lindex $cells 0 0] == "base" && [lindex $cells 1 0] == "final"} {
      pair [lindex $cells 1 1] [lindex $cells 0 1]
      incr count
    }
  }
  return $count
}

proc by_structure {side name} {
  return [cell_number $side $name]
}

proc by_loads {side name} {
  global masters
  set key [load_key $side $name]
  if {$key == ""} {
    return ""
  }
  return [list [cell_function [dict get $masters $side $name]] $key]
}

set drivers [dict create]
set inputs [dict create]
set masters [dict create]
set final_instances [read_netlist $::env(NETLIST)]
index_netlist base [read_netlist $::env(BASE_NETLIST)]
index_netlist final $final_instances

set loads [dict create]
foreach side {base final} {
  set side_loads [dict create]
  foreach name [dict keys [dict get $masters $side]] {
    dict set side_loads $name {}
  }
  dict for {sink terms} [dict get $inputs $side] {
    foreach {sink_pin net} $terms {
      if {[dict exists $drivers $side $net]} {
        lassign [dict get $drivers $side $net] name pin
        dict lappend side_loads $name $pin $sink $sink_pin
      }
    }
  }
  dict for {net driver} [dict get $drivers $side] {
    if {![is_counter_name $net]} {
      lassign $driver name pin
      dict lappend side_loads $name $pin port $net
    }
  }
  dict set loads $side $side_loads
}

# pairs of final and base cells
# Named cells pair by name. The synthesis numbers other cells afresh in every run, so they
# pair by structure from their sources and by their loads, in turns, until neither finds more.
set partner [dict create]
set taken [dict create]
foreach name [dict keys [dict get $masters final]] {
  if {![is_counter_name $name] && [dict exists $masters base $name]} {
    pair $name $name
  }
}
set named_pairs [dict size $partner]
set structure_pairs 0
set load_pairs 0
set rounds 0
while {1} {
  incr rounds
  set structures [dict create]
  set signal_numbers [dict create base {} final {}]
  set cell_numbers [dict create base {} final {}]
  set found [pair_by by_structure]
  incr structure_pairs $found
  set more [pair_by by_loads]
  incr load_pairs $more
  if {$found + $more == 0} {
    break
  }
}
puts [format "eco_netlist cells base %d final %d paired by name %d by structure %d by loads %d in %d rounds, new %d" \
  [dict size [dict get $masters base]] [llength $final_instances] $named_pairs $structure_pairs $load_pairs $rounds \
  [expr {[llength $final_instances] - [dict size $partner]}]]

# guide
# Each paired cell takes the place that its base cell had after the base placement.
set guide [open $out_dir/eco_guide.txt w]
set guided 0
dict for {final base} $partner {
  set inst [$block findInst $base]
  if {$inst == "NULL" || ![$inst isPlaced]} {
    continue
  }
  puts $guide [list $final {*}[$inst getLocation] [$inst getOrient] $base]
  incr guided
}
close $guide
puts "eco_netlist guide places $guided cells"

# base netlist out
# The floorplan, ports, rows, taps and supply grid stay. Every other cell goes, and every
# net that no port or supply holds.
set removed 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_WELLTAP"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco_netlist $removed base cells removed"

# final netlist in
# Nets that are not internal must be the ports of the base, because the revision keeps
# every pin.
set created 0
foreach instance $final_instances {
  lassign $instance name master_name pins
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      if {![is_counter_name $net_name]} {
        error "net $net_name of $name is no port of the base"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  incr created
}
global_connect
puts "eco_netlist $created final cells, [llength [$block getInsts]] with taps"
save_stage 2_grid
