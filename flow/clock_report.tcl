# Clock arrival at a pin, midway between early and late, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The timer's pin of a database instance, whose name escapes brackets.
proc timer_pin {inst pin} {
  return [get_pins [string cat [string map {\\ {}} [$inst getName]] / $pin]]
}

# The clock input of a tree cell: CLK of a clock gate, else its one input.
proc clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether a clock net lies behind a clock gate on its way from the root.
proc behind_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_clocks {path} {
  set block [ord::get_db_block]
  set corners {slow fast}
  set report [open $path w]

  # SLACK
  puts $report "corner  setup wns  setup tns  hold wns  hold tns (ps)"
  foreach corner $corners {
    puts $report [format "%-6s %10.1f %10.1f %9.1f %9.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }

  # INSERTION AND SKEW
  # Earliest early and latest late arrival at the register and macro clock
  # pins, with derates and without pessimism removal. The macros' deliberate
  # lead counts into the spread.
  puts $report "\nclock     corner  earliest  latest  spread (ps)"
  foreach clock [all_clocks] {
    foreach corner $corners {
      with_output_to_variable text {report_clock_latency -clocks $clock -scenes $corner -digits 1}
      if {[regexp {\n\s*([\d.]+)\s+([\d.]+) latency\n\s+([\d.]+) skew} $text -> earliest latest spread]} {
        puts $report [format "%-9s %-6s %9.1f %7.1f %7.1f" [get_name $clock] $corner $earliest $latest $spread]
      }
    }
  }

  # MACRO CLOCKS
  # Each macro's clock arrival against the mean arrival at its wrapper's input
  # registers, and the hold cells between those registers and its inputs.
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.(?:ce_q|we_q|addr_q|wdata_q)(?:\\\[\d+\\\])?\$} [$inst getName] -> wrapper]} {
      dict lappend registers $wrapper $inst
    }
  }
  puts $report "\nmacro                                    corner  macro  registers  offset  (ps)"
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set wrapper [regsub {\.u_macro$} $name {}]
    regexp {g_engine\\?\[(\d+)\\?\]} $name -> engine
    set clock_pin [timer_pin $inst clk]
    foreach corner $corners {
      set arrivals {}
      foreach register [dict get $registers $wrapper] {
        set arrival [clock_arrival [timer_pin $register CLK] $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set macro [clock_arrival $clock_pin $corner]
      set wrapper_mean [mean $arrivals]
      puts $report [format "%-40s %-6s %6.1f %10.1f %7.1f" [string map {\\ {}} $wrapper] $corner $macro $wrapper_mean [expr {$macro - $wrapper_mean}]]
    }

    # Repeaters in front of each input pin, and the worst hold slack there.
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      dict incr tiles $engine,inputs
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
        dict incr tiles $engine,cells
        set net [[$cell findITerm A] getNet]
      }
      set slack [get_property [timer_pin $inst [[$iterm getMTerm] getName]] slack_min]
      if {![dict exists $tiles $engine,slack] || $slack < [dict get $tiles $engine,slack]} {
        dict set tiles $engine,slack $slack
      }
    }
    dict set tiles $engine,seen 1
  }

  puts $report "\ntile  macro inputs  hold cells  worst hold slack (ps)"
  foreach key [lsort -dictionary [dict keys $tiles *,seen]] {
    set engine [lindex [split $key ,] 0]
    set cells [expr {[dict exists $tiles $engine,cells] ? [dict get $tiles $engine,cells] : 0}]
    puts $report [format "%4d %13d %11d %22.1f" $engine [dict get $tiles $engine,inputs] $cells [dict get $tiles $engine,slack]]
  }
  close $report
}
