# ============================================================================
# dsc_top_final.toml : sign-off of the top with final slices
# ============================================================================

include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.bumps.toml", "signoff/dsc_top.common.toml"]
name    = "dsc_top_final"
design  = "build/final/dsc_top_final.json"
patience = 4

[files]
synth = "build/final/dsc_top/1_synth.v"
odb   = "build/final/dsc_top/7_eco.odb"
gds   = "build/final/dsc_top/7_eco.gds"

# The top's netlist and routing are the base's. Only the slices' views
# change, and the ECO stage repairs timing against them.
[frozen]
start  = "build/dsc_top/7_eco.odb"
keep   = ["outline", "pins", "placement"]
reason = "both revisions share one top floorplan, with the six slices in the same places"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dsc_slice"
lef  = "build/final/views/dsc_slice.lef"
gds  = "build/final/dsc_slice/7_eco.gds"
lib  = { slow = "build/final/views/dsc_slice_SS.lib", typical = "build/final/views/dsc_slice_TT.lib", fast = "build/final/views/dsc_slice_FF.lib" }
