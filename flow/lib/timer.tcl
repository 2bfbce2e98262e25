# Timing views for OpenSTA sessions beside the router, which time the block as the sign-off does

# OpenSTA passes no clock through an ICG whose CLK to GCLK arc is conditioned on the enable, so the always-open
# root gate of clk_core would leave the core registers unclocked. Copies of the sequential libraries without
# that condition go into the build folder, and the other libraries are read where they lie.
proc read_timer_views {corner copy_dir} {
    file mkdir $copy_dir
    foreach lib [corner_libs $corner] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set copy $copy_dir/[file tail $lib]
            if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
                set in [open $lib]
                set text [read $in]
                close $in
                set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {} text]
                if {$count == 0} {
                    error "$lib has no conditioned clock gate arc to take out"
                }
                # Written aside and renamed, because sessions of both modes may make the same copy at once
                set temporary $copy.[pid]
                set out [open $temporary w]
                puts -nonewline $out $text
                close $out
                file rename -force $temporary $copy
            }
            set lib $copy
        }
        read_liberty $lib
    }
}
