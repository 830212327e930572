set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set mode $::env(MODE)

# design and timing
# One corner is loaded, so that desc_clk_div and the forwarded desc_clk carry
# their own fast latency. With the slow corner loaded too, their fast arrivals
# take the slow delay up to the divider's gate.
read_db $out/$::env(SOURCE_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty $views/lw_lane_fast_1p32V_m40C.lib
read_liberty views/lw_monitor_fast_1p32V_m40C.lib
set ::clock_tree_built 1
read_sdc constraints/ludwigite_$mode.sdc

set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_hold_${mode}_before.txt
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set count_before [llength [[ord::get_db_block] getInsts]]

# hold repair
# Shift times its ports from the clk_core pad while the registers see the
# clock 1.5 ns later, so scan_en, rst_n and the chain inputs take delay cells
# here. In func this pass adds the descriptor port and the divided domain,
# which the two-corner sessions leave out.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_hold_${mode}.txt
set handle [open $reports/5_hold_${mode}_summary.txt w]
puts $handle [format "%-24s%.3f ns" "fast hold before" $before]
puts $handle [format "%-24s%.3f ns" "fast hold after" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-24s%.3f ns" "fast setup after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle "cells added             [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]"
close $handle
puts [exec cat $reports/5_hold_${mode}_summary.txt]

write_db $out/$::env(TARGET_DB)
