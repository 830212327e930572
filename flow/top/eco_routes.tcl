# Routing steps shared by the change rounds and the electrical round. Each
# net whose pins are resized, moved or new loses its wires, and the router
# draws it again with the rest left in place.

# Nets at the pads are kept as they are. A buffer on a port's net lands
# between the pad cell and its bond pad, where no route can reach it. A
# buffer on the net from a pad cell to the core is legalized into the
# channel between the pads and the blocks, which is one gcell wide on the
# west side: in chip-14's shift hold round the buffer for cam_data[4] landed
# 360 um from its pad, and the incremental global route overflowed a Metal2
# edge there (GRT-0116). Hold buffers then go on the nets further in.
# Returns the nets, each marked dont_touch until the round's end.
proc keep_pad_nets {} {
    set kept {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            lappend kept [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend kept $net
            }
        }
    }
    set kept [lsort -unique $kept]
    foreach net $kept {
        $net setDoNotTouch 1
    }
    return $kept
}

proc pin_set {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc record_start {} {
    global block placed pins
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [pin_set $net]
        }
    }
    global_route -start_incremental
}

# Unchanged cells are locked while the new and resized ones are legalized.
proc legalize_changes {} {
    global block placed
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# returns the cells changed and the wires removed
proc remove_changed_wires {} {
    global block placed pins
    set changed 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [pin_set $net]} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    return [list $moved $changed]
}

# The router's reader joins a turn to the next segment when the point after
# the turn carries a wire extension, and then stops on the diagonal it made
# (DRT-1010, non-orthogonal wire). Each net with such a turn is routed again,
# and every other net keeps its wires.
proc remove_turned_wires {} {
    global block
    set unreadable 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points {}
        set turn 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
                set points {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$op == $odb::dbWireDecoder_POINT_EXT && [llength $points] >= 2} {
                    lassign [lindex $points end-1] start_x start_y
                    if {$x != $start_x && $y != $start_y} {
                        set turn 1
                        break
                    }
                }
                lappend points [list $x $y]
            }
        }
        if {$turn} {
            odb::dbWire_destroy $wire
            incr unreadable
        }
    }
    puts "eco: $unreadable nets with a turn before an extension"
}

# A route that does not converge is stopped after 25 passes, so that a
# round ends with its markers reported instead of running on for hours
# (chip-11's first round held 12 to 17 markers from pass 20 to pass 48).
proc route_detail {} {
    global reports stage
    detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -droute_end_iter 25 -verbose 1
}

# The incremental global route may leave an edge or two over capacity
# among the finished routes (chip-17's func hold round: one vertical Metal2
# edge after 15 hold buffers). The detailed router, which checks every rule,
# is left to clear it, and the round reports its markers.
proc route_changes {} {
    global reports stage
    remove_turned_wires
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    route_detail
    set round 0
    while {$round < 3 && [check_antennas -report_file $reports/${stage}_antenna_$round.txt]} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        route_detail
        incr round
    }
}

proc finish_routes {} {
    global reports stage
    check_antennas -report_file $reports/${stage}_antenna.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}
