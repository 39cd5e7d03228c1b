# INPUTS
foreach name {WIRE_ODB WIRE_SPEF WIRE_LIBS WIRE_SDC WIRE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

# LAYOUT
read_db $::env(WIRE_ODB)
foreach library $::env(WIRE_LIBS) {
  read_liberty $library
}
read_sdc $::env(WIRE_SDC)
read_spef $::env(WIRE_SPEF)
set_propagated_clock [all_clocks]
set micron [[ord::get_db_block] getDbUnitsPerMicron]

proc centre {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CLASSES
# The header bound runs from any engine register to the tunnel arbiter, and
# the acknowledge loop between the link units and the hub interface.
set classes [list \
  "header bound" [get_cells g_engine*] [get_cells u_tunnel_if.*] \
  "acknowledge loop, link to hub_if" [get_cells g_engine*.u_link.*] [get_cells u_hub_if.*] \
  "acknowledge loop, hub_if to link" [get_cells u_hub_if.*] [get_cells g_engine*.u_link.*]]

set report [open $::env(WIRE_REPORT) w]
puts $report "[file tail $::env(WIRE_ODB)], slow corner, extracted parasitics"
puts $report "Wire counts net delays and repeaters, logic the other cells and the launch. The figure per 100 um is the sum of wire over the sum of register distance, on paths whose registers lie more than 50 um apart."
puts $report [format "%-34s %6s %9s %9s %12s  %s" class paths logic wire "wire/100um" "worst path: slack, distance"]
foreach {class from to} $classes {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 20000 -endpoint_path_count 1]
  if {[llength $paths] < 10} {
    error "$class: only [llength $paths] paths"
  }

  set far_wire 0.0
  set far_distance 0.0
  set logic_sum 0.0
  set wire_sum 0.0
  set worst ""
  foreach path $paths {
    set points [get_property $path points]
    set logic 0.0
    set wire 0.0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
      set arrival [get_property $point arrival]
      set step [expr {$arrival - $previous}]
      set previous $arrival
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } elseif {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set wire [expr {$wire + $step}]
      } else {
        set logic [expr {$logic + $step}]
      }
    }
    lassign [centre [get_property $path startpoint]] x1 y1
    lassign [centre [get_property $path endpoint]] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($micron)}]
    if {$distance > 50.0} {
      set far_wire [expr {$far_wire + $wire}]
      set far_distance [expr {$far_distance + $distance}]
    }
    set logic_sum [expr {$logic_sum + $logic}]
    set wire_sum [expr {$wire_sum + $wire}]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $distance $logic $wire [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set count [llength $paths]
  set per_100 [expr {$far_distance > 0 ? 100.0 * $far_wire / $far_distance : 0.0}]
  lassign $worst slack distance logic wire start end
  puts $report [format "%-34s %6d %6.1f ps %6.1f ps %7.1f ps    %.1f ps at %.1f um, logic %.1f ps, wire %.1f ps (%s to %s)" \
    $class $count [expr {$logic_sum / $count}] [expr {$wire_sum / $count}] $per_100 $slack $distance $logic $wire $start $end]
}
close $report
