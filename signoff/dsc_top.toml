# ============================================================================
# dsc_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.bumps.toml", "signoff/dsc_top.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/dsc_top/1_synth.v"
odb   = "build/dsc_top/7_eco.odb"
gds   = "build/dsc_top/7_eco.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dsc_slice"
lef  = "build/views/dsc_slice.lef"
gds  = "build/dsc_slice/7_eco.gds"
lib  = { slow = "build/views/dsc_slice_SS.lib", typical = "build/views/dsc_slice_TT.lib", fast = "build/views/dsc_slice_FF.lib" }
