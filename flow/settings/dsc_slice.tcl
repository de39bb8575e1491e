# ============================================================================
# dsc_slice.tcl : slice outline, banks, pins and layers
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps for 900 ps, leaving the rest of the 1,111 ps period to the flop,
# the uncertainty and the wires.
set synth_black_boxes {}
set synth_black_box_parameters {}
set synth_keep_modules {dsc_sync}
set synth_delay_ps    900

set macro_lefs [list $bank_lef]
set macro_libs [dict create ss [list $bank_lib] tt [list $bank_lib] ff [list $bank_lib]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. Its height steps by 17.28 um, the
# least multiple of 8.64 um whose 3:2 width is a multiple of 1.728 um.
# Utilization is standard-cell area after synthesis and scan replacement,
# 4,022 um2, over the core (1.08 um inside the die) less the four banks
# (2,809 um2):
#
#   outline (um)        core beside banks (um2)   utilization
#   103.68 x  69.12              3,989               100.8 %
#   129.60 x  86.40              7,927                50.7 %
#   155.52 x 103.68             12,760                31.5 %
#
# 129.60 x 86.40 is nearest 50 %. The final drop's 8 % more logic, about
# 4,344 um2, gives 54.8 % in the same outline.
set die_width               129.600
set die_height               86.400
set core_margin               1.080
set utilization_plan         50.0
set utilization_tolerance     4.0
set utilization_placed_max   65.0

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# A channel of 12.008 um puts the right bank of a pair on the site grid.
# Bank origins step by 2.16 um upward, the common pitch of rows and M4 tracks.
set bank_master   fakeram_256x64
set bank_orients  {MY R0 MY R0}
set bank_channel  12.008
set bank_pair_gap 12.960
set bank_y_grid    2.160
set macro_halo    {1.080 1.080}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer        M5
set pin_track_offset 0.012
set pin_track_pitch  0.048
set pin_pitch        0.576
set pin_group_gap    4.800
set pin_size         {0.024 0.240}
set pin_groups [list \
  chips     {chip_i chip_q chip_valid chip_pilot chip_slot} \
  symbols   {sym_i sym_q sym_weight sym_valid sym_ready} \
  registers {reg_req reg_write reg_addr reg_strobe reg_wdata reg_rdata reg_ack} \
  test      {scan_en test_mode scan_in scan_out} \
  clock     {clk rst_n}]

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

# Three bands, each a ninth of the height, with equal gaps between them and
# to both edges: a third of the M6 tracks is left to the top.
set band_layer_name M6
proc reserved_bands {height} {
  set band [expr {$height / 9.0}]
  set gap  [expr {($height - 3 * $band) / 4.0}]
  set bands {}
  for {set i 0} {$i < 3} {incr i} {
    set low [expr {$gap + $i * ($band + $gap)}]
    lappend bands [list $low [expr {$low + $band}]]
  }
  return $bands
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# An M5 pair that straddles a bank edge gets no via to the bank's M4 bars.
# The offset of 4.14 um keeps every pair at least 0.9 um from a bank edge.
set pdn_m5_width   0.120
set pdn_m5_spacing 0.072
set pdn_m5_pitch   5.400
set pdn_m5_offset  4.140
set pdn_m6_width   0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch   5.400
set pdn_band_clearance 0.500

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers   {M2 M6}
set clock_layers    {M4 M6}
set place_density   0.80
set scan_keep       {u_*_sync/*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain ends on a latch that is open while clk is low, so the next
# segment, in this slice or the top, captures half a period after the last
# flop of the chain launches.
set scan_chain_count 8
set scan_lockup_cell DLLx1_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Leaves of at most 16 sinks within 20 um keep the clock-pin slew under
# 60 ps at SS. The banks' clock pins join the register tree beside the
# register that drives their chip enable.
set cts_root_buffer      BUFx12f_ASAP7_75t_$vt_primary
set cts_buffers          [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary BUFx12f_ASAP7_75t_$vt_primary]
set cts_cluster_size     16
set cts_cluster_diameter 20
set cts_late_masters     [list $bank_master]
set cts_late_clock_pin   clk
set cts_late_anchor_pin  ce_in
set clock_wire_layer     M5
set clock_slew_limit     60
set setup_margin         5
set hold_margin          10

# Hold repair may use the kit's delay cells, which the flow otherwise bars
# as weak, in every flavour. They halve the hold buffers on the scan hops
# and bank inputs (3,279 BUFx2 without them, 1,609 cells with them).
set hold_cells {}
foreach vt $vt_list {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow and
# with setup no worse than the floor.
set route_adjustment   0.25
set route_slack_floor  -20
set route_iterations   64
set fill_cells         [list FILLER_ASAP7_75t_$vt_primary FILLERxp5_ASAP7_75t_$vt_primary]
