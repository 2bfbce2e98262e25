# Power of a saved stage at the typical corner on the workload's activity (STAGE, default final)
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
source flow/lib/activity.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {$stage ni {place cts global_route route final}} {
    error "unknown stage '$stage': place, cts, global_route, route or final"
}
set power_dir $build_dir/power
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "$power_dir/workload/activity.tsv"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$power_dir/$stage.txt"}]
set limits_file $::env(MACRO_LIMITS)
set least_share 0.9

if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_stage $stage TT
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics
if {$stage in {place cts}} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} elseif {$stage eq "global_route"} {
    set_wire_rc -clock -layer $clock_wire_layer
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    # The timer sees the extraction only through a SPEF.
    file mkdir $power_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $power_dir/$stage.spef
    read_spef $power_dir/$stage.spef
    set parasitics "extracted"
}

# Macro figures of the limits
set in [open $limits_file]
set macro_mw {}
foreach line [split [read $in] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}
close $in

# Workload activity
set in [open $activity_file]
while {[gets $in line] >= 0} {
    if {[regexp {^# window_ps (\d+) (\d+)$} $line -> window_start window_end]} continue
    if {[regexp {^# clock (\S+) ([0-9.]+)$} $line -> sim_clock sim_period]} continue
    if {[string match "#*" $line] || [string match "signal\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "$activity_file: unread line '$line'"
    }
    set activity([lindex $fields 0]) [lrange $fields 1 end]
}
close $in
if {![info exists window_end] || ![info exists sim_clock]} {
    error "$activity_file has no window or clock line"
}
set window_ps [expr {$window_end - $window_start}]

# The simulation must run the clock at the SDC's period, within 1%.
set period [get_property [get_clocks $sim_clock] period]
if {abs($sim_period - $period) > 0.01 * $period} {
    error "the workload ran $sim_clock at $sim_period ps, the SDC gives $period ps"
}

# Cells by kind, and the clock pins of registers
# A cell with a state is a register, or a clock gate when it has the pins of the RTL's gate cell.
proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::kinds($name)]} {
        return $::kinds($name)
    }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set ::kinds($name) macro
        return macro
    } elseif {$lib_cell eq ""} {
        set ::kinds($name) physical
        return physical
    }
    set pins {}
    set clocks {}
    set state 0
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        lappend pins [get_name $pin]
        if {[sta::liberty_port_direction $pin] eq "internal"} {
            set state 1
        } elseif {[get_property $pin is_clock]} {
            lappend clocks [get_name $pin]
        }
    }
    set gate $state
    foreach pin [dict keys $::clock_gate_ports] {
        if {$pin ni $pins} {
            set gate 0
        }
    }
    if {$gate} {
        set kind clock_gate
    } elseif {$state} {
        set kind register
        set ::clock_pins($name) $clocks
    } elseif {[get_property $lib_cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set ::kinds($name) $kind
    return $kind
}

# The database escapes the dividers and brackets of the netlist's flat names.
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Annotation
# A pin takes the toggles and high time of an RTL signal over the window, once. A signal that stayed
# unknown all through the window gets a duty of one half.
proc signal_activity {signal} {
    lassign $::activity($signal) toggles high low
    list [expr {double($toggles) / $::window_ps}] [expr {$high + $low > 0 ? double($high) / ($high + $low) : 0.5}]
}

set annotated [dict create]
proc set_activity {iterm density duty group} {
    set name [pin_name $iterm]
    if {![dict exists $::annotated $name]} {
        set_power_activity -pins [sta::find_pin $name] -density $density -duty $duty
        dict set ::annotated $name [list $group $density $duty]
    }
}

proc annotate {iterm signal invert group} {
    if {![info exists ::activity($signal)]} {
        return 0
    }
    lassign [signal_activity $signal] density duty
    set_activity $iterm $density [expr {$invert ? 1.0 - $duty : $duty}] $group
    return 1
}

set counts [dict create]
foreach group {"register clock pins" "register outputs" "macro pins" "clock gate pins" ports} {
    dict set counts "$group total" 0
    dict set counts "$group annotated" 0
}
proc count {group found} {
    dict incr ::counts "$group total"
    dict incr ::counts "$group annotated" $found
}
set block [ord::get_db_block]
set instances [$block getInsts]

# Ports
# An output port is annotated at the pin that drives it. A clock port keeps its clock's activity, which the
# timer gives it in any case, and the period check above holds it to the simulation's.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set input_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set found [info exists activity($name)]
    if {$found && $name in $clock_ports} {
        incr input_ports
    } elseif {$found && [$term getIoType] eq "INPUT"} {
        lassign [signal_activity $name] density duty
        set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
        incr input_ports
    } elseif {$found} {
        set found 0
        foreach iterm [[$term getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [annotate $iterm $name 0 ports]
            }
        }
    }
    count ports $found
}

# The router's timer works out a clock gate's output from its clock and enable as if the two were independent,
# and puts that in place of any activity set on the output or behind it. At clk_half's gate this gave 1.5
# times the simulated toggles to every pin of the tree. The enable therefore gets the activity that makes
# the output come out as simulated: the output's duty over the clock's, and the density that remains.
proc set_gate_enable {inst scope} {
    set signals [lmap pin {GCLK CLK ENA} { set signal $scope/[dict get $::clock_gate_ports $pin] }]
    foreach signal $signals {
        if {![info exists ::activity($signal)]} return
    }
    lassign [signal_activity [lindex $signals 0]] out_density out_duty
    lassign [signal_activity [lindex $signals 1]] clock_density clock_duty
    set duty [expr {$clock_duty > 0 ? min(1.0, $out_duty / $clock_duty) : 0.0}]
    set density [expr {$clock_duty > 0 ? max(0.0, ($out_density - $clock_density * $duty) / $clock_duty) : 0.0}]
    set_activity [$inst findITerm ENA] $density $duty "clock gate pins"
}

# Registers, clock gates and macros
# A register keeps its RTL name up to the '$' of the cell's suffix. The kit's scan flops have QN alone.
set registers {}
foreach inst $instances {
    set kind [master_kind [$inst getMaster]]
    set name [$inst getName]
    if {$kind eq "register"} {
        lappend registers $inst
        set signal [regsub {\$.*$} [plain $name] {}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {Q QN}} {
                error "register $name has an output $pin"
            }
            count "register outputs" [annotate $iterm $signal [expr {$pin eq "QN"}] "register outputs"]
        }
    } elseif {$kind eq "clock_gate"} {
        set scope [regsub {/[^/]+$} [plain $name] {}]
        set_gate_enable $inst $scope
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || ![dict exists $clock_gate_ports $pin]} continue
            count "clock gate pins" [annotate $iterm $scope/[dict get $clock_gate_ports $pin] 0 "clock gate pins"]
        }
    } elseif {$kind eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            count "macro pins" [annotate $iterm [plain $name]/[[$iterm getMTerm] getName] 0 "macro pins"]
        }
    }
}

# Clock trees
# Each tree starts at a clock port or a clock gate's output, whose RTL net the simulation gives. Its
# buffers and inverters pass that net on, inverted or not, to the clock pins of registers, gates and macros.
set tree_cells [dict create]
proc follow_tree {net signal invert} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [master_kind [$inst getMaster]]
        annotate $iterm $signal $invert "clock tree pins"
        if {$kind ni {buffer inverter}} continue
        dict set ::tree_cells [$inst getName] 1
        set next [expr {$kind eq "inverter" ? !$invert : $invert}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                annotate $output $signal $next "clock tree pins"
                follow_tree [$output getNet] $signal $next
            }
        }
    }
}
foreach name $clock_ports {
    follow_tree [[$block findBTerm $name] getNet] $name 0
}
foreach inst $instances {
    if {[master_kind [$inst getMaster]] ne "clock_gate"} continue
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set scope [regsub {/[^/]+$} [plain [$inst getName]] {}]
        follow_tree [$output getNet] $scope/[dict get $clock_gate_ports GCLK] 0
    }
}

# Before the tree is built, each clock net is one wire from its gate to every sink, with a slew of several
# ns, and the timer caps a propagated activity at one toggle per slew. That cut clk_quarter's activity to a
# third at placement, so the clock pins get the slew of a built tree, and so do the ideal clocks' energies.
if {$stage eq "place"} {
    set clock_net_pins {}
    dict for {name value} $annotated {
        if {[lindex $value 0] eq "clock tree pins"} {
            lappend clock_net_pins [sta::find_pin $name]
        }
    }
    foreach inst $instances {
        if {[master_kind [$inst getMaster]] eq "clock_gate"} {
            lappend clock_net_pins [sta::find_pin [$inst getName]/GCLK]
        }
    }
    set_assigned_transition $clock_sink_slew $clock_net_pins
    set_clock_transition $clock_sink_slew [all_clocks]
}

# A register whose clock pin is tied, as the spares' are, has no clock to count.
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set tied 0
foreach inst $registers {
    foreach pin $clock_pins([[$inst getMaster] getName]) {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
            incr tied
        } else {
            count "register clock pins" [dict exists $annotated [$inst getName]/$pin]
        }
    }
}
set simulated [expr {[dict size $annotated] + $input_ports}]

# The timer's own propagation, for comparison
set scene [sta::cmd_scene]
set timer_power [lrange [sta::design_power $scene] 0 3]

# Gate outputs
# Every other gate output gets its activity from the clock-cycle model in flow/lib/activity.tcl, from the
# workload's pins forwards. A net with nothing on it that the model can follow counts as unknown, at a
# duty of one half and no toggles. The timer takes each input pin from its net's driver.
interp recursionlimit {} 20000
set unknown_nets 0
proc net_state {net} {
    set name [$net getName]
    if {[info exists ::net_states($name)]} {
        if {$::net_states($name) eq "open"} {
            error "combinational loop through net $name"
        }
        return $::net_states($name)
    }
    set state {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach term [$net getBTerms] {
            set port [$term getName]
            if {[$term getIoType] eq "INPUT" && [info exists ::activity($port)]} {
                lassign [signal_activity $port] density duty
                set state [list $duty [expr {$density * $::period}]]
            }
        }
    } elseif {[dict exists $::annotated [pin_name $driver]]} {
        lassign [dict get $::annotated [pin_name $driver]] group density duty
        set state [list $duty [expr {$density * $::period}]]
    } elseif {[master_kind [[$driver getInst] getMaster]] in {logic buffer inverter}} {
        set ::net_states($name) open
        gate_states [$driver getInst]
        return $::net_states($name)
    }
    if {![llength $state]} {
        set state {0.5 0.0}
        incr ::unknown_nets
    }
    set ::net_states($name) $state
    return $state
}

set modelled {}
proc gate_states {inst} {
    foreach {output inputs table} [cell_functions [[$inst getMaster] getName]] {
        set states {}
        foreach input $inputs {
            set net [[$inst findITerm $input] getNet]
            lappend states [expr {$net eq "NULL" ? {0.0 0.0} : [net_state $net]}]
        }
        set iterm [$inst findITerm $output]
        if {[$iterm getNet] ne "NULL"} {
            set ::net_states([[$iterm getNet] getName]) [gate_output $table $states]
            lappend ::modelled $iterm
        }
    }
}

foreach inst $instances {
    if {[master_kind [$inst getMaster]] ni {logic buffer inverter}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            net_state [$iterm getNet]
        }
    }
}
set modelled_pins 0
foreach iterm $modelled {
    if {[dict exists $annotated [pin_name $iterm]]} continue
    lassign $net_states([[$iterm getNet] getName]) duty toggle
    set_power_activity -pins [sta::find_pin [pin_name $iterm]] -density [expr {$toggle / $period}] -duty $duty
    incr modelled_pins
}

# Annotation report
proc share {group} {
    set total [dict get $::counts "$group total"]
    expr {$total ? double([dict get $::counts "$group annotated"]) / $total : 0.0}
}
set pin_count [dict get $counts "ports total"]
foreach inst $instances {
    if {[master_kind [$inst getMaster]] eq "physical"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr pin_count
        }
    }
}
set tree_pins [expr {[llength [lsearch -all -index 0 [dict values $annotated] "clock tree pins"]] \
    - [dict get $counts "register clock pins annotated"]}]

set lines {}
lappend lines "Power estimate of $build_dir/$stage.odb at TT, parasitics $parasitics"
lappend lines [format "Workload from %d to %d ns, %s at %.2f ps in the simulation and %.2f ps in the SDC" \
    [expr {$window_start / 1000}] [expr {$window_end / 1000}] $sim_clock $sim_period $period]
lappend lines ""
lappend lines [format "%-24s %9s %9s %7s" "Pins from the workload" annotated of share]
set short {}
foreach group {"register clock pins" "register outputs" "macro pins" "clock gate pins" ports} {
    lappend lines [format "%-24s %9d %9d %6.1f%%" $group [dict get $counts "$group annotated"] \
        [dict get $counts "$group total"] [expr {100.0 * [share $group]}]]
    if {$group in {"register clock pins" "register outputs" "macro pins"} && [share $group] < $least_share} {
        lappend short $group
    }
}
lappend lines [format "%-24s %9d" "clock tree pins" $tree_pins]
lappend lines [format "%-24s %9d %9d %6.1f%%" "all pins" $simulated $pin_count [expr {100.0 * $simulated / $pin_count}]]
lappend lines "" "$tied registers with a tied clock pin (spares) are not counted. $modelled_pins gate outputs take the\
clock-cycle model, and $unknown_nets nets that it reached are unknown. The timer takes each input pin from its\
net's driver."

file mkdir [file dirname $report]
proc write_report {} {
    set out [open $::report w]
    puts $out [join $::lines \n]
    close $out
    puts [join $::lines \n]
}
report_activity_annotation
if {[llength $short]} {
    lappend lines "" "FAIL: under [expr {round(100 * $least_share)}]% annotated: [join $short {, }]. No figure is given."
    write_report
    error "too few pins annotated from the workload"
}

# Power by instance
# Classes: the macros with their figures, the clock trees' buffers, inverters and gates, the registers, and
# the rest.
set classes {clock sequential combinational macro}
set sums [dict create]
foreach class $classes {
    dict set sums $class {0.0 0.0 0.0 0.0}
}
set table [open [file rootname $report].instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tadded_w\ttotal_w"
foreach inst $instances {
    set master [[$inst getMaster] getName]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "physical"} continue
    set name [$inst getName]
    lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
    set added 0.0
    if {$kind eq "macro"} {
        if {![dict exists $macro_mw $master]} {
            error "$limits_file gives no figure for macro $master"
        }
        set added [expr {1e-3 * [dict get $macro_mw $master]}]
        set class macro
    } elseif {$kind eq "clock_gate" || [dict exists $tree_cells $name]} {
        set class clock
    } elseif {$kind eq "register"} {
        set class sequential
    } else {
        set class combinational
    }
    set values [list $internal $switching $leakage $added]
    dict set sums $class [lmap sum [dict get $sums $class] value $values { expr {$sum + $value} }]
    puts $table [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e" [plain $name] $master $class {*}$values \
        [expr {$internal + $switching + $leakage + $added}]]
}
close $table

# Totals, checked against the timer's sum over the design
set totals {0.0 0.0 0.0 0.0}
foreach class $classes {
    set totals [lmap sum $totals value [dict get $sums $class] { expr {$sum + $value} }]
}
foreach mine [lrange $totals 0 2] theirs [lrange [sta::design_power $scene] 0 2] {
    if {abs($mine - $theirs) > 1e-4 * abs($theirs) + 1e-12} {
        error "the instances add up to $mine W, the design's power is $theirs W"
    }
}
proc mw {watts} {
    format %9.2f [expr {1e3 * $watts}]
}
lassign $totals internal switching leakage added
lappend lines "" "Power (mW)" \
    "total         [mw [expr {$internal + $switching + $leakage + $added}]]" \
    "internal      [mw $internal]" \
    "switching     [mw $switching]" \
    "leakage       [mw $leakage]" \
    "macro figures [mw $added]"
lappend lines "" [format "%-13s %9s %9s %9s %9s %9s" class internal switching leakage figures total]
foreach class $classes {
    lassign [dict get $sums $class] a b c d
    lappend lines [format "%-13s %s %s %s %s %s" $class [mw $a] [mw $b] [mw $c] [mw $d] [mw [expr {$a + $b + $c + $d}]]]
}
lappend lines "" "With the timer's own propagation in place of the clock-cycle model the total would be\
[string trim [mw [expr {[lindex $timer_power 3] + $added}]]] mW (internal [string trim [mw [lindex $timer_power 0]]],\
switching [string trim [mw [lindex $timer_power 1]]])."
write_report
