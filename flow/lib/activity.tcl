# Switching activity of gate outputs per clock cycle, as a zero-delay simulation counts it

# Truth table of each output of a cell over the inputs that its function names, from the Liberty function
proc cell_functions {master} {
    if {[info exists ::cell_function_cache($master)]} {
        return $::cell_function_cache($master)
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        error "no Liberty view of $master"
    }
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        switch [sta::liberty_port_direction $pin] {
            input { lappend inputs [get_name $pin] }
            output { lappend outputs [get_name $pin] [$pin function] }
        }
    }
    set result {}
    foreach {output function} $outputs {
        if {$function eq ""} {
            error "$master/$output has no function"
        }
        set used {}
        set expression [string map {* && + ||} $function]
        foreach input $inputs {
            if {[regsub -all "\\m$input\\M" $expression "\$value($input)" expression]} {
                lappend used $input
            }
        }
        if {![regexp {^[$()!&|01A-Za-z0-9_ ]*$} $expression]} {
            error "$master/$output: function '$function' unread"
        }
        set table {}
        for {set x 0} {$x < (1 << [llength $used])} {incr x} {
            set bit 0
            foreach input $used {
                set value($input) [expr {($x >> $bit) & 1}]
                incr bit
            }
            lappend table [expr "($expression) ? 1 : 0"]
        }
        lappend result $output $used $table
    }
    set ::cell_function_cache($master) $result
    return $result
}

# Duty and toggle chance per cycle of an output, from its truth table and the {duty toggle} of each input
# Inputs are taken as independent two-state chains, and the output toggles in a cycle where the function's
# value differs between one cycle's inputs and the next one's. Inputs that move together thus give one
# output change or none, where the timer's own propagation counts one for each input that moves.
proc gate_output {table states} {
    set size [llength $table]

    # Chance that the output is high in both of two following cycles, given this cycle's inputs
    set both $table
    set bit 1
    foreach state $states {
        lassign $state duty toggle
        set toggle [expr {min($toggle, 2.0 * min($duty, 1.0 - $duty))}]
        set stay_low [expr {$duty < 1.0 ? 1.0 - 0.5 * $toggle / (1.0 - $duty) : 1.0}]
        set stay_high [expr {$duty > 0.0 ? 1.0 - 0.5 * $toggle / $duty : 1.0}]
        set next {}
        for {set x 0} {$x < $size} {incr x} {
            set low [lindex $both [expr {$x & ~$bit}]]
            set high [lindex $both [expr {$x | $bit}]]
            if {$x & $bit} {
                lappend next [expr {$stay_high * $high + (1.0 - $stay_high) * $low}]
            } else {
                lappend next [expr {$stay_low * $low + (1.0 - $stay_low) * $high}]
            }
        }
        set both $next
        set bit [expr {$bit << 1}]
    }

    set high 0.0
    set high_twice 0.0
    for {set x 0} {$x < $size} {incr x} {
        if {![lindex $table $x]} continue
        set chance 1.0
        set bit 1
        foreach state $states {
            set duty [lindex $state 0]
            set chance [expr {$chance * ($x & $bit ? $duty : 1.0 - $duty)}]
            set bit [expr {$bit << 1}]
        }
        set high [expr {$high + $chance}]
        set high_twice [expr {$high_twice + $chance * [lindex $both $x]}]
    }
    list $high [expr {max(0.0, 2.0 * ($high - $high_twice))}]
}
