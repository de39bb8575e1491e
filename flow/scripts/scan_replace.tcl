# ============================================================================
# scan_replace.tcl : plain flops rebuilt as scan flops
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQNx<n> is rebuilt as
# SDFHx<n> under its own name. SI takes the flop's own QN until the chains are
# stitched, and synchronizer flops stay plain.
set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set replaced {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $scan_keep {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }

  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $out
  [$scan findITerm SI]  connect $out
  [$scan findITerm SE]  connect $scan_enable
  lappend replaced $name
}

set report [open $build_dir/reports/scan_replace.txt w]
puts $report "replaced [llength $replaced]"
puts $report "kept     [llength $kept]"
foreach name $kept {
  puts $report "  kept $name"
}
close $report
puts "scan: [llength $replaced] flops replaced, [llength $kept] synchronizer flops kept"
