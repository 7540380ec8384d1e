set target "<=1.6%"
set level $::env(MEASURE_LEVEL)
set supply 1.2

proc give_up {reason} {
    foreach net {VDD VSS} {
        puts "MEASURE ir_flat_$net missing $::target FAIL"
    }
    puts "error: $reason"
    exit 1
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set inputs [concat [list $::env(MEASURE_ODB) $::env(MEASURE_SPEF) $::env(MEASURE_SDC) $kit_lef] $libraries]
if {$level eq "sic_carrier"} {
    lappend inputs $::env(MEASURE_SAIF)
} elseif {$level eq "crdsa_sic"} {
    lappend inputs $::env(MEASURE_PARTITION_RESULT)
} else {
    give_up "unknown level $level"
}
foreach file $inputs {
    if {![file exists $file]} {
        give_up "$file not found"
    }
}

# typical corner, functional mode
read_db $::env(MEASURE_ODB)
foreach library $libraries {
    read_liberty $library
}
read_spef $::env(MEASURE_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# workload activity of the partition; the top's own cells keep the default activity
if {$level eq "sic_carrier"} {
    # read_saif takes no '/' inside a name, so the netlist's flat names get a '.' for it, as in the SAIF
    foreach object [concat [$block getInsts] [$block getNets]] {
        set object_name [$object getName]
        if {[string first / $object_name] >= 0 && ![$object rename [string map {/ .} $object_name]]} {
            give_up "$object_name cannot be renamed"
        }
    }
    read_saif -scope $::env(MEASURE_SAIF_SCOPE) $::env(MEASURE_SAIF)
}
sta::redirect_string_begin
report_activity_annotation
report_power
set text [sta::redirect_string_end]
puts $text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_power]} {
    give_up "no power report"
}
if {$level eq "sic_carrier"} {
    if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> missed]} {
        give_up "no activity annotation report"
    }
    if {$annotated < 0.95 * ($annotated + $missed)} {
        give_up "only $annotated of [expr {$annotated + $missed}] pins annotated from $::env(MEASURE_SAIF)"
    }
}

set out [open $::env(MEASURE_RESULT) w]
puts $out "# written by flow/scripts/ir_flat_export.tcl from $::env(MEASURE_ODB)"
puts $out "design [$block getName]"
puts $out "dbu $dbu"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "supply $supply"
puts $out "power $total_power"

# Resistances are the kit's, as the sign-off's own analysis takes them. The database holds the values that
# the flow's set_layer_rc wrote over them, which are kept beside them for comparison.
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $kit_lef
set kit_tech [$kit_db getTech]
if {$kit_tech eq "NULL"} {
    give_up "no technology in $kit_lef"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set kit_layer [$kit_tech findLayer [$layer getName]]
    if {$kit_layer eq "NULL"} {
        give_up "[$layer getName] is not in $kit_lef"
    }
    puts $out [join [list layer [$layer getName] [$layer getType] [$layer getRoutingLevel] [$layer getDirection] \
        [$kit_layer getResistance] [$layer getResistance]]]
}

# supply wires, vias and pins
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        give_up "no special wires of $net_name in $::env(MEASURE_ODB)"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set cut_layer ""
            set cuts 0
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    set cut_layer [[$shape getTechLayer] getName]
                    incr cuts
                }
            }
            if {$cuts == 0} {
                give_up "via [$via getName] of $net_name has no cut"
            }
            lassign [$box getViaXY] x y
            puts $out [join [list via $net_name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                $x $y $cuts]]
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "pin $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# hardened partitions and macros, with the transform from their own frame
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [$inst getOrigin] x y
        puts $out [join [list block [$inst getName] [$master getName] [$inst getOrient] $x $y \
            [$master getWidth] [$master getHeight]]]
    }
}

# Each instance draws its power at the supply on both rails. A macro's current is shared out over its supply
# pins, each with all of its shapes. A cell's enters its rail at one point, the middle of its supply pin's
# shapes along the rail, on the line of its widest shape.
set scene [sta::cmd_scene]
set loads 0
set load_power 0.0
foreach sta_inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    if {$power <= 0.0} {
        continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    puts $out "load $name [[$inst getMaster] getName] $power"
    set loaded($name) 1
    incr loads
    set load_power [expr {$load_power + $power}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            continue
        }
        set terminal [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                puts $out [join [list term $name [$net getName] $terminal [$layer getName] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
            continue
        }
        set sum 0
        set shapes 0
        set widest -1
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            incr sum [expr {[$rect xMin] + [$rect xMax]}]
            incr shapes 2
            if {[$rect dx] > $widest} {
                set widest [$rect dx]
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set rail [$layer getName]
            }
        }
        if {$shapes > 0} {
            set x [expr {$sum / $shapes}]
            puts $out "term $name [$net getName] $terminal $rail $x $y $x $y"
        }
    }
}
puts [format "%d instances draw %.3f mW of the %.3f mW reported" $loads [expr {$load_power * 1e3}] \
    [expr {$total_power * 1e3}]]

# the hardened partitions' supply pins, which draw nothing here
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [info exists loaded([$inst getName])]} {
        continue
    }
    lappend partitions $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out [join [list term [$inst getName] [$net getName] [[$iterm getMTerm] getName] [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
}

# The chip's taps hold a square of their wire, as wide as the wire, at the supply, as at sign-off.
if {$level eq "crdsa_sic"} {
    foreach net_name {VDD VSS} {
        set taps $::env(MEASURE_TAPS_$net_name)
        if {[llength $taps] == 0 || [llength $taps] % 3} {
            give_up "MEASURE_TAPS_$net_name must give each tap as layer, x and y in um"
        }
        set sources [open [file rootname $::env(MEASURE_RESULT)]_$net_name.loc w]
        foreach {layer_name x y} $taps {
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set under ""
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $x
                        && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                        set under $box
                    }
                }
            }
            if {$under eq ""} {
                give_up "the tap of $net_name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no $layer_name wire"
            }
            set half [expr {min([$under getDX], [$under getDY]) / 2}]
            set x [expr {min(max($x, [$under xMin] + $half), [$under xMax] - $half)}]
            set y [expr {min(max($y, [$under yMin] + $half), [$under yMax] - $half)}]
            puts $out [join [list source $net_name $layer_name [expr {$x - $half}] [expr {$y - $half}] \
                [expr {$x + $half}] [expr {$y + $half}]]]
            puts $sources [format "%.3f, %.3f, %.3f, %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {2.0 * $half / $dbu}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        }
        close $sources
    }
}

# Each level is also analysed by OpenROAD, the partition fed on all of its TopMetal1 pins and the top at its
# taps with each partition drawing its power over its pins, to hold the flat solver to it on the same grid,
# resistances and power.
proc worst_drop {net expected args} {
    utl::teeStringBegin
    set failed [catch {analyze_power_grid -net $net {*}$args} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        give_up "the analysis of $net stopped: $message"
    }
    if {![regexp {Worstcase IR drop:\s+(\S+) V} $text -> drop] || ![regexp {Total power\s*:\s+(\S+) W} $text -> power]} {
        give_up "no worst drop or total power in the analysis of $net"
    }
    # both figures are printed to three digits
    if {abs($power - $expected) > 0.01 * $expected} {
        give_up "the analysis of $net drew $power W where the instances draw $expected W"
    }
    return $drop
}

foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        $layer setResistance [[$kit_tech findLayer [$layer getName]] getResistance]
    }
}
set expected $load_power
set options(VDD) {}
set options(VSS) {}
if {$level eq "crdsa_sic"} {
    set partition [open $::env(MEASURE_PARTITION_RESULT)]
    set partition_power ""
    while {[gets $partition line] >= 0} {
        if {[lindex $line 0] eq "power"} {
            set partition_power [lindex $line 1]
        }
    }
    close $partition
    if {$partition_power eq ""} {
        give_up "no power in $::env(MEASURE_PARTITION_RESULT)"
    }
    foreach inst $partitions {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        set expected [expr {$expected + $partition_power}]
    }
    foreach net_name {VDD VSS} {
        set options($net_name) [list -vsrc [file rootname $::env(MEASURE_RESULT)]_$net_name.loc]
    }
}
foreach net_name {VDD VSS} {
    puts $out "native $net_name [worst_drop $net_name $expected {*}$options($net_name)]"
}

# OpenROAD splits a via array wider than its node pitch into one connection per cut, each reached through a
# chain of nodes along its strap, which raises the drop where current crosses the block. The comparison takes
# every via array as one connection of all its cuts, as the flat solver does.
set_debug_level PSM single_via 1

# OpenROAD merges the shapes of a cell's supply pin with its rail and joins them through one node, which on this
# library both bridges the rail under the cell and leaves steps along it. Each cell is therefore given a copy
# of its master whose supply pins are one small square at the point where the flat solver draws its current.
set masters [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
}
set lef_file [file rootname $::env(MEASURE_RESULT)]_cells.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
dict for {name master} $masters {
    puts $lef "MACRO $name"
    puts $lef "  CLASS CORE ;"
    puts $lef "  SIZE [expr {[$master getWidth] / double($dbu)}] BY [expr {[$master getHeight] / double($dbu)}] ;"
    foreach mterm [$master getMTerms] {
        set x [expr {[$master getWidth] / 2}]
        set y [expr {[$master getHeight] / 2}]
        set rail Metal1
        set use [$mterm getSigType]
        if {$use ni {POWER GROUND CLOCK ANALOG}} {
            set use SIGNAL
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            set sum 0
            set shapes 0
            set widest -1
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr sum [expr {[$box xMin] + [$box xMax]}]
                    incr shapes 2
                    if {[$box getDX] > $widest} {
                        set widest [$box getDX]
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                        set rail [[$box getTechLayer] getName]
                    }
                }
            }
            set x [expr {$sum / $shapes}]
        }
        puts $lef "  PIN [$mterm getName]"
        puts $lef "    DIRECTION [$mterm getIoType] ;"
        puts $lef "    USE $use ;"
        puts $lef "    PORT"
        puts $lef "      LAYER $rail ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {($x - 50.0) / $dbu}] [expr {($y - 50.0) / $dbu}] \
            [expr {($x + 50.0) / $dbu}] [expr {($y + 50.0) / $dbu}]]
        puts $lef "    END"
        puts $lef "  END [$mterm getName]"
    }
    puts $lef "END $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file
set cells [[ord::get_db] findLib [file rootname [file tail $lef_file]]]
if {$cells eq "NULL"} {
    give_up "$lef_file was not read"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst swapMaster [$cells findMaster [$master getName]]]} {
        give_up "[$inst getName] cannot take the copy of [$master getName]"
    }
}

# the solvers keep their networks, so they are built again
psm::clear_solvers
foreach net_name {VDD VSS} {
    puts $out "reference $net_name [worst_drop $net_name $expected {*}$options($net_name)]"
}
puts $out end
close $out
puts "grid and loads of [$block getName] in $::env(MEASURE_RESULT)"
