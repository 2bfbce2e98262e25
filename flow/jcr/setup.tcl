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

# The compact derivative (release 1.4, JCR_LAYOUT=compact): release 1.3's function, the RTL with ECO 1's and
# ECO 2's patches in a copy of its own, laid out from synthesis in a 10% smaller outline and closed at the
# 1.41 GHz grade, whose period its constraints take unless a grade is given.
# The low-power revision of the compact (release 1.5, JCR_LAYOUT=compact_lp) takes the compact's layout and
# settings, with eco/lowpower's patch applied after ECO 2's in its own copy.
set layout base
set clock_gate_count 6
if {[info exists ::env(JCR_LAYOUT)] && $::env(JCR_LAYOUT) ne ""} {
    if {$::env(JCR_LAYOUT) ni {compact compact_lp}} {
        error "unknown layout '$::env(JCR_LAYOUT)': compact or compact_lp"
    }
    set layout compact
    set build_dir build/${design}_$::env(JCR_LAYOUT)
    if {$::env(JCR_LAYOUT) eq "compact_lp"} {
        # A gate in each of the 20 SRAM wrappers, added to the compact's clock tree
        set clock_gate_count 26
        set base_build_dir build/${design}_compact
    }
    set rtl_files [lsort [glob $build_dir/src/rtl/*.sv]]
    if {![info exists ::env(JCR_GRADE)]} {
        set ::env(JCR_GRADE) 1410
    }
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
# M7 straps of the power grid
set m7_strap_pitch 21.6

# The floorplan script and place guide of the layout, and whether spare cells are seeded in the flow (the
# compact's) or by an ECO (release 1.1's, by ECO 1)
set floorplan_script flow/jcr/floorplan.tcl
set place_guide_script flow/jcr/place_guide.tcl
set seed_spares 0
if {$layout eq "compact"} {
    # Die at most 36,188 um2 at 2:1: 4,940 sites by 490 rows, a die of 268.920 x 134.460 um (36,159 um2). The
    # starting utilization is reported, not held: the outline follows from the area goal.
    set core_width 266.760
    set core_height 132.300
    set utilization 0.69
    # M7 straps twice as dense, for the south band's density: the block's own share of the drop is 1.93%
    set m7_strap_pitch 10.8
    set floorplan_script flow/jcr/floorplan_compact.tcl
    set place_guide_script flow/jcr/place_guide_compact.tcl
    set seed_spares 1
}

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

# Power estimate
# The RTL holds each clock gate cell in the clock_gate wrapper, and the simulation names the wrapper's nets, so
# the gate's pins take their activity from these ports.
set clock_gate_ports {GCLK gated_clk ENA enable SE test_enable CLK clk}
# Slew at the clock pins before the tree is built, the median at the registers of the compact's built trees
set clock_sink_slew 22

# Finish
# Plain fillers of every flavour, because each gap takes the flavour of its neighbours. Decap cells placed
# after routing can break spacing to the wires.
set filler_cells {}
foreach flavour $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set cell_gds [lmap flavour $vt_flavours { set flavour $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
