set block [ord::get_db_block]
set db [ord::get_db]

# lane chain length
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_VIEWS)/4_place.odb
set lane_flops 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr lane_flops
    }
}
odb::dbDatabase_destroy $lane_db

set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lw_lane"} {
        incr lanes
    }
}

# clock domains
# Each flip-flop is keyed by the clock that reaches it in func mode, so that
# a chain holds each domain in one run. Shift runs them all on clk_core,
# which leaves the few joins between domains without a lockup latch.
set flops {}
foreach pin [get_pins */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    # A flip-flop behind a clock inverter shifts on the falling edge and would
    # drop a bit between two rising-edge ones, so it stops the flow.
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
            error "[$inst getName] is clocked on the falling edge"
        }
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        error "no clock reaches [$inst getName]"
    }
    set domain [get_name [lindex $clocks 0]]
    lassign [$inst getLocation] x y
    lappend flops [list $y $x [$inst getName] $domain $inst]
}

# chain heads
# Chain k starts at the camera capture register of cam_data[k], beside the
# west pads. In func that register takes cam_data on cam_clk, whose budget
# leaves room for the delay cells that shift hold needs between the pad and
# the later clk_core tree. A clk_core register there would have only the
# camera crossing's bound, which left no room for them.
set heads {}
set others {}
foreach entry $flops {
    if {[regexp {u_cam_in/cam_data_q\\?\[([0-7])\\?\]} [lindex $entry 2] -> bit]} {
        dict set heads $bit [lindex $entry 4]
    } else {
        lappend others $entry
    }
}
if {[dict size $heads] != 8} {
    error "[dict size $heads] of the eight camera capture registers found for the chain heads"
}
set flops $others

# chain lengths
# Chain k carries its head and lane k, so the other top flip-flops are shared
# out to make all eight chains equal.
set total [expr {[llength $flops] + 8 + $lanes * $lane_flops}]
set shares {}
for {set chain 0} {$chain < 8} {incr chain} {
    set share [expr {$total / 8 + ($chain < $total % 8) - 1}]
    if {$chain < $lanes} {
        set share [expr {$share - $lane_flops}]
    }
    if {$share < 0} {
        error "a lane holds more flip-flops than a balanced chain"
    }
    lappend shares $share
}

# chain order
# The chains take horizontal stripes of the core from south to north, in the
# order of their pads, and each domain in a stripe is walked in columns that
# alternate up and down.
set core [$block getCoreArea]
set column_width [ord::microns_to_dbu 30.24]
set first_stage {sync[^/]*/meta|_reset/stage\W*0\W}
set flops [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $flops]]]
set start 0
set chains {}
foreach share $shares {
    set stripe [lrange $flops $start [expr {$start + $share - 1}]]
    incr start $share

    set keyed {}
    foreach entry $stripe {
        lassign $entry y x name domain inst
        set column [expr {($x - [$core xMin]) / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name $domain $inst]
    }
    set walks {cam_clk {} clk_core {} desc_clk_div {}}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        dict lappend walks [lindex $entry 3] [lindex $entry 4]
    }

    # The scan input keeps its setup check in func mode, so a link between two
    # asynchronous clocks that share no exception fails timing there. Camera
    # flip-flops lead, next to cam_data, descriptor ones close the chain, and
    # any other domain sits between two runs of clk_core.
    set core_walk [dict get $walks clk_core]
    set middle [lsearch -all -inline -not -regexp [dict keys $walks] {^(cam_clk|clk_core|desc_clk_div)$}]
    set parts [expr {[llength $middle] + 1}]
    if {[llength $core_walk] < $parts} {
        error "a chain has too few clk_core flip-flops to part its domains"
    }
    set piece [expr {([llength $core_walk] + $parts - 1) / $parts}]
    set order [dict get $walks cam_clk]
    for {set part 0} {$part < $parts} {incr part} {
        lappend order {*}[lrange $core_walk [expr {$part * $piece}] [expr {($part + 1) * $piece - 1}]]
        if {$part < [llength $middle]} {
            lappend order {*}[dict get $walks [lindex $middle $part]]
        }
    }
    lappend order {*}[dict get $walks desc_clk_div]

    # A chain that ends on a synchronizer's first stage would carry a
    # metastable value to its output, so the last other flip-flop goes last.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $first_stage [[lindex $order $last] getName]]} {
            break
        }
    }
    if {$last >= 0} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains $order
}

# lanes
# Each lane follows its chain's head. An eastern lane takes a long wire from
# the west, which shift timing allows.
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    if {$chain < $lanes} {
        set order [linsert $order 0 [$block findInst u_core/u_lane$chain]]
    }
    lset chains $chain [linsert $order 0 [dict get $heads $chain]]
}

# stitching
# The scan side of the desc_data selectors on the lanes' chains hangs on the
# lane's scan_out, and is moved to the chain's end. The other chains end on a
# tie-low placeholder that synthesis folded into a gate with test_mode, which
# a multiplexer replaces.
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst pad_test_mode] findITerm p2c] getNet]
set link 0
set chain 0
foreach order $chains {
    set desc_net [[[$block findInst pad_desc_data_$chain] findITerm c2p] getNet]
    set sinks {}
    if {$chain < $lanes} {
        set lane [$block findInst u_core/u_lane$chain]
        set lane_out [[$lane findITerm scan_out] getNet]
        foreach iterm [$lane_out getITerms] {
            if {[[$iterm getInst] getName] ne [$lane getName]} {
                lappend sinks $iterm
                $iterm disconnect
            }
        }
    } else {
        set gate [[$desc_net getFirstOutput] getInst]
        while {[string match sg13g2_buf* [[$gate getMaster] getName]]} {
            set desc_net [[$gate findITerm A] getNet]
            set gate [[$desc_net getFirstOutput] getInst]
        }
        set inputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        set function [lsearch -all -inline -not $inputs $test_mode]
        if {[llength $inputs] != 2 || [llength $function] != 1} {
            error "desc_data\[$chain\] is driven by [$gate getName], not by a gate of test_mode and one data bit"
        }
        set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] scan_out_mux_$chain]
        $mux setLocation {*}[$gate getLocation]
        $mux setPlacementStatus PLACED
        odb::dbInst_destroy $gate
        [$mux findITerm A0] connect [lindex $function 0]
        [$mux findITerm S] connect $test_mode
        [$mux findITerm X] connect $desc_net
        lappend sinks [$mux findITerm A1]
    }

    set previous [[[$block findInst pad_cam_data_$chain] findITerm p2c] getNet]
    set top_flops 0
    foreach inst $order {
        if {[[$inst getMaster] getName] eq "lw_lane"} {
            [$inst findITerm scan_in] disconnect
            [$inst findITerm scan_in] connect $previous
            set previous [[$inst findITerm scan_out] getNet]
            continue
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_$link]
            incr link
            $output connect $previous
        }
        incr top_flops
    }
    foreach iterm $sinks {
        $iterm connect $previous
    }
    set length [expr {$top_flops + ($chain < $lanes ? $lane_flops : 0)}]
    puts "scan chain $chain: $length flip-flops, $top_flops of the top, from cam_data\[$chain\] to desc_data\[$chain\]"
    incr chain
}
