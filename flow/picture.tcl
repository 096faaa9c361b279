# ============================================================================
# picture.tcl  Layout picture of a stage database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

read_db $::env(ODB)
set def [file rootname $::env(PICTURE)].def
write_def $def

# The picture is drawn by KLayout, since this build of the GUI writes no images
set block_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
    set block_lefs $::env(BLOCK_LEFS)
}
exec $::env(PYTHON_EXE) $flow_dir/picture.py $def $::env(PICTURE) \
    $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs >@ stdout 2>@ stderr
