# Picture of a saved stage, drawn from its DEF
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set stage $::env(STAGE)

read_physical_views
read_def $build_dir/$stage.def
file mkdir $build_dir/pictures

# Cells and macros show better without the supply mesh over them.
save_image -resolution 0.25 -display_option {Layers/* false} $build_dir/pictures/$stage.png
