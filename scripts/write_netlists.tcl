read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps have no signal pin and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if {[llength $signal_pins] == 0} {
      lappend physical [$master getName]
    }
  }
}

# NETLIST
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

# NETLIST WITHOUT SCAN OUTPUTS
# The scan outputs are rewired to the chains, which the RTL ties low, so the
# equivalence check compares a copy without them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
