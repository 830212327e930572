# Sign-off extracts each corner with its own capacitance scale, while the
# flow writes nominal SPEFs, so a corner's copy is scaled before it is read.
set spef_scale {slow 1.12 typ 1.0 fast 0.88}

proc scaled_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $scale}]]
        } elseif {[regexp {^\*([A-Z_]+)} $line -> keyword]} {
            set section $keyword
        } elseif {$section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $scale}]]
        }
        puts $output $line
    }
    close $input
    close $output
}
