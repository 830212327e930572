set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set stage $::env(STAGE)

# Electrical round on the routed chip
# The change rounds repair slew and capacitance ahead of their setup and hold
# repair, and that repair's resizing and the routes drawn after it can leave
# a driver over its capacitance limit that no later step looks at (run
# chip-8: an inv_1 at 386 fF and two buf_1 from placement at 303 and 313 fF,
# each with over 1.1 ns of setup slack and 1.7 ns of hold slack). This round
# reads the last change round's routes at the slow corner, upsizes each
# driver that is over its limit there, buffers the weak drivers of
# the grant paths that fail when the chip is timed flat, upsizes
# placement's buf_1 cells on near paths, gives a delay cell to each chip
# endpoint that misses hold when the chip is timed flat, and routes again
# only the nets whose pins changed. The steps after the repair follow the
# change rounds of flow/top/eco.tcl.
# One corner is loaded, as in the slow change rounds, so that the divided
# descriptor clocks carry their own latency. The slow corner holds every
# capacitance check of the others: sign-off gives each driver the same limit
# at the three corners (300 fF for the cells that chip-8 found over), and the
# slow corner's parasitics are the largest (1.12 against 1.0 and 0.88).
read_db $out/$::env(SOURCE_DB)
set corners {slow}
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
read_sdc constraints/ludwigite_func.sdc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_buf_1}

# starting state
source flow/top/eco_routes.tcl
set port_nets [keep_pad_nets]
set block [ord::get_db_block]
record_start

# parasitics, extracted and scaled per corner as in the change rounds
exec env SOURCE_DB=$::env(SOURCE_DB) SPEF=$out/${stage}_nominal.spef \
    openroad -no_init -exit flow/top/extract.tcl > $out/logs/${stage}_extract.log 2>@1

source flow/spef.tcl

proc read_scaled_spefs {spef} {
    global out stage corners spef_scale
    foreach name $corners {
        scaled_spef $spef $out/${stage}_$name.spef [dict get $spef_scale $name]
        read_spef -corner $name $out/${stage}_$name.spef
    }
}
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
estimate_parasitics -placement
read_scaled_spefs $out/${stage}_nominal.spef

# drivers over their capacitance limit
# The pad pins that face the board are left out: their load is the board's,
# set in the constraints, and sign-off holds it to the pads' delay tables.
proc capacitance_violators {file} {
    report_check_types -max_capacitance -violators > $file
    set found {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]
                && ![string match pad_*/pad $name]} {
            lappend found $name
        }
    }
    close $handle
    return [lsort -unique $found]
}

proc slack_line {what} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [format "%-8s func slow setup %.3f ns, hold %.3f ns" $what $setup $hold]
}

set before [capacitance_violators $reports/${stage}_capacitance_before.txt]
set slack_before [slack_line before]
puts "eco: [llength $before] drivers over their capacitance limit: $before"

# drivers of nets over their slew limit
# A crossbar gate at a lane's hub corner can drive a lane's input buffer
# 1 mm away, and the change rounds give the corner cells back their size, so
# in run chip-15 three such nets reached 2.67 ns of slew at the slow corner
# against 2.51 ns. The driver of each net with a pin over its limit is
# upsized with the capacitance violators.
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter direction==output]
}

proc slew_drivers {file} {
    report_check_types -max_slew -violators > $file
    set found {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]
                || [string match pad_*/pad $name]} {
            continue
        }
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} {
            set pin [driver_of $pin]
        }
        if {[llength $pin] == 1 && ![string match pad_* [get_full_name $pin]]} {
            lappend found [get_full_name $pin]
        }
    }
    close $handle
    return [lsort -unique $found]
}

set slow_drivers [slew_drivers $reports/${stage}_slew_before.txt]
puts "eco: [llength $slow_drivers] drivers of nets over their slew limit: $slow_drivers"

# upsizing
# Each driver takes the first drive of its own function at four times its
# present one or more (the largest where there is none), which gives about
# four times the capacitance limit and leaves the net's loads and wires as
# they are. A driver still over its limit after that is reported and fails
# the stage.
proc stronger_master {master} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> family drive]} {
        return ""
    }
    set drives {}
    foreach cell [get_lib_cells -quiet */${family}*] {
        set name [get_property $cell name]
        if {[regexp "^${family}(\\d+)\$" $name -> other] && $other > $drive} {
            lappend drives $other
        }
    }
    set drives [lsort -integer -unique $drives]
    if {$drives eq ""} {
        return ""
    }
    foreach other $drives {
        if {$other >= 4 * $drive} {
            return $family$other
        }
    }
    return $family[lindex $drives end]
}

set upsized 0
foreach name [lsort -unique [concat $before $slow_drivers]] {
    set inst [get_cells -of_objects [get_pins $name]]
    set master [get_property $inst ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
        puts "eco: no stronger cell for $name ($master)"
        continue
    }
    replace_cell $inst $stronger
    puts "eco: $name $master to $stronger"
    incr upsized
}
estimate_parasitics -placement
read_scaled_spefs $out/${stage}_nominal.spef
set left [capacitance_violators $reports/${stage}_capacitance_upsized.txt]
puts "eco: $upsized drivers upsized, [llength $left] over their limit before routing: $left"
set left [slew_drivers $reports/${stage}_slew_upsized.txt]
puts "eco: [llength $left] drivers of nets over their slew limit before routing: $left"

# weak drivers of the flat grant paths
# The grant into a lane leaves the crossbar from a nand4_1, the kit's only
# four-input NAND, which drives the long wire to the buffers beside the lane
# (run chip-8: 1.32 ns at 1.53 ns of slew, on the worst flat path), and the
# change rounds' repair did not buffer it (RSZ-0062). The chip is timed flat
# in sta as in the change rounds, and each lane input on a failing flat path
# is followed back through buffers to the gate that drives it. A gate there
# with over 0.5 ns of output slew gets a buf_8 beside its output, which takes
# the whole net.
write_verilog $out/${stage}_source.v
scaled_spef $views/6_final.spef $out/${stage}_lane_slow.spef [dict get $spef_scale slow]
exec env TARGETS=$reports/${stage}_flat_targets.txt FLAT_THRESHOLD=0.0 \
    FLAT_TOP_NETLIST=$out/${stage}_source.v FLAT_TOP_SPEF=$out/${stage}_slow.spef \
    FLAT_LANE_NETLIST=$views/6_final.v FLAT_LANE_SPEF=$out/${stage}_lane_slow.spef \
    sta -no_init -exit flow/top/flat_targets.tcl > $out/logs/${stage}_flat_targets.log 2>@1
set weak {}
set handle [open $reports/${stage}_flat_targets.txt]
while {[gets $handle line] >= 0} {
    lassign $line direction name flat_slack
    if {$direction ne "input"} {
        continue
    }
    set driver [driver_of [get_pins $name]]
    while {[llength $driver] == 1
            && [string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set driver [driver_of [get_pins -of_objects [get_cells -of_objects $driver] -filter direction==input]]
    }
    if {[llength $driver] != 1} {
        puts "eco: no single driver behind $name"
        continue
    }
    set slew [get_property $driver slew_max]
    puts [format "eco: %s flat %.3f ns, driven through buffers by %s (%s) at %.3f ns of slew" $name $flat_slack \
        [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $slew]
    if {$slew > 0.5} {
        dict set weak [get_full_name $driver] $driver
    }
}
close $handle
set grant_buffers 0
dict for {name driver} $weak {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name grant_buffer_$grant_buffers -net_name grant_net_$grant_buffers
    incr grant_buffers
}
puts "eco: $grant_buffers weak drivers of flat grant paths buffered"

# placement's weak buffers on near paths
# Timing-driven placement strings buf_1 cells on long hub and bank nets, and
# the change rounds keep buf_1 out of their own repairs but leave these. On
# the worst path of run chip-8 three of them in a row took 3.7 ns from a
# bank's out_valid to the engine, and four more took 1.7 ns inside a bank
# on the next one. Each buf_1 on a path within 0.2 ns of failing here
# becomes a buf_4.
set weak_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.2] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq "sg13g2_buf_1"} {
            dict set weak_buffers [get_full_name $inst] $inst
        }
    }
}
dict for {name inst} $weak_buffers {
    replace_cell $inst sg13g2_buf_4
    puts "eco: $name sg13g2_buf_1 to sg13g2_buf_4"
}
puts "eco: [dict size $weak_buffers] buf_1 on near paths upsized"
estimate_parasitics -placement
read_scaled_spefs $out/${stage}_nominal.spef

# hold on the flat chip
# The chip's tree drives the lanes' clock pins, whose load in the lanes'
# timing views is less than the lanes' own trees give when the chip is timed
# flat, so a path between two of the chip's registers can meet hold in the
# change rounds and miss it flat (run chip-8: a scan path into a bank's
# input register at -0.2 ps at the fast corner). The chip is timed flat at
# the fast corner in both modes (flow/top/flat_hold_targets.tcl), and each
# chip endpoint under 0.03 ns of hold gets a delay cell ahead of it, where
# its setup slack here leaves room for one (0.5 ns).
scaled_spef $out/${stage}_nominal.spef $out/${stage}_fast.spef [dict get $spef_scale fast]
scaled_spef $views/6_final.spef $out/${stage}_lane_fast.spef [dict get $spef_scale fast]
set hold_pins {}
foreach mode {func shift} {
    exec env TARGETS=$reports/${stage}_flat_hold_$mode.txt FLAT_MODE=$mode FLAT_THRESHOLD=0.03 \
        FLAT_TOP_NETLIST=$out/${stage}_source.v FLAT_TOP_SPEF=$out/${stage}_fast.spef \
        FLAT_LANE_NETLIST=$views/6_final.v FLAT_LANE_SPEF=$out/${stage}_lane_fast.spef \
        sta -no_init -exit flow/top/flat_hold_targets.tcl > $out/logs/${stage}_flat_hold_$mode.log 2>@1
    set handle [open $reports/${stage}_flat_hold_$mode.txt]
    while {[gets $handle line] >= 0} {
        lassign $line name slack
        if {![dict exists $hold_pins $name] || [dict get $hold_pins $name] > $slack} {
            dict set hold_pins $name $slack
        }
    }
    close $handle
}
set hold_buffers 0
dict for {name slack} $hold_pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < 0.5} {
        puts [format "eco: %s flat hold %.4f ns, setup %.3f ns leaves no room for a delay cell" $name $slack $setup]
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name hold_buffer_$hold_buffers -net_name hold_net_$hold_buffers
    puts [format "eco: %s flat hold %.4f ns at the fast corner, setup %.3f ns, delay cell added" $name $slack $setup]
    incr hold_buffers
}
puts "eco: $hold_buffers delay cells for flat hold"

# delay cells on failing setup paths
# The hold repair ahead of the route puts delay cells on paths that the
# routes and the clock tree later change. In run chip-17 two dlygate4sd3_1
# in a row sat on each desc_ready path into the formatter, which failed setup
# here by up to 0.07 ns and held 0.46 to 0.57 ns of hold slack at the fast
# corner. On each path within 0.1 ns of failing setup here, the dlygate4sd3_1
# with the most flat hold slack at the fast corner in both modes becomes a
# dlygate4sd1_1 when that slack is 0.4 ns or more. The margin covers the
# routes drawn after the round, which took two of those paths from just
# above 0 to -0.009 ns in chip-17's first try of this step. The swap takes
# 0.16 ns of delay off at the fast corner and about 0.4 ns at the slow one,
# so a hold path through two swapped cells still keeps its slack positive.
set delay_cells {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] eq "sg13g2_dlygate4sd3_1"} {
            lappend cells [get_full_name $inst]
            dict set delay_cells [get_full_name $inst] 1
        }
    }
    if {[llength $cells] > 0} {
        lappend failing $cells
    }
}
set shortened 0
if {[dict size $delay_cells] > 0} {
    set handle [open $reports/${stage}_delay_cells.txt w]
    puts $handle [join [dict keys $delay_cells] \n]
    close $handle
    set hold_through {}
    foreach mode {func shift} {
        exec env CELLS=$reports/${stage}_delay_cells.txt SLACKS=$reports/${stage}_delay_cells_$mode.txt \
            FLAT_MODE=$mode FLAT_TOP_NETLIST=$out/${stage}_source.v FLAT_TOP_SPEF=$out/${stage}_fast.spef \
            FLAT_LANE_NETLIST=$views/6_final.v FLAT_LANE_SPEF=$out/${stage}_lane_fast.spef \
            sta -no_init -exit flow/top/flat_hold_through.tcl > $out/logs/${stage}_hold_through_$mode.log 2>@1
        set handle [open $reports/${stage}_delay_cells_$mode.txt]
        while {[gets $handle line] >= 0} {
            lassign $line name slack
            if {![dict exists $hold_through $name] || [dict get $hold_through $name] > $slack} {
                dict set hold_through $name $slack
            }
        }
        close $handle
    }
    foreach cells $failing {
        set best {}
        set best_slack -1.0
        foreach name $cells {
            if {[get_property [get_cells $name] ref_name] ne "sg13g2_dlygate4sd3_1"} {
                set best {}
                break
            }
            if {[dict get $hold_through $name] > $best_slack} {
                set best $name
                set best_slack [dict get $hold_through $name]
            }
        }
        if {$best eq "" || $best_slack < 0.4} {
            continue
        }
        replace_cell [get_cells $best] sg13g2_dlygate4sd1_1
        puts [format "eco: %s dlygate4sd3_1 to dlygate4sd1_1, flat hold %.3f ns at the fast corner" $best $best_slack]
        incr shortened
    }
}
puts "eco: $shortened delay cells on failing setup paths shortened"

# clock drivers over the fanout limit
# The change rounds hang the buffers for clock sinks far from their leaf on
# the net above the leaf (flow/top/eco.tcl), and in run chip-17 five of them
# gave a buf_8 of the descriptor clock's tree 9 loads against the kit's limit
# of 8. Such a driver gets a twin of its own cell beside it, on the same input
# net, which takes those buffers over, so their clock still passes one stage
# of that cell from the same net.
set twins 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        incr loads
        if {[string match clock_far_* [[$iterm getInst] getName]]} {
            lappend far $iterm
        }
    }
    if {$loads <= 8 || [llength $far] == 0} {
        continue
    }
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType [$net getSigType]
    [$twin findITerm X] connect $twin_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "eco: [$inst getName] drives $loads loads, [llength $far] far-sink buffers moved to [$twin getName]"
    incr twins
}
puts "eco: $twins clock drivers over the fanout limit given a twin"

legalize_changes
lassign [remove_changed_wires] moved changed
puts "eco: $moved cells resized or moved, $changed wires removed"

# routing and fill
route_changes
finish_routes

# database and final views
foreach net $port_nets {
    $net setDoNotTouch 0
}
# The database takes its final name only once the checks below pass.
write_db $out/${stage}_unchecked.odb
write_def $out/7_final.def
write_verilog $out/7_final.v

# reports on the new routes
exec env SOURCE_DB=${stage}_unchecked.odb SPEF=$out/${stage}_routed.spef \
    openroad -no_init -exit flow/top/extract.tcl > $out/logs/${stage}_extract_routed.log 2>@1
read_scaled_spefs $out/${stage}_routed.spef
set after [capacitance_violators $reports/${stage}_capacitance_after.txt]
set handle [open $reports/${stage}_summary.txt w]
puts $handle [format "%-24s%d before, %d after" "capacitance violators" [llength $before] [llength $after]]
puts $handle "upsized                 $upsized"
puts $handle "grant buffers           $grant_buffers"
puts $handle "buf_1 upsized           [dict size $weak_buffers]"
puts $handle "flat hold delay cells   $hold_buffers"
puts $handle "delay cells shortened   $shortened"
puts $handle "clock driver twins      $twins"
puts $handle $slack_before
puts $handle [slack_line after]
puts $handle "slew violations         [sta::max_slew_violation_count]"
puts $handle "instances               [llength [$block getInsts]]"
close $handle
puts [exec cat $reports/${stage}_summary.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold.txt
file copy -force $out/${stage}_routed.spef $out/7_final.spef
if {[llength $after] > 0} {
    puts "error: [llength $after] drivers over their capacitance limit after the round: $after"
    exit 1
}
file rename -force $out/${stage}_unchecked.odb $out/$::env(TARGET_DB)
puts "eco: $::env(TARGET_DB) written"
