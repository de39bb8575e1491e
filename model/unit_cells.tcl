# ============================================================================
# unit_cells.tcl : slice synthesis with its hierarchy kept
# ============================================================================

yosys -import

set level   dsc_slice
set out_dir $::env(OUT_DIR)
source flow/settings/asap7.tcl
source flow/settings/$level.tcl

set ss_libs [corner_libs SS]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_name $vt_primary]_SS_nldm_220123.lib

# Read
foreach lib $ss_libs {
  read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $bank_lib
read_slang --top $level --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Generic synthesis
# The passes are those of flow/scripts/synth.tcl without -flatten, so that
# every instance keeps its module and its cells can be counted per unit.
yosys proc
yosys opt_clean
yosys memory -nowiden
synth -top $level -booth -run :fine
synth -top $level -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops
set dont_use_args {}
foreach pattern $dont_use_map {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
set constr_file $out_dir/synth.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $constr "set_load 3.898"
close $constr

set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $synth_delay_ps -constr $constr_file {*}$liberty_args {*}$dont_use_args

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y
opt_clean -purge

# Counts
tee -o $out_dir/stat.json stat -json {*}$liberty_args -liberty $bank_lib
