# ============================================================================
# dsc_slice_final_1_1.toml : sign-off of the final slice of release 1.1
# ============================================================================

# Release 1.1 of the final revision is the final revision's RTL with the
# patches of eco/release_1_1/final, applied to a copy by
# tools/release_rtl.sh, and is made as an ECO of the final revision's routed
# database of release 1.0 in build/r1_1/final/dsc_slice.
include = "signoff/dsc_slice.limits.toml"
name    = "dsc_slice_final_1_1"
design  = "build/r1_1/final/dsc_slice.json"

[files]
synth = "build/r1_1/final/dsc_slice/1_synth.v"
odb   = "build/r1_1/final/dsc_slice/7_eco.odb"
gds   = "build/r1_1/final/dsc_slice/7_eco.gds"

# The ECO keeps the outline, pins and pin order of release 1.0, which both
# revisions share.
[frozen]
start  = "build/final/dsc_slice/7_eco.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "release 1.1 is a functional ECO of the signed-off final slice, and the top floorplan of release 1.0 takes it unchanged"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/dsc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dsc_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Both sides register next to the pins. The top's flop and its wire to the
# pin take at most 300 ps of the period (specification, section 8.2).
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan hops between the levels run on the 10 ns shift clock.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and are stitched by the flow after synthesis"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice reset is synchronous and needs no test bypass; the port keeps the slice pins equal to the top's test interface"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each of the eight chains ends on a lockup latch that is open while clk is low, so that shift hold into the next segment does not depend on the skew between the levels"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no slice register has a field above bit 20, and the register port keeps a whole 32-bit word so that a later field needs no new pin"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no slice register has a field above bit 20, and the register port keeps a whole 32-bit word so that a later field needs no new pin"
