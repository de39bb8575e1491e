# ============================================================================
# dsc_top_final_1_1.toml : sign-off of the final top of release 1.1
# ============================================================================

include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.bumps.toml", "signoff/dsc_top.common.toml"]
name    = "dsc_top_final_1_1"
design  = "build/r1_1/final/dsc_top.json"
patience = 4

[files]
synth = "build/r1_1/final/dsc_top/1_synth.v"
odb   = "build/r1_1/final/dsc_top/7_eco.odb"
gds   = "build/r1_1/final/dsc_top/7_eco.gds"

# The top's netlist and routing are those of release 1.0. Only the slices'
# views change, and the ECO stage repairs timing against them.
[frozen]
start  = "build/dsc_top/7_eco.odb"
keep   = ["outline", "pins", "placement"]
reason = "release 1.1 keeps the top floorplan of release 1.0, shared by both revisions, with the six slices in the same places"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dsc_slice"
lef  = "build/r1_1/final/views/dsc_slice.lef"
gds  = "build/r1_1/final/dsc_slice/7_eco.gds"
lib  = { slow = "build/r1_1/final/views/dsc_slice_SS.lib", typical = "build/r1_1/final/views/dsc_slice_TT.lib", fast = "build/r1_1/final/views/dsc_slice_FF.lib" }
