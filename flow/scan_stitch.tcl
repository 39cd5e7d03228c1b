set block [ord::get_db_block]
set longest $::env(SCAN_CHAIN_MAX)

# SCAN FLOPS BY CLOCK
# Each clock domain gets chains of its own, so no chain needs a lockup latch.
set domains {}
set clock_of {}
foreach clock {core_clk ring_clk} {
  dict set domains $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
      dict set clock_of $inst $clock
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set clocked [dict size $clock_of]
if {$clocked != $flops} {
  utl::error FLW 920 "$flops scan flops, but $clocked of them are on exactly one clock."
}

# SCAN PORTS
# The ring domain takes the highest port bits, as the constraints expect.
set port_count [llength [get_ports scan_in*]]
set ring_flops [llength [dict get $domains ring_clk]]
set ring_chains [expr {max(1, ($ring_flops + $longest - 1) / $longest)}]
set core_chains [expr {$port_count - $ring_chains}]
set core_flops [llength [dict get $domains core_clk]]
# Too few scan ports stops nothing here: the chains are stitched longer, and
# the floorplan check fails on them, so that the rest of the flow still runs.
set needed [expr {($core_flops + $longest - 1) / $longest + $ring_chains}]
if {$needed > $port_count} {
  utl::warn FLW 921 "$core_flops core flops and $ring_flops ring flops need $needed scan chains of at most $longest; the block has $port_count."
}

# CROSSING RECEIVERS
# A flop that reads the other clock's registers, or an input port through
# buffers and inverters, is the first stage of a synchronizer or a port
# register. It must not end a chain, where scan_out would read it.
set receivers {}
foreach {clock other} {core_clk ring_clk ring_clk core_clk} {
  foreach pin [get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $clock_of $inst] && [dict get $clock_of $inst] eq $clock} {
      dict set receivers $inst 1
    }
  }
}

proc driven_by_port {inst} {
  set iterm [$inst findITerm D]
  while {true} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
}

foreach inst [dict keys $clock_of] {
  if {[driven_by_port $inst]} {
    dict set receivers $inst 1
  }
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Cut the flops into vertical strips of equal count, one per chain, and run
# each chain up the left half of its strip and down the right half, so that
# it starts and ends by the south edge, where the scan ports are.
proc strip_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [centre $inst x] [centre $inst y] }]]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}

proc connect_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, and placement may have put a buffer in
# front of each port. The chain takes the buffer's input, or the port itself,
# from the tie cell, which goes once nothing else reads it.
proc reconnect_output {bterm net} {
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $port_net
    $bterm disconnect
    $bterm connect $net
  }

  # A tie net that still feeds logic keeps the port's name, which a flat
  # reading of the layout would join to the port.
  if {$tied ne "NULL" && [$tied getName] eq [$bterm getName]} {
    $tied rename "[regsub -all {\W} [$bterm getName] _]_tied"
  }
  if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0 || [llength [$tied getITerms]] != 1} {
    return
  }
  set tie [[lindex [$tied getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

# STITCHING
set scan_en [[$block findBTerm scan_en] getNet]
set chain_index 0
set report {}
foreach clock {core_clk ring_clk} {
  set count [expr {$clock eq "core_clk" ? $core_chains : $ring_chains}]
  foreach chain [strip_chains [dict get $domains $clock] $count] {
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [dict exists $receivers [lindex $chain $tail]]} {
      incr tail -1
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
      connect_input [$inst findITerm SI] $net
      connect_input [$inst findITerm SE] $scan_en
      set net [output_net $inst "scan_chain_${chain_index}_$position"]
      incr position
    }
    reconnect_output $scan_out $net
    lappend report "$chain_index $clock [llength $chain]"
    incr chain_index
  }
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "chain clock flops"
puts $chain_file [join $report \n]
close $chain_file
utl::info FLW 922 "Stitched $flops scan flops into $chain_index chains of at most [tcl::mathfunc::max {*}[lmap line $report { lindex $line 2 }]]."
