source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Extracted parasitics, read for each corner. Read once, they leave the fast
# corner's hold a few ps off.
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits [regexp -all -line {\(VIOLATED\)} $text]
  return [list [worst_slack -max] [worst_slack -min] $limits]
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_for_corners $spef
lassign [violations] setup hold limits
utl::info FLW 950 "Routed: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations."

# ECO ROUND
# Fillers come out so that repairs find room, the touched nets are routed
# again from their old wires, and the fillers go back in.
if {$setup < 0 || $hold < 0 || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  extract_for_corners $spef
  lassign [violations] setup hold limits
  utl::info FLW 951 "After the ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $limits limit violations."
}

# REPORTS
report_clocks $::env(REPORTS_DIR)/5_4_eco_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_limits.txt

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
