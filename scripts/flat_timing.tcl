set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set result [open $out/result.txt w]

# kit corner names
set io [dict get {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
# the SRAM views have their fast corner at -55 C
set sram [string map {m40C m55C} $corner]

# inputs
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$io.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram.lib \
    views/lw_monitor_$corner.lib]
set netlists [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set sdc constraints/ludwigite_$mode.sdc
set missing 0
foreach path [concat $libraries $netlists [list $sdc]] {
    if {![file exists $path]} {
        puts $result "missing $path"
        incr missing
    }
}
if {$missing} {
    close $result
    exit 1
}

proc full_names {objects} {
    lmap object $objects {get_full_name $object}
}

# design
foreach path $libraries {
    read_liberty $path
}
foreach path $netlists {
    read_verilog $path
}
link_design ludwigite

# cells without timing
# The pad ring's corner, filler and bond pad cells have only a layout view
# and link as black boxes. Any other black box fails the run.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst liberty_cell] in {"" NULL} && ![get_property $inst is_hierarchical]} {
        dict incr unlinked [get_property $inst ref_name]
    }
}
dict for {cell count} $unlinked {
    if {[string match sg13g2_Corner $cell] || [string match sg13g2_Filler* $cell] || [string match bondpad_* $cell]} {
        puts $result "physical_only $cell $count"
    } else {
        puts $result "black_box $cell $count"
    }
}

set lanes {}
for {set index 0} {$index < $::env(FLAT_LANES)} {incr index} {
    set lane [get_cells -quiet u_core/u_lane$index]
    if {$lane eq ""} {
        puts $result "missing_instance u_core/u_lane$index"
    } elseif {![get_property $lane is_hierarchical]} {
        puts $result "lane_not_flat u_core/u_lane$index [get_property $lane ref_name]"
    } else {
        lappend lanes $index
    }
}
foreach lane [get_cells -quiet -filter "ref_name == lw_lane" *] {
    set name [get_full_name $lane]
    if {![regexp {^u_core/u_lane(\d+)$} $name -> index] || $index >= $::env(FLAT_LANES)} {
        puts $result "extra_instance $name"
    }
}

# parasitics
# The top SPEF goes first. Each of its nets replaces the whole parasitic
# network of that net, while a lane SPEF adds the nodes of its port nets to
# the network of the top net at the port, so the other order would drop the
# lane half of every net that crosses a lane edge.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq ""} {
    puts $result "not_given top_spef"
} elseif {![file exists $top_spef]} {
    puts $result "missing $top_spef"
} else {
    read_spef $top_spef
}
set lane_spef $::env(FLAT_LANE_SPEF)
if {![file exists $lane_spef]} {
    puts $result "missing $lane_spef"
} else {
    foreach index $lanes {
        read_spef -path u_core/u_lane$index $lane_spef
    }
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    puts "extra constraint: $::env(FLAT_EXTRA_SDC)"
    puts $result "extra_sdc $::env(FLAT_EXTRA_SDC)"
    eval $::env(FLAT_EXTRA_SDC)
}

# timing
# Pin properties read before the first timing update crash this OpenSTA, so a
# report comes first.
report_wns -digits 3
foreach {name min_max} {setup max hold min} {
    puts $result "${name}_slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]"
    puts $result "${name}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]"
    puts $result "${name}_violators [sta::endpoint_violation_count $min_max]"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $out/hold.txt
report_clock_skew -setup -include_internal_latency -digits 3 > $out/skew.txt
report_clock_skew -hold -include_internal_latency -digits 3 >> $out/skew.txt

# annotation
# A driver without parasitics is left out of the gap when its net reaches
# nothing but chip ports and pad cell pins, which the pad ring joins by
# abutment, or when its net has no load at all.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
proc net_class {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return dangling
    }
    set loads 0
    set core 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other eq $pin} {
            continue
        }
        incr loads
        set inst [get_cells -of_objects $other]
        if {![string match sg13g2_IOPad* [get_property $inst ref_name]] && ![string match bondpad_* [get_property $inst ref_name]]} {
            incr core
        }
    }
    if {$loads == 0} {
        return dangling
    } elseif {$core == 0} {
        return pad
    }
    return gap
}
set handle [open $out/annotation.txt]
set section ""
set counts {unannotated 0 partial 0 pad 0 dangling 0 gap 0 unparsed 0}
set gaps [open $out/annotation_gap.txt w]
while {[gets $handle line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        puts $result "annotation_unannotated $count"
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        puts $result "annotation_partial $count"
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            if {$port ne ""} {
                set class pad
            } else {
                set class unparsed
            }
        } else {
            set class [net_class $pin]
        }
        dict incr counts $class
        if {$class in {gap unparsed}} {
            puts $gaps "$class $name"
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        dict incr counts gap
        puts $gaps "partial $name"
    }
}
close $handle
close $gaps
foreach class {pad dangling gap unparsed} {
    puts $result "annotation_$class [dict get $counts $class]"
}

# clock pins
set clock_pins [open $out/clock_pins.txt w]
foreach clock [all_clocks] {
    puts $result "clock [get_name $clock] [get_property $clock period] [sta::time_sta_ui [lindex [$clock waveform] 0]]"
}
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {$names eq ""} {
        return -
    }
    return [join [lsort $names] ,]
}
proc pin_level {name} {
    if {[regexp {^u_core/u_lane(\d)/} $name -> index]} {
        return lane$index
    }
    return top
}
set register_clock {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    dict set register_clock $inst $pin
    set kind flop
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        set kind macro
    }
    set name [get_full_name $pin]
    puts $clock_pins "$kind [pin_level $name] $name [clock_names $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
}
foreach inst [get_cells -hierarchical -filter "is_clock_gate==1" *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            set name [get_full_name $pin]
            puts $clock_pins "gate [pin_level $name] $name [clock_names $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
        }
    }
}
# a clock defined on an output port has no register sinks, and its latency is
# taken at the port
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            puts $clock_pins "port top [get_full_name $source] [get_name $clock] [get_property $source arrival_max_rise] [get_property $source slew_max]"
        }
    }
}
close $clock_pins

# port registers
# A register counts through its data pins only. Reset and scan enable pins
# reach every register of a lane and say nothing about its port paths, and
# the scan data pins count in shift only.
set skipped {RESET_B SET_B SCE}
if {$mode ne "shift"} {
    lappend skipped SCD
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni $skipped} {
        dict set data_pins $pin 1
    }
}
# both give the clock pins of the registers found
proc endpoint_registers {pins} {
    global data_pins register_clock
    set registers {}
    foreach pin $pins {
        if {[dict exists $data_pins $pin]} {
            lappend registers [dict get $register_clock [get_cells -of_objects $pin]]
        }
    }
    return $registers
}
proc startpoint_registers {pins} {
    set registers {}
    foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            lappend registers $pin
        }
    }
    return $registers
}
# registers of the other lanes are left out of a lane's top side, since
# they are judged with their own lane
proc split_sides {pins prefix} {
    set inside {}
    set outside {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match $prefix* $name]} {
            lappend inside $name
        } elseif {![string match u_core/u_lane* $name]} {
            lappend outside $name
        }
    }
    return [list $inside $outside]
}
set port_registers [open $out/port_registers.txt w]
foreach index $lanes {
    set prefix u_core/u_lane$index/
    set lane_side {}
    set top_side {}
    set pin_count 0
    foreach pin [get_pins u_core/u_lane$index/*] {
        if {[get_property $pin direction] eq "input"} {
            set near [endpoint_registers [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]]
            set far [startpoint_registers [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]]
        } else {
            set near [startpoint_registers [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]]
            set far [endpoint_registers [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]]
        }
        set near [lindex [split_sides $near $prefix] 0]
        set far [lindex [split_sides $far $prefix] 1]
        if {$near eq "" || $far eq ""} {
            continue
        }
        incr pin_count
        foreach name $near {
            dict set lane_side $name 1
        }
        foreach name $far {
            dict set top_side $name 1
        }
    }
    puts $result "lane_port_pins $index $pin_count"
    foreach name [dict keys $lane_side] {
        puts $port_registers "lane$index lane $name"
    }
    foreach name [dict keys $top_side] {
        puts $port_registers "lane$index top $name"
    }
}

# pad registers
set clock_sources [full_names [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]]
set pad_side {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        foreach name [full_names [endpoint_registers [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]]] {
            dict set pad_side $name 1
        }
    }
}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $clock_sources} {
        foreach name [full_names [startpoint_registers [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]]] {
            dict set pad_side $name 1
        }
    }
}
foreach name [dict keys $pad_side] {
    puts $port_registers "pad pad $name"
}
close $port_registers

puts $result complete
close $result
