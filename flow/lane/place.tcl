set out build/lw_lane
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# design and timing
read_db $out/3_pdn.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_sdc constraints/lw_lane_func.sdc

# Wire estimates use the kit's correlated per-micron values, because the
# technology LEF's plate and fringe figures give about half the capacitance.
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# global placement
global_placement -skip_io -density 0.62 -timing_driven -pad_left 1 -pad_right 1

# scan chain
source flow/scan.tcl

# tie cells
# Synthesis leaves one tie cell for every constant, so each load gets its own
# placed copy before the repair, which leaves tie nets alone.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
detailed_placement
write_db $out/3_3_place_gp.odb
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# electrical repair
# The repair skips nets held constant by case analysis, so scan_en is
# released while its fanout tree to the scan flip-flops is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]

# timing repair
repair_timing -setup -setup_margin 0 -repair_tns 100

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -format full_clock_expanded \
    > $reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
set summary [open $reports/4_place_summary.txt w]
puts $summary "worst setup slack   [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "total setup slack   [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "worst hold slack    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $summary "slew violations     [sta::max_slew_violation_count]"
puts $summary "cap violations      [sta::max_capacitance_violation_count]"
puts $summary "fanout violations   [sta::max_fanout_violation_count]"
puts $summary "instances           [llength [$block getInsts]]"
puts $summary "utilization         [format %.1f [expr {100.0 * $cell_area / $core_area}]] %"
close $summary
puts [exec cat $reports/4_place_summary.txt]

write_db $out/4_place.odb
