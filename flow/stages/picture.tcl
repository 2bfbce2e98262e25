# Picture of a saved stage, drawn from its DEF
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set stage $::env(STAGE)
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
set picture $build_dir/pictures/$stage.png
if {[info exists ::env(PICTURE)]} {
    set picture $::env(PICTURE)
}

read_physical_views
read_def $build_dir/$stage.def
file mkdir $build_dir/pictures

# Cells and macros show better without the supply mesh over them. With WIRES set, the signal layers
# are drawn and only the rails and the top mesh are left out.
set options [list -display_option {Layers/* false}]
if {[info exists ::env(WIRES)]} {
    set options [list -display_option {Layers/M1 false} -display_option {Layers/M8 false} \
        -display_option {Layers/M9 false}]
}
save_image -resolution $resolution {*}$options $picture
