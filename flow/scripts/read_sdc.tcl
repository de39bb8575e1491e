# ============================================================================
# read_sdc.tcl : level constraints, refusing names that match nothing
# ============================================================================

# OpenSTA only warns when a name in the SDC matches nothing, or when a
# constraint does not suit its object, and the constraint is then lost. The
# stage stops on any warning from the SDC instead.
with_output_to_variable sdc_messages {
  set ::sdc_failed [catch {read_sdc flow/sdc/$::level.sdc} ::sdc_error]
}
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "check: flow/sdc/$level.sdc does not read: $sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_messages]
if {[llength $sdc_warnings]} {
  error "check: flow/sdc/$level.sdc names objects that do not exist or do not take the constraint:\n[join $sdc_warnings \n]"
}
