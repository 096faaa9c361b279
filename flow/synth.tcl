# ============================================================================
# synth.tcl  RTL to ASAP7 gates with Yosys
# ============================================================================

yosys -import

set design    $::env(DESIGN)
set out_dir   $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set liberty_args {}
foreach lib [concat [corner_libs ss] $macro_libs] {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}[concat [corner_libs ss] $macro_libs]

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Hardened blocks and macros stay black boxes, known by their Liberty cells.
set blackboxes $macro_names
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    lappend blackboxes {*}$::env(SYNTH_BLACKBOXES)
}
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design -flatten -noabc -nordff -run :fine
synth -top $design -flatten -noabc -nordff -run fine:check
opt -purge

# Name every register after the signal it holds. The kit's flops have no
# enable or reset, so those become logic first, and the names are given
# before mapping inverts the flop outputs.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [lindex $min_buf 0]"
puts $handle "set_load 3.9"
close $handle
abc -script $flow_dir/abc.script -D $::env(CLOCK_PERIOD_PS) -constr $constr \
    {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buf

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# A hardened block's cells carry the body parameters that the elaborator kept,
# and the timer rejects parameters on a Liberty cell (STA-0171)
foreach module [lrange $blackboxes [llength $macro_names] end] {
    set dump_file $out_dir/params_$module.il
    tee -q -o $dump_file dump t:$module
    set handle [open $dump_file]
    set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]]
    close $handle
    foreach {match name} $names {
        setparam -unset $name t:$module
    }
}
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
