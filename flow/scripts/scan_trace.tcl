# ============================================================================
# scan_trace.tcl : chain description traced from the database
# ============================================================================

# Each chain is followed from scan_in through buffers and inverters to the
# next SI pin, and from its lockup latch to scan_out. A chain that branches,
# stops or ends on another port stops the stage. The file lists every
# element in shift order with the inverters on the wire before it.
proc trace_chains {count lockup_prefix file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# Scan chains of [$block getName], traced by flow/scripts/scan_trace.tcl."
  puts $out "# A scan flop shifts QN = not SI. The lockup latch is open while clk"
  puts $out "# is low and does not invert. wire counts the inverters between the"
  puts $out "# previous element and this one."
  puts $out "#"
  puts $out [format "# %-5s %-8s %-4s %-7s %s" chain position wire inverts instance]

  for {set chain 0} {$chain < $count} {incr chain} {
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
      set inverts [expr {$kind eq "flop"}]
      set parity  [expr {($parity + $inverts) % 2}]
      puts $out [format "  %-5d %-8d %-4d %-7d %s" $chain $position $wire $inverts \
                   [string map {\\ {}} [$target getName]]]
      incr position
      if {$kind eq "flop"} {
        set net [[$target findITerm QN] getNet]
      } else {
        set net [[$target findITerm Q] getNet]
      }
    }
  }
  close $out
}
