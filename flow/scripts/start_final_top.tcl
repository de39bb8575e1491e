# ============================================================================
# start_final_top.tcl : base top's routed layout on the final slice abstract
# ============================================================================

source flow/scripts/load.tcl

# The base top's database carries the base slice's abstract, which differs
# from the final slice's in its implant obstructions. The final top is read
# from the base's DEF with the final abstract, so that its database and the
# final views agree.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
set def_file $::env(TOP_START)/7_eco.def
read_def $def_file
set block [ord::get_db_block]

# Every component and net of the DEF must come over.
set stream [open $def_file]
set text [read $stream]
close $stream
foreach {section count} [list COMPONENTS [llength [$block getInsts]] NETS [llength [$block getNets]]] {
  if {![regexp "\n$section (\[0-9\]+) ;" $text -> expected]} {
    error "start: no $section section in $def_file"
  }
  if {$section eq "NETS"} {
    regexp "\nSPECIALNETS (\[0-9\]+) ;" $text -> special
    incr expected $special
  }
  if {$count != $expected} {
    error "start: $count of the $expected [string tolower $section] of $def_file were read"
  }
  puts "start: $count [string tolower $section] read"
}

write_db $build_dir/6_final.odb
