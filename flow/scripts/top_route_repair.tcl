# Hold, slew and capacitance are repaired once more on the routed top, from extracted parasitics. At global
# route the estimates gave the AHB acknowledge synchronizer's first stage +0.25 ns of hold at the fast
# corner, which the extracted routing took to -0.04 ns (run T3): its clock-to-output came out 0.2 ns shorter
# and its hold time 0.3 ns longer with the sharper slews.
set ::check_script [file join [file dirname [info script]] routed_check.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Extracted in a session with both corners loaded, the parasitics read a quarter low (a partition's clock
# tree 1.44 ns against 1.91 ns from the same extraction's SPEF), so they are written out and read back, a
# SPEF for each corner with sign-off's capacitance factors (1.12 slow, 0.88 fast).
define_process_corner -ext_model_index 0 X
proc routed_parasitics {spef} {
    foreach {corner factor} {slow 1.12 fast 0.88} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef [file rootname $spef]_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

proc routed_report {} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "top_route_repair.tcl: worst hold slack %.3f ns, worst setup slack %.3f ns, %d slew and %d\
        capacitance misses after routing" $hold $setup [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A buffer that drives a pin over its slew limit or is over its capacitance limit on the extracted wires
# takes the next stronger buffer. repair_design judges its own estimate of such a net: it left output453, a
# buf_1 1.6 mm from its port smp1_ready, at 0.31 pF against 0.30 pF through two rounds of run T6, and in
# run T7 the queue macro's A_DIN[8] at 0.608 ns against 0.595 ns behind the buf_1 wire11155 (0.072 pF).
proc upsize_overloaded {{apply 1}} {
    set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
        if {$net eq ""} {
            puts "top_route_repair.tcl: no net found for $name, left to repair_design"
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {$cell ni $drivers} {
                lappend drivers $cell
            }
        }
    }
    set upsized {}
    foreach name $drivers {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {![dict exists $stronger $master]} {
            puts "top_route_repair.tcl: $name ($master) drives a slew or capacitance miss and is left to repair_design"
            continue
        }
        if {$apply} {
            replace_cell $cell [dict get $stronger $master]
        }
        lappend upsized $name
        puts "top_route_repair.tcl: $name from $master to [dict get $stronger $master], behind a slew or capacitance miss"
    }
    return $upsized
}

# The pins of every signal net, to find the nets that a repair changed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# An engineering change on the routed top: the repairs judge the extraction, the nets that they change are
# estimated on incremental global routes, only new and resized cells are legalized, and only the nets whose
# pins changed or moved lose their wires and are routed again. Every other net keeps its extracted wires.
# Run T8 destroyed every wire and routed the whole top again after each repair: each reroute moved the thin
# paths by up to 0.8 ns (cln_ready's fanout tree; setup -0.047 ns at the first check, then +0.086, -0.079 and
# -0.793 ns after its three reroutes), so the rounds could not converge on a change of a few cells. On T8's
# inputs this change repairs 19 cells, routes 14 nets again and ends with hold +0.001 and setup +0.082 ns at
# its first check (trial E1). The detailed router reads back the wires of the other nets only in the session
# that routed them: reloaded from a database, the paths that it drew to off-grid pins with a zero extension
# stop it with DRT-1010 (non-orthogonal wire), so this stays in the routing stage's session.
proc routed_repair {round} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }

    global_route -start_incremental
    upsize_overloaded
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
    # repair_timing takes a routed design's parasitics from its routing and the changed nets' from
    # incremental global routes; repair_design builds its buffer trees from the global routes of the nets that
    # it repairs, which the guides read back from the database do not connect (RSZ-0074 on a net of 8 pins),
    # so it buffers on Steiner trees.
    est::set_parasitics_src placement
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

    # new gates on partition nets and macro pins on new nets get their diodes, as before global routing
    set protect {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} {
            lappend protect $inst
        }
    }
    puts "top_route_repair.tcl: [protect_gates $protect route_diode_$round $pins] diodes for repaired gates"
    set fixed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend fixed $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set changed {}
    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set dirty [$net getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net])} {
            dict set dirty [$net getName] 1
        }
    }
    set count 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    global_route -end_incremental
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired$round.odb
    puts "top_route_repair.tcl: [llength $changed] cells changed or moved, [dict size $dirty] nets changed,\
        $count of them lose their wires and are routed again"
    detailed_route {*}$::all_args

    # One round of antenna repair after the reroute left one net at a ratio of 227 against 200 in run T5,
    # so the repair runs until the check is clean, as the flow's own routing stage does.
    set rounds 0
    while {[check_antennas] && $rounds < 5} {
        repair_antennas
        detailed_route {*}$::all_args
        incr rounds
    }
}

if {[info exists ::route_repair_procs_only]} {
    return
}
routed_parasitics $::env(RESULTS_DIR)/5_2_route_eco.spef
routed_report
routed_repair 0

# The reroute changes the wires of the nets that the repair judged on estimates, and sign-off sees a buffer
# over its capacitance limit that the nominal extraction did not (342 fF against 300 fF in run T5). The
# rerouted top is therefore judged again from its extraction, in a session of its own that leaves this
# database as routed, and repaired again while anything misses or setup is under ECO_CHECK_SETUP, twice at
# most. The database as finally routed is judged too, so that the log gives what the stage leaves.
for {set round 1} {$round <= 3} {incr round} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_round$round.odb
    set ::env(CHECK_ODB) 5_2_route_round$round.odb
    set ::env(CHECK_SDC) 5_1_grt.sdc
    set ::env(CHECK_SPEF) $::env(RESULTS_DIR)/5_2_route_eco$round.spef
    set ::env(CHECK_RESULT) $::env(RESULTS_DIR)/5_2_route_check$round.txt
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::check_script >@ stdout 2>@ stderr
    set handle [open $::env(CHECK_RESULT)]
    set result [read -nonewline $handle]
    close $handle
    if {![regexp {^hold (\S+) setup (\S+) slew (\d+) capacitance (\d+)$} $result -> hold setup slew capacitance]} {
        error "top_route_repair.tcl: unreadable check of round $round: $result"
    }
    puts "top_route_repair.tcl: round $round, $result"
    if {$hold >= 0 && $setup >= $::env(ECO_CHECK_SETUP) && $slew == 0 && $capacitance == 0} {
        break
    }
    if {$round == 3} {
        puts "top_route_repair.tcl: misses left after two repairs of the rerouted top: $result"
        break
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $::env(CHECK_SPEF)]_$corner.spef
    }
    routed_report
    routed_repair $round
}
