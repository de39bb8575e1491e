# ============================================================================
# load.tcl : settings and timing corners of an OpenROAD stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/asap7.tcl
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

# ASAP7's Liberty has timing groups on output pins, and its RVT FF view has
# XOR arcs that the SS view lacks. OpenSTA reports both and uses the arcs
# that the corners share.
suppress_message STA 1212
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# A timing model is written with one corner loaded, so that no view takes
# another corner's delays.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
