set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner fast_1p32V_m40C
set mode $::env(FLAT_MODE)
set targets [open $::env(TARGETS) w]

# Flat hold at the fast corner
# The chip is read as flat_targets.tcl reads it, at the fast corner, with
# both netlists whole and each lane copy taking the lane's parasitics under
# its instance path. The lanes' clock pins load the chip's tree more in this
# view than in their timing views, so a path between two of the chip's own
# registers can hold in the change rounds and miss here.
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

# endpoints under the threshold
# Each endpoint of the chip's own (outside the lanes) whose flat hold slack
# is under the threshold is written with that slack. An endpoint inside a
# lane cannot be mended from the chip and is counted apart.
set threshold $::env(FLAT_THRESHOLD)
set written 0
set in_lanes 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_core/u_lane\d+/} $pin]} {
        puts "flat hold: $pin inside a lane, [format %.4f [get_property $path slack]] ns"
        incr in_lanes
        continue
    }
    puts $targets [format "%s %.4f" $pin [get_property $path slack]]
    incr written
}
close $targets
puts "flat hold: $mode, $written chip endpoints and $in_lanes lane endpoints under $threshold ns"
report_wns -min -digits 3
