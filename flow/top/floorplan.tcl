set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# design
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $::env(LANE_VIEWS)/lw_lane.lef
read_lef views/lw_monitor.lef
read_verilog $::env(NETLIST)
link_design ludwigite

# outline
# The core side is the smallest multiple of 30.24 um, a whole number of sites
# and rows, that holds the synthesized cells, the macros and the monitor at 50%
# utilization. The die adds a 31 um channel for the core ring, the 180 um pad
# cells and 140 um for the bond pads and the seal ring on each side.
set die 3000.0
set core_x 350.88
set core_y 351.54
set core_side 2298.24
initialize_floorplan -site CoreSite -die_area "0 0 $die $die" \
    -core_area "$core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
# Rows run west to east on the north and south sides and south to north on the
# east and west sides. Pads stand on a 150 um pitch with 70 um of filler
# between them, so no two supply pads abut.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset 140

set pad_rows {
    IO_WEST {
        pad_w_iovss pad_cam_data_0 pad_cam_data_1 pad_cam_data_2 pad_cam_data_3
        pad_w_vss pad_cam_line_start pad_cam_clk pad_cam_valid pad_w_vdd
        pad_cam_data_4 pad_cam_data_5 pad_cam_data_6 pad_cam_data_7 pad_w_iovdd
    }
    IO_NORTH {
        pad_n_iovdd pad_test_mode pad_n_vdd0 pad_scan_en pad_rst_n
        pad_clk_core pad_n_vss pad_status pad_irq pad_n_vdd1
        pad_spi_sclk pad_spi_miso pad_spi_mosi pad_spi_cs_n pad_n_iovss
    }
    IO_EAST {
        pad_e_iovss pad_desc_data_0 pad_desc_data_1 pad_desc_data_2 pad_desc_data_3
        pad_e_vss pad_desc_valid pad_desc_clk pad_desc_ready pad_e_vdd
        pad_desc_data_4 pad_desc_data_5 pad_desc_data_6 pad_desc_data_7 pad_e_iovdd
    }
    IO_SOUTH {
        pad_mon_en pad_mon_out pad_s_vss0 pad_s_iovdd0 pad_s_vdd0
        pad_s_iovss0 pad_s_vss1 pad_s_iovdd1 pad_s_vdd1 pad_s_iovss1
        pad_s_vss2 pad_s_iovdd2 pad_s_vdd2 pad_s_iovss2 pad_s_vss3
    }
}
set pad_pitch 150
set first_pad 410
foreach {row pads} $pad_rows {
    set location $first_pad
    foreach pad $pads {
        place_pad -row $row -location $location $pad
        incr location $pad_pitch
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*
place_io_terminals */pad
remove_io_rows

# bank macros
# Pins are on the south edge in R0, so R0 faces the north row inward, MX the
# south row, R270 the east column and R90 the west column. The Metal4 supply
# stripes turn horizontal in the columns, which the grid allows for.
set block [ord::get_db_block]
set keepout 350.0
set clearance 10.0
set bank_gap 100.0
set core_top [expr {$core_y + $core_side}]
set core_right [expr {$core_x + $core_side}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
        && [regexp {u_bank(\d+)/} [$inst getName] -> bank]} {
        dict lappend banks $bank [$inst getName]
    }
}
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set length [ord::dbu_to_microns [$sram getWidth]]
set depth [ord::dbu_to_microns [$sram getHeight]]
set step [expr {$length + $bank_gap}]

foreach bank {0 1 2 3} {
    set names [lsort [dict get $banks $bank]]
    if {[llength $names] != 2} {
        error "bank $bank has [llength $names] macros"
    }
    foreach name $names i {0 1} {
        switch $bank {
            0 {
                set x [expr {$core_x + $i * $step}]
                set y [expr {$core_top - $depth}]
                set orient R0
            }
            1 {
                set x [expr {$core_right - $depth}]
                set y [expr {$core_top - $length - $i * $step}]
                set orient R270
            }
            2 {
                set x [expr {$core_right - $length - $i * $step}]
                set y $core_y
                set orient MX
            }
            3 {
                set x $core_x
                set y [expr {$core_y + $keepout + $clearance + $i * $step}]
                set orient R90
            }
        }
        # place_macro checks a rotated macro against its unrotated outline, so
        # the columns are placed through the database instead.
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
    }
}

set west_top [expr {$core_y + $keepout + $clearance + $step + $length}]
if {$west_top > $core_top - $depth - $clearance} {
    error "west column reaches the north row"
}

# lanes
# Lane 0 is drawn for the north-west corner, with its line buffer outward and
# its ports toward the hub, and the others are mirrored copies. Lane 1 takes
# the north-east corner and lane 2 the south-east one, and the south-west
# quarter above the keep-out is left to the camera capture and the hub. The
# cross between the lanes is 360 um wide, which leaves strips of about 126 um
# between the lanes and the bank macros. Each strip carries the bank
# controller and every SRAM pin net of its column or row past the lanes, and
# at 86 um the strips beside the east column overflowed at global route.
set lane [[ord::get_db] findMaster lw_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set cross 360.0
set center_x [expr {$core_x + $core_side / 2}]
set center_y [expr {$core_y + $core_side / 2}]
set west_x [expr {$center_x - $cross / 2 - $lane_width}]
set east_x [expr {$center_x + $cross / 2}]
set north_y [expr {$center_y + $cross / 2}]
set south_y [expr {$center_y - $cross / 2 - $lane_height}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lw_lane"} {
        continue
    }
    if {![regexp {lane(\d+)$} [$inst getName] -> index]} {
        error "no lane number in [$inst getName]"
    }
    switch $index {
        0 {set x $west_x; set y $north_y; set orient R0}
        1 {set x $east_x; set y $north_y; set orient MY}
        2 {set x $east_x; set y $south_y; set orient R180}
        default {error "no place for lane $index"}
    }
    place_macro -macro_name [$inst getName] -location "[snap $x 0.48] [snap $y 0.42]" \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

# process monitor
# Routing blockages stop 2 um short of the keep-out's south edge, so that the
# pad nets can reach the monitor's pins there. The block's own obstructions
# still cover that strip.
set monitor [lindex [get_cells -hierarchical -filter "ref_name == lw_monitor"] 0]
place_macro -macro_name [get_full_name $monitor] -location "$core_x $core_y" -orientation R0 -exact
[$block findInst [get_full_name $monitor]] setPlacementStatus FIRM

set keepout_x [expr {$core_x + $keepout}]
set keepout_y [expr {$core_y + $keepout}]
create_blockage -region "$core_x $core_y $keepout_x $keepout_y"
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [ord::microns_to_dbu $core_x] [ord::microns_to_dbu [expr {$core_y + 2.0}]] \
        [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y]
}

# rows and channels
# The gaps between the two macros of a bank carry pad nets and the clock
# trunk, so soft blockages keep the placer from filling them.
cut_rows -halo_width_x 4.80 -halo_width_y 3.78

proc gap {a_min a_max b_min b_max} {
    set inner [expr {min($a_max, $b_max)}]
    set outer [expr {max($a_min, $b_min)}]
    return [list [expr {min($inner, $outer)}] [expr {max($inner, $outer)}]]
}

foreach bank {0 1 2 3} {
    lassign [lsort [dict get $banks $bank]] first second
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    lassign [gap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] x1 x2
    lassign [gap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] y1 y2
    create_blockage -soft -region [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# checkpoint
report_design_area
write_db $out/2_floorplan.odb
