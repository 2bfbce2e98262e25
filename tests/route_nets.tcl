# Signal nets of the final database that have two or more pins and no wire
source flow/jcr/setup.tcl
read_db $build_dir/final.odb

set report $build_dir/reports/final.nets.txt
set out [open $report w]
set checked 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    incr checked
    if {[$net getWire] eq "NULL"} {
        puts $out "unrouted [$net getName] $pins"
        incr unrouted
    }
}
puts $out "nets checked $checked, unrouted $unrouted"
close $out
puts "final nets: $checked checked, $unrouted unrouted"
