# The mode files set sdc_mode before they source this file. The layout flow
# reads it alone, as mode "flow": functional clocks, with scan_en, test_mode
# and the BIST select registers left free, so that shift and BIST paths are
# repaired together with the functional ones.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# SPEED GRADE
# Each grade gives its core period and its hub and tunnel budgets in ps, as
# Tcl or environment variables: 709, 285 and 355 at 1.41 GHz, and 667, 266.8
# and 333.5 at 1.5 GHz.
foreach name {CORE_PERIOD HUB_DELAY TUNNEL_DELAY} {
  if {![info exists $name]} {
    set $name $::env($name)
  }
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $CORE_PERIOD
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 4 [get_ports -filter "direction == output" hub_*]
set_load 8 [get_ports -filter "direction == output" tunnel_*]
set_load 4 [get_ports ring_out_*]
set_load 4 [get_ports scan_out*]

# MODES
if {$sdc_mode in {func bist}} {
  # Scan is off in the functional modes.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds scan_en and test_mode high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The registers have an inverting output (QN), so the value on that pin is
# the complement of the mode's select value.
if {$sdc_mode in {func bist}} {
  set bist_select [expr {$sdc_mode eq "bist"}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_mbist*select_q*] -filter "direction == output"] {
    set value [expr {[string match */QN [get_full_name $pin]] ? !$bist_select : $bist_select}]
    # BIST select register of an engine, low in func and high in bist
    set_case_analysis $value $pin
  }
}

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# HUB SIDE
set hub_inputs [get_ports -filter "direction == input" hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set_input_delay {*}$core_outside -max $HUB_DELAY $hub_inputs
set_input_delay {*}$core_outside -min 0 $hub_inputs
set_output_delay {*}$core_outside -max $HUB_DELAY $hub_outputs
set_output_delay {*}$core_outside -min 0 $hub_outputs

# TUNNEL SIDE
set tunnel_inputs [get_ports -filter "direction == input" tunnel_*]
set tunnel_outputs [get_ports -filter "direction == output" tunnel_*]
set_input_delay {*}$core_outside -max $TUNNEL_DELAY $tunnel_inputs
set_input_delay {*}$core_outside -min 0 $tunnel_inputs
set_output_delay {*}$core_outside -max $TUNNEL_DELAY $tunnel_outputs
set_output_delay {*}$core_outside -min 0 $tunnel_outputs

# RING_CLK INTERFACE
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.45 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# The ring domain's chain is stitched to the highest bit of scan_in and
# scan_out, the core domain's chains to the others. Each budget is 40% of the
# chain's clock period.
set ring_bit [expr {[llength [get_ports scan_in*]] - 1}]
set ring_chain_in [get_ports "scan_in\[$ring_bit\]"]
set ring_chain_out [get_ports "scan_out\[$ring_bit\]"]
set core_chain_in [delete_from_list [get_ports scan_in*] $ring_chain_in]
set core_chain_out [delete_from_list [get_ports scan_out*] $ring_chain_out]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_chain_in
set_input_delay {*}$ring_outside -min 0 $ring_chain_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_chain_out
set_output_delay {*}$ring_outside -min 0 $ring_chain_out

# CLOCK CROSSINGS
# Every crossing goes through a synchronized handshake with qualified data,
# so only its delay is bounded, to one functional core period, and hold is
# not checked.
# Each exception carries its reason as -comment, since sign-off would give a
# comment between two exceptions to the one above it.
set_max_delay -ignore_clock_latency $CORE_PERIOD -from [get_clocks core_clk] -to [get_clocks ring_clk] \
  -comment "synchronized handshake from core_clk, bounded to one core period"
set_max_delay -ignore_clock_latency $CORE_PERIOD -from [get_clocks ring_clk] -to [get_clocks core_clk] \
  -comment "synchronized handshake from ring_clk, bounded to one core period"
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] \
  -comment "no hold check on the synchronized crossing from core_clk"
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] \
  -comment "no hold check on the synchronized crossing from ring_clk"

# RESETS
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $CORE_PERIOD -from $reset_ports \
  -comment "asynchronous reset pins into reset synchronizers, bounded to one core period"
set_false_path -hold -from $reset_ports \
  -comment "no hold check from the asynchronous reset pins"
