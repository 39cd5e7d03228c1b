read_db $::env(PLACED_ODB)

# PLACEMENT
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CLOCK GATES
# A netlist in which synthesis dropped every clock gate still places and may
# even time better, so its absence must stop the flow here.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "clock gates $gates"
if {$gates == 0} {
  error "the placed design holds no clock gate"
}
