set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set start [expr {[info exists ::env(CTS_START)] ? $::env(CTS_START) : "tree"}]

# design and timing
# Repair sees the slow and the fast corner at once, so that hold buffers added
# at the fast corner are paid for in setup at the slow one.
if {$start eq "repair"} {
    read_db $out/5_1_tree.odb
} else {
    read_db $out/4_place.odb
}
define_corners slow fast
foreach {corner cells sram io} {
    slow slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C
} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io.lib
    read_liberty -corner $corner $views/lw_lane_$cells.lib
    read_liberty -corner $corner views/lw_monitor_$cells.lib
}
read_sdc constraints/ludwigite_func.sdc

set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
# Delay cells are free from here on, for hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]

proc clock_arrivals {pins} {
    set late 0.0
    set early 0.0
    set lates {}
    foreach pin $pins {
        lappend lates [get_property $pin arrival_max_rise]
        set late [expr {$late + [lindex $lates end]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pins]
    set lates [lsort -real $lates]
    return [list [expr {$late / $count}] [expr {$early / $count}] [lindex $lates 0] [lindex $lates end]]
}

proc lane_insertion {views} {
    set handle [open $views/lw_lane_slow_1p08V_125C.lib]
    set view [read $handle]
    close $handle
    set pattern {pin\("?clk_core"?\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $view -> delay]} {
        error "no min_clock_tree_path on clk_core in the lane's slow view"
    }
    return $delay
}

# registers behind a clock gate, found through the buffers of its tree
proc gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [$cell getName]/CLK]
            }
        }
    }
    return $pins
}

# A tap moved up the tree can leave the buffer below it without loads.
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clk* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [$net getITermCount] > 1} {
                continue
            }
            puts "idle clock buffer removed: [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

# The chip's clk_core registers across each lane's ports, found as the
# clock-skew script finds them, through data pins only.
proc lane_port_groups {} {
    set skipped {RESET_B SET_B SCE SCD}
    set data_pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ni $skipped} {
            dict set data_pins [get_full_name $pin] 1
        }
    }
    set groups {}
    foreach lane [get_cells u_core/u_lane*] {
        if {[get_property $lane ref_name] ne "lw_lane"} {
            continue
        }
        set registers {}
        foreach pin [get_pins -of_objects $lane] {
            if {[get_property $pin lib_pin_name] eq "clk_core"} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set found [get_fanin -to $pin -startpoints_only -trace_arcs enabled]
            } else {
                set found {}
                foreach end [get_fanout -from $pin -endpoints_only -trace_arcs enabled] {
                    if {![dict exists $data_pins [get_full_name $end]]} {
                        continue
                    }
                    foreach register [get_pins -of_objects [get_cells -of_objects $end]] {
                        if {[get_property $register is_register_clock]} {
                            lappend found $register
                        }
                    }
                }
            }
            foreach register $found {
                if {![get_property $register is_port] && [get_property $register is_register_clock]
                        && [get_property [get_cells -of_objects $register] ref_name] ne "lw_lane"
                        && [get_name [get_property $register clocks]] eq "clk_core"} {
                    dict set registers [get_full_name $register] $register
                }
            }
        }
        dict set groups [get_full_name $lane] [dict values $registers]
    }
    return $groups
}

proc report_lane_groups {groups insertion} {
    set lines {}
    dict for {lane registers} $groups {
        set lane_arrival [expr {[get_property [get_pins $lane/clk_core] arrival_max_rise] + $insertion}]
        lassign [clock_arrivals $registers] late early first last
        lappend lines [format "%-24s%.3f ns slow (%.3f to %.3f, %d registers), lane port registers %.3f ns" \
            "[file tail $lane] chip side" $late $first $last [llength $registers] $lane_arrival]
    }
    return [join $lines \n]
}

# a buf_8 from a net further up the tree to a clock gate's buffer, placed
# where the tree buffer that it skips stands
proc tap_clock_gate {buffer_input net skipped name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $tap_net
    $buffer_input disconnect
    $buffer_input connect $tap_net
    lassign [$skipped getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    return $inst
}

if {$start ne "repair"} {
    # bank read registers
    # The SRAM's clock-to-output leaves under 2 ns of the cycle at the slow
    # corner, so each read register belongs beside its data pin. The placer
    # pulled many toward the hub, around the lanes, where global routes
    # missed by 0.7 ns after repair. They move to their pins here, before
    # the tree, and the buffers that repair had put between go.
    set moved 0
    set detours {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach sink [$net getITerms] {
                    set cell [$sink getInst]
                    if {![$sink isInputSignal] || $cell eq $inst} {
                        continue
                    }
                    set master [[$cell getMaster] getName]
                    if {[string match sg13g2_buf_* $master]} {
                        lappend detours [$cell getName]
                        lappend nets [[$cell findITerm X] getNet]
                    } elseif {[string match sg13g2_sdf* $master] && [[$sink getMTerm] getName] eq "D"} {
                        $cell setLocation $x $y
                        incr moved
                    }
                }
            }
        }
    }
    puts "bank read registers: $moved moved, [llength $detours] buffers removed"
    if {[llength $detours]} {
        remove_buffers {*}$detours
    }
    detailed_placement

    # clock groups
    # The ungated registers of clk_core and the lanes' clock pins are kept for
    # the alignment below, before the tree renames their nets.
    set top_clock [[[$block findInst pad_clk_core] findITerm p2c] getNet]
    set top_registers {}
    set lane_pins {}
    foreach iterm [$top_clock getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] getName] eq "lw_lane"} {
            lappend lane_pins $name
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend top_registers $name
        }
    }

    # bank clock pins
    # The tree builder gives macros an early tree of their own, which would
    # clock the SRAMs ahead of their banks' registers. Their clock pins come
    # off the gated clock here and go back on a leaf of the same bank's
    # register tree once it is built.
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        set iterm [$inst findITerm A_CLK]
        set registers {}
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
                lappend registers [$sink getInst]
            }
        }
        lappend srams $iterm $registers
        $iterm disconnect
    }

    # clock tree
    # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
    # take at most 8 sinks. Buffers every 200 um keep the tree across the
    # 2.3 mm core a few levels shorter than at 100 um.
    clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
        -distance_between_buffers 200 -dont_use_dummy_load

    # Each SRAM takes the nearest leaf of its bank with room under the fanout
    # limit. Where every leaf near it is full, it joins the nearest one and
    # shares a new buffer with that leaf's register closest to its pin, since
    # a leaf 500 um away broke the clock slew limit.
    set split 0
    foreach {iterm registers} $srams {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest NULL
        set nearest_distance 1e12
        set roomy NULL
        set roomy_distance 1e12
        foreach register $registers {
            set net [[$register findITerm CLK] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
            if {[$net getITermCount] <= 8 && $distance < $roomy_distance} {
                set roomy $net
                set roomy_distance $distance
            }
        }
        if {$nearest eq "NULL"} {
            error "no leaf of its bank for [[$iterm getInst] getName]"
        }
        set name [[$iterm getInst] getName]
        if {$roomy ne "NULL" && $roomy_distance <= $nearest_distance + [ord::microns_to_dbu 100]} {
            $iterm connect $roomy
            puts "$name: [$roomy getName], [format %.0f [ord::dbu_to_microns $roomy_distance]] um"
            continue
        }
        set partner NULL
        set partner_distance 1e12
        foreach sink [$nearest getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $partner_distance} {
                set partner $sink
                set partner_distance $distance
            }
        }
        $iterm connect $nearest
        set partner_name [[$partner getInst] getName]/[[$partner getMTerm] getName]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $name/A_CLK] [get_pins $partner_name]] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clksram_$split -net_name clksram_net_$split
        puts "$name: [$nearest getName], [format %.0f [ord::dbu_to_microns $nearest_distance]] um, through clksram_$split with $partner_name"
        incr split
    }

    # clock gate inputs
    # The bank and descriptor clock gates hang on the first level of the
    # tree, up to 1 mm from its buffer, and once routed their clock pins saw
    # up to 414 ps at the typical corner (run chip-7). Each gate gets a buf_16
    # beside its clock pin here, so that the routed tree already holds it
    # when the first change round aligns the lanes' clocks to it.
    set gate_buffers 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkgate_buffer_$gate_buffers -net_name clkgate_net_$gate_buffers
        incr gate_buffers
    }
    puts "clock gate inputs: $gate_buffers buffered"

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets
    detailed_placement
    estimate_parasitics -placement


    # trunk drive
    # A buf_8 of the trunk drove 0.48 pF to bank 1's clock gate and the
    # registers beside it at 0.24 ns of slew, which left one register clock
    # pin over the 150 ps limit at the typical corner once routed. A clock
    # buffer over 0.15 ns at the slow corner on placement estimates takes the
    # next size up.
    set upsized 0
    foreach pass {0 1} {
        foreach inst [$block getInsts] {
            if {![string match clk* [$inst getName]]
                    || ![regexp {^sg13g2_buf_(2|4|8)$} [[$inst getMaster] getName] -> size]} {
                continue
            }
            if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.15} {
                replace_cell [get_cells [$inst getName]] sg13g2_buf_[expr {2 * $size}]
                incr upsized
            }
        }
        estimate_parasitics -placement
    }
    puts "trunk drive: $upsized clock buffers upsized"
    detailed_placement
    estimate_parasitics -placement

    # lane alignment
    # A lane's port registers are clocked min_clock_tree_path after its clock
    # pin, and the tree builder left the top's registers about 0.6 ns ahead
    # of them. Buffers at the root of the top's register tree delay it until
    # its mean slow arrival is within half a stage of the lanes' port
    # registers.
    set target [expr {[lindex [clock_arrivals [get_pins $lane_pins]] 0] + [lane_insertion $views]}]
    # Names with escaped brackets are looked up one at a time, because a list
    # of them passed to get_pins at once loses the escapes.
    set registers [lmap name $top_registers {get_pins $name}]
    # The long-wire repair above can put a buffer between the pad and the
    # register tree's root, so the root is found by name.
    set root_net NULL
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_*_clk_core [$inst getName]]} {
            set root $inst
            set root_net [[$root findITerm X] getNet]
        }
    }
    if {$root_net eq "NULL"} {
        error "no register tree under [$top_clock getName]"
    }
    lassign [$root getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set stage 0
    while {$stage < 12} {
        set arrival [lindex [clock_arrivals $registers] 0]
        puts [format "lane alignment: registers %.3f ns, lane port registers %.3f ns" $arrival $target]
        if {$target <= $arrival || ($stage > 0 && $target - $arrival < 0.5 * $stage_delay)} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$root_net getName] -location $location \
            -buffer_name clkdelay_$stage -net_name clkdelay_net_$stage
        estimate_parasitics -placement
        set stage_delay [expr {[lindex [clock_arrivals $registers] 0] - $arrival}]
        incr stage
    }

    # clock gate taps
    # The tree builder takes the bank clock gates for sinks beside the lanes'
    # clock pins, three buffers below the pad, and every bank's registers came
    # 0.2 to 0.3 ns after the ungated registers across the lanes' ports,
    # behind the gate, its buf_16 and the gated tree (run chip-11). A new
    # buf_8 feeds each gate's buffer from up to three levels further up,
    # placed where the skipped tree buffer stands, and the level that brings
    # the bank's registers nearest the ungated ones is kept. The new buffer
    # drives the long wire, so the trunk nets above take one pin each.
    set ungated {}
    set gated {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [string match *u_bank* [$inst getName]]} {
            set pins [gated_registers $inst]
            dict set gates $inst $pins
            foreach pin $pins {
                dict set gated [get_full_name $pin] 1
            }
        }
    }
    set members {}
    dict for {lane lane_registers} [lane_port_groups] {
        foreach pin $lane_registers {
            dict set members [get_full_name $pin] $pin
        }
    }
    dict for {name pin} $members {
        if {![dict exists $gated $name]} {
            lappend ungated $pin
        }
    }
    set reference [lindex [clock_arrivals $ungated] 0]
    set taps 0
    dict for {gate pins} $gates {
        set pins [lmap pin $pins {expr {[dict exists $members [get_full_name $pin]] ? $pin : [continue]}}]
        if {![llength $pins]} {
            continue
        }
        set buffer_input [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] findITerm A]
        set tap [$buffer_input getNet]
        set best_late [expr {[lindex [clock_arrivals $pins] 0] - $reference}]
        set best_level 0
        set net $tap
        for {set level 1} {$level <= 4} {incr level} {
            set skipped [[$net getFirstOutput] getInst]
            if {![string match sg13g2_buf_* [[$skipped getMaster] getName]]} {
                break
            }
            set net [[$skipped findITerm A] getNet]
            set inst [tap_clock_gate $buffer_input $net $skipped clkgate_tap_$taps]
            set late [expr {[lindex [clock_arrivals $pins] 0] - $reference}]
            puts [format "clock gate taps: %s level %d, registers %+.3f ns from the ungated %.3f ns" \
                [$gate getName] $level $late $reference]
            set tap_net [[$inst findITerm X] getNet]
            $buffer_input disconnect
            $buffer_input connect $tap
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $tap_net
            estimate_parasitics -placement
            if {abs($late) < abs($best_late) - 0.03} {
                set best_late $late
                set best_level $level
            }
        }
        if {$best_level > 0} {
            set net $tap
            for {set level 0} {$level < $best_level} {incr level} {
                set skipped [[$net getFirstOutput] getInst]
                set net [[$skipped findITerm A] getNet]
            }
            set inst [tap_clock_gate $buffer_input $net $skipped clkgate_tap_$taps]
            if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.15} {
                replace_cell [get_cells [$inst getName]] sg13g2_buf_16
                estimate_parasitics -placement
            }
            incr taps
        }
        puts [format "clock gate taps: %s from level %d, registers %+.3f ns from the ungated" \
            [$gate getName] $best_level [expr {[lindex [clock_arrivals $pins] 0] - $reference}]]
    }

    # test clock legs
    # In shift the camera and SPI registers take clk_core through their test
    # muxes about 1.2 ns ahead of the descriptor registers behind the divider
    # gate, and the pad registers of the three domains were 0.94 ns apart from
    # their mean at the slow corner against a limit of 0.8 ns (run chip-12).
    # Buffers ahead of each mux's clk_core input delay its domain in shift only
    # until its registers come within 0.5 ns of the descriptor registers.
    set descriptor_arrival [lindex [clock_arrivals [all_registers -clock desc_clk_div -clock_pins]] 0]
    set legs 0
    foreach {mux clock} {u_core/u_clock/u_cam_mux cam_clk u_core/u_clock/u_spi_mux spi_sclk} {
        set subtree [expr {[lindex [clock_arrivals [all_registers -clock $clock -clock_pins]] 0]
            - [get_property [get_pins $mux/A0] arrival_max_rise]}]
        lassign [[[$block findInst $mux] findITerm A1] getAvgXY] found x y
        for {set stage 0} {$stage < 12} {incr stage} {
            set shift_arrival [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $subtree}]
            if {$shift_arrival >= $descriptor_arrival - 0.5} {
                break
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $mux/A1] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clktest_$legs -net_name clktest_net_$legs
            estimate_parasitics -placement
            incr legs
        }
        puts [format "test clock legs: %s %.3f ns in shift after %d buffers, descriptor registers %.3f ns" \
            $clock $shift_arrival $stage $descriptor_arrival]
    }

    detailed_placement
    write_db $out/5_1_tree.odb
    if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
        exit
    }
}

# port budgets
# The SDC is read again with the tree in place, so that its clocks are
# propagated and any port budget it counts from the registers' mean clock
# arrival follows the built tree.
set ::clock_tree_built 1
read_sdc constraints/ludwigite_func.sdc
estimate_parasitics -placement
report_clock_skew -scenes slow -include_internal_latency > $reports/5_cts_skew.txt
report_clock_skew -scenes fast -include_internal_latency >> $reports/5_cts_skew.txt
report_clock_latency -scenes slow -include_internal_latency > $reports/5_cts_latency.txt
report_clock_latency -scenes fast -include_internal_latency >> $reports/5_cts_latency.txt

# descriptor clocks
# With two corners in one session, desc_clk_div and the forwarded desc_clk
# take the slow latency up to their gate at the fast corner too, which shows
# false hold misses of 1.5 ns into the divided domain and 4.5 ns at the
# descriptor port, and times desc_ready from the slow forwarded clock against
# the fast divided one for setup. Those checks are judged with one corner
# loaded, so repair leaves them alone here.
set_false_path -hold -to [get_clocks desc_clk_div]
set_false_path -hold -to [get_ports {desc_valid desc_data[*]}]
set_false_path -hold -from [get_ports desc_ready]
set_false_path -setup -from [get_ports desc_ready]

# electrical and timing repair
# Electrical repair keeps a fifth of each limit in hand for the detours that
# global routes take around the lanes. The mask bus runs from the camera
# capture in the west to the eastern lanes' outer edges, about 3 mm with one
# buffer, which met the limits on placement estimates and missed them by 2 ns
# on global routes, so wires over 1 mm get repeaters. Paths read about 0.6 ns
# slower on global routes than on placement, so setup is repaired with margin.
# scan_en is released during repair so that the chains' shift paths get their
# hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000

# lane inputs
# The lanes' timing views are characterized up to 0.6 ns of input slew. The
# response buses and grants reach the far lanes over 1.5 mm and more, and on
# the routed chip 402 lane inputs were over 0.5 ns, up to 1.5 ns, which the
# views do not price. Each lane input over 0.4 ns on placement estimates
# gets a buf_4 beside its lane, one for each net and lane.
set lane_loads {}
foreach pin [get_pins u_core/u_lane*/*] {
    if {[get_property $pin direction] ne "input" || [string match */clk_core [get_full_name $pin]]
            || [get_property $pin slew_max] <= 0.4} {
        continue
    }
    set lane [get_full_name [get_cells -of_objects $pin]]
    dict lappend lane_loads "[get_full_name [get_nets -of_objects $pin]] $lane" $pin
}
set added 0
dict for {key loads} $lane_loads {
    set x 0.0
    set y 0.0
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]] \
        -buffer_name lane_input_$added -net_name lane_input_net_$added
    incr added
}
puts "lane inputs: $added buffers"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# descriptor port
# The forwarded clock leaves through the same kind of pad as its data, and
# with one corner loaded the port missed hold by up to 50 ps at the fast
# corner. A delay cell ahead of each data pad buys that back from a setup
# slack of several ns.
foreach pad [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat pad_desc_data_ $bit}] pad_desc_valid] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pad/c2p] \
        -buffer_name ${pad}_hold -net_name ${pad}_hold
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded \
    > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

set summary [open $reports/5_cts_summary.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-24s%.3f ns" "$corner setup" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-24s%.3f ns" "$corner hold" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-24s%.3f ns" "total setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s%.3f ns" "total hold slack" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set lane_pins [get_pins u_core/u_lane*/clk_core]
set core_registers {}
set bank_registers {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch [get_name [get_property $pin clocks]] clk_core] < 0
        || [string match *lgcp* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
        continue
    } elseif {[string match u_core/u_bank* [get_full_name $pin]]} {
        lappend bank_registers $pin
    } else {
        lappend core_registers $pin
    }
}
foreach {label pins} [list "lane clock pins" $lane_pins "core registers" $core_registers \
        "bank registers" $bank_registers "bank srams" [get_pins u_core/u_bank*/*/macro/A_CLK]] {
    lassign [clock_arrivals $pins] late early first last
    puts $summary [format "%-24s%.3f ns slow (%.3f to %.3f), %.3f ns fast" $label $late $first $last $early]
}
puts $summary [format "%-24s%.3f ns slow" "lane port registers" \
    [expr {[lindex [clock_arrivals $lane_pins] 0] + [lane_insertion $views]}]]
puts $summary [report_lane_groups [lane_port_groups] [lane_insertion $views]]
puts $summary "slew violations         [sta::max_slew_violation_count]"
puts $summary "cap violations          [sta::max_capacitance_violation_count]"
puts $summary "fanout violations       [sta::max_fanout_violation_count]"
puts $summary "instances               [llength [$block getInsts]]"
close $summary
puts [exec cat $reports/5_cts_summary.txt]

write_db $out/5_cts.odb
