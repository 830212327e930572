set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set start [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "global"}]

# design and timing
if {$start eq "detail"} {
    read_db $out/6_grt.odb
} else {
    read_db $out/5_4_corners.odb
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
set ::clock_tree_built 1
read_sdc constraints/ludwigite_func.sdc

# descriptor clocks
# With two corners in one session, desc_clk_div and the forwarded desc_clk
# take the slow latency up to their gate at the fast corner too, which shows
# false hold misses into the divided domain and at the descriptor port, and
# times desc_ready from the slow forwarded clock against the fast divided one
# for setup. Those checks are judged with one corner loaded, so repair and
# these reports leave them alone.
set_false_path -hold -to [get_clocks desc_clk_div]
set_false_path -hold -to [get_ports {desc_valid desc_data[*]}]
set_false_path -hold -from [get_ports desc_ready]
set_false_path -setup -from [get_ports desc_ready]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# The kit's correlated per-layer values replace the technology LEF's, which
# give about half the capacitance.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-03
}
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4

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

proc summary {path} {
    set handle [open $path w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $handle [format "%-24s%.3f ns" "$corner setup" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $handle [format "%-24s%.3f ns" "$corner hold" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts $handle [format "%-24s%.3f ns" "total setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $handle [format "%-24s%.3f ns" "total hold slack" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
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
    foreach {label pins} [list "lane clock pins" [get_pins u_core/u_lane*/clk_core] "core registers" $core_registers \
            "bank registers" $bank_registers "bank srams" [get_pins u_core/u_bank*/*/macro/A_CLK]] {
        lassign [clock_arrivals $pins] late early first last
        puts $handle [format "%-24s%.3f ns slow (%.3f to %.3f), %.3f ns fast" $label $late $first $last $early]
    }
    puts $handle "slew violations         [sta::max_slew_violation_count]"
    puts $handle "cap violations          [sta::max_capacitance_violation_count]"
    puts $handle "instances               [llength [[ord::get_db_block] getInsts]]"
    close $handle
    puts [exec cat $path]
}

proc timing_reports {stage} {
    global reports
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded \
        > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_clock_skew -scenes slow -include_internal_latency > $reports/${stage}_skew.txt
    report_clock_skew -scenes fast -include_internal_latency >> $reports/${stage}_skew.txt
    summary $reports/${stage}_summary.txt
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if {$start ne "detail"} {
    # lane antennas
    # The lane's abstract carries no antenna area, so wires that cross its
    # edge go unchecked. A diode goes beside each of its inputs, and beside
    # each gate that one of its outputs drives.
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set index 0
    foreach lane [$block getInsts] {
        if {[[$lane getMaster] getName] ne "lw_lane"} {
            continue
        }
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend places $x $y
            } else {
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isCore]} {
                        lassign [$sink getAvgXY] found x y
                        lappend places $x $y
                    }
                }
            }
            foreach {x y} $places {
                set inst [odb::dbInst_create $block $diode lane_antenna_$index]
                [$inst findITerm A] connect $net
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr index
            }
        }
    }
    puts "lane antennas: $index diodes"
    global_connect
    detailed_placement
    check_placement -verbose

    # global route
    # The tracks are the kit's 0.48 and 0.42 um pitches, set at the
    # floorplan. With 0.3 held back on Metal2 and Metal3 the router cleared
    # its overflow around the lanes' hub corners by detours of up to 5 mm,
    # through the strips beside the bank columns, and a few clock and data
    # nets missed by 5 to 7 ns. At 0.15 and 0.1 it converged in 14 rounds,
    # with 4% less wire and setup met at global route.
    set_global_routing_layer_adjustment Metal2 0.15
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -congestion_iterations 50 -congestion_report_file $reports/6_grt_congestion.rpt -verbose

    # antenna repair
    # Diodes and their reroutes come ahead of timing repair, so that repair
    # sees the routes that the detailed router will follow.
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    check_placement -verbose

    # timing repair on global routes
    estimate_parasitics -global_routing
    timing_reports 6_grt_before_repair
    unset_case_analysis [get_ports scan_en]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -setup_margin 0 -max_buffer_percent 20
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

    # judge at global route
    estimate_parasitics -global_routing
    timing_reports 6_grt
    write_db $out/6_grt.odb
    if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
        exit
    }
}

# pad ports
# A signal port has two pins, the bond pad on TopMetal2 and a 3 um strip at
# the foot of the pad cell on every layer. Signals stay on Metal1 to Metal5,
# so each port keeps one pin on the strip's Metal5 shape, which the pad cell's
# own pin covers, and the bond pad joins the net through the pad cell.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set strip NULL
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set strip [$iterm getBBox]
        }
    }
    if {$strip eq "NULL"} {
        error "no pad cell on port [$bterm getName]"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $metal5 [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
    $pin setPlacementStatus FIRM
}

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 0 -verbose 1

# antenna repair on routed wires
# Global routes and the router's wires differ, so diodes follow the routed
# layers too, each round with a detailed route of the changed nets.
set round 0
while {[check_antennas -report_file $reports/6_route_antenna_$round.txt] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/6_route_drc_$round.rpt -drc_report_iter_step 0 -verbose 1
    incr round
}
check_antennas -report_file $reports/6_route_antenna.txt
write_db $out/6_route.odb

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# final reports
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
timing_reports 6_final
