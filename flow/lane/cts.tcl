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
