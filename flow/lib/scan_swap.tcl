# Scan flops in place of the plain ones, between floorplan and placement

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: the design has no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}
$enable_net setSigType SIGNAL
$enable_net setDoNotTouch 0

# Flops by master
# DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3) of the same threshold flavour. Any other sequential
# master, apart from the clock gates, has none and is reported by name.
set plain {}
set scan_count 0
set without_twin {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        lappend plain $inst SDFHx${drive}_ASAP7_75t_$flavour
    } elseif {[string match SDF* $master_name]} {
        incr scan_count
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend without_twin "[$inst getName] ($master_name)"
    }
}

# Swap
# The masters differ in their pins, so swapMaster refuses them. Each flop is taken out and put back
# under its own name on the scan master, with its place if it already has one. SI stays open until
# the chains are stitched after the first global placement.
set swapped [dict create]
foreach {inst scan_name} $plain {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        lappend without_twin "[$inst getName] ([[$inst getMaster] getName], no $scan_name in the libraries)"
        continue
    }
    set name [$inst getName]
    set plain_name [[$inst getMaster] getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus PLACED
    }
    dict incr swapped "$plain_name -> $scan_name"
}

# Report
set total 0
dict for {pair count} $swapped {
    puts [format "Scan swap: %6d %s" $count $pair]
    incr total $count
}
puts "Scan swap: $total flops swapped, $scan_count already scan flops, [llength $without_twin] without a scan twin"
foreach line $without_twin {
    puts "Scan swap: no scan twin for $line"
}
if {[llength $without_twin]} {
    error "scan swap: [llength $without_twin] flops could not be swapped"
}
