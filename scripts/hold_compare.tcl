# INPUTS
foreach name {COMPARE_ODB COMPARE_LIBS COMPARE_SDC COMPARE_SPEF COMPARE_ENDS COMPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

# LAYOUT
read_db $::env(COMPARE_ODB)
foreach library $::env(COMPARE_LIBS) {
  read_liberty $library
}
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# One hold check a line: the endpoint pin, then the path's slack, data
# arrival, capture clock arrival and the hold time plus uncertainty, in ps.
set ends [open $::env(COMPARE_ENDS)]
set report [open $::env(COMPARE_REPORT) w]
while {[gets $ends pin] >= 0} {
  if {$pin eq ""} continue
  set pins [get_pins -quiet $pin]
  if {$pins eq ""} {
    set pins [get_ports -quiet $pin]
  }
  if {$pins eq ""} {
    error "no pin or port $pin"
  }
  set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    error "no hold path to $pin"
  }
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set required [get_property $path required]
  puts $report [format "%s\t%.2f\t%.2f\t%.2f" $pin [get_property $path slack] $arrival $required]
}
close $ends
close $report
