# ============================================================================
# synth.tcl
# Yosys synthesis to ASAP7 RVT and LVT cells
# ============================================================================

yosys -import
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set build_dir build/$::env(DESIGN)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Vt gives the flops, ties and buffers: RVT unless the level's
# settings name another order
if {![info exists synth_vts]} {
  set synth_vts {R L}
}
set synth_libs {}
foreach vt $synth_vts {
  lappend synth_libs {*}[kit_libs $vt SS]
}
set seq_lib [lindex [kit_libs [lindex $synth_vts 0] SS] end]

foreach lib $synth_libs {
  read_liberty -lib $lib
}
foreach master $project_macros {
  read_liberty -lib [macro_lib $master ss]
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args {-D SYNTHESIS --ignore-assertions}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args --top $top_module {*}$rtl_files
hierarchy -check -top $top_module

# slang hands the generate variables of a blackboxed module to its instances
# as parameters. The hardened block takes none, so they are removed.
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [lmap {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top_module -flatten -noabc
opt -purge

# Name each flop after the register it holds
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern [concat $dont_use_cells SDF*] {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $port_buffer"
puts $constraint_channel "set_load 3.9"
close $constraint_channel

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_args $liberty_args
foreach master $macro_masters {
  lappend stat_args -liberty [macro_lib $master ss]
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
