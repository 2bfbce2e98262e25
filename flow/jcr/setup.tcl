# Mbira-JCR block settings, by stage

# Design
set design jcr
set top jcr
set rtl_files [lsort [glob rtl/*.sv]]
set flow_sdc constraints/jcr.sdc
set build_dir build/$design
set threads 8

# An ECO's layout and its patched copy of the RTL have a folder of their own. ECO 2 starts from ECO 1's layout.
if {[info exists ::env(JCR_ECO)] && $::env(JCR_ECO) ne ""} {
    set base_build_dir [dict get {eco1 build/jcr eco2 build/jcr_eco1} $::env(JCR_ECO)]
    set build_dir build/${design}_$::env(JCR_ECO)
    set rtl_files [lsort [glob $build_dir/src/rtl/*.sv]]
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavours, the first for the taps.
# SLVT is left out because the specification caps it at a quarter of the cells.
set vt_flavours {R L}
set vt_names {R RVT L LVT SL SLVT}

set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Macros
set macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set macro_lefs [lmap macro $macros { set macro $lef_dir/$macro.lef }]
set macro_libs [lmap macro $macros { set macro $lib_dir/$macro.lib }]

# Corners
# The macros have one typical view, which serves at every corner.
proc corner_libs {corner} {
    set libs {}
    foreach flavour $::vt_flavours {
        set vt [dict get $::vt_names $flavour]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    concat $libs $::macro_libs
}
set corners {SS FF}
set slow_corner SS

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the scan cells and clock gates are placed only on purpose.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Floorplan
# The outline is frozen with the RTL. It was sized once from the synthesized cells, flops at their scan
# size, and the macros at a starting utilization of 62%, so a later netlist shows as a utilization figure.
set core_width 280.962
set core_height 139.860
set core_margin 1.08
set utilization 0.62
set aspect 0.5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set pin_layers {horizontal M4 vertical M5}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustments {M2-M3 0.15 M4-M7 0.1}

# Placement
set place_density 0.70
set setup_margin 0

# Clock tree
# Clock wires are estimated as M5, where the trees run. The kit's default clock wire has nearly three
# times its resistance.
set clock_wire_layer M5
# LVT buffers keep clk_core within its 380 ps of insertion at SS, which RVT buffers miss by about 15 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10
# Hold repair keeps 20 ps of setup in hand. Without it, delay cells for the scan paths went onto nets that
# the slowest functional paths share, and the router's wires then took the rest.
set hold_setup_margin 20

# ECO on the routed database
# The router's extraction read setup about 5 ps worse and hold about 4 ps better at FF than sign-off did in
# runs r07 and r08, so the rounds aim past the margins that those runs kept.
set eco_setup_margin 25
set eco_hold_margin 10

# Finish
# Plain fillers of every flavour, because each gap takes the flavour of its neighbours. Decap cells placed
# after routing can break spacing to the wires.
set filler_cells {}
foreach flavour $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set cell_gds [lmap flavour $vt_flavours { set flavour $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
