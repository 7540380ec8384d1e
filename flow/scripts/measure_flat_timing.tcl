set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set name flat_timing_${mode}_$corner
set target ">=0ns"

proc give_up {reason} {
    upvar #0 name name target target
    puts "MEASURE $name missing $target FAIL"
    puts "error: $reason"
    exit 1
}

# Corner views: those of the flow and of sign-off, which take the flow platform's copies of the kit's
# standard-cell and SRAM libraries and the kit's own only for a macro that the platform lacks. The kit's own
# standard-cell library is a later revision (0.1.4 against 0.1.3) whose delays read about 3% longer: on run
# R8's partition it gave +0.056 ns of setup where sign-off gave +0.096 ns on the same extraction.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(MEASURE_PLATFORM_LIB)] || ![file isdirectory $::env(MEASURE_PLATFORM_LIB)]} {
    give_up "MEASURE_PLATFORM_LIB does not name the flow platform's library folder"
}
set platform $::env(MEASURE_PLATFORM_LIB)
switch $corner {
    slow { set stdcell_pvt slow_1p08V_125C; set sram_pvt slow_1p08V_125C }
    fast { set stdcell_pvt fast_1p32V_m40C; set sram_pvt fast_1p32V_m55C }
    default { give_up "unknown corner $corner, expected slow or fast" }
}
set libraries [list $platform/sg13g2_stdcell_$stdcell_pvt.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set library $platform/${macro}_$sram_pvt.lib
    if {![file exists $library]} {
        set library $kit/sg13g2_sram/lib/${macro}_$sram_pvt.lib
    }
    lappend libraries $library
}
puts "libraries: $libraries"

# The partition's netlist is read once and linked under every instance of it in the top's netlist. Without a
# top netlist the partition is timed alone.
set partition_netlist $::env(MEASURE_PARTITION_NETLIST)
set partition_spef $::env(MEASURE_PARTITION_SPEF)
set sdc_file $::env(MEASURE_SDC)
# the clock ports of every mode, since a mode that leaves one without a clock leaves it without input delay too
set clock_ports [expr {[info exists ::env(MEASURE_CLOCK_PORTS)] ? $::env(MEASURE_CLOCK_PORTS) : ""}]
if {![llength $clock_ports]} {
    give_up "no clock ports given in MEASURE_CLOCK_PORTS"
}
set top_netlist [expr {[info exists ::env(MEASURE_TOP_NETLIST)] ? $::env(MEASURE_TOP_NETLIST) : ""}]
set inputs [concat $libraries [list $partition_netlist $partition_spef $sdc_file]]
if {$top_netlist ne ""} {
    set top_spef $::env(MEASURE_TOP_SPEF)
    lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
    if {![file exists $file]} {
        give_up "$file not found"
    }
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $partition_netlist
if {$top_netlist eq ""} {
    link_design sic_carrier
} else {
    read_verilog $top_netlist
    link_design $::env(MEASURE_TOP)
    set partitions [get_cells -filter "ref_name == sic_carrier" *]
    if {[llength $partitions] == 0} {
        give_up "no instance of sic_carrier in $top_netlist"
    }
}

# A pin of a net's parasitics that the netlist lacks makes the timer take the net as a lumped capacitance,
# so every such warning fails the run (the antenna diodes must be in the netlists).
proc read_parasitics {} {
    upvar top_netlist top_netlist partition_spef partition_spef
    sta::redirect_string_begin
    if {$top_netlist eq ""} {
        read_spef $partition_spef
    } else {
        upvar top_spef top_spef partitions partitions
        read_spef $top_spef
        foreach instance $partitions {
            read_spef -path [get_full_name $instance] $partition_spef
        }
    }
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set unmatched [regexp -all -line {^Warning 16(48|50):} $text]
    if {$unmatched} {
        give_up "$unmatched parasitic pins or nets not found in the netlists"
    }
}
read_parasitics

# constraints of the mode, with the clock tree propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
# a load set after the SDC has asked for an arrival is timed wrongly until the parasitics are read again
read_parasitics

# insertion delay and skew over the registers and macros of the whole hierarchy
report_clock_latency -include_internal_latency -digits 3

# the pins that a clock driver reaches through buffers and delay cells
proc tree_sinks {output} {
    set sinks {}
    set drivers [list $output]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_buffer]} {
                lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend sinks [get_full_name $load]
            }
        }
    }
    return $sinks
}

# {clock {group {pin ns}}}: the mean of the early and late rising arrival at each register's clock pin, by
# partition instance, and for the top's own registers by the test-clock multiplexer that they hang on
proc register_arrivals {partitions default} {
    set trees {}
    foreach output [get_pins -quiet u_test_clocking/u_*_clock_mux/u_cell/X] {
        regexp {u_(\w+)_clock_mux} [get_full_name $output] -> tree
        if {$tree eq "core"} continue
        foreach pin [tree_sinks $output] {
            dict set trees $pin "top $tree"
        }
    }
    set partition_names [lmap instance $partitions {get_full_name $instance}]

    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set group [lindex [split $name /] 0]
        if {$group ni $partition_names} {
            set group [expr {[dict exists $trees $name] ? [dict get $trees $name] : $default}]
        }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                    dict lappend times $clock [$path arrival]
                }
            }
            $paths finish
        }
        dict for {clock values} $times {
            set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
            dict set found $clock $group $name $mean
        }
    }
    return $found
}

# The port budgets count from the register nearest the mean over all registers, which the partitions'
# registers dominate in a flat session, so each group's mean is printed beside it.
if {$top_netlist eq ""} {
    set arrivals [register_arrivals {} sic_carrier]
} else {
    set arrivals [register_arrivals $partitions "top core"]
}
puts [format "%-9s %-14s %7s %8s" clock group sinks mean_ns]
dict for {clock groups} $arrivals {
    set everything {}
    dict for {group pins} [lsort -stride 2 -index 0 $groups] {
        set values [dict values $pins]
        lappend everything {*}$values
        puts [format "%-9s %-14s %7d %8.3f" $clock $group [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts [format "%-9s %-14s %7d %8.3f" $clock all [llength $everything] \
        [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]]
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s corner, mode %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $mode $setup $hold]

# An unclocked or unconstrained endpoint, as from a broken link, fails even with positive slack. A clock
# port that this mode leaves without a clock carries no data in it, so only its name is printed.
foreach port $clock_ports {
    if {[get_ports -quiet $port] eq ""} {
        give_up "the declared clock port $port is not a port of the design"
    }
}
set clean 1

# the checks of check_setup but the input delays
foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
    puts "Warning: [lindex $error 0]"
    foreach object [lrange $error 1 end] {
        puts "  $object"
    }
    set clean 0
}

# inputs without input delay, clock ports apart
set missing {}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port [lrange $error 1 end] {
        if {$port in $clock_ports} {
            puts "clock port $port has no clock in mode $mode"
        } else {
            lappend missing $port
        }
    }
}
if {[llength $missing]} {
    puts "Warning: [llength $missing] input ports without set_input_delay"
    foreach port $missing {
        puts "  $port"
    }
    set clean 0
}
set worst [expr {min($setup, $hold)}]
set verdict [expr {$clean && $worst >= 0.0 ? "PASS" : "FAIL"}]
puts [format "MEASURE %s %.3fns %s %s" $name $worst $target $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
