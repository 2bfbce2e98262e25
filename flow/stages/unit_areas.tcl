# Standard-cell area by unit of a routed layout (SOURCE, default ECO 2's final database), fill and taps left out
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
read_physical_views
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/jcr_eco2/final.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set areas [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_window/window_reg\[(\d+)\]} $name -> bit]} {
        set unit u_window/lane[expr {$bit / 120}]
    } elseif {[regexp {^(u_cal/u_[a-z_]+)/} $name -> unit]} {
    } elseif {[regexp {^(u_[a-z]+\d?)/} $name -> unit]} {
    } elseif {[string match spare_* $name]} {
        set unit spare
    } elseif {[regexp {^clk(buf|load)} $name]} {
        set unit clock
    } else {
        set unit other
    }
    dict incr counts $unit
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $areas $unit]} {
        set area [expr {$area + [dict get $areas $unit]}]
    }
    dict set areas $unit $area
}
puts [format "%-20s %7s %9s" unit cells um2]
set total 0.0
foreach unit [lsort [dict keys $areas]] {
    puts [format "%-20s %7d %9.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    set total [expr {$total + [dict get $areas $unit]}]
}
puts [format "%-20s %7s %9.1f" total "" $total]
