source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_route.sdc
set block [ord::get_db_block]
set added {}
set is_added [dict create]
set removed {}
set touched [dict create]
set dead_nets {}

# NETLIST EDITS
# The edit script names each net of the new cones by its source: an old
# driver pin, a port or a new net.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second third
  switch $kind {
    old {
      set inst [$block findInst $first]
      if {$inst != "NULL"} {
        set iterm [$inst findITerm $second]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
          return [$iterm getNet]
        }
      }
      set net [$block findNet $third]
      if {$net == "NULL"} {
        utl::error FLW 960 "No net for $reference."
      }
      return $net
    }
    port {
      # Loads go behind the port's input buffer, as the old ones do.
      set net [[$block findBTerm $first] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    new {
      set net [$block findNet $first]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
  }
}

proc eco_add_cell {name master} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object == "NULL"} {
    utl::error FLW 961 "No cell $master."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  lappend ::added $inst
  dict set ::is_added $name 1
}

proc eco_connect {inst pin reference} {
  set net [eco_net $reference]
  [[[ord::get_db_block] findInst $inst] findITerm $pin] connect $net
  dict set ::touched [$net getName] 1
}

proc eco_reconnect {inst pin reference} {
  set inst_object [[ord::get_db_block] findInst $inst]
  if {$inst_object == "NULL"} {
    utl::error FLW 962 "No register $inst in the layout."
  }
  set iterm [$inst_object findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::dead_nets [$old getName]
  set net [eco_net $reference]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# DEAD GATES
# A logic cell whose outputs drive nothing is removed, and its inputs are
# looked at in turn. Registers, macros and the clock tree keep their loads.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set work $dead_nets
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net == "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![is_logic $driver]} {
    continue
  }
  set other_outputs_loaded 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net == "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm getIoType] == "OUTPUT"} {
      if {[has_loads $pin_net]} {
        set other_outputs_loaded 1
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$other_outputs_loaded} {
    continue
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend work [$input getName]
  }
}
utl::info FLW 963 "Functional ECO: [llength $added] cells added, [llength $removed] removed."

# PLACEMENT OF NEW CELLS
# A new cell starts at the mean of the cells that its outputs drive, taken
# from the registers back, so that a new cone gathers at the registers that
# it feeds, as the old one did. A cell whose outputs drive nothing starts at
# the mean of its inputs' drivers. Every other cell is locked while the new
# ones are legalized.
proc mean_location {inst side placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {([$iterm getIoType] == "OUTPUT") != ($side == "loads")} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst || ([$other getIoType] == "OUTPUT") == ($side == "loads")} {
        continue
      }
      if {[dict exists $::is_added [$other_inst getName]]} {
        if {![dict exists $placed [$other_inst getName]]} {
          return {}
        }
        lassign [dict get $placed [$other_inst getName]] x y
      } else {
        set box [$other_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return none
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
set waiting $added
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set location [mean_location $inst loads $placed]
    if {$location == "none"} {
      set location [mean_location $inst drivers $placed]
    }
    if {$location == {} || $location == "none"} {
      lappend still $inst
    } else {
      dict set placed [$inst getName] $location
    }
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 964 "[llength $still] new cells have no placed neighbours."
  }
  set waiting $still
}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# NEAREST REPEATER
# A new cell reads an old signal from the repeater of its tree that lies
# nearest, not from the net that the edit script names, so that a far root
# such as a reset register does not take the load of a long wire. Where only
# the other polarity runs near, a new inverter takes it.
proc repeater_output {inst} {
  if {[dict exists $::is_added [$inst getName]] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

proc tree_nets {net} {
  set parity 0
  for {set step 0} {$step < 50} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || [repeater_output $driver] == "NULL"} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input == "NULL"} {
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net $input
  }
  set found [list [list $net $parity]]
  set queue $found
  set seen [dict create [$net getName] 1]
  while {[llength $queue] && [dict size $seen] < 2000} {
    lassign [lindex $queue 0] current current_parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        continue
      }
      set load [$iterm getInst]
      set output [repeater_output $load]
      if {$output == "NULL" || [dict exists $seen [$output getName]]} {
        continue
      }
      dict set seen [$output getName] 1
      set output_parity $current_parity
      if {[string match INV* [[$load getMaster] getName]]} {
        set output_parity [expr {1 - $current_parity}]
      }
      lappend queue [list $output $output_parity]
      lappend found [list $output $output_parity]
    }
  }
  return $found
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return -1
}

set moved_inputs 0
set local_inverters 0
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getIoType] == "OUTPUT" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver_new 0
    foreach other [$net getITerms] {
      if {[$other getIoType] == "OUTPUT" && [dict exists $is_added [[$other getInst] getName]]} {
        set driver_new 1
      }
    }
    if {$driver_new} {
      continue
    }
    set own_parity -1
    set best {}
    set best_distance -1
    set other {}
    set other_distance -1
    set tree [tree_nets $net]
    foreach entry $tree {
      if {[lindex $entry 0] == $net} {
        set own_parity [lindex $entry 1]
      }
    }
    foreach entry $tree {
      lassign $entry candidate parity
      set distance [driver_distance $candidate $x $y]
      if {$distance < 0} {
        continue
      }
      if {$parity == $own_parity} {
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      } elseif {$other_distance < 0 || $distance < $other_distance} {
        set other $candidate
        set other_distance $distance
      }
    }
    if {$best == {}} {
      continue
    }
    # A local inverter pays where it saves over 40 um of wire.
    if {$other != {} && $best_distance - $other_distance > 40000} {
      set name "eco_local_inv_$local_inverters"
      set inverter [odb::dbInst_create $block $inverter_master $name]
      dict set is_added $name 1
      lappend added $inverter
      dict set placed $name [list $x $y]
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $other
      set output [odb::dbNet_create $block "eco_local_inv_${local_inverters}_y"]
      [$inverter findITerm Y] connect $output
      dict set touched [$other getName] 1
      dict set touched [$output getName] 1
      set best $output
      incr local_inverters
    }
    if {$best != $net} {
      dict set touched [$net getName] 1
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr moved_inputs
    }
  }
}
utl::info FLW 966 "Functional ECO: $moved_inputs inputs of new cells read a nearer repeater, $local_inverters through a new inverter."

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The wires of every net whose pins changed are removed, so that the router
# routes them whole from the new guides.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_functional_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# REPORT
set report [open $::env(REPORTS_DIR)/functional_eco.txt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "nets rerouted $rerouted"
foreach name [lsort $removed] {
  puts $report "removed $name"
}
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report
utl::info FLW 965 "Functional ECO: [llength $added] cells added, [llength $removed] removed, $rerouted nets rerouted."

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_fillcell.sdc
