set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)
source flow/views/libraries.tcl

read_db $::env(DB)
read_corner_libraries $level $corner
set ::clock_tree_built 1

# constraints without the driving cell
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock port's included, so the view is written from a copy of
# the func constraints without set_driving_cell.
set handle [open constraints/${level}_func.sdc]
set text [read $handle]
close $handle
set text [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
set undriven $views/work/${level}_func_${corner}_undriven.sdc
set handle [open $undriven w]
puts -nonewline $handle $text
close $handle

# parasitics
# The lane's port budgets count from a register's clock arrival, which its
# SDC measures when it is read, so the SPEF is read ahead of the SDC. It is
# read again after it, because the SDC's set_load is not timed until then.
set spef $views/spef/${level}_$corner.spef
read_spef $spef
read_sdc $undriven
read_spef $spef

# descriptor clocks
# The descriptor's generated clocks are deleted, so that its arcs count from
# clk_core through the clock gate. write_timing_model relates an arc only to a
# clock whose source is a port of the block, and with them it wrote no arc for
# the registers on desc_clk_div and related desc_clk to itself.
if {$level eq "ludwigite"} {
    delete_generated_clock [get_clocks {desc_clk desc_clk_div}]
}

set lib $views/lib/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib

# forwarded clock edges
# write_timing_model gives every clocked arc both output edges, and an edge
# that no path reaches gets a delay of zero plus the pad's load term. The fall
# after a rising clk_core and the rise after a falling one are removed from
# desc_clk.
if {$level eq "ludwigite"} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("desc_clk")} $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin [string range $text $start $end]
    set table {\(\w+\) \{[^{}]*\}}
    set count [regsub "(timing_type : rising_edge;\\s*cell_rise$table\\s*rise_transition$table)\\s*cell_fall$table\\s*fall_transition$table" \
        $pin {\1} pin]
    incr count [regsub "(timing_type : falling_edge;)\\s*cell_rise$table\\s*rise_transition$table" $pin {\1} pin]
    if {$start < 0 || $end < 0 || $count != 2} {
        puts "error: $lib has no rising_edge and falling_edge arc on desc_clk to trim"
        exit 1
    }
    set handle [open $lib w]
    puts -nonewline $handle [string replace $text $start $end $pin]
    close $handle
}
