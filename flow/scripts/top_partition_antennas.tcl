# The partition's abstract carries no antenna values, so a long top wire into a partition input, or from a
# partition output to a top gate, can break the antenna rule unseen. A diode stands beside each partition
# input and beside each top gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y name} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set count 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "sic_carrier"} {
        continue
    }
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $block $diode_master $net [$box xMin] [$box yMin] partition_diode_$count
            incr count
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode $block $diode_master $net $x $y partition_diode_$count
            incr count
        }
    }
}
puts "top_partition_antennas.tcl: $count diodes at the partitions' edges"
global_connect
detailed_placement
check_placement -verbose

# The clock tree stage now writes the constraints with the tester's hold on the functional ports, and
# reading the SDC again over them left a stale reference pin that stopped timing (ORD-2018, run T5), so
# they are only checked here.
set written [file join $::env(RESULTS_DIR) grt_constraints_check.sdc]
write_sdc $written
set handle [open $written]
set tester [regexp -all -line {^set_input_delay .*-clock \[get_clocks \{test_clk\}\].*-add_delay} [read $handle]]
close $handle
if {$tester < 100} {
    error "top_partition_antennas.tcl: $tester test-clock input delays with -add_delay in the loaded constraints"
}
puts "top_partition_antennas.tcl: $tester test-clock input delays on functional ports"
set_propagated_clock [all_clocks]

# routing reserves as set now, since the floorplan's session stored those of its own time
source $::env(FASTROUTE_TCL)
