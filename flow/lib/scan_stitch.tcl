# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count < 2} {
    error "scan stitch: found $chain_count scan_in ports, need one chain for each clock at least"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        error "scan stitch: no port scan_out\[$chain\]"
    }
}
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "scan stitch: scan_en is not connected, run the scan swap first"
}

# Clock root of a flop
# Follows the clock net back through clock gates (their CLK pin) and through buffers and inverters
# (their single input) to a port. Roots are cached by net, since most flops share their leaf net.
set ::clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    set start $net
    if {[dict exists $clock_roots $start]} {
        return [dict get $clock_roots $start]
    }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $clock_roots $net]} {
            set root [dict get $clock_roots $net]
            break
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    dict set clock_roots $start $root
    return $root
}

# Scan flops by clock
# Chains 0 to N-2 take the clk_core family (clk_core, the divided clocks and the unit-gated clocks,
# which all carry clk_core in shift), and the last chain takes the pclk flops.
set core_flops {}
set pclk_flops {}
set problems {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend problems "[$inst getName] ($master_name) is not a scan flop"
        continue
    }
    if {![string match SDF* $master_name]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        clk_core { lappend core_flops $inst }
        pclk { lappend pclk_flops $inst }
        default { lappend problems "[$inst getName] has clock root '$root'" }
    }
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "Scan stitch: $problem"
    }
    error "scan stitch: [llength $problems] flops cannot be put on a chain"
}
if {![llength $pclk_flops] || [llength $core_flops] < $chain_count - 1} {
    error "scan stitch: [llength $core_flops] clk_core and [llength $pclk_flops] pclk flops are too few"
}

# Serpentine order
# The flops of a chain are cut into horizontal bands from south to north, taken west to east and east
# to west in turn, so the chain starts near the scan_in pins and ends near scan_out. A band is about
# sqrt(3 W H / n) high, which balances the wire run along the bands against the hops inside them.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc serpentine {insts dbu row_height} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set band [expr {sqrt(3.0 * max($width, $row_height) * max($height, $row_height) / [llength $insts])}]
    set band [expr {max(1, round($band / $row_height)) * $row_height * $dbu}]
    set bottom [tcl::mathfunc::min {*}$ys]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set index [expr {int(($y - $bottom) / $band)}]
        set key [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $inst $index $key]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    return [lmap item $ordered { lindex $item 0 }]
}

# Chains
# The clk_core flops are split west to east into N-1 stripes of balanced length, one chain each.
set core_sorted [lmap point [lsort -integer -index 1 [lmap inst $core_flops {
    list $inst [[$inst getBBox] xMin]
}]] { lindex $point 0 }]
set core_chains [expr {$chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {([llength $core_sorted] * ($chain + 1)) / $core_chains}]
    lappend chains [serpentine [lrange $core_sorted $start [expr {$end - 1}]] $dbu $row_height]
    set start $end
}
lappend chains [serpentine $pclk_flops $dbu $row_height]

# Chain tails
# The last flop drives scan_out, so it must be neither a synchronizer's first stage, which would let a
# metastable value out of the block, nor a flop whose QN already drives a port. The nearest flop
# before it that is neither is moved to the end.
proc tail_allowed {inst} {
    if {[string match *first_stage* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
}
set tails_moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[tail_allowed [lindex $flops $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: chain $chain has no flop that may end it"
    }
    if {$index != [llength $flops] - 1} {
        set tail [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $tail]]
        lset chains $chain $flops
        incr tails_moved
    }
}

# Stitch
# SI of the head comes from scan_in, each next SI from the QN of the flop before. The tie cell that
# the netlist has on scan_out is removed, and the port moves to the QN net of the tail.
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set link 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach inst [lindex $chains $chain] {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        if {$previous eq ""} {
            set net [port_net $block "scan_in\[$chain\]"]
        } else {
            set output [$previous findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_link_$link]
                incr link
                $output connect $net
            }
        }
        $scan_input connect $net

        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $enable_net} {
            if {[$enable getNet] ne "NULL"} {
                $enable disconnect
            }
            $enable connect $enable_net
        }
        set previous $inst
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]]} {
                error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
            }
            odb::dbInst_destroy $inst
        }
        $port disconnect
        odb::dbNet_destroy $old_net
    }
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $output connect $net
    }
    $port connect $net
}

# scan_en stays an ordinary signal net, so that repair builds a buffer tree for it.
$enable_net setSigType SIGNAL
$enable_net setDoNotTouch 0

# Chain list for the shift simulation
set chain_file $::build_dir/scan_chains.txt
set out [open $chain_file w]
puts $out "# chain position instance clock, written by the scan stitch"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $chain_count - 1 ? "pclk" : "clk_core"}]
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $out "$chain $position [$inst getName] $clock"
        incr position
    }
}
close $out

# Report
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set length 0.0
    set previous ""
    foreach inst $flops {
        set box [$inst getBBox]
        if {$previous ne ""} {
            set length [expr {$length + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
        }
        set previous $box
    }
    puts [format "Scan stitch: chain %d, %6d flops, %s, %.0f um between flops" $chain [llength $flops] \
        [expr {$chain == $chain_count - 1 ? "pclk" : "clk_core"}] [expr {$length / $dbu}]]
}
puts "Scan stitch: [llength $core_flops] clk_core and [llength $pclk_flops] pclk flops on $chain_count chains,\
    $tails_moved tails moved off a synchronizer or port flop, list in $chain_file"
