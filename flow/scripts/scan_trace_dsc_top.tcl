# ============================================================================
# scan_trace_dsc_top.tcl : top chains traced through the slices
# ============================================================================

# Each chain is followed from scan_in through buffers and inverters to the
# next SI pin, lockup latch D pin or slice scan_in pin. A slice is listed as
# one element and stands for its own chain of the same index, so the trace
# continues from that slice's scan_out pin of the same index. The parity in
# the closing line takes the slice chains' own from their chain file.
proc trace_top_chains {count lockup_prefix slice_master slice_file file} {
  set block [ord::get_db_block]

  # Inversion of each slice chain
  set slice_inverted {}
  set handle [open $slice_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^#\s*chain (\d+): \d+ elements, .* (inverted|as shifted in)\s*$} $line -> chain kind]} {
      dict set slice_inverted $chain [expr {$kind eq "inverted"}]
    }
  }
  close $handle

  set out [open $file w]
  puts $out "# Scan chains of [$block getName], traced by flow/scripts/scan_trace_dsc_top.tcl."
  puts $out "# A scan flop shifts QN = not SI. The lockup latch is open while its"
  puts $out "# clock is low and does not invert. A $slice_master row stands for the"
  puts $out "# slice's own chain of the same index. wire counts the inverters between"
  puts $out "# the previous element and this one."
  puts $out "#"
  puts $out [format "# %-5s %-8s %-4s %-7s %s" chain position wire inverts instance]

  for {set chain 0} {$chain <= $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set parity 0
    set visited {}
    while {1} {
      # Shift pins reached from this net through buffers and inverters
      set found {}
      set pending [list [list $net 0]]
      while {[llength $pending]} {
        lassign [lindex $pending 0] current wire
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
          if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $wire]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst   [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin    [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $wire]
          } elseif {[string match ${lockup_prefix}* [$inst getName]] && $pin eq "D"} {
            lappend found [list lockup $inst $wire]
          } elseif {$master eq $slice_master && [string match {scan_in\[*} $pin]} {
            if {$pin ne "scan_in\[$chain\]"} {
              close $out
              error "scan: chain $chain enters [$inst getName] on $pin"
            }
            lappend found [list slice $inst $wire]
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set flip [string match INV* $master]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$wire + $flip}]]
              }
            }
          }
        }
      }
      if {[llength $found] != 1} {
        close $out
        set ahead {}
        foreach item $found {
          lassign $item kind target
          lappend ahead [expr {$kind eq "port" ? $target : [$target getName]}]
        }
        error "scan: chain $chain splits or stops at position $position, [llength $found] shift pins ahead: $ahead"
      }
      lassign [lindex $found 0] kind target wire
      set parity [expr {($parity + $wire) % 2}]
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          close $out
          error "scan: chain $chain ends on $target"
        }
        puts $out [format "# chain %d: %d elements, scan_out\[%d\] shows scan_in\[%d\] %s" \
                     $chain $position $chain $chain [expr {$parity ? "inverted" : "as shifted in"}]]
        break
      }
      if {[dict exists $visited [$target getName]]} {
        close $out
        error "scan: chain $chain returns to [$target getName]"
      }
      dict set visited [$target getName] 1
      switch $kind {
        flop {
          set inverts 1
          set parity [expr {($parity + 1) % 2}]
          set net [[$target findITerm QN] getNet]
        }
        lockup {
          set inverts 0
          set net [[$target findITerm Q] getNet]
        }
        slice {
          if {![dict exists $slice_inverted $chain]} {
            close $out
            error "scan: $slice_file has no chain $chain"
          }
          set inverts 0
          set parity [expr {($parity + [dict get $slice_inverted $chain]) % 2}]
          set net [[$target findITerm "scan_out\[$chain\]"] getNet]
        }
      }
      if {$net eq "NULL"} {
        close $out
        error "scan: chain $chain stops at [$target getName]"
      }
      puts $out [format "  %-5d %-8d %-4d %-7d %s" $chain $position $wire $inverts \
                   [string map {\\ {}} [$target getName]]]
      incr position
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Chains of the final database
# ----------------------------------------------------------------------------

# Run on its own, the script traces the routed top.
if {[info exists ::env(SCAN_TRACE_SOURCE)]} {
  source flow/scripts/load.tcl
  read_db $build_dir/$::env(SCAN_TRACE_SOURCE).odb
  trace_top_chains $top_scan_chains scan_lockup_ $slice_master \
    $slice_build/scan_chains.txt $build_dir/scan_chains.txt
  puts "scan: [expr {$top_scan_chains + 1}] chains traced in $build_dir/scan_chains.txt"
}
