set out build/lw_lane
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# design
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/1_synth.v
link_design lw_lane

# outline
set side 651.84
set margin_x 5.28
set margin_y 7.56
initialize_floorplan -site CoreSite -die_area "0 0 $side $side" \
    -core_area "$margin_x $margin_y [expr {$side - $margin_x}] [expr {$side - $margin_y}]"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# line buffer
# The macro sits on the outer north-west corner in R0, whose pin edge is the
# south one, so its pins face into the block.
set block [ord::get_db_block]
set buffer [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist"] 0]
set buffer_name [get_full_name $buffer]
set master [[$block findInst $buffer_name] getMaster]
set buffer_width [ord::dbu_to_microns [$master getWidth]]
set buffer_height [ord::dbu_to_microns [$master getHeight]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set buffer_x [expr {$margin_x + 4.80}]
set buffer_y [expr {$margin_y + floor(($core_top - $margin_y - $buffer_height) / 3.78) * 3.78}]
place_macro -macro_name $buffer_name -location "$buffer_x $buffer_y" -orientation R0 -exact

# rows under the line buffer would carry Metal1 rails across its own Metal1,
# and a sliver of rows beside it stops the grid tool, so both are cut
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20

set halo 7.56
create_blockage -region "0 [expr {$buffer_y - $halo}] [expr {$buffer_x + $buffer_width + $halo}] $side"

# pins
# Every port faces the hub. In each of the lanes' orientations the south and
# east edges of this drawing face the centre of the chip, and the south-east
# corner is the nearest to it, so the clock and the camera mask take that end.
# Mask pins on the outer edge sent the eastern lanes' mask buses round the
# lanes into the strips beside the east bank column, which then overflowed.
set east_end [expr {$side - 10.0}]
set clock_start [expr {$side - 70.0}]
set mask_start [expr {$clock_start - 150.0}]
set_io_pin_constraint -region "right:10-$east_end" \
    -pin_names [get_ports {req_* evt_* lbl_*}]
set_io_pin_constraint -region "bottom:10-[expr {$mask_start - 10.0}]" \
    -pin_names [get_ports {rsp_* row_*}]
set_io_pin_constraint -region "bottom:$mask_start-[expr {$clock_start - 10.0}]" \
    -pin_names [get_ports {mask_* cfg_* scan_*}]
set_io_pin_constraint -region "bottom:$clock_start-$east_end" \
    -pin_names [get_ports {clk_core rst_n}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# checkpoint
report_design_area
write_db $out/2_floorplan.odb
