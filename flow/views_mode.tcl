set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set grade $::env(VIEWS_GRADE)

# LIBRARIES AND LAYOUT
define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS OF THE MODE
# The mode is written out for one speed grade as the timer holds it after
# reading the mode's file, with both corners of the routed tree loaded. The mode files need the
# sdc_mode variable and the sign-off tool's at_mean_arrival, and would pick
# their reference pins anew in the integrator's tool. Written out, every port
# budget is a plain command on the register pin chosen here.
set ::clock_tree_built 1
read_sdc [file join $::env(VIEWS_SDC_DIR) $mode.sdc]
write_sdc -no_timestamp [file join $::env(VIEWS_DIR) ${grade}_$mode.sdc]
