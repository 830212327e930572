# Sourced by the first change round. The chip's tree is built on placement
# estimates and aligned to the lanes' timing views, and once routed a lane's
# port registers were clocked 0.19 to 0.41 ns after the chip's registers
# across its ports (run chip-9). Here the routed chip is timed flat with both
# netlists at the slow corner, and each lane's port registers are brought to
# the chip's registers across its ports with buffers ahead of the lane's
# clock pin or at the root of the chip's register tree. The few chip
# registers far ahead of the rest of their group each get a buffer of their
# own first.

# flat clock arrivals
# The check's own sta session gives each register's flat arrival and the
# port register groups.
set skew_dir $out/${stage}_skew
catch {exec python3 scripts/flat_timing.py skew --out $skew_dir --top-netlist $out/${stage}_source.v \
    --top-spef $out/${stage}_nominal.spef --lane-netlist $views/6_final.v --lane-spef $views/6_final.spef \
    --corners slow_1p08V_125C --modes func --jobs 1 > $out/logs/${stage}_skew.log 2>@1}
set flat_dir $skew_dir/func_slow_1p08V_125C
foreach file {clock_pins.txt port_registers.txt} {
    if {![file exists $flat_dir/$file]} {
        error "clock alignment: no $flat_dir/$file, see $out/logs/${stage}_skew.log"
    }
}
set flat {}
set handle [open $flat_dir/clock_pins.txt]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 6 && [lindex $line 3] eq "clk_core"} {
        dict set flat [lindex $line 2] [lindex $line 4]
    }
}
close $handle
set groups {}
set handle [open $flat_dir/port_registers.txt]
while {[gets $handle line] >= 0} {
    lassign $line group side name
    if {[string match lane* $group] && [dict exists $flat $name]} {
        set names [expr {[dict exists $groups $group $side] ? [dict get $groups $group $side] : {}}]
        dict set groups $group $side [lappend names $name]
    }
}
close $handle
if {[dict size $groups] == 0} {
    error "clock alignment: no lane port registers in $flat_dir"
}

# The flat netlist keeps the brackets of register names, which the session
# may need escaped.
proc clock_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "clock alignment: no pin $name in the session"
    }
    return $pin
}

# shifts
# Each change is followed in the session's arrivals, in which the resizer
# estimates every net it touches while the rest keep the SPEF. A stage in
# the chip's tree is taken over the changed nets alone, from the input of
# the buffer that drives them, so that the switch from SPEF to estimate
# elsewhere is not counted.
set lane_shift {}
set register_shift {}
set root_shift 0.0

# bank clock gates
# The bank clock gates hang on the lanes' branch of the tree, beside the
# lanes' clock pins, so a stage at the register tree's root leaves the banks
# where they are. Each gate's registers are found through the buffers of its
# tree and move with stages ahead of the gate's own buffer.
set gated {}
set gate_registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || ![string match *u_bank* [$inst getName]]} {
        continue
    }
    set names {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set name [string map {\\ {}} [$cell getName]]/CLK
                lappend names $name
                dict set gated $name 1
            }
        }
    }
    dict set gate_registers $inst $names
}
proc arrivals {group side} {
    global flat groups lane_shift register_shift root_shift gated
    set values {}
    foreach name [dict get $groups $group $side] {
        set value [expr {[dict get $flat $name] + ($side eq "lane" || [dict exists $gated $name] ? 0.0 : $root_shift)}]
        if {$side eq "lane" && [dict exists $lane_shift $group]} {
            set value [expr {$value + [dict get $lane_shift $group]}]
        } elseif {$side eq "top" && [dict exists $register_shift $name]} {
            set value [expr {$value + [dict get $register_shift $name]}]
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# lane shift that gives the group its smallest deviation from its mean
proc best_shift {group} {
    set top [arrivals $group top]
    set lane [arrivals $group lane]
    set best {}
    for {set step -60} {$step <= 60} {incr step} {
        set shift [expr {$step * 0.01}]
        set values [concat $top [lmap value $lane {expr {$value + $shift}}]]
        set center [mean $values]
        set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $center)}}]]
        if {$best eq "" || $worst < [lindex $best 1]} {
            set best [list $shift $worst]
        }
    }
    return $best
}

proc report_groups {label} {
    global groups
    foreach group [dict keys $groups] {
        set top [arrivals $group top]
        set lane [arrivals $group lane]
        puts [format "clock alignment, %s: %s lane %.3f ns (%.3f to %.3f), chip %.3f ns (%.3f to %.3f), best lane shift %+.2f ns, deviation %.3f ns" \
            $label $group [mean $lane] [tcl::mathfunc::min {*}$lane] [tcl::mathfunc::max {*}$lane] \
            [mean $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] {*}[best_shift $group]]
    }
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc buffer_ahead {pin cell name} {
    insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] -buffer_name $name \
        -net_name ${name}_net
}

# A stage at a tree buffer goes in between the buffer and the one that
# drives its far net (head, the buffer itself at first), and adds what it
# lengthens the path from the buffer's input to the head's output. The new
# buffer and the head are returned with that delay.
proc delay_stage {driver head cell name} {
    set input [get_pins [$driver getName]/A]
    set before [expr {[get_property $head arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set output [get_pins [$driver getName]/X]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $output] -location [pin_location $head] \
        -buffer_name $name -net_name ${name}_net]
    if {[[sta::sta_to_db_pin $head] getInst] eq $driver} {
        set head [get_pins [get_full_name $buffer]/X]
    }
    set after [expr {[get_property $head arrival_max_rise] - [get_property $input arrival_max_rise]}]
    return [list $head [expr {$after - $before}]]
}

# leaves that hold a chip register more than window ahead of the latest
# chip register of one of its groups, with the shift each wants
proc early_leaves {window} {
    global groups
    set leaves {}
    dict for {group sides} $groups {
        set top [dict get $sides top]
        set values [arrivals $group top]
        set latest [tcl::mathfunc::max {*}$values]
        foreach name $top value $values {
            set wanted [expr {$latest - $window - $value}]
            if {$wanted <= 0} {
                continue
            }
            set leaf [[[sta::sta_to_db_pin [clock_pin $name]] getNet] getName]
            if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $wanted} {
                dict set leaves $leaf $wanted
            }
        }
    }
    return $leaves
}

# the clock pins of a leaf's registers
proc leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [[[ord::get_db_block] findNet $leaf] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [string map {\\ {}} [[$iterm getInst] getName]]/CLK
        }
    }
    return $sinks
}

# The worst group deviation once every leaf has taken its shift, rounded up
# to whole 0.1 ns stages of at most four.
proc predicted_deviation {leaves} {
    global groups register_shift
    set saved $register_shift
    dict for {leaf wanted} $leaves {
        set shift [expr {min(0.4, 0.1 * ceil($wanted / 0.1 - 1e-6))}]
        foreach name [leaf_sinks $leaf] {
            set value [expr {[dict exists $register_shift $name] ? [dict get $register_shift $name] : 0.0}]
            dict set register_shift $name [expr {$value + $shift}]
        }
    }
    set worst 0.0
    foreach group [dict keys $groups] {
        set worst [expr {max($worst, [lindex [best_shift $group] 1])}]
    }
    set register_shift $saved
    return $worst
}

# mean of the chip's port registers of every group, those behind bank
# clock gates or the rest
proc top_mean {behind_gates} {
    global groups gated
    set values {}
    dict for {group sides} $groups {
        foreach name [dict get $sides top] value [arrivals $group top] {
            if {[dict exists $gated $name] == $behind_gates} {
                dict set values $name $value
            }
        }
    }
    return [mean [dict values $values]]
}

# mean of a gate's registers that are port registers
proc gate_mean {gate} {
    global groups gate_registers
    set members [dict get $gate_registers $gate]
    set values {}
    dict for {group sides} $groups {
        foreach name [dict get $sides top] value [arrivals $group top] {
            if {$name in $members} {
                dict set values $name $value
            }
        }
    }
    return [expr {[dict size $values] ? [mean [dict values $values]] : ""}]
}

# buf_8 stages ahead of a gate's buffer, each counted as the change of that
# buffer's output arrival, until the gate's registers have moved by wanted
proc delay_gate {gate wanted name} {
    global gate_registers register_shift
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set input [get_pins [$buffer getName]/A]
    set output [get_pins [$buffer getName]/X]
    set shift 0.0
    set stage_delay 0.1
    for {set stage 0} {$stage < 6 && $shift < $wanted - 0.5 * $stage_delay} {incr stage} {
        set before [get_property $output arrival_max_rise]
        buffer_ahead $input sg13g2_buf_8 ${name}_$stage
        set stage_delay [expr {[get_property $output arrival_max_rise] - $before}]
        set shift [expr {$shift + $stage_delay}]
    }
    foreach register [dict get $gate_registers $gate] {
        set value [expr {[dict exists $register_shift $register] ? [dict get $register_shift $register] : 0.0}]
        dict set register_shift $register [expr {$value + $shift}]
    }
    return [list $stage $shift]
}

proc align_clocks {} {
    global groups block lane_shift register_shift root_shift gate_registers
    report_groups before

    # banks to the rest of the chip
    set index 0
    dict for {gate names} $gate_registers {
        set bank [gate_mean $gate]
        if {$bank eq ""} {
            continue
        }
        set wanted [expr {[top_mean 0] - $bank}]
        lassign [delay_gate $gate $wanted clock_align_bank_$index] stages shift
        puts [format "clock alignment: %s registers %+.3f ns from the rest, %d buffers, %+.3f ns" \
            [$gate getName] [expr {-$wanted}] $stages $shift]
        incr index
    }

    # early leaves
    # A chip register more than a window ahead of the latest one of a group
    # it belongs to is made later with its whole leaf. Up to four buf_8
    # stages go in beside the leaf's buffer, and every register on the leaf
    # moves with them. The widest window whose predicted deviation stays
    # within 0.25 ns is taken, because the 0.35 ns window put 655 buffers on
    # 297 leaves and the round's detailed route then crawled (run chip-10).
    set chosen {}
    foreach window {0.60 0.55 0.50 0.45 0.40 0.35 0.30} {
        set leaves [early_leaves $window]
        set deviation [predicted_deviation $leaves]
        puts [format "clock alignment: window %.2f ns, %d leaves, predicted deviation %.3f ns" \
            $window [dict size $leaves] $deviation]
        if {$chosen eq "" || $deviation < [lindex $chosen 1]} {
            set chosen [list $leaves $deviation]
        }
        if {$deviation <= 0.25} {
            set chosen [list $leaves $deviation]
            break
        }
    }
    set leaves [lindex $chosen 0]
    set count [dict size $leaves]
    set trimmed 0
    dict for {leaf wanted} $leaves {
        set driver [[[$block findNet $leaf] getFirstOutput] getInst]
        set sinks [leaf_sinks $leaf]
        set shift 0.0
        set head [get_pins [$driver getName]/X]
        for {set stage 0} {$stage < 4 && $shift < $wanted} {incr stage} {
            lassign [delay_stage $driver $head sg13g2_buf_8 clock_trim_$trimmed] head delay
            set shift [expr {$shift + $delay}]
            incr trimmed
        }
        foreach name $sinks {
            set value [expr {[dict exists $register_shift $name] ? [dict get $register_shift $name] : 0.0}]
            dict set register_shift $name [expr {$value + $shift}]
        }
    }
    puts "clock alignment: $trimmed buffers on $count leaves with early chip registers"

    # lane and chip alignment
    # A lane can only be made later, so when a lane is late the chip's
    # register tree takes the largest delay, and every lane then takes the
    # rest of its own. A stage goes in only where it brings the group nearer.
    set root_delay 0.0
    foreach group [dict keys $groups] {
        set root_delay [expr {max($root_delay, -[lindex [best_shift $group] 0])}]
    }
    set root NULL
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_*_clk_core [$inst getName]]} {
            set root $inst
        }
    }
    if {$root eq "NULL"} {
        error "clock alignment: no register tree root"
    }
    set head [get_pins [$root getName]/X]
    set stages 0
    set stage_delay 0.1
    while {$stages < 8 && $root_shift < $root_delay - 0.5 * $stage_delay} {
        lassign [delay_stage $root $head sg13g2_buf_16 clock_align_root_$stages] head stage_delay
        set root_shift [expr {$root_shift + $stage_delay}]
        incr stages
    }
    puts [format "clock alignment: %d buffers at the register tree root, %.3f ns of %.3f ns" $stages $root_shift $root_delay]
    if {$root_shift > 0} {
        set index 0
        dict for {gate names} $gate_registers {
            lassign [delay_gate $gate $root_shift clock_align_root_bank_$index] stages shift
            puts [format "clock alignment: %s %d buffers with the root, %+.3f ns" [$gate getName] $stages $shift]
            incr index
        }
    }

    # A lane's clock pin loads its net with 0.09 pF of the lane's tree,
    # against 0.008 pF for a buf_8, so a buffer ahead of it also speeds up
    # the net above, and with it any other lane on that net. Each stage is
    # therefore counted at every lane pin as the change of its arrival.
    set lane_pins {}
    foreach group [dict keys $groups] {
        dict set lane_pins $group [get_pins u_core/u_lane[string range $group 4 end]/clk_core]
        dict set lane_shift $group 0.0
    }
    set added 0
    foreach group [dict keys $groups] {
        set pin [dict get $lane_pins $group]
        set stage_delay 0.1
        set stages 0
        while {$stages < 6 && $stage_delay > 0 && [lindex [best_shift $group] 0] > 0.5 * $stage_delay} {
            set before [dict map {other other_pin} $lane_pins {get_property $other_pin arrival_max_rise}]
            buffer_ahead $pin sg13g2_buf_8 clock_align_lane_$added
            dict for {other other_pin} $lane_pins {
                set change [expr {[get_property $other_pin arrival_max_rise] - [dict get $before $other]}]
                dict set lane_shift $other [expr {[dict get $lane_shift $other] + $change}]
                if {$other eq $group} {
                    set stage_delay $change
                }
            }
            incr added
            incr stages
        }
    }
    dict for {group shift} $lane_shift {
        puts [format "clock alignment: %s clock pin %+.3f ns" $group $shift]
    }
    report_groups after
}
