# The routed layout arrives as DEF and leaves as SPEF.
read_lef $::env(TECH_LEF)
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
