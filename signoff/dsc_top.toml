# ============================================================================
# dsc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dsc_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/dsc_top/1_synth.v"
odb   = "build/dsc_top/6_final.odb"
gds   = "build/dsc_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dsc_slice"
lef  = "build/views/dsc_slice.lef"
gds  = "build/dsc_slice/6_final.gds"
lib  = { slow = "build/views/dsc_slice_SS.lib", typical = "build/views/dsc_slice_TT.lib", fast = "build/views/dsc_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/dsc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dsc_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name      = ["ch_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.556]
output_ns = [0.0, 0.556]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["shift"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan hops to the tester run on the 10 ns shift clock.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Test controls, clocks and the core reset enter on the west edge beside the
# channelizer and take its budget.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are replaced and stitched by the flow after synthesis"

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot"]
reason = "the slave serves every beat of a burst as a single transfer and has no protected registers"
