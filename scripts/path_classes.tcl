# INPUTS
foreach name {CLASS_ODB CLASS_LIBS CLASS_RC CLASS_SDC_DIR CLASS_MODE CLASS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set limit 50000

proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^g_engine\[\d+\]\.(u_\w+)(?:\.(u_\w+))?} $name -> first second]} {
    if {$first eq "u_engine" && $second ne ""} {
      return "engine.$second"
    }
    return "engine.$first"
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

# One class for each kind of path that the plan budgets on its own. The first
# rule that matches wins, so port and macro paths come before unit pairs.
proc class_of {path} {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  set start_port [expr {[get_ports -quiet $start] ne ""}]
  set end_port [expr {[get_ports -quiet $end] ne ""}]

  if {$start_clock ne $end_clock} {
    return "ring crossing"
  }
  if {$start_port} {
    if {[string match hub_* $start]} {
      return "hub input"
    }
    if {[string match tunnel_* $start]} {
      return "tunnel input"
    }
    return "other input"
  }
  if {$end_port} {
    if {[string match hub_* $end]} {
      return "hub output"
    }
    if {[string match tunnel_* $end]} {
      return "tunnel output"
    }
    return "other output"
  }
  set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
  set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
  if {[string match fakeram* $start_cell]} {
    return "macro read"
  }
  if {[string match fakeram* $end_cell]} {
    return "macro write"
  }
  set from [unit_of $start]
  set to [unit_of $end]
  set wrappers [list engine.u_rx_lo engine.u_rx_hi engine.u_tx_lo engine.u_tx_hi engine.u_rx_hdr engine.u_retry_hdr]
  if {$to in $wrappers} {
    return "macro input registers"
  }
  if {$from in $wrappers} {
    return "macro read data"
  }
  if {[string match ICG* $end_cell]} {
    return "clock gate enables"
  }
  set link_side [list engine.u_link u_hub_if]
  if {$from in $link_side && $to in $link_side && $from ne $to} {
    return "acknowledge loop"
  }
  if {($from eq "u_tunnel_if") != ($to eq "u_tunnel_if")} {
    return "header bound"
  }
  if {$from eq $to} {
    return "within $from"
  }
  return "$from to $to"
}

# TIMING
read_db $::env(CLASS_ODB)
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
source $::env(CLASS_RC)
estimate_parasitics -placement

set mode $::env(CLASS_MODE)
read_sdc [file join $::env(CLASS_SDC_DIR) $mode.sdc]
set report [open $::env(CLASS_REPORT) w]
puts $report "[file tail $::env(CLASS_ODB)], mode $mode, period $::env(CORE_PERIOD) ps, slow corner, placement parasitics"
set worst {}
set failing {}
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 50]
if {[llength $paths] >= $limit} {
  error "more than $limit endpoints within 50 ps in mode $mode: the report would be cut"
}
foreach path $paths {
  set class [class_of $path]
  set slack [get_property $path slack]
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst slack, failing endpoints, class, worst path (classes within 50 ps)"
set ranked {}
dict for {class value} $worst {
  lappend ranked [list [lindex $value 0] $class {*}[lrange $value 1 end]]
}
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack class start end
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $report "[format %8.1f $slack] [format %6d $count]  $class  ($start to $end)"
}
close $report
