source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set corners $::env(CORNERS)
set block [ord::get_db_block]

proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc read_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

proc violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits [regexp -all -line {\(VIOLATED\)} $text]
  return [list [worst_slack -max] [worst_slack -min] $limits]
}

# FROZEN CELLS
# Every cell of the signed-off layout stays where it is, and the clock tree
# stays as built. Repairs size old cells and add buffers of their own. A
# resized cell alone is free to move while the new ones are legalized.
set frozen {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [[$inst getMaster] getType] == "CORE"
      && ![string match eco_* [$inst getName]]} {
    lappend frozen [$inst getName]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set resized [dict create]
set moved [dict create]

proc set_frozen {status} {
  set block [ord::get_db_block]
  foreach name $::frozen {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 972 "Repair removed the frozen cell $name."
    }
    $inst setPlacementStatus $status
  }
}

proc free_resized {} {
  set block [ord::get_db_block]
  foreach name $::frozen {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] != [dict get $::masters $name]} {
      $inst setPlacementStatus PLACED
      dict set ::resized $name 1
    }
  }
}

proc eco_route {body} {
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach name $::frozen {
    dict set before $name [[[ord::get_db_block] findInst $name] getLocation]
  }
  uplevel 1 $body
  set_frozen LOCKED
  free_resized
  detailed_placement
  check_placement
  foreach name $::frozen {
    if {[[[ord::get_db_block] findInst $name] getLocation] != [dict get $before $name]} {
      dict set ::moved $name 1
    }
  }
  set_frozen PLACED
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

define_process_corner -ext_model_index 0 X

# ECO ROUNDS
set rounds 3
for {set round 1} {1} {incr round} {
  extract_for_corners $spef
  read_budgets
  lassign [violations] setup hold limits
  utl::info FLW 970 "Repair round $round: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations."
  if {$round > $rounds || ($setup >= 0 && $hold >= $::env(ECO_HOLD_SLACK_MARGIN) && $limits == 0)} {
    break
  }
  eco_route {
    repair_design -slew_margin $::env(SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_last_gasp \
      -skip_buffer_removal -skip_remap -skip_pin_swap
    set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  }
}

# REPORTS
set lines {}
foreach name [lsort [dict keys $resized]] {
  set inst [$block findInst $name]
  set status [expr {[dict exists $moved $name] ? "moved" : "in place"}]
  lappend lines "resized $name [dict get $masters $name] [[$inst getMaster] getName] $status"
}
foreach name [lsort [dict keys $moved]] {
  if {![dict exists $resized $name]} {
    lappend lines "moved $name"
  }
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_changes.txt w]
puts $channel [join $lines "\n"]
close $channel
utl::info FLW 973 "Repair resized [dict size $resized] cells of the 1.2 layout and moved [dict size $moved]."
report_clocks $::env(REPORTS_DIR)/5_4_eco_clocks.txt
set port_offset [report_port_clocks $::env(REPORTS_DIR)/5_4_eco_ports.txt core_clk $corners]
utl::info FLW 971 "After the repair: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations, port registers within [format %.1f $port_offset] ps of the mean."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_limits.txt

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
