# INPUTS
foreach name {HOLD_RESULTS HOLD_STAGES HOLD_FINAL HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

proc database {stage} {
  set path [file join $::env(HOLD_RESULTS) $stage.odb]
  if {![file isfile $path]} {
    error "database $path is missing"
  }
  return $path
}

set stages $::env(HOLD_STAGES)
set final_stage $::env(HOLD_FINAL)
foreach stage [concat $stages $final_stage] {
  database $stage
}

# The clock figures need the Liberty of both corners, the final SPEF and the
# constraints, and are left out when none of them is given.
set timing_names {HOLD_SLOW_LIBS HOLD_FAST_LIBS HOLD_SPEF HOLD_SDC}
set timing_given [lmap name $timing_names {info exists ::env($name)}]
if {[lsearch $timing_given 1] < 0} {
  set timing 0
} elseif {[lsearch $timing_given 0] < 0} {
  set timing 1
} else {
  error "the clock figures need all of $timing_names"
}

# LIBRARIES AND FINAL LAYOUT
if {$timing} {
  define_corners slow fast
  foreach library $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(HOLD_FAST_LIBS) {
    read_liberty -corner fast $library
  }
}
read_db [database $final_stage]
set block [ord::get_db_block]

# PATH TRACING
# Every flop of the kit has an inverting output only, so the register's true
# value usually passes one inverter after a hold cell. The chain of a hold
# cell therefore runs through inverters as well as buffers and delay cells.
proc repeater {inst} {
  return [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]
}

proc register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pin that drives the chain: {kind name instance}, kind register, macro,
# logic or port.
proc chain_driver {cell} {
  set net [[input_iterm $cell] getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[$cell getName]: undriven input"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "[$cell getName]: driven from clock net [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] ""]
      }
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      error "[$cell getName]: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![repeater $inst]} {
      break
    }
    set net [[input_iterm $inst] getNet]
  }
  if {[register $inst]} {
    set kind register
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    error "[$cell getName]: driven from clock gate [$inst getName]"
  } else {
    set kind logic
  }
  return [list $kind [$inst getName] $inst]
}

# Pins that the chain feeds: {kind name instance} with kind scan (SI of a
# register), data (D of a register, enable of a clock gate), macro, logic or
# port.
proc chain_loads {cell} {
  set loads {}
  set nets [list [[output_iterm $cell] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      error "[$cell getName]: chain ends in an unconnected output"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "[$cell getName]: feeds clock net [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[$iterm getSigType] eq "CLOCK"} {
        error "[$cell getName]: feeds clock pin [$inst getName]/$pin"
      }
      if {[repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend loads [list macro [$inst getName] $inst]
      } elseif {[register $inst] && $pin eq "SI"} {
        lappend loads [list scan [$inst getName] $inst]
      } elseif {[register $inst] && $pin eq "D"} {
        lappend loads [list data [$inst getName] $inst]
      } elseif {[string match ICG* $master] && $pin eq "ENA"} {
        lappend loads [list data [$inst getName] $inst]
      } elseif {[register $inst] || [string match ICG* $master]} {
        error "[$cell getName]: feeds pin $pin of [$inst getName], which has no class"
      } else {
        lappend loads [list logic [$inst getName] $inst]
      }
    }
  }
  if {[llength $loads] == 0} {
    error "[$cell getName]: no load"
  }
  return $loads
}

# Nearest register or macro behind a gate, for chains that end in logic only.
proc cone_endpoint {start} {
  set queue [list $start]
  set seen [dict create $start 1]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[register $load] || [[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]} {
        return [$load getName]
      }
      if {![dict exists $seen $load]} {
        dict set seen $load 1
        lappend queue $load
      }
    }
  }
  return ""
}

proc unit_of {name} {
  if {[regexp {g_engine\\?\[(\d+)\\?\]} $name -> engine]} {
    return engine$engine
  }
  return shared
}

# CLASS AND UNIT OF EACH HOLD CELL
# A chain that feeds pins of several kinds is counted once, in the first of
# these classes that applies: macro inputs, ports, scan shift, BIST, then
# functional. The macros' clock lead and the port budgets set the larger hold
# need, so a register that feeds both a macro and its chain neighbour counts
# as a macro input.
set classes {macro port scan bist functional}

# One unit for each engine of the design, whatever its engine count
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\\?\[(\d+)\\?\][./]u_link[./]} [$inst getName] -> engine] && "engine$engine" ni $units} {
    lappend units engine$engine
  }
}
set units [concat [lsort -dictionary $units] shared]
set cell_class {}
set cell_unit {}
set multi_unit 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![regexp {^hold\d+$} $name]} continue
  lassign [chain_driver $cell] driver_kind driver_name
  set loads [chain_loads $cell]
  set kinds [lmap load $loads {lindex $load 0}]

  if {"macro" in $kinds} {
    set class macro
    set endpoints [lsearch -all -inline -index 0 $loads macro]
  } elseif {$driver_kind eq "port" || "port" in $kinds} {
    set class port
    set endpoints [lsearch -all -inline -index 0 -not $loads port]
  } elseif {$driver_kind eq "register" && "scan" in $kinds} {
    set class scan
    set endpoints [lsearch -all -inline -index 0 $loads scan]
  } else {
    set endpoints [lsearch -all -inline -regexp -index 0 $loads {^(data|scan)$}]
    if {[llength $endpoints] == 0} {
      foreach load $loads {
        set found [cone_endpoint [lindex $load 2]]
        if {$found ne ""} {
          lappend endpoints [list data $found ""]
          break
        }
      }
    }
    set names [concat $driver_name [lmap load $endpoints {lindex $load 1}]]
    if {[lsearch -glob $names *mbist*] >= 0} {
      set class bist
    } elseif {[llength $endpoints] || $driver_kind eq "register"} {
      set class functional
    } else {
      error "$name: chain from $driver_kind $driver_name reaches no register"
    }
  }

  # An output port has no unit, so such a chain takes its driver's.
  if {[llength $endpoints]} {
    set unit [unit_of [lindex $endpoints 0 1]]
    set endpoint_units [lsort -unique [lmap load $endpoints {unit_of [lindex $load 1]}]]
    if {[llength $endpoint_units] > 1} {
      incr multi_unit
    }
  } else {
    set unit [unit_of $driver_name]
  }
  dict set cell_class $name $class
  dict set cell_unit $name $unit
}
set final_count [dict size $cell_class]
if {$final_count == 0} {
  error "no hold cell in [database $final_stage]"
}

# CLOCK FIGURES
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] ||
      [regexp {\(core_clk \^\) r \S+ f ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no core_clk arrival at [get_full_name $pin]"
}

# Tree cells from the clock port to a register's clock pin, root first, as
# {instance net} where net is the one that the cell drives.
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set path [linsert $path 0 [list $inst $net]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [input_iterm $inst]
    }
    set net [$clock getNet]
  }
  set root [lindex [$net getBTerms] 0]
  return [list [expr {$root eq "" ? "" : [$root getName]}] $path]
}

proc pin_of {inst pin} {
  return [get_pins [string cat [string map {\\ {}} [$inst getName]] / $pin]]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clock_lines {}
if {$timing} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]

  # Insertion and levels
  set arrivals {slow {} fast {}}
  set levels {}
  foreach inst [$block getInsts] {
    if {![register $inst]} continue
    lassign [tree_path [$inst findITerm CLK]] root path
    if {$root ne "core_clk"} continue
    lappend levels [llength $path]
    foreach corner {slow fast} {
      dict lappend arrivals $corner [rise_arrival [pin_of $inst CLK] $corner]
    }
  }
  lappend clock_lines "core_clk registers [llength $levels]"
  lappend clock_lines [format "mean insertion at SS %.1f ps, at FF %.1f ps" \
    [average [dict get $arrivals slow]] [average [dict get $arrivals fast]]]
  lappend clock_lines [format "tree levels min %d mean %.2f max %d" \
    [tcl::mathfunc::min {*}$levels] [average $levels] [tcl::mathfunc::max {*}$levels]]

  # Padded scan pairs
  # A pair is padded when the path from the launching register's output to
  # the capturing SI pin holds at least one hold cell.
  set pairs {}
  foreach inst [$block getInsts] {
    if {![register $inst]} continue
    set net [[$inst findITerm SI] getNet]
    set count 0
    set launch ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      if {[register $source]} {
        set launch $source
        break
      }
      if {![repeater $source]} break
      if {[regexp {^hold\d+$} [$source getName]]} {
        incr count
      }
      set net [[input_iterm $source] getNet]
    }
    if {$launch ne "" && $count > 0} {
      lappend pairs [list $count [$inst getName] $launch $inst]
    }
  }
  set pairs [lsort -integer -index 0 [lsort -index 1 $pairs]]
  lassign [lindex $pairs [expr {([llength $pairs] - 1) / 2}]] count - launch capture
  lappend clock_lines "padded scan pairs [llength $pairs], median hold cells $count"
  lappend clock_lines "launch  [$launch getName]"
  lappend clock_lines "capture [$capture getName]"

  # Branches below the last common net
  set launch_path [lindex [tree_path [$launch findITerm CLK]] 1]
  set capture_path [lindex [tree_path [$capture findITerm CLK]] 1]
  set common 0
  while {$common < [llength $launch_path] && [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  if {$common == 0} {
    error "[$launch getName] and [$capture getName] share no clock tree net"
  }
  set common_net [lindex $launch_path [expr {$common - 1}] 1]
  set common_cell [lindex $launch_path [expr {$common - 1}] 0]
  set common_pin [[output_iterm $common_cell] getMTerm]
  lappend clock_lines [format "last common net %s, driven by %s (%s) at %.1f ps" [$common_net getName] \
    [$common_cell getName] [[$common_cell getMaster] getName] [rise_arrival [pin_of $common_cell [$common_pin getName]] fast]]
  foreach side {launch capture} path [list $launch_path $capture_path] register [list $launch $capture] {
    foreach step [lrange $path $common end] {
      set inst [lindex $step 0]
      set output [output_iterm $inst]
      set arrival [rise_arrival [pin_of $inst [[$output getMTerm] getName]] fast]
      lappend clock_lines [format "%-8s %-56s %-22s %7.1f ps" $side [$inst getName] [[$inst getMaster] getName] $arrival]
    }
    lappend clock_lines [format "%-8s %-56s %-22s %7.1f ps" $side "[$register getName]/CLK" "" \
      [rise_arrival [pin_of $register CLK] fast]]
  }

  # Hold slack of the pair
  # Without the hold cells, only their cell delays come off the arrival, so
  # the figure leaves out the change of wire and load.
  with_output_to_variable text {
    report_checks -path_delay min -scene fast -digits 2 \
      -from [pin_of $launch CLK] -to [pin_of $capture SI]
  }
  if {![regexp {([-\d.]+)\s+slack} $text -> slack]} {
    error "no hold check from [$launch getName] to [$capture getName]"
  }
  set padding 0.0
  foreach {-> delay} [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v] hold\d+/Y} $text] {
    set padding [expr {$padding + $delay}]
  }
  lappend clock_lines [format "hold slack at FF %.1f ps with %d hold cells (%.1f ps), %.1f ps without" \
    $slack $count $padding [expr {$slack - $padding}]]
}

# STAGE OF EACH HOLD CELL
# A cell is counted for the first stage whose database holds its name.
set cell_stage {}
foreach stage $stages {
  ord::clear
  read_db [database $stage]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_class $name] && ![dict exists $cell_stage $name]} {
      dict set cell_stage $name $stage
    }
  }
}
foreach name [dict keys $cell_class] {
  if {![dict exists $cell_stage $name]} {
    error "$name of $final_stage is in none of the stage databases $stages"
  }
}

# TABLES
proc tally {row_of column_of} {
  set table {}
  foreach name [dict keys $::cell_class] {
    dict incr table [dict get $row_of $name],[dict get $column_of $name]
  }
  return $table
}

proc write_table {channel title rows columns table} {
  puts $channel $title
  puts $channel [format "%-10s %s %8s" "" [join [lmap column $columns {format %10s $column}] " "] total]
  set column_totals {}
  set grand 0
  foreach row $rows {
    set cells {}
    set row_total 0
    foreach column $columns {
      set value [expr {[dict exists $table $row,$column] ? [dict get $table $row,$column] : 0}]
      lappend cells [format %10d $value]
      incr row_total $value
      dict incr column_totals $column $value
    }
    incr grand $row_total
    puts $channel [format "%-10s %s %8d" $row [join $cells " "] $row_total]
  }
  puts $channel [format "%-10s %s %8d\n" total \
    [join [lmap column $columns {format %10d [dict get $column_totals $column]}] " "] $grand]
  if {$grand != [dict size $::cell_class]} {
    error "$title: $grand cells against [dict size $::cell_class] in the final layout"
  }
  return $column_totals
}

# The table is written under a temporary name and renamed once every count
# has passed, so that a failed run leaves no report behind.
set report_part $::env(HOLD_REPORT).part
set report [open $report_part w]
puts $report "hold cells in $final_stage: $final_count\n"
set by_class [write_table $report "by stage and class" $stages $classes \
  [tally $cell_stage $cell_class]]
set by_class_again [write_table $report "by unit and class" $units $classes \
  [tally $cell_unit $cell_class]]
set by_unit [write_table $report "by stage and unit" $stages $units \
  [tally $cell_stage $cell_unit]]
if {$by_class ne $by_class_again} {
  error "class totals differ between the tables: $by_class, $by_class_again"
}
puts $report "chains with endpoints in more than one unit: $multi_unit (counted for the first endpoint)\n"

# INSERTED COUNTS IN THE LOGS
# A stage owns the logs that begin with its step number and that no earlier
# stage took, so 5_route after 5_1_grt takes the routing and ECO logs.
if {[info exists ::env(HOLD_LOGS)]} {
  set taken {}
  puts $report "stage       cells  inserted in logs  removed later"
  foreach stage $stages {
    regexp {^[\d_]+} $stage prefix
    set inserted 0
    foreach log [lsort [glob -nocomplain -directory $::env(HOLD_LOGS) $prefix*.log]] {
      if {$log in $taken} continue
      lappend taken $log
      set channel [open $log]
      foreach {-> count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr inserted $count
      }
      close $channel
    }
    set cells [llength [lsearch -all [dict values $cell_stage] $stage]]
    puts $report [format "%-10s %6d %17d %14d" $stage $cells $inserted [expr {$inserted - $cells}]]
    # Setup repair at a later stage may remove a hold cell, never add one.
    if {$cells > $inserted} {
      error "$stage: $cells hold cells against $inserted inserted in the logs"
    }
  }
  puts $report ""
}

if {$timing} {
  puts $report "clock figures (core_clk, extracted parasitics)"
  puts $report [join $clock_lines "\n"]
}
close $report
file rename -force $report_part $::env(HOLD_REPORT)
puts "hold cells $final_count, report [file normalize $::env(HOLD_REPORT)]"
