# ============================================================================
# dsc_top.common.toml : top sign-off settings shared by both revisions
# ============================================================================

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
reason = "the top's own scan flops are replaced after synthesis and stitched behind u_slice_5, ahead of the scan_out ports"

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot"]
reason = "the slave serves every beat of a burst as a single transfer and has no protected registers"

[[allow]]
what   = "unread_input"
names  = ["ahb_addr[13]", "ahb_addr[14]", "ahb_addr[15]", "ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]", "ahb_addr[20]", "ahb_addr[21]", "ahb_addr[22]", "ahb_addr[23]", "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]", "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]", "ahb_trans[0]"]
reason = "the fabric's select decodes the upper address bits, so the slave decodes ahb_addr[12:0]; sequential and non-sequential transfers are served alike, so HTRANS[0] is not needed"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each top chain segment ends on a lockup latch that is open while its clock is low, so that shift hold into the next segment or slice does not depend on the skew between the levels"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The IR-drop run is fed at the bump pads of the floorplan (specification,
# section 7.2), each a 16 um pad over three M9 straps of its rail. The points
# stand in signoff/dsc_top.bumps.toml, which tools/bump_sources.py writes
# from the top's grid settings.

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the two-stage reset synchronizer"

# In test mode the core reset bypasses its synchronizer, so that the tester
# drives the reset directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["req_hclk", "ack_clk", "core_up_q"]
reason = "request and acknowledge levels of the four-phase register handshake and the core's reset state into hclk, each through a two-stage synchronizer"

# hresetn is synchronous to hclk and timed as an AHB input; only its way
# into clk is a crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_ahb_up_sync*"]
reason = "the AHB reset enters clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["req_window", "req_addr", "req_write", "req_strobe", "req_wdata", "resp_rdata", "resp_error"]
reason = "the request payload is held while the request level is high and the response payload while the acknowledge is high; each is captured only after its level has passed the synchronizer"
