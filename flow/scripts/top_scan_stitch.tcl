# Chain 4N+k enters u_partN at scan_in[k] straight from the top's scan_in[4N+k], which the RTL connects, and
# leaves at its scan_out[k] behind the partition's own lockup latch. The top's flops then form its tail.
# The sixteen core-clock flops nearest the scan_out pins end the chains, one each, so that every scan_out is
# driven by a rising-edge flop next to its pin. The others are sorted by clock domain, the core clock last,
# and then from west to east, and cut into one segment for each chain, so that a segment changes domain at
# most twice and always ends in the core domain. Each domain's part of a segment runs from north to south in
# slabs, alternating east and west. Segments go to the chains whose partition exits lie nearest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set slab [expr {40 * $dbu}]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the instance behind a clock pin, through buffers and inverters, and whether the pin sees the falling edge
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [list [$inst getName] $inverted]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "top_scan_stitch.tcl: [[$iterm getInst] getName] has an unclocked path"
}

# north to south in slabs, alternating direction
proc slab_order {flops slab} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {-int($y / $slab)}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# a synchronizer's first stage may feed only its second stage and the next scan flop
proc keep_stage1_inside {flops} {
    if {[llength $flops] > 1 && [string match *stage1* [[lindex $flops end 0] getName]]} {
        set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }
    return $flops
}

# top scan flops by domain
# A flop on the falling edge takes its bit half a cycle after the rising-edge flop ahead of it, so it ends a
# chain next to its scan output and adds no cycle. At a chain's head it would have stood between the chip's
# scan input and the partition, which the RTL joins directly.
set flops {}
set falling {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "top_scan_stitch.tcl: [$inst getName] is stitched already"
    }
    lassign [clock_source [$inst findITerm CLK]] domain inverted
    lassign [center [$inst getBBox]] x y
    if {$inverted} {
        lappend falling [list $inst $x $y $domain]
        continue
    }
    dict incr domains $domain
    lappend flops [list $inst $x $y $domain]
}
if {[llength $falling] > $chains} {
    error "top_scan_stitch.tcl: [llength $falling] falling-edge flops for $chains chain ends"
}
set count [expr {[llength $flops] + [llength $falling]}]
if {$count < $chains} {
    error "top_scan_stitch.tcl: $count scan flops for $chains chains"
}
set domain_order [dict keys [lsort -integer -stride 2 -index 1 $domains]]
set core_domain [lindex $domain_order end]
dict for {domain size} $domains {
    puts "top_scan_stitch.tcl: $size flops clocked by $domain"
}
set flops [lsort -command [list apply {{order a b} {
    set rank [expr {[lsearch $order [lindex $a 3]] - [lsearch $order [lindex $b 3]]}]
    expr {$rank ? $rank : [lindex $a 1] - [lindex $b 1]}
}} $domain_order] $flops]

# the RTL ties the scan outputs low: free each port from its tie
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    if {$bterm eq "NULL"} {
        error "top_scan_stitch.tcl: no port scan_out\[$chain\]"
    }
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        continue
    }
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "top_scan_stitch.tcl: scan_out\[$chain\] is driven by [$driver getName]"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

# partition exits and output pins
set exits {}
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [$block findInst u_part[expr {$chain / 4}]]
    set exit [$partition findITerm scan_out\[[expr {$chain % 4}]\]]
    if {$exit eq "NULL"} {
        error "top_scan_stitch.tcl: no pin scan_out\[[expr {$chain % 4}]\] on [$partition getName]"
    }
    if {[$exit getNet] ne "NULL"} {
        error "top_scan_stitch.tcl: [$partition getName]/scan_out\[[expr {$chain % 4}]\] is connected already"
    }
    lappend exits [list $exit [center [$exit getBBox]]]
    lappend outputs [center [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]]
}

# chain ends: each falling-edge flop goes to the free chain whose scan_out pin lies nearest
set ends {}
foreach flop $falling {
    set best ""
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[dict exists $ends $chain]} {
            continue
        }
        set gap [distance [lindex $outputs $chain] [lrange $flop 1 2]]
        if {$best eq "" || $gap < $best_distance} {
            set best $chain
            set best_distance $gap
        }
    }
    dict set ends $best $flop
}

# tail flops
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign $flop inst x y domain
        if {$domain ne $core_domain || [string match *stage1* [$inst getName]]} {
            continue
        }
        set gap [distance [list $x $y] [lindex $outputs $chain]]
        if {$best eq "" || $gap < $best_distance} {
            set best $flop
            set best_distance $gap
        }
    }
    lappend tails $best
    set flops [lsearch -all -inline -not -exact $flops $best]
}
set rest [llength $flops]

# segments
set segments {}
for {set index 0} {$index < $chains} {incr index} {
    set piece [lrange $flops [expr {$index * $rest / $chains}] [expr {($index + 1) * $rest / $chains - 1}]]
    set parts {}
    foreach domain $domain_order {
        set part [lsearch -all -inline -index 3 $piece $domain]
        if {[llength $part]} {
            lappend parts [keep_stage1_inside [slab_order $part $slab]]
        }
    }
    lappend segments $parts
}

# each chain takes the free segment that is nearest its exit and output pin
set costs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    for {set index 0} {$index < $chains} {incr index} {
        set parts [lindex $segments $index]
        set head [lrange [lindex $parts 0 0] 1 2]
        set tail [lrange [lindex $parts end end] 1 2]
        set cost [expr {[distance [lindex $exits $chain 1] $head] + [distance $tail [lrange [lindex $tails $chain] 1 2]]}]
        lappend costs [list $chain $index $cost]
    }
}
set chosen {}
foreach item [lsort -integer -index 2 $costs] {
    lassign $item chain index
    if {[dict exists $chosen $chain] || $index in [dict values $chosen]} {
        continue
    }
    dict set chosen $chain $index
}

# stitching
foreach parts $segments {
    set last [lindex $parts end end]
    if {[lindex $last 3] ne $core_domain} {
        error "top_scan_stitch.tcl: a segment ends on [[lindex $last 0] getName] outside the core domain"
    }
}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set partition_order $::env(PARTITION_SCAN_CHAINS)
if {![file exists $partition_order]} {
    error "top_scan_stitch.tcl: no chain order of the partition in $partition_order"
}
set partition_chains {}
set reading ""
foreach line [split [string trim [read [set handle [open $partition_order]]]] \n] {
    if {[regexp {^chain (\d+)} $line -> reading]} {
        continue
    }
    set name [string trim $line]
    if {![string match scan_out* $name] && ![string match scan_lockup* $name]} {
        dict lappend partition_chains $reading $name
    }
}
close $handle

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition u_part[expr {$chain / 4}]
    set inner [expr {$chain % 4}]
    puts $report "chain $chain scan_in\[$chain\]"
    foreach name [dict get $partition_chains $inner] {
        puts $report "  $partition/$name"
    }
    puts $report "  $partition/scan_lockup_$inner"
    set net [odb::dbNet_create $block scan_${chain}_$partition]
    [lindex $exits $chain 0] connect $net
    set previous ""
    set length 0
    set parts [lindex $segments [dict get $chosen $chain]]
    lset parts end end+1 [lindex $tails $chain]
    foreach part $parts {
        if {$previous ne ""} {
            # lockup latch where the segment changes clock domain, open while the launching clock is low
            set name scan_lockup_top_${chain}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_tie_net]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_net]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            puts $report "  $name"
            incr latches
        }
        foreach flop $part {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_${chain}_[$inst getName]]
                [$inst findITerm Q] connect $net
            }
            puts $report "  [$inst getName]"
            set previous $inst
            incr length
        }
    }
    set end_flops 0
    if {[dict exists $ends $chain]} {
        set inst [lindex [dict get $ends $chain] 0]
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_${chain}_[$inst getName]]
            [$inst findITerm Q] connect $net
        }
        puts $report "  [$inst getName]"
        set end_flops 1
    }
    # The flow buffered the ports before the chains were stitched, so each scan output gets its port buffer
    # here, next to its pin: a chain end within a millimetre of the pin otherwise drives it straight.
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm X] connect $net
    lassign [lindex $outputs $chain] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts $report "  scan_out\[$chain\]"
    set total [expr {[llength [dict get $partition_chains $inner]] + $end_flops + $length}]
    set gap [expr {[distance [lrange [lindex $tails $chain] 1 2] [lindex $outputs $chain]] / $dbu}]
    puts "top_scan_stitch.tcl: chain $chain through $partition chain $inner and $length top flops, $total in all,\
        tail [format %.0f $gap] um from scan_out\[$chain\]"
}
close $report
puts "top_scan_stitch.tcl: $count top flops, [llength $falling] on the falling edge at chain ends, $latches lockup latches at domain changes"
global_connect
