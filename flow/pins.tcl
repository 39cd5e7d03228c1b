set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {([$die xMax] - [$die xMin]) / double($micron)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($micron)}]

# Spread the ports evenly over the stretch from begin to end, in microns from
# the edge's south or west end, in the order given. Pins on the west and east
# edges are on M4, those on the north and south edges on M5.
proc place_along {edge ports begin end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set left [expr {[$die xMin] / $micron}]
  set right [expr {[$die xMax] / $micron}]
  set bottom [expr {[$die yMin] / $micron}]
  set top [expr {[$die yMax] / $micron}]
  set step [expr {($end - $begin) / double([llength $ports])}]
  set layer [expr {$edge in {left right} ? "M4" : "M5"}]
  set index 0
  foreach port $ports {
    set offset [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      left { set location [list $left [expr {$bottom + $offset}]] }
      right { set location [list $right [expr {$bottom + $offset}]] }
      bottom { set location [list [expr {$left + $offset}] $bottom] }
      top { set location [list [expr {$left + $offset}] $top] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Control bits first, then the data bus, so that each bus lies in bit order.
proc bus_ports {prefix} {
  set data [ports_named ${prefix}data*]
  set control [ports_named ${prefix}*]
  foreach bit $data {
    set control [lsearch -all -inline -not -exact $control $bit]
  }
  return [concat $control $data]
}

set margin 4.0

# WEST EDGE: HUB SIDE
set half [expr {$die_height / 2.0}]
place_along left [bus_ports hub_out_] $margin $half
place_along left [bus_ports hub_in_] $half [expr {$die_height - $margin}]

# EAST EDGE: TUNNEL SIDE
place_along right [bus_ports tunnel_in_] $margin $half
place_along right [bus_ports tunnel_out_] $half [expr {$die_height - $margin}]

# NORTH EDGE: REGISTER RING
# The ring node sits in the middle of the north row of tiles, in the free
# middle column with an odd count of tile columns and in the gap between the
# two middle columns with an even count. The ring pins span RING_PIN_SPAN um
# about the middle, so that every ring port register lies below its pin.
set middle [expr {$die_width / 2.0}]
set ring_span [expr {$::env(RING_PIN_SPAN) / 2.0}]
place_along top [bus_ports ring_in_] [expr {$middle - $ring_span}] $middle
place_along top [bus_ports ring_out_] $middle [expr {$middle + $ring_span}]

# SOUTH EDGE: CLOCKS, RESETS AND SCAN
# Each chain is stitched within a vertical strip and starts and ends by the
# south edge, so the input and output of a chain stand side by side, in chain
# order from west to east around the clocks and resets in the middle.
set controls [ports_named {core_clk core_rst_n ring_clk ring_rst_n test_mode scan_en}]
place_along bottom $controls [expr {$middle - 6.0}] [expr {$middle + 6.0}]
set scan_pairs {}
foreach scan_in [ports_named scan_in*] scan_out [ports_named scan_out*] {
  lappend scan_pairs $scan_in $scan_out
}
set west_count [expr {[llength $scan_pairs] / 4 * 2}]
place_along bottom [lrange $scan_pairs 0 [expr {$west_count - 1}]] $margin [expr {$middle - 10.0}]
place_along bottom [lrange $scan_pairs $west_count end] [expr {$middle + 10.0}] [expr {$die_width - $margin}]
