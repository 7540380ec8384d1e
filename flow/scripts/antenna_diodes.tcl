# The partition's abstract carries no antenna values, and the kit's stricter antenna reading counts a diode
# or driver only where metal no higher than the wire joins it to the gate, so a diode stands beside every
# gate at the end of a long top wire: the partitions' inputs, the top gates that a partition drives and the
# top memories' inputs.
proc add_diode {net x y name} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

proc has_diode_beside {net x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lassign [$inst getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) < 20000} {
                return 1
            }
        }
    }
    return 0
}

proc driven_by_partition {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sic_carrier"} {
            return 1
        }
    }
    return 0
}

# diodes for the given instances' gates, named prefix_N, leaving out macro pins on the nets of kept_nets (a
# dict by name), whose diodes were placed before and legalized away from the pin; returns how many were added
proc protect_gates {insts prefix {kept_nets {}}} {
    set count 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            if {$master eq "sic_carrier" || [string match RM_IHPSG13_1P_* $master]} {
                if {[dict exists $kept_nets [$net getName]]} {
                    continue
                }
                set box [$iterm getBBox]
                set x [$box xMin]
                set y [$box yMin]
            } elseif {[driven_by_partition $net]} {
                lassign [$inst getLocation] x y
            } else {
                continue
            }
            if {![has_diode_beside $net $x $y]} {
                add_diode $net $x $y ${prefix}_$count
                incr count
            }
        }
    }
    return $count
}
