# Wire delay is the same at both corners while cell delay grows about 2.3 times from the fast corner to the
# slow one, so a branch with long wires, such as the one to u_part0, met the registers at one corner only.
# The clock wires are therefore buffered every 500 um before the balance, although the repair warns that
# wires shorter than about 1.5 mm add delay.
repair_clock_nets -max_wire_length 500

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)

# The platform's clock wire (2.5 ohm/um) put the top's registers 1.39 ns after the partitions' clock pins at
# the slow corner where the routed tree of run T5 gave 1.24, and the router takes long clock nets up to
# Metal4 and Metal5. Metal4's resistance and capacitance gave 1.26 ns on the same tree (0.59 against 0.57
# at the fast corner), so the balance estimates clock wires on Metal4.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# A partition's registers see its clock pin's arrival plus their mean insertion delay from that pin, which the
# tree builder leaves out, so the partitions' registers came out over a nanosecond after the top's. The top's
# register tree is therefore delayed at its root, and a partition that is then early gets a delay at its pin,
# until every partition's registers are within a tenth of a nanosecond of the top's at both corners. The
# scheduler's tables sit on the partitions' branch and would then lead the registers by over 2 ns, so each
# gets a delay at its clock pins until it leads by TABLE_CLOCK_LEAD at the slow corner, which covers their
# inputs' hold time as the frame stores' lead does in the partition. In the scan modes the test clock runs
# the AHB and TAP trees too, so their roots are delayed as well, until their registers meet the core
# registers within the same tenth.

# The partition's clock report gives the mean insertion delay of its registers from its clock pin at each
# corner. Balanced on the timing view's max_clock_tree_path instead, which lies 0.5 ns above that mean at the
# slow corner, the partitions' registers ended up to 0.5 ns before the top's.
proc partition_insertion {} {
    if {![file exists $::env(PARTITION_CLOCKS)]} {
        error "top_clock_tree.tcl: no clock report of the partition, $::env(PARTITION_CLOCKS) (make clocks-sic_carrier)"
    }
    set insertion {}
    set handle [open $::env(PARTITION_CLOCKS)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^register insertion from the clock pin at (\S+): ([\d.]+) ns} $line -> corner value]} {
            dict set insertion $corner $value
        }
    }
    close $handle
    foreach corner $::env(CORNERS) {
        if {![dict exists $insertion $corner]} {
            error "top_clock_tree.tcl: no register insertion at the $corner corner in $::env(PARTITION_CLOCKS)"
        }
    }
    return $insertion
}
set ::partition_insertion [partition_insertion]

# mean of the early and late rising arrival of a clock at each pin, in ns, so that the derates cancel
proc clock_arrivals {pins {clock clk}} {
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
                if {[string first "(clock prop)" $tag] < 0 || [lsearch -exact $tag $clock] < 0} {
                    continue
                }
                dict lappend times [lindex $tag 1] [$path arrival]
            }
            $paths finish
        }
        dict for {corner values} $times {
            set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
            dict set found $corner [sta::get_full_name $pin] $mean
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {corner {registers MEAN u_part0 ARRIVAL ...}}, partitions with their registers' insertion delay
proc clock_balance {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {![string match RM_* $cell] && $cell ne "sic_carrier"} {
            lappend registers $pin
        }
    }
    set balance {}
    set core [clock_arrivals $registers]
    dict for {corner arrivals} $core {
        dict set balance $corner registers [mean [dict values $arrivals]]
    }

    # The AHB and TAP registers meet the core registers only in the scan modes, where the test clock reaches
    # all three multiplexers alike. They are compared with the core registers under the test clock, whose
    # path to each multiplexer is the same, and not under their own clocks, whose ports lie apart.
    dict for {corner arrivals} [clock_arrivals $registers test_clk] {
        set core_pins [dict keys [dict get $core $corner]]
        set offset($corner) [expr {[dict get $balance $corner registers] -
            [mean [lmap pin $core_pins {dict get $arrivals $pin}]]}]
    }
    foreach clock {hclk tck} {
        dict for {corner arrivals} [clock_arrivals [all_registers -clock $clock -clock_pins] test_clk] {
            dict set balance $corner $clock [expr {[mean [dict values $arrivals]] + $offset($corner)}]
        }
    }
    dict for {corner arrivals} [clock_arrivals [get_pins u_part*/clk]] {
        set insertion [dict get $::partition_insertion $corner]
        dict for {pin arrival} $arrivals {
            dict set balance $corner [lindex [split $pin /] 0] [expr {$arrival + $insertion}]
        }
    }
    dict for {corner arrivals} [clock_arrivals [get_pins -of_objects $::tables -filter "name == A_CLK"]] {
        dict for {pin arrival} $arrivals {
            dict set balance $corner [file dirname $pin] $arrival
        }
    }
    return $balance
}

proc balance_print {balance {channel stdout}} {
    dict for {corner groups} $balance {
        set line "top_clock_tree.tcl: $corner"
        dict for {group arrival} $groups {
            append line [format " %s %.3f" $group $arrival]
        }
        puts $channel "$line ns"
    }
}

# a buffer at the head of the loads of net that pass the filter, next to them
proc delay_stage {net filter name master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    set x 0
    set y 0
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![{*}$filter $iterm]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr moved
        $iterm disconnect
        $iterm connect $out
    }
    if {!$moved} {
        error "top_clock_tree.tcl: no loads for $name on [$net getName]"
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {$x / $moved}] [expr {$y / $moved}]
    $inst setPlacementStatus PLACED
    puts "top_clock_tree.tcl: $name ($master) before $moved loads of [$net getName]"
}

# takes a stage out again, its loads back on its input net
proc remove_stage {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# Delay cells and buffers, longest first. A stage of one kind added anything from 0 to 1 ns according to its
# load, so the kinds are tried in turn and the one that leaves the group nearest its wanted arrival at the
# worse corner is kept. The first kind that ends early at every corner is the last one worth trying.
set ::stage_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
    sg13g2_buf_4 sg13g2_buf_16}

# the larger distance of a group from its wanted arrival over the corners that want one
proc balance_error {balance group wanted} {
    set worst 0.0
    dict for {corner arrival} $wanted {
        set worst [expr {max($worst, abs([dict get $balance $corner $group] - $arrival))}]
    }
    return $worst
}

# the stage at net that brings the group nearest its wanted arrival {corner ns}; 0 when none helps
proc fitted_stage {net filter name group wanted} {
    set best ""
    set best_error [balance_error $::balance $group $wanted]
    foreach master $::stage_masters {
        delay_stage $net $filter $name $master
        global_connect
        estimate_parasitics -placement
        set balance [clock_balance]
        set error [balance_error $balance $group $wanted]
        set early 1
        dict for {corner arrival} $wanted {
            if {[dict get $balance $corner $group] > $arrival} {
                set early 0
            }
        }
        set arrivals [lmap corner [dict keys $wanted] {format %.3f [dict get $balance $corner $group]}]
        puts "top_clock_tree.tcl: $name ($master) would put $group at [join $arrivals /] ns ([join [dict keys $wanted] /])"
        remove_stage $name
        # the slow corner binds: a stage may not carry the group past its wanted arrival there
        set within [expr {![dict exists $wanted slow]
            || [dict get $balance slow $group] <= [dict get $wanted slow] + $::tolerance}]
        if {$within && $error < $best_error - 0.001
            && [dict get $balance slow $group] > [dict get $::balance slow $group] + 0.005} {
            set best $master
            set best_error $error
        }
        if {$early} {
            break
        }
    }
    if {$best ne ""} {
        delay_stage $net $filter $name $best
    }
    global_connect
    estimate_parasitics -placement
    if {$best eq ""} {
        return 0
    }
    set ::balance [clock_balance]
    return 1
}

# the output of the test-clock multiplexer that a clock port reaches through buffers
proc mux_output {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2* $master]} {
                return [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    error "top_clock_tree.tcl: the clock port $port reaches no multiplexer"
}

# The nets from a clock pin back to the core clock multiplexer's output, nearest the pin first. The tree
# builder may clone the multiplexer for the partitions' branch, and such a path ends at the clone's output.
proc nets_to_mux {iterm mux_net} {
    set mux [lindex [lmap term [$mux_net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    set nets {}
    set net [$iterm getNet]
    while {$net ne $mux_net} {
        lappend nets $net
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            error "top_clock_tree.tcl: no driven path from the core clock multiplexer to\
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq [[$mux getMaster] getName]
            && [string match "clone_*[$mux getName]" [$inst getName]]} {
            return $nets
        }
        if {[$inst findITerm A] eq "NULL"} {
            error "top_clock_tree.tcl: [$inst getName] ([[$inst getMaster] getName]) on the clock path to\
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    lappend nets $mux_net
    return $nets
}

# The registers' delay goes ahead of the first cell of their own tree, at the net where it leaves the
# partitions' path: the multiplexer's output, or a root buffer that the tree builder put ahead of both.
set block [ord::get_db_block]
set mux_net [mux_output clk]
set register_nets ""
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match RM_* $cell] && $cell ne "sic_carrier"
        && ![catch {nets_to_mux [sta::sta_to_db_pin $pin] $mux_net} nets] && [lindex $nets end] eq $mux_net} {
        set register_nets $nets
        break
    }
}
if {$register_nets eq ""} {
    error "top_clock_tree.tcl: no register of the top reaches the core clock multiplexer through buffers"
}
set partition_nets [nets_to_mux [[$block findInst u_part0] findITerm clk] $mux_net]
set branch_net $mux_net
foreach net $register_nets {
    if {$net in $partition_nets} {
        set branch_net $net
        break
    }
}
set index [lsearch -exact $register_nets $branch_net]
if {$index == 0} {
    error "top_clock_tree.tcl: the top's registers share their clock net with u_part0/clk"
}
set ::register_root ""
foreach term [[lindex $register_nets [expr {$index - 1}]] getITerms] {
    if {[$term isOutputSignal]} {
        set ::register_root [$term getInst]
    }
}
puts "top_clock_tree.tcl: the registers' tree leaves at [$branch_net getName] through [$::register_root getName]"
proc register_side {iterm} {
    return [expr {[$iterm getInst] eq $::register_root}]
}
proc is_pin {pin iterm} {
    return [expr {$iterm eq $pin}]
}
proc on_inst {inst iterm} {
    return [expr {[$iterm getInst] eq $inst}]
}
proc every_load {iterm} {
    return 1
}

# both clock pins of a table on one net
set ::tables [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
if {[llength $::tables] != 2} {
    error "top_clock_tree.tcl: [llength $::tables] table macros, expected 2"
}
set table_names [lmap table $::tables {get_full_name $table}]
foreach name $table_names {
    set inst [$block findInst $name]
    set net [[$inst findITerm A_CLK] getNet]
    set bist [$inst findITerm A_BIST_CLK]
    if {[$bist getNet] ne $net} {
        $bist disconnect
        $bist connect $net
    }
}

set ::tolerance 0.1
set ::balance [clock_balance]
set corners [dict keys $::balance]
set partitions [dict keys [dict remove [dict get $::balance slow] registers hclk tck {*}$table_names]]
puts "top_clock_tree.tcl: tree as built"
balance_print $::balance
set stages 0
for {set round 0} {$round < 32} {incr round} {
    set target [dict map {corner groups} $::balance {dict get $groups registers}]
    set latest {}
    set late 0
    foreach corner $corners {
        dict set latest $corner [tcl::mathfunc::max {*}[lmap partition $partitions {dict get $::balance $corner $partition}]]
        if {[dict get $latest $corner] - [dict get $target $corner] > $::tolerance} {
            set late 1
        }
    }
    # registers up to the latest partition, then earlier partitions, the AHB and TAP trees and the tables up to
    # the registers
    set changed 0
    if {$late} {
        if {[fitted_stage $branch_net register_side clk_register_delay_$stages registers $latest]} {
            # the new stage now heads the registers' tree
            set ::register_root [$block findInst clk_register_delay_$stages]
            incr changed
        }
        incr stages
    }
    if {!$changed} {
        foreach partition $partitions {
            if {[balance_error $::balance $partition $target] > $::tolerance} {
                set pin [[$block findInst $partition] findITerm clk]
                incr changed [fitted_stage [$pin getNet] [list is_pin $pin] clk_${partition}_delay_$stages $partition $target]
                incr stages
            }
        }
        foreach clock {hclk tck} {
            if {[balance_error $::balance $clock $target] > $::tolerance} {
                incr changed [fitted_stage [mux_output $clock] every_load clk_${clock}_delay_$stages $clock $target]
                incr stages
            }
        }
        # the tables' lead holds at the slow corner, as the frame stores' does
        set lead [dict create slow [expr {[dict get $target slow] - $::env(TABLE_CLOCK_LEAD)}]]
        foreach name $table_names {
            if {[dict get $lead slow] - [dict get $::balance slow $name] > $::tolerance} {
                set inst [$block findInst $name]
                incr changed [fitted_stage [[$inst findITerm A_CLK] getNet] [list on_inst $inst] clk_table_delay_$stages \
                    $name $lead]
                incr stages
            }
        }
    }
    if {!$changed} {
        break
    }
    balance_print $::balance
}
set balance $::balance
# a miss at the fast corner is left to the flat timing of the routed hierarchy to judge
foreach corner $corners {
    set groups [dict get $balance $corner]
    dict for {group arrival} [dict remove $groups registers {*}$table_names] {
        if {abs($arrival - [dict get $groups registers]) > $::tolerance} {
            set message "$group's registers [format %.3f $arrival] ns against the top's\
                [format %.3f [dict get $groups registers]] ns at the $corner corner"
            if {$corner eq "slow"} {
                error "top_clock_tree.tcl: $message"
            }
            puts "top_clock_tree.tcl: outside the tolerance: $message"
        }
    }
}
set slow [dict get $balance slow]
foreach name $table_names {
    if {abs([dict get $slow registers] - [dict get $slow $name] - $::env(TABLE_CLOCK_LEAD)) > $::tolerance} {
        error "top_clock_tree.tcl: $name leads the registers by\
            [format %.3f [expr {[dict get $slow registers] - [dict get $slow $name]}]] ns at the slow corner"
    }
}

sta::redirect_file_begin $::env(REPORTS_DIR)/clock_tree.txt
foreach scene {slow fast} {
    report_clock_latency -include_internal_latency -scenes $scene -clocks {clk hclk tck test_clk} -digits 3
}
sta::redirect_file_end
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
balance_print $balance $report
close $report

# timing repair at both corners, then legalization
report_checks -path_delay max -group_path_count 3 -format end
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
