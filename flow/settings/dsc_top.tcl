# ============================================================================
# dsc_top.tcl : top outline, slice placement, pins and layers
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slices are hardened with their default tap count and enter as black
# boxes.
set synth_black_boxes  {dsc_slice}
set synth_black_box_parameters {INTERP_TAPS}
set synth_keep_modules {dsc_sync dsc_reset_sync}
set synth_delay_ps     900

# The final revision's top reads its slices' views and scan chains from
# their own folders.
set views_dir   [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/dsc_slice"}]
set macro_lefs [list $views_dir/dsc_slice.lef]
set macro_libs [dict create \
  ss [list $views_dir/dsc_slice_SS.lib] \
  tt [list $views_dir/dsc_slice_TT.lib] \
  ff [list $views_dir/dsc_slice_FF.lib]]

# One top layout serves both revisions: the final revision's top is the
# base's routed top with the final slices' views. The base top's repair
# stages therefore time it with either revision's slices, in corners
# ss_final and ff_final (the kit's SS and FF cells with the final slice's
# views), named by CORNERS. On trial route-10, repaired against the base
# views alone, the final slices' inputs asked for 85 to 91 ps of hold at
# FF where the base's chip_q and reg_wdata inputs asked for 35 to 51 ps,
# and the final top's ECO stage left hold at -2.1 ps.
set final_views_dir [expr {[info exists ::env(FINAL_VIEWS_DIR)] ? $::env(FINAL_VIEWS_DIR) : "build/final/views"}]
dict set macro_libs ss_final [list $final_views_dir/dsc_slice_SS.lib]
dict set macro_libs tt_final [list $final_views_dir/dsc_slice_TT.lib]
dict set macro_libs ff_final [list $final_views_dir/dsc_slice_FF.lib]
# Such a corner (KIT_REVISION) takes the kit's cells of corner KIT.
if {[info commands kit_corner_libs] eq ""} {
  rename corner_libs kit_corner_libs
  proc corner_libs {corner} {
    return [kit_corner_libs [lindex [split $corner _] 0]]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Slices stand in two rows of three about the spine. Origins step by 0.432 um
# across (sites and M5 tracks) and 8.64 um upward (rows, M4 and M6 tracks),
# so every copy keeps its rows and pins on the top's grid:
#
#   west column   8.640    row of slices  3 x 129.600 + 2 x 11.664
#   east column  18.144    total width    438.912 (254 x 1.728)
#   south margin  8.640    spine          17.280
#   north margin  8.640    total height   207.360 (24 x 8.64)
set die_width       438.912
set die_height      207.360
set core_margin       1.080
set slice_master    dsc_slice
set slice_width     129.600
set slice_height     86.400
set slice_channel    11.664
set slice_west        8.640
set slice_south       8.640
set spine_height     17.280
set macro_halo      {1.080 1.080}

# Upper row west to east, then the lower row, mirrored about X so that every
# slice's pins face the spine.
set slice_rows [list \
  {u_slice_0 u_slice_1 u_slice_2} R0 \
  {u_slice_3 u_slice_4 u_slice_5} MX]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Channelizer and test pins on the west edge, FEC pins on the east edge, both
# on M4 about the spine. AHB pins on the north edge on M5, above the channel
# between the second and third upper slices.
set pin_edges [list \
  west  M4 {clk rst_n ch_i ch_q ch_valid ch_pilot ch_slot scan_en test_mode scan_in scan_out} \
  east  M4 {fec_i fec_q fec_weight fec_slice fec_valid fec_ready} \
  north M5 {hclk hresetn ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_burst ahb_prot ahb_wdata ahb_ready ahb_readyout ahb_rdata ahb_resp}]
set pin_side_pitch  0.192
set pin_north_pitch 0.096
set pin_depth       0.240

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M8 and M9 form the mesh under the bump array (tools/bump_sources.py gives
# the pads to sign-off). The deck allows M8 and M9 at most 2 um wide, and a
# strap pair at the 50 um bump pitch dropped 6.9% on VDD and 8.8% on VSS
# (run route-2), so the mesh repeats every 5 um.
set pdn_mesh_pitch     5.0
set pdn_m8_width       1.200
set pdn_m8_spacing     1.000
set pdn_m9_width       1.200
set pdn_m9_spacing     1.000

# M7 straps cross the slices and meet their M6 supply pins. Sign-off's drop
# analysis draws a slice's current at the middle of each supply pin, so one
# pair of M7 straps passes over the middle of every slice: the M7 pitch is a
# whole fraction of the slice pitch. Off that line the first pin-to-strap run
# alone cost up to 8 mV (trial on the route-2 floorplan). With an even
# fraction a pair also passes over the middle of every channel, over the
# channel's M5 pair, where the M6 ties of pdn_dsc_top.tcl meet both. With 13,
# the channels lay between two M7 pairs and their cells drew their current
# along 86 um of M5 from the spine or the margins (VDD 2.45%, run route-3).
set pdn_m7_width       0.544
set pdn_m7_spacing     0.192
set pdn_m7_per_slice  14
# The core grid keeps this far from a slice. It is less than the placement
# halo, so that the M5 straps reach the outermost rails of the spine and of
# the channels' rows: with the placement halo of 1.08 um they ended at the
# second rail, and the spine's edge rails were fed only from the channels,
# 141 um apart (VSS 9.07%, run route-3).
set pdn_slice_halo     0.540
set pdn_m5_width       0.120
set pdn_m5_spacing     0.072
set pdn_m5_pitch       5.400
set pdn_m6_width       0.288
set pdn_m6_spacing     0.096
set pdn_m6_pitch       5.400
set pdn_v6_cut_pitch   0.078
set pdn_v8_cut_pitch   0.114

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
set place_density  0.60
set scan_keep      {u_*_sync/*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's clk flops form eight segments, each run east to west along the
# spine from the chains' last slice, u_slice_5, to the scan_out ports on the
# west edge. The hclk flops form chain 8 on their own.
set top_scan_chains      8
set top_scan_hclk_chain  8
set top_scan_tail_slice  u_slice_5
set top_scan_hop         {u_slice_2 u_slice_3}
set top_scan_hop_relays  3
set top_scan_relay_cell  BUFx4_ASAP7_75t_$vt_primary
set scan_lockup_cell     DLLx1_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The slices' clock pins are taken off the tree builder and each is hung on
# the tree net that brings it to the top registers' mean arrival less the
# slice's own insertion delay from its timing model. A tap further than the
# relay distance from its source gets a second buffer halfway. A trunk of
# relays at the trunk spacing carries the root along the spine, and up to
# the given number of buffers delay the registers at the root. Each clock
# gate whose registers' mean arrival lies more than the gate tolerance from
# the free registers' is moved to the tree net, within reach, that brings it
# closest.
set cts_root_buffer           BUFx12f_ASAP7_75t_$vt_primary
set cts_buffers               [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary BUFx12f_ASAP7_75t_$vt_primary]
set cts_cluster_size          16
set cts_cluster_diameter      20
set cts_slice_buffer          BUFx12f_ASAP7_75t_$vt_primary
set cts_slice_clock_pin       clk
set cts_slice_tap_reach       200
set cts_slice_relay_distance  60
set cts_gate_tolerance        8
set cts_gate_reach           120
set cts_gate_tries             6
set cts_trunk_spacing         60
set cts_register_delay_cells  12
set clock_wire_layer          M5
set clock_slew_limit          60
# Target at the clock pins with placement wires, below the limit by the
# growth seen after routing
set cts_sink_slew_target      52
set cts_relay_span            40
set cts_upsize                [dict create x2 x8 x3 x8 x4 x8 x4f x8 x5 x12f x6f x12f x8 x12f \
                                 x10 x16f x12 x16f x12f x16f x16f {} x24 {}]
set setup_margin              5
set hold_margin               10

set hold_cells {}
foreach vt $vt_list {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Global routing at 25% less capacity on every signal layer took 41 extra
# iterations to clear overflow and laid clock nets over up to five times
# their length, partly on M2 and M3 (424 ps of wire at FF into one clock
# gate, run route-4). On the same database at 20% it took 6, and slack
# before repair was +39.4 ps setup and -12.7 ps hold.
set route_adjustment   0.15
set route_slack_floor  -20
set route_iterations   64
set fill_cells         [list FILLER_ASAP7_75t_$vt_primary FILLERxp5_ASAP7_75t_$vt_primary]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Slew misses on the routed top are repaired first, each by moving its driver
# to a faster flavour of the same footprint (no wire changes), before the
# setup and hold swaps.
set eco_steps          [list flow/scripts/eco_slew.tcl]
