# ============================================================================
# picture.tcl  Layout picture of a stage database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

read_db $::env(ODB)
set def [file rootname $::env(PICTURE)].def
write_def $def

# The picture is drawn by KLayout, since this build of the GUI writes no images
exec $::env(PYTHON_EXE) $flow_dir/picture.py $def $::env(PICTURE) \
    $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr
