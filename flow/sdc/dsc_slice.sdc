# ============================================================================
# dsc_slice.sdc : slice clock, port budgets and test modes
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow leaves it unset and times the functional
# period with the test controls free.
if {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period [expr {$slice_mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan and test mode off.
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode holds scan and test mode on.
if {$slice_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The flow leaves scan_en free but times it at the functional period,
# although it only changes with the 10 ns shift clock. Setup gets nine
# cycles so that repair does not build its fan-out for 1.1 ns.
if {$slice_mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  # Hold stays on the launch edge.
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing models are written without port drivers, so that the top does not
# count its own driver twice.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------

# Both sides register next to the pins. The top's flop and its wire to the
# slice pin take 300 ps of the period, and the slice keeps the rest.
set outside [at_mean_arrival clk]
set budget  300

# Chips and reset
set chip_inputs [get_ports {rst_n chip_i[*] chip_q[*] chip_valid chip_pilot chip_slot}]
set_input_delay  {*}$outside -max $budget $chip_inputs
set_input_delay  {*}$outside -min 0       $chip_inputs

# Soft symbols and credits
set symbol_outputs [get_ports {sym_i[*] sym_q[*] sym_weight[*] sym_valid}]
set_output_delay {*}$outside -max $budget $symbol_outputs
set_output_delay {*}$outside -min 0       $symbol_outputs
set_input_delay  {*}$outside -max $budget [get_ports sym_ready]
set_input_delay  {*}$outside -min 0       [get_ports sym_ready]

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_strobe[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay  {*}$outside -max $budget $register_inputs
set_input_delay  {*}$outside -min 0       $register_inputs
set_output_delay {*}$outside -max $budget $register_outputs
set_output_delay {*}$outside -min 0       $register_outputs

# Test controls and chains. Scan hops between levels run at the shift
# clock, so they get 3 ns each way in shift mode.
set test_inputs [get_ports {scan_en test_mode}]
set scan_budget [expr {$slice_mode eq "shift" ? 3000 : $budget}]
set_input_delay  {*}$outside -max $budget      $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
