source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set corners $::env(CORNERS)

# Port registers may lie this far from the mean after the ECO; sign-off
# allows 5% of the period, 35.4 ps, and read up to 2.5 ps more than this
# extraction. A moved clock input looks for a tree net within the radius
# whose pins see at most 60 ps at the slow corner, or 75 ps for a clock
# gate. A register moved to a net at 79 ps read 62 ps at the typical corner,
# over sign-off's 60 ps for register clock pins.
set port_window 25.0
set tap_radius 25.0
set tap_fanout 30
set tap_slew 60.0
set gate_tap_slew 75.0

# Setup below this floor is repaired too. The eight-engine layout came out
# of the tree and routing at +0.9 ps in the link column, which left no room
# for what sign-off reads beyond the flow.
set setup_floor 10.0

# Extracted parasitics, read for each corner. Read once, they leave the fast
# corner's hold a few ps off. With EXTRACT_FROM_DEF the layout is extracted
# from its DEF by EXTRACT_EXE with via resistance, as sign-off extracts it,
# because the router's own extraction leaves vias without resistance and read
# hold up to 10 ps above sign-off on the eight-engine layout.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_for_corners {spef} {
  if {[info exists ::env(EXTRACT_FROM_DEF)] && $::env(EXTRACT_FROM_DEF)} {
    set def [file rootname $spef].def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACT_EXE) $::extract_script >@ stdout 2>@ stderr
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The written constraints name the register that stood at the mean arrival
# when the tree was built. Routing moves the tree, so the port budgets are
# read again from the constraints, which find the register at the mean now.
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

# Fillers come out so that repairs find room, the touched nets are routed
# again from their old wires, and the fillers go back in.
proc eco_route {body} {
  remove_fillers
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

define_process_corner -ext_model_index 0 X

# ECO ROUNDS
# Each round starts from extracted parasitics and the budgets at the present
# mean. Port register clocks are mended in the first two rounds, since a moved clock changes
# the slack of every path at those registers, then setup, hold and limits.
set rounds 4
for {set round 1} {1} {incr round} {
  extract_for_corners $spef
  read_budgets
  lassign [violations] setup hold limits
  set moves [port_clock_moves core_clk $corners $port_window $tap_radius $tap_fanout $tap_slew $gate_tap_slew]
  utl::info FLW 950 "Round $round: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations, [llength $moves] port clock moves."
  if {$round > $rounds} break
  if {[llength $moves] && $round <= 2} {
    eco_route {
      apply_clock_moves $moves
    }
  } elseif {$setup < $setup_floor || $hold < $::env(ECO_HOLD_SLACK_MARGIN) || $limits > 0} {
    eco_route {
      repair_design -slew_margin $::env(SLEW_MARGIN)
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
      # The margin is held by the hold uncertainty, because any repair
      # margin of 0 or more also pads ends that already meet hold.
      set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
      read_budgets
    }
  } else {
    break
  }
}

# REPORTS
report_clocks $::env(REPORTS_DIR)/5_4_eco_clocks.txt
set port_offset [report_port_clocks $::env(REPORTS_DIR)/5_4_eco_ports.txt core_clk $corners]
utl::info FLW 951 "After the ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations, port registers within [format %.1f $port_offset] ps of the mean."
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_limits.txt

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
