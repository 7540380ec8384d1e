# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# A partition's registers see its clock pin's arrival plus the insertion delay of its timing view, which the
# tree builder leaves out, so the partitions' registers came out over a nanosecond after the top's. The top's
# register tree is therefore delayed at its root, and a partition that is then early gets a delay at its pin,
# until every partition's registers are within a tenth of a nanosecond of the top's at the slow corner. The
# scheduler's tables sit on the partitions' branch and would then lead the registers by over 2 ns, so each
# gets a delay at its clock pins until it leads by TABLE_CLOCK_LEAD, which covers their inputs' hold time as
# the frame stores' lead does in the partition. In the scan modes the test clock runs the AHB and TAP trees too,
# so their roots are delayed as well, until their registers meet the core registers within the same tenth.
proc view_insertion {corner} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $file] eq "sic_carrier_$corner.lib"} {
            set text [read [set handle [open $file]]]
            close $handle
            if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> value]} {
                return $value
            }
            error "top_clock_tree.tcl: no clock insertion delay in $file"
        }
    }
    error "top_clock_tree.tcl: no timing view of sic_carrier at the $corner corner"
}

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

# {corner {registers MEAN u_part0 ARRIVAL ...}}, partitions with their view's insertion delay
proc clock_balance {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {![string match RM_* $cell] && $cell ne "sic_carrier"} {
            lappend registers $pin
        }
    }
    set balance {}
    dict for {corner arrivals} [clock_arrivals $registers] {
        set values [dict values $arrivals]
        dict set balance $corner registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach clock {hclk tck} {
        dict for {corner arrivals} [clock_arrivals [all_registers -clock $clock -clock_pins] $clock] {
            set values [dict values $arrivals]
            dict set balance $corner $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    dict for {corner arrivals} [clock_arrivals [get_pins u_part*/clk]] {
        set insertion [view_insertion $corner]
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

# Delay cells, longest first. A stage of one kind added anything from 0 to 1 ns according to its load, so
# each is tried in turn and taken out again while the group it delays ends later than wanted.
set ::stage_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
    sg13g2_buf_4 sg13g2_buf_16}

# the longest stage at net that leaves the group's slow arrival no later than limit; 0 when none helps
proc fitted_stage {net filter name group limit} {
    set before [dict get $::balance slow $group]
    foreach master $::stage_masters {
        delay_stage $net $filter $name $master
        global_connect
        estimate_parasitics -placement
        set balance [clock_balance]
        set after [dict get $balance slow $group]
        if {$after <= $limit && $after > $before + 0.005} {
            set ::balance $balance
            return 1
        }
        puts "top_clock_tree.tcl: $name ($master) would put $group at [format %.3f $after] ns, taken out"
        remove_stage $name
    }
    global_connect
    estimate_parasitics -placement
    return 0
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

# the core clock multiplexer's output, and its load that leads to the partitions
set block [ord::get_db_block]
set mux_net [mux_output clk]
set step [[$block findInst u_part0] findITerm clk]
while {[$step getNet] ne $mux_net} {
    set driver ""
    foreach iterm [[$step getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "top_clock_tree.tcl: no path from the clock multiplexer to u_part0/clk"
    }
    if {[[$driver getInst] findITerm A] eq "NULL"} {
        error "top_clock_tree.tcl: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])\
            between the clock multiplexer and u_part0/clk"
    }
    set step [[$driver getInst] findITerm A]
}
set ::partition_root [$step getInst]
proc register_side {iterm} {
    return [expr {[$iterm getInst] ne $::partition_root}]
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

set tolerance 0.1
set ::balance [clock_balance]
puts "top_clock_tree.tcl: tree as built"
balance_print $::balance
set stages 0
for {set round 0} {$round < 32} {incr round} {
    set slow [dict get $::balance slow]
    set target [dict get $slow registers]
    set partitions [dict remove $slow registers hclk tck {*}$table_names]
    set latest [tcl::mathfunc::max {*}[dict values $partitions]]
    set changed 0
    if {$latest - $target > $tolerance} {
        # registers up to the latest partition
        incr changed [fitted_stage $mux_net register_side clk_register_delay_$stages registers [expr {$latest + $tolerance}]]
        incr stages
    } else {
        # earlier partitions, the AHB and TAP trees and the tables up to the registers
        set limit [expr {$target + $tolerance}]
        dict for {partition arrival} $partitions {
            if {$target - $arrival > $tolerance} {
                set pin [[$block findInst $partition] findITerm clk]
                incr changed [fitted_stage [$pin getNet] [list is_pin $pin] clk_${partition}_delay_$stages $partition $limit]
                incr stages
            }
        }
        foreach clock {hclk tck} {
            if {$target - [dict get $slow $clock] > $tolerance} {
                incr changed [fitted_stage [mux_output $clock] every_load clk_${clock}_delay_$stages $clock $limit]
                incr stages
            }
        }
        foreach name $table_names {
            if {$target - $::env(TABLE_CLOCK_LEAD) - [dict get $slow $name] > $tolerance} {
                set inst [$block findInst $name]
                incr changed [fitted_stage [[$inst findITerm A_CLK] getNet] [list on_inst $inst] clk_table_delay_$stages \
                    $name [expr {$limit - $::env(TABLE_CLOCK_LEAD)}]]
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
set slow [dict get $balance slow]
dict for {partition arrival} [dict remove $slow registers {*}$table_names] {
    if {abs($arrival - [dict get $slow registers]) > $tolerance} {
        error "top_clock_tree.tcl: $partition's registers [format %.3f $arrival] ns against the top's\
            [format %.3f [dict get $slow registers]] ns at the slow corner"
    }
}
foreach name $table_names {
    if {abs([dict get $slow registers] - [dict get $slow $name] - $::env(TABLE_CLOCK_LEAD)) > $tolerance} {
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
