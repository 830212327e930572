set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The scan twin has two more pins, which swapMaster refuses, so each
# flip-flop is created again under its own name with its nets and place.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [dict values $scan_masters] $master] >= 0} {
        lappend flops $inst
    }
    if {![dict exists $scan_masters $master]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    lappend flops $inst
}

# chain order
# Flip-flops are taken in horizontal bands, alternating direction from band to
# band, so that the chain leaves and returns on the edge of scan_in and scan_out.
set core [$block getCoreArea]
set band_height [expr {4 * 3780}]
set bands [expr {int(ceil(double([$core dy]) / $band_height))}]
set bands [expr {$bands + $bands % 2}]
set band_height [expr {int(ceil(double([$core dy]) / $bands))}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, ($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
}

# A chain that ends on a synchronizer's first stage would carry a metastable
# value to scan_out, so such a flip-flop is moved one place up the chain.
set last [expr {[llength $order] - 1}]
if {$last > 0 && [string match {*sync*/meta*} [[lindex $order $last] getName]]} {
    set order [linsert [lrange $order 0 $last-2] end [lindex $order $last] [lindex $order $last-1]]
}

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set previous [[$block findBTerm scan_in] getNet]
set link 0
foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_$link]
        incr link
        $output connect $previous
    }
}

# Synthesis ties scan_out to the net of every constant-low output, so the tie
# cell and its net go only when nothing else is left on them.
set scan_out [$block findBTerm scan_out]
set tie [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous
if {[$tie getBTermCount] == 0 && [$tie getITermCount] <= 1} {
    foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
}
puts "scan chain: [llength $order] flip-flops from scan_in to scan_out"
