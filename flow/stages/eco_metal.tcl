# ECO stage of a metal-only change: spare cells rewired on ECO 1's routed database, and the changed nets'
# wires taken off for the scratch routing session
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_place.tcl
set_thread_count $threads
set ::clock_tree_built 1

read_timing_views $corners
read_db $base_build_dir/final.odb
read_sdc $flow_sdc
set_wire_parasitics
foreach corner $corners {
    read_spef -corner $corner $base_build_dir/final.spef
}
file mkdir $build_dir/reports
report_corners eco_start

set ::eco_changed_nets {}
source flow/jcr/eco2.tcl
set changed [lsort -unique $::eco_changed_nets]

# Layers of the wires taken off, by net
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set record [open $build_dir/reports/eco_change.nets.txt w]
foreach net $changed {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend layers [$via getName]
            } else {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $record "[$net getName] [llength [$net getITerms]] [lsort -unique $layers]"
}
close $record

# The spares used, each with its distance from what it joins: the drivers of its inputs and the loads of its
# output (scan and clock pins left out)
set record [open $build_dir/reports/eco_change.spares.txt w]
puts $record "# spare master x_um y_um farthest_um"
foreach inst $::eco_used_spares {
    lassign [eco_center $inst] x y
    set farthest 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {CLK SE SI}
                || [$iterm isInputSignal] != [$other isOutputSignal]} {
                continue
            }
            lassign [eco_center [$other getInst]] ox oy
            set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    puts $record [format "%s %s %.3f %.3f %.1f" [$inst getName] [master_of $inst] $x $y $farthest]
}
close $record

# The RTL register that each used spare flop holds, by the synthesized netlist's name
set record [open $build_dir/reports/eco_change.registers.txt w]
puts $record "# spare register"
foreach entry $::eco_registers {
    puts $record [join $entry " "]
}
close $record

set chains [open $build_dir/scan_chains.txt w]
puts $chains "# chain position instance clock, written by the scan stitch, ECO 1 and ECO 2"
set previous {}
foreach entry $::eco_chains {
    lassign $entry chain position name clock
    set position [expr {$chain eq $previous ? $last + 1 : 0}]
    set last $position
    set previous $chain
    puts $chains "$chain $position $name $clock"
}
close $chains
puts "eco change: [llength $::eco_used_spares] spare cells used, [llength $changed] nets routed again"

write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def
