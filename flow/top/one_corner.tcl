set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set mode $::env(MODE)

# design and timing
# Func is repaired one corner a session, so that desc_clk_div and the
# forwarded desc_clk carry that corner's own latency. With both corners
# loaded, the fast arrivals take the slow delay up to the divider's gate, and
# the flow's two-corner sessions leave the descriptor port and the divided
# domain out of repair. Shift has no divided clock, and its port hold binds at
# every corner (cam_data into the chain heads), so its pass loads all three.
set corner $::env(CORNER)
set corners [dict get {slow slow fast fast all {slow typ fast}} $corner]
read_db $out/$::env(SOURCE_DB)
define_corners {*}$corners
foreach name $corners {
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
    set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
    set io [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $name]
    read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $name $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
    read_liberty -corner $name $kit/sg13g2_io/lib/sg13g2_io_$io.lib
    read_liberty -corner $name $views/lw_lane_$cells.lib
    read_liberty -corner $name views/lw_monitor_$cells.lib
}
set ::clock_tree_built 1
read_sdc constraints/ludwigite_$mode.sdc

# chain inputs in func
# cam_data reaches only the camera capture registers, which head the chains
# and take it on cam_clk in func. Shift bounds it by the camera crossing's
# 8.70 ns, which is tighter, so that delay cells for shift hold stay inside
# the func budget.
if {$mode eq "shift"} {
    set_input_delay -clock clk_core -max 4.5 [get_ports {cam_data[*]}]
    set_max_delay -ignore_clock_latency 8.70 -from [get_ports {cam_data[*]}]
}

set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
estimate_parasitics -placement

set stage ${mode}_$corner
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set count_before [llength [[ord::get_db_block] getInsts]]

# repair
# At the slow corner this pass repairs setup into the divided domain and from
# desc_ready. At the fast corner it repairs hold. In shift, the ports are
# timed from the clk_core pad while the registers see the clock 1.5 ns later,
# so scan_en, rst_n and the chain inputs take delay cells.
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
} else {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_${stage}_hold.txt
set handle [open $reports/5_${stage}_summary.txt w]
puts $handle [format "%-24s%.3f ns before, %.3f ns after" "$corner setup" $setup_before \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-24s%.3f ns before, %.3f ns after" "$corner hold" $hold_before \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle "cells added             [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]"
close $handle
puts [exec cat $reports/5_${stage}_summary.txt]

write_db $out/$::env(TARGET_DB)
