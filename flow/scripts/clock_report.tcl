# Insertion delay and skew of the registers and of the frame stores at each corner. A sink's arrival is the
# mean of its early and late rising arrival, so the derates cancel and both groups are measured alike.
# Sourced by clock_lead.tcl, or run alone on a stage's database with CLOCK_REPORT_STAGE set (make clocks-sic_carrier).

proc clock_sink_arrivals {pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[string first "(clock prop)" $tag] < 0} {
                    continue
                }
                dict lappend times [lindex $tag 1] [$path arrival]
            }
            $paths finish
        }
        dict for {corner values} $times {
            set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set found $corner [sta::get_full_name $pin] $mean
        }
    }
    return $found
}

# {group {corner {sinks minimum mean maximum}}} in ns, for the groups registers and frame_stores
proc clock_summary {} {
    set macro_pins {}
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
            continue
        }
        lappend register_pins $pin
    }
    foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"] {
        foreach name {A_CLK A_BIST_CLK} {
            lappend macro_pins [get_pins -of_objects $inst -filter "name == $name"]
        }
    }

    set summary {}
    foreach group {registers frame_stores} pins [list $register_pins $macro_pins] {
        if {![llength $pins]} {
            error "clock_report.tcl: no clock pins of $group"
        }
        dict for {corner arrivals} [clock_sink_arrivals $pins] {
            set values [lmap value [dict values $arrivals] {expr {$value * 1e9}}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set summary $group $corner [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
                [tcl::mathfunc::max {*}$values]]
        }
        if {![dict exists $summary $group]} {
            error "clock_report.tcl: the clock reaches no $group, so the tree is not built or not propagated"
        }
    }

    # The clock port's driving cell adds its delay ahead of the first loads, and in the top the tree above the
    # partition takes its place, so the insertion delay counts from the loads on the port's net. Read at the
    # port pin itself, the arrival was 0 while the loads saw the driver's 0.12 ns at the slow corner.
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    set first_loads [lmap iterm [$port_net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    dict for {corner arrivals} [clock_sink_arrivals [get_pins $first_loads]] {
        set values [lmap value [dict values $arrivals] {expr {$value * 1e9}}]
        set value [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set summary clock_pin $corner [list [llength $values] [tcl::mathfunc::min {*}$values] $value \
            [tcl::mathfunc::max {*}$values]]
    }
    if {![dict exists $summary clock_pin]} {
        error "clock_report.tcl: no clock arrival at the clock port"
    }
    return $summary
}

proc clock_insertion {summary corner} {
    return [expr {[lindex [dict get $summary registers $corner] 2] - [lindex [dict get $summary clock_pin $corner] 2]}]
}

proc clock_lead {summary corner} {
    return [expr {[lindex [dict get $summary registers $corner] 2] - [lindex [dict get $summary frame_stores $corner] 2]}]
}

proc clock_print {summary {channel stdout}} {
    puts $channel [format "%-13s %-6s %6s %9s %9s %9s %9s" group corner sinks min_ns mean_ns max_ns skew_ns]
    dict for {group corners} $summary {
        dict for {corner values} $corners {
            lassign $values sinks minimum mean maximum
            puts $channel [format "%-13s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $group $corner $sinks $minimum $mean \
                $maximum [expr {$maximum - $minimum}]]
        }
    }
    foreach corner [dict keys [dict get $summary registers]] {
        puts $channel [format "frame-store lead at %s: %.3f ns" $corner [clock_lead $summary $corner]]
    }
    foreach corner [dict keys [dict get $summary registers]] {
        puts $channel [format "register insertion from the clock pin at %s: %.3f ns" $corner \
            [clock_insertion $summary $corner]]
    }
}

# run alone
if {[info exists ::env(CLOCK_REPORT_STAGE)] && ![info exists ::clock_report_sourced]} {
    set ::clock_report_sourced 1
    source $::env(SCRIPTS_DIR)/load.tcl
    set stage $::env(CLOCK_REPORT_STAGE)
    load_design $stage.odb $stage.sdc
    set_propagated_clock [all_clocks]

    # Once routed, the flow's own SPEF. Extracted in this session with both corners loaded, the registers'
    # insertion came out at 1.443 ns at the slow corner where the SPEF gives 1.906 and sign-off's extraction
    # 1.957 (partition run R5), and the top balanced on the low figure.
    if {$stage eq "6_final"} {
        read_spef $::env(RESULTS_DIR)/6_final.spef
    } elseif {[string match {5_*} $stage]} {
        error "clock_report.tcl: no SPEF of $stage; report 6_final or a placed stage"
    } else {
        estimate_parasitics -placement
    }

    set summary [clock_summary]
    puts "clock_report.tcl: $stage"
    clock_print $summary
    set report [open $::env(REPORTS_DIR)/clock_$stage.txt w]
    clock_print $summary $report
    close $report
}
