# CLOCK REPORT
# With EXTRACT_FROM_DEF the final DEF is extracted again as the routed stage
# extracts it. The final report reads its parasitics once for all corners,
# which leaves the fast corner's hold a few ps off, so each corner reads them
# again.
if {[info exists ::env(EXTRACT_FROM_DEF)] && $::env(EXTRACT_FROM_DEF)} {
  exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$::env(RESULTS_DIR)/6_final.spef \
    {*}$::env(EXTRACT_EXE) [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_report.tcl]
report_clocks $::env(REPORTS_DIR)/6_final_clocks.txt
