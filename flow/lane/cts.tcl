set out build/lw_lane
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# design and timing
# Repair sees the slow and the fast corner at once, so that hold buffers added
# at the fast corner are paid for in setup at the slow one.
read_db $out/4_place.odb
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
read_sdc constraints/lw_lane_func.sdc

set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# port buffers
# buffer_ports passes over inputs under case analysis, so scan_en and
# scan_mode are released while every switching port gets its own buffer.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks and the trunk is buffered every 100 um. With two corners loaded
# the tree builder stops on its dummy loads (CTS-0118), so it balances without
# them.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# back-to-back clock buffers
# The tree builder drives the clock gate through a second buffer beside the
# first, and starts each register tree with two buffers a few microns apart.
# The second of each pair drives no more than the first could alone and adds
# 0.1 ns to the tree, so a tree buffer that is the only load of another tree
# buffer within 20 um is removed.
set block [ord::get_db_block]
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set pairs {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [$input getITermCount] != 2 || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 20]} {
        lappend pairs $inst
    }
}
foreach inst $pairs {
    remove_buffer $inst
}
puts "back-to-back clock buffers: [llength $pairs] removed"

# delay buffer trim
# The tree builder pads the ungated registers' tree and the SRAM's clock with
# delay buffers to the gated registers' mean, but left the ungated registers
# 0.12 ns late on placement estimates and 0.14 ns late once routed, which
# split the port registers into two groups. Delay buffers come off each chain
# from its head while its sinks are over half a buffer later than the gated
# registers.
proc clock_sinks {nets} {
    set sinks {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                dict set sinks [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    return $sinks
}
proc mean_latency {sinks} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $sinks [get_full_name [get_cells -of_objects $pin]]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
proc delay_chain {net} {
    set chain {}
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}
proc trim {label chain gated} {
    if {[llength $chain] < 2} {
        puts "$label: no delay buffers to trim"
        return
    }
    set sinks [clock_sinks [list [[[lindex $chain end] findITerm X] getNet]]]
    set removed 0
    while {[llength $chain] > 1} {
        set head [lindex $chain 0]
        set step [expr {[get_property [get_pins [[lindex $chain 1] getName]/X] arrival_max_rise]
            - [get_property [get_pins [$head getName]/X] arrival_max_rise]}]
        set late [expr {[mean_latency $sinks] - [mean_latency $gated]}]
        puts [format "%s: %.3f ns after the gated registers, delay buffer %.3f ns" $label $late $step]
        if {$late < 0.5 * $step} {
            break
        }
        remove_buffer $head
        set chain [lrange $chain 1 end]
        incr removed
        estimate_parasitics -placement
    }
    puts "$label: $removed delay buffers removed"
}
set gate_output [[[$block findInst u_gate/gate] findITerm GCLK] getNet]
set gated [clock_sinks [list $gate_output]]
foreach name [dict keys $gated] {
    if {[string match *macro $name]} {
        dict unset gated $name
    }
}
estimate_parasitics -placement
trim "ungated registers" [delay_chain [$block findNet clk_core]] $gated
trim "sram clock" [delay_chain $gate_output] $gated
detailed_placement

# port budgets
# The SDC is read again with the tree in place, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/lw_lane_func.sdc
estimate_parasitics -placement
report_clock_skew > $reports/5_cts_skew.txt

# timing repair
# Paths read about 0.6 ns slower on global routes than on placement, so setup
# is repaired with 0.3 ns in hand. Input paths lose about 70 ps of hold from
# global routes to extraction, so hold is repaired to 0.1 ns. scan_en is
# released during repair so that the chain's shift paths get their hold
# buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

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
    puts $summary [format "%-20s%.3f ns" "$corner setup" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-20s%.3f ns" "$corner hold" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-20s%.3f ns" "total setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s%.3f ns" "total hold slack" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "slew violations     [sta::max_slew_violation_count]"
puts $summary "cap violations      [sta::max_capacitance_violation_count]"
puts $summary "fanout violations   [sta::max_fanout_violation_count]"
puts $summary "instances           [llength [[ord::get_db_block] getInsts]]"
close $summary
puts [exec cat $reports/5_cts_summary.txt]

write_db $out/5_cts.odb
