# PORT BUFFERS
# Every switching input must reach the logic through a buffer. The
# timing-driven global placement can take the port buffer out again (seen on
# tunnel_out_credit[1] at 667 ps), so an input whose net reaches anything but
# one buffer or inverter gets a buffer of its own. Unread inputs stay bare.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {core_clk ring_clk} || [string match scan_in* $name]} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# TIMING REPAIR
# The stock flow repairs setup only after the clock tree. The placed layout is
# repaired here, so that its timing can be judged before the tree is built.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# PLACED DEF
# The early sign-off check and the floorplan check read the placed layout as DEF.
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING SUMMARY
# Endpoints are grouped by the units at both ends of their worst path, so that
# a long path in the RTL shows up as one line with its start and end.
proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^g_engine\[\d+\](\.u_\w+(?:\.u_\w+)?)\.} $name -> unit]} {
    return "g_engine\[*\]$unit"
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match clockgate* $name]} {
    return "clock gates"
  }
  return $name
}

set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set group "[unit_of $start] -> [unit_of $end]"
  dict incr failing $group
  if {![dict exists $worst $group]} {
    dict set worst $group [list [get_property $path slack] $start $end]
  }
}
set ranked {}
dict for {group value} $worst {
  lappend ranked [list [lindex $value 0] $group {*}[lrange $value 1 end]]
}
puts $report "\nworst slack, failing endpoints, group, worst path"
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack group start end
  puts $report "[format %8.1f $slack] [format %6d [dict get $failing $group]]  $group  ($start to $end)"
}

# ENGINE REGIONS
# Each engine's registers, by area inside and outside its tile, the box of
# its six macros. Logic cells carry no unit name in the flat netlist, so only
# registers and clock gates are counted.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tiles {}
set area {}
foreach inst [$block getInsts] {
  if {![regexp {^g_engine\\?\[(\d+)\\?\][./]u_engine[./]} [$inst getName] -> engine]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {[dict exists $tiles $engine]} {
      lassign [dict get $tiles $engine] xl yl xh yh
      dict set tiles $engine [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
        [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
    } else {
      dict set tiles $engine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    dict lappend area $engine [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$box getDX] * [$box getDY] / $micron / $micron}]]
  }
}
puts $report "\nengine, register area inside its tile, outside (um2)"
foreach engine [lsort -integer [dict keys $tiles]] {
  lassign [dict get $tiles $engine] xl yl xh yh
  set inside 0.0
  set outside 0.0
  foreach cell [dict get $area $engine] {
    lassign $cell x y cell_area
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      set inside [expr {$inside + $cell_area}]
    } else {
      set outside [expr {$outside + $cell_area}]
    }
  }
  puts $report "[format %6d $engine] [format %10.1f $inside] [format %10.1f $outside]"
}
close $report
