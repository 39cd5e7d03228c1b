# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, almost three times what the
# tree's layers have, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# CLOCK GATE SIZES
# Synthesis gives every gate it adds the small RVT ICG, which at eight loads
# takes about 60 ps and leaves a 70 ps edge at the slow corner. The tree puts
# a gate's clock pin level with the registers, so the registers behind it
# clock that much later than their neighbours, which costs setup on paths
# they launch and hold buffers on paths they capture. The larger LVT gate
# halves both.
set block [ord::get_db_block]
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} continue
  $inst swapMaster $gate_cell
  incr resized
}
detailed_placement
utl::info FLW 947 "Gave $resized clock gates the cell $::env(CLOCK_GATE_CELL)."

# MACRO CLOCK GATES
# Each macro is clocked through its own clock gate. The tree builder would
# balance the gate's input with the registers and clock the macro one gate
# delay after its wrapper registers. The gates are taken off the clock here,
# and cts_finish.tcl hangs each on the register tree of its wrapper.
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
