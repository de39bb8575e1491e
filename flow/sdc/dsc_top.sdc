# ============================================================================
# dsc_top.sdc : top clocks, port budgets, crossings and test modes
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow leaves it unset and times the functional
# periods with the test controls free.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  [expr {$top_mode eq "shift" ? 10000 : 1111}]
set hclk_period [expr {$top_mode eq "shift" ? 10000 : 2500}]
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan and test mode off.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode holds scan and test mode on.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The flow leaves scan_en free but times it at the functional period,
# although it only changes with the 10 ns shift clock. Setup gets nine
# cycles so that repair does not build its fan-out for 1.1 ns.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  # Hold stays on the launch edge.
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # The bound on the clk to hclk crossings outranks the multicycle, so the
  # paths from scan_en into the hclk flops get the shift period here.
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The top's timing views are written without a driving cell, which would
# otherwise be counted into every arc from an input.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The flow repairs slew to 250 ps, below the kit's 320 ps. On route-5 the
# routed spine nets read up to 25% more slew than their global routes, and
# 24 pins ended over 320 ps at SS (worst 360.4 ps).
if {$top_mode eq "flow"} {
  set_max_transition 250 [current_design]
}

# ----------------------------------------------------------------------------
# Channelizer and FEC ports (clk)
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]
set channelizer [get_ports {ch_i[*] ch_q[*] ch_valid[*] ch_pilot[*] ch_slot[*]}]
set_input_delay  {*}$core_clock -max 444 $channelizer
set_input_delay  {*}$core_clock -min 0   $channelizer

set fec_inputs  [get_ports {fec_ready[*]}]
set fec_outputs [get_ports {fec_i[*] fec_q[*] fec_weight[*] fec_slice[*] fec_valid[*]}]
set_input_delay  {*}$core_clock -max 556 $fec_inputs
set_input_delay  {*}$core_clock -min 0   $fec_inputs
set_output_delay {*}$core_clock -max 556 $fec_outputs
set_output_delay {*}$core_clock -min 0   $fec_outputs

# ----------------------------------------------------------------------------
# AHB-Lite ports (hclk)
# ----------------------------------------------------------------------------

# hresetn is released synchronously by the fabric and is timed as an input.
set ahb_clock   [at_mean_arrival hclk]
set ahb_inputs  [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay  {*}$ahb_clock -max 1125 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0    $ahb_inputs
set_output_delay {*}$ahb_clock -max 1125 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Test ports (clk)
# ----------------------------------------------------------------------------

# Test ports sit on the west edge with the channelizer budget. Scan hops run
# at the shift clock, so they get 3 ns each way in shift mode.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -max 444 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs

set scan_budget [expr {$top_mode eq "shift" ? 3000 : 444}]

# Chains 0 to 7 shift on clk, and chain 8 on hclk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0            [get_ports $core_scan_out]
set_input_delay  {*}$ahb_clock  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ahb_clock  -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_clock  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_clock  -min 0            [get_ports {scan_out[8]}]

# Every chain ends on a lockup latch that opens on the falling edge, so
# scan_out can't meet the functional budget at the functional period. The
# tester reads it only while shifting, so its setup is timed in shift mode
# alone.
if {$top_mode ne "shift"} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# A slice's scan inputs reach only the scan inputs of its first flops. The
# slice RTL reads no scan_in, and the slice's sign-off proves its final
# netlist equivalent to that RTL with scan_en and test_mode held at 0, so in
# func no slice register or output depends on scan_in. The hop from
# u_slice_2's lockup latch to u_slice_3 crosses the spine and can't make the
# half cycle after the latch's falling edge. In func its setup is false, and
# shift mode times it in full.
set slice_scan_inputs [get_pins {u_slice_*/scan_in[*]}]
if {$top_mode eq "func"} {
  set_false_path -setup -through $slice_scan_inputs
}
# The flow gives the hop five functional cycles. Launched at the lockup
# latch's falling edge, that is 5.0 ns, the half shift period that shift
# mode allows.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 5 -through $slice_scan_inputs
  # Hold stays on the launch edge.
  set_multicycle_path -hold 4 -through $slice_scan_inputs
}

# A slice's model holds its clock tree in one arc, which flat timing derates
# stage by stage. The flow therefore repairs hold at the slices' inputs with
# 15 ps more uncertainty. Flat timing at FF read -5.2 ps into u_slice_0 where
# the model gave +1.8 ps (run route-3).
if {$top_mode eq "flow"} {
  set_clock_uncertainty -hold 25 [get_pins {u_slice_*/clk}]
}

# ----------------------------------------------------------------------------
# Slice outputs
# ----------------------------------------------------------------------------

# No slice register has a field above bit 20, and unlisted bits read 0, so
# reg_rdata[31:21] of every slice is a constant that its model leaves
# without an arc.
set constant_rdata {}
for {set bit 21} {$bit < 32} {incr bit} {
  lappend constant_rdata "u_slice_*/reg_rdata\[$bit\]"
}
set_case_analysis 0 [get_pins $constant_rdata]

# ----------------------------------------------------------------------------
# Asynchronous reset and clock crossings
# ----------------------------------------------------------------------------

# rst_n asserts without a clock and is released through the two-stage reset
# synchronizer, so its only bound is one core period to the synchronizer.
# The zero input delay only marks the port as constrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Hold from rst_n is left to the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# Requests, acknowledges and reset states cross between hclk and clk through
# two-stage synchronizers, and the data beside them is held until the
# handshake completes. Each crossing is bounded by one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizer resolves hold on the hclk to clk crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn arrives 1,125 ps after hclk, so its crossing into clk gets one core
# period beyond that.
set_max_delay 2236 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizer resolves hold on the clk to hclk crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
