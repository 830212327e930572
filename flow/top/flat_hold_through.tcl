set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner fast_1p32V_m40C
set mode $::env(FLAT_MODE)

# flat chip at the fast corner, read as flat_hold_targets.tcl reads it
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty views/lw_monitor_$corner.lib
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ludwigite
read_spef $::env(FLAT_TOP_SPEF)
foreach lane [get_cells -filter "ref_name == lw_lane" u_core/u_lane*] {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/ludwigite_$mode.sdc

# hold slack through each listed cell's output
set cells [open $::env(CELLS)]
set slacks [open $::env(SLACKS) w]
while {[gets $cells name] >= 0} {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    puts $slacks [format "%s %.4f" $name [get_property $pin slack_min]]
}
close $cells
close $slacks
