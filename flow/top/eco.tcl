set out $::env(OUT)
set views $::env(LANE_VIEWS)
set reports $out/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)

# design and timing
# Func is repaired one corner a session, as sign-off times it, so that the
# divided and the forwarded descriptor clocks carry their own corner's
# latency. Shift has no divided clock, and its port hold binds at every
# corner, the typical one included, so its round loads all three.
read_db $out/$::env(SOURCE_DB)
set corners [dict get {slow slow fast fast all {slow typ fast}} $corner]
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
# cam_data reaches only the camera capture registers, which head the chains.
# In func they take it on cam_clk, 10 ns after the 4.5 ns input delay, less
# the setup uncertainty, and later by the camera clock's own latency. Shift
# has no cam_clk, so the same bound stands here without that latency, and
# the delay cells for shift hold stay inside the func budget. The pre-route
# pass keeps the tighter 8.70 ns of the camera crossing.
if {$mode eq "shift"} {
    set_input_delay -clock clk_core -max 4.5 [get_ports {cam_data[*]}]
    set_max_delay -ignore_clock_latency 9.74 -from [get_ports {cam_data[*]}]
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# pad nets and weak buffers
# The nets at the pads are kept as they are (keep_pad_nets in
# flow/top/eco_routes.tcl). A round's new nets are routed among the finished routes of the hub and
# came out up to three times longer than their estimate, so the rounds use
# no buf_1 (one drove a 0.53 pF reset branch in 2.5 ns).
source flow/top/eco_routes.tcl
set port_nets [keep_pad_nets]
set_dont_use sg13g2_buf_1

# starting state
set block [ord::get_db_block]
record_start

# parasitics
# The routed chip is extracted as sign-off extracts it, in a session of its
# own (flow/top/extract.tcl), and read back through a SPEF whose capacitances
# carry sign-off's scale (1.12 at the slow corner, 1.0 at the typical one
# and 0.88 at the fast one).
# Nets that repair changes are estimated from the layers until they are
# routed. The resizer estimates a net it changes only when placement
# estimates are its parasitic source, so every net is estimated first and
# the SPEF then replaces the estimate of each routed one. The fillers are
# removed before the estimate, since the estimator refuses to repair after
# any later edit that it has not seen (EST-0104).
exec env SOURCE_DB=$::env(SOURCE_DB) SPEF=$out/${stage}_nominal.spef \
    openroad -no_init -exit flow/top/extract.tcl > $out/logs/${stage}_extract.log 2>@1

source flow/spef.tcl

set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
estimate_parasitics -placement
foreach name $corners {
    set scale [dict get $spef_scale $name]
    scaled_spef $out/${stage}_nominal.spef $out/${stage}_$name.spef $scale
    read_spef -corner $name $out/${stage}_$name.spef
}

# lane pins corrected from flat timing
# The lanes' timing views miss up to 0.9 ns at the grant and request pins,
# where the lane's own clock tree and fan-out differ from its views. A
# session of sta times the chip flat with both netlists, and each lane pin
# on a path within 0.2 ns of failing gets the launch delay or setup check
# that makes its slack here equal the flat one. These annotations live only
# in this session and never reach the constraints.
if {$mode eq "func" && $corner eq "slow"} {
    write_verilog $out/${stage}_source.v
    scaled_spef $views/6_final.spef $out/${stage}_lane_slow.spef [dict get $spef_scale slow]
    exec env TARGETS=$reports/${stage}_flat_targets.txt FLAT_THRESHOLD=0.2 \
        FLAT_TOP_NETLIST=$out/${stage}_source.v FLAT_TOP_SPEF=$out/${stage}_slow.spef \
        FLAT_LANE_NETLIST=$views/6_final.v FLAT_LANE_SPEF=$out/${stage}_lane_slow.spef \
        sta -no_init -exit flow/top/flat_targets.tcl > $out/logs/${stage}_flat_targets.log 2>@1
    set handle [open $reports/${stage}_flat_targets.txt]
    while {[gets $handle line] >= 0} {
        lassign $line direction name flat_slack
        set pin [get_pins $name]
        set clock [get_pins [get_full_name [get_cells -of_objects $pin]]/clk_core]
        if {$direction eq "output"} {
            sta::set_assigned_delay -cell -max -from $clock -to $pin 0
            set value [expr {[get_property $pin slack_max] - $flat_slack}]
            sta::set_assigned_delay -cell -max -from $clock -to $pin $value
        } else {
            sta::set_assigned_check -setup -from $clock -to $pin 0
            set value [expr {[get_property $pin slack_max] - $flat_slack}]
            sta::set_assigned_check -setup -from $clock -to $pin $value
        }
        puts [format "eco: %s %s flat %.3f ns, %s %.3f ns, now %.3f ns" $direction $name $flat_slack \
            [expr {$direction eq "output" ? "launch" : "setup"}] $value [get_property $pin slack_max]]
    }
    close $handle

    # lane clock alignment, measured flat before the first round's changes
    if {![info exists ::env(FINAL)]} {
        source flow/top/clock_alignment.tcl
    }
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${stage}_before_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_before_hold.txt

if {$mode eq "func" && $corner eq "slow" && ![info exists ::env(FINAL)]} {
    # far clock sinks
    # The tree builder clusters sparse registers into leaves up to 850 um
    # across, and once routed such a register's clock pin saw 214 ps of slew
    # at the typical corner (run chip-11, a bank 1 register, and 158 ps at the
    # descriptor reset synchronizer). Registers over 200 um from their leaf
    # buffer get a buf_4 beside them, one for each group within 60 um, fed
    # from the leaf buffer's own input, so that they keep the leaf's depth
    # without its long wire.
    set far_reach [ord::microns_to_dbu 200]
    set group_reach [ord::microns_to_dbu 60]
    set far_groups {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
                lappend far [list $iterm $x $y]
            }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] first first_x first_y
            set group {}
            set rest {}
            foreach sink $far {
                lassign $sink iterm x y
                if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            lappend far_groups [list [$driver getInst] $group]
            set far $rest
        }
    }
    set far_buffers 0
    foreach far_group $far_groups {
        lassign $far_group leaf group
        set x 0
        set y 0
        set far_pins {}
        foreach sink $group {
            lassign $sink iterm sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            lappend far_pins [get_pins [[$iterm getInst] getName]/CLK]
        }
        set count [llength $group]
        set name clock_far_$far_buffers
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far_pins \
            -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
            -buffer_name $name -net_name ${name}_net]
        set buffer [sta::sta_to_db_inst $buffer]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$leaf findITerm A] getNet]
        incr far_buffers
    }
    puts "eco: $far_buffers buffers for clock sinks far from their leaf"
}

# clock alignment
if {$corner eq "slow" && [llength [info procs align_clocks]]} {
    align_clocks
}

# repair
if {$corner eq "slow"} {
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    repair_design -slew_margin 20 -cap_margin 20

    # long nets left over their limits
    # repair_design gives up on some long nets (RSZ-0075): bank read
    # registers beside their SRAM whose loads lie toward the hub, and SRAM
    # inputs fed from logic 300 um and more away. Each group of loads over
    # the slew limit gets a buf_8 beside it, a buffer driving them is
    # upsized, and each driver over its capacitance limit gets a buf_8 beside
    # it that takes its whole net.
    set violators $reports/${stage}_electrical_violators.txt
    report_check_types -max_slew -max_capacitance -violators > $violators
    set slow_loads {}
    set heavy_drivers {}
    set handle [open $violators]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]
                || [string match pad_*/pad $name]} {
            continue
        }
        set violator [get_pins -quiet $name]
        if {[llength $violator] != 1} {
            continue
        }
        set violator_net [get_full_name [get_nets -of_objects $violator]]
        if {[get_property $violator direction] eq "output"} {
            dict set heavy_drivers $violator_net $violator
        } else {
            dict lappend slow_loads $violator_net $violator
        }
    }
    close $handle

    # lane inputs
    # The lanes' timing views are characterized up to 0.6 ns of input slew,
    # and flat timing found a grant pin driven at 1.3 ns, whose cost the
    # views did not show. Each lane input over 0.5 ns joins the loads above,
    # grouped by lane, so that a buf_8 beside the lane drives it.
    set lane_inputs 0
    foreach pin [get_pins u_core/u_lane*/*] {
        if {[get_property $pin direction] ne "input" || [string match */clk_core [get_full_name $pin]]
                || [get_property $pin slew_max] <= 0.5} {
            continue
        }
        set lane [get_full_name [get_cells -of_objects $pin]]
        dict lappend slow_loads "[get_full_name [get_nets -of_objects $pin]] $lane" $pin
        incr lane_inputs
    }
    puts "eco: $lane_inputs lane inputs over 0.5 ns of slew"

    set added 0
    dict for {net_name loads} $slow_loads {
        set loads [lsort -unique $loads]
        set x 0.0
        set y 0.0
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $loads]
        set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match {sg13g2_buf_[124]} [[[$driver getInst] getMaster] getName]]} {
            replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_8
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]] \
            -buffer_name load_buffer_${stage}_$added -net_name load_net_${stage}_$added
        incr added
    }
    dict for {net_name driver_pin} $heavy_drivers {
        lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver_pin] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name drive_buffer_${stage}_$added -net_name drive_net_${stage}_$added
        incr added
    }
    puts "eco: $added buffers on nets left over their limits"

    # clock gate inputs
    # The tree puts a buf_16 beside each clock gate. A gate whose clock pin
    # is still over 0.15 ns here gets another, in the first round, so that
    # the hold rounds see the new latency.
    if {![info exists ::env(FINAL)]} {
        set gate_buffers 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
                continue
            }
            set clock_pin [get_pins [$inst getName]/CLK]
            if {[get_property $clock_pin slew_max] <= 0.15} {
                continue
            }
            lassign [[$inst getITerm [[$inst getMaster] findMTerm CLK]] getAvgXY] found pin_x pin_y
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $clock_pin \
                -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
                -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
            incr gate_buffers
        }
        puts "eco: $gate_buffers clock gates buffered"
    }

    if {$mode eq "func"} {
        set_case_analysis 0 $test_controls
    } else {
        set_case_analysis 1 [get_ports test_mode]
    }
    # Removing a buffer makes the incremental global router join the routes
    # of its two nets at the buffer's pin. On chip-13's routes it found no
    # segment there (GRT-0703) and stopped the round, so buffers stay.
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

    # SRAM data inputs
    # The record and edge macros' data pins need more hold at the slow
    # corner than at the fast one, so this round repairs hold as well.
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.05 -max_buffer_percent 5
} else {
    repair_timing -hold -hold_margin 0.05 -setup_margin 0 -max_buffer_percent 5
}

# lane corners
# Where a lane's two pin edges meet, the routes of two bank arms turn
# around the lane. In chip-11 the first round upsized 12 crossbar gates at
# lane 1's corner, and its detailed route held 12 to 17 markers there for 28
# passes. With no via stacks at the corners (chip-12) the round still held
# 200 markers within 20 um of that corner at its sixth pass. Cells within
# 80 um of the corner that faces the core centre are given back their size
# after every round's repair, since the resizer refuses to buffer a net with
# a dont_touch load.
# A setup round gives a cell back its size only while the worst setup slack
# through it stays at or above the round's margin.
proc worst_slack_through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [ord::microns_to_dbu 80]
set lane_corners {}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "lw_lane"} {
        continue
    }
    set box [$lane getBBox]
    set corner_x [expr {abs([$box xMin] - $centre_x) < abs([$box xMax] - $centre_x) ? [$box xMin] : [$box xMax]}]
    set corner_y [expr {abs([$box yMin] - $centre_y) < abs([$box yMax] - $centre_y) ? [$box yMin] : [$box yMax]}]
    lappend lane_corners [list $corner_x $corner_y]
}
set restored 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    set original [lindex [dict get $placed $name] 1]
    if {[[$inst getMaster] getName] eq $original} {
        continue
    }
    set box [$inst getBBox]
    foreach lane_corner $lane_corners {
        lassign $lane_corner corner_x corner_y
        if {abs([$box xMin] - $corner_x) <= $reach && abs([$box yMin] - $corner_y) <= $reach} {
            set repaired [[$inst getMaster] getName]
            set cell [get_cells $name]
            replace_cell $cell $original
            if {$corner eq "slow" && [worst_slack_through $cell] < 0.05} {
                replace_cell $cell $repaired
                puts "eco: $name keeps $repaired for setup"
                incr kept
            } else {
                incr restored
            }
            break
        }
    }
}
puts "eco: $restored cells at the lanes' corners given back their size, $kept kept for setup"

legalize_changes
lassign [remove_changed_wires] moved changed
puts "eco: $moved cells changed, $changed wires removed"

# A round that changed nothing keeps its routes, since a detailed route of
# the read-back chip costs about 50 minutes even with nothing to mend.
if {$changed == 0 && $moved == 0 && [llength [$block getInsts]] == [dict size $placed]} {
    puts "eco: no cell changed, routes kept"
    global_route -end_incremental
} else {
    route_changes
}
finish_routes

# database and views
foreach net $port_nets {
    $net setDoNotTouch 0
}
# The last round writes the chip's final views.
write_db $out/$::env(TARGET_DB)
if {[info exists ::env(FINAL)]} {
    write_def $out/7_final.def
    write_verilog $out/7_final.v
}

# reports
exec env SOURCE_DB=$::env(TARGET_DB) SPEF=$out/${stage}_routed.spef \
    openroad -no_init -exit flow/top/extract.tcl > $out/logs/${stage}_extract_routed.log 2>@1
foreach name $corners {
    scaled_spef $out/${stage}_routed.spef $out/${stage}_$name.spef [dict get $spef_scale $name]
    read_spef -corner $name $out/${stage}_$name.spef
}
set handle [open $reports/${stage}_summary.txt w]
puts $handle [format "%-24s%.3f ns before, %.3f ns after" "$mode $corner setup" $setup_before \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-24s%.3f ns before, %.3f ns after" "$mode $corner hold" $hold_before \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle "slew violations         [sta::max_slew_violation_count]"
puts $handle "instances               [llength [$block getInsts]]"
close $handle
puts [exec cat $reports/${stage}_summary.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold.txt
if {[info exists ::env(FINAL)]} {
    file copy -force $out/${stage}_routed.spef $out/7_final.spef
}
