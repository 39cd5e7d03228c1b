set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF); the macros, in ns, come last.
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $::env(TECH_LEF)
foreach vt $::env(ASAP7_USE_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_[string index $vt 0]*_1x_*.lef]
}
flow_source $platform/setRC.tcl

# CELLS
# The flow's barred cells, plus DFFHQx4, which has no scan twin. ICGx1 stays
# free for the clock gates that synthesis adds.
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*]
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# DESIGN
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
# A synthesis of the changed RTL follows the operator choices of the
# layout's own synthesis, so that its netlist stays close to the old one.
if {[info exists ::env(SYNTH_LIKE)]} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints -like $::env(SYNTH_LIKE)
} else {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints
}
report_choices > $out/choices.txt
write_hints $out/hints
write_netlist $out/$::env(DESIGN_NAME).v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
