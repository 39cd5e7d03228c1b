# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, almost three times what the
# tree's layers have, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each macro is clocked through its own clock gate. The tree builder would
# balance the gate's input with the registers and clock the macro one gate
# delay after its wrapper registers. The gates are taken off the clock here,
# and cts_finish.tcl hangs each on the register tree of its wrapper.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm clk] getNet]
  if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] has no clock."
  }
  set gate [[$clock_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 946 "The clock of [$inst getName] comes from [$gate getName], not a clock gate."
  }
  [$gate findITerm CLK] disconnect
  incr gates
}
utl::info FLW 941 "Took $gates macro clock gates off the clock for the tree builder."

# OUTPUT PORT BUFFERS
# Scan stitching after placement hangs some scan_out ports straight on the
# last flop of their chain, whose output also feeds logic. Each output port
# that no repeater drives gets a buffer of its own beside the driver, and the
# legalization after the tree places it.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
utl::info FLW 945 "Buffered $buffered output ports."
