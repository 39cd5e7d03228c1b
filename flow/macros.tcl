set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# MACROS BY ENGINE
# Each macro is found by its wrapper's name, g_engine[e].u_engine.u_<wrapper>.u_macro,
# where the database escapes the brackets.
set engines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_engine\\?\[(\d+)\\?\][./]u_engine[./]u_(\w+)[./]u_macro$} [$inst getName] -> engine wrapper]} {
    utl::error FLW 900 "Macro [$inst getName] belongs to no engine tile."
  }
  dict set macros $engine $wrapper $inst
  if {$engine ni $engines} {
    lappend engines $engine
  }
}
set engines [lsort -integer $engines]

# ROWS
# The first half of the engines stands against the north edge and the rest
# against the south edge. With an odd count the south row has one tile more,
# and the north row leaves the middle column to the ring node.
set north_count [expr {[llength $engines] / 2}]
set columns [expr {[llength $engines] - $north_count}]
set north_columns {}
for {set column 0} {$column < $columns} {incr column} {
  if {$north_count < $columns && $column == $columns / 2} continue
  lappend north_columns $column
}

# TILE SIZE
set wide_width 16.72
set wide_height 42.0
set narrow_height 21.6
# The header pair stands one row clear of the data pair. Abutted, the pins
# next to the shared edge could not be reached on M4.
set stack_gap 0.27
set channel 8.0
set pair_width [expr {2 * $wide_width + $channel}]
set tile_width [expr {2 * $pair_width}]

# COLUMNS
# The width left over by the tiles goes to the link column and hub interface
# in the west (two fifths), the middle of the row (one fifth) and the tunnel
# interface in the east (two fifths). The middle share is one gap between the
# two middle columns, or two gaps beside the middle column.
set spare [expr {$core_right - $core_left - $columns * $tile_width}]
if {$spare < 0} {
  utl::error FLW 901 "The core is [expr {-$spare}] um too narrow for $columns tiles."
}
set west [expr {0.4 * $spare}]
set middle [expr {0.2 * $spare}]
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {$core_left + $west + $column * $tile_width}]
  if {$columns % 2 == 0 && $column >= $columns / 2} {
    set left [expr {$left + $middle}]
  } elseif {$columns % 2 == 1 && $column >= $columns / 2} {
    set left [expr {$left + $middle * ($column == $columns / 2 ? 0.5 : 1.0)}]
  }
  lappend column_left $left
}

# Place one macro by its lower left corner. Orientations are for a north
# tile; a south tile is the same tile mirrored about the x axis.
proc place_in_tile {inst x y orientation south} {
  if {$south} {
    set orientation [dict get {R0 MX MY R180} $orientation]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# TILES
# Each pair faces its pins (the left edge in R0) across a channel. The receive
# pair and the transmit pair stand back to back against the edge, and the
# header pair sits under the receive pair.
foreach engine $engines {
  set south [expr {$engine >= $north_count}]
  if {$south} {
    set left [lindex $column_left [expr {$engine - $north_count}]]
    set wide_y $core_bottom
    set narrow_y [expr {$core_bottom + $wide_height + $stack_gap}]
  } else {
    set left [lindex $column_left [lindex $north_columns $engine]]
    set wide_y [expr {$core_top - $wide_height}]
    set narrow_y [expr {$wide_y - $narrow_height - $stack_gap}]
  }
  set inner [expr {$left + $wide_width + $channel}]
  set right_pair [expr {$left + $pair_width}]
  set right_inner [expr {$right_pair + $wide_width + $channel}]
  set tile [dict get $macros $engine]
  place_in_tile [dict get $tile rx_lo] $left $wide_y MY $south
  place_in_tile [dict get $tile rx_hi] $inner $wide_y R0 $south
  place_in_tile [dict get $tile tx_lo] $right_pair $wide_y MY $south
  place_in_tile [dict get $tile tx_hi] $right_inner $wide_y R0 $south
  place_in_tile [dict get $tile rx_hdr] $left $narrow_y MY $south
  place_in_tile [dict get $tile retry_hdr] $inner $narrow_y R0 $south
}
