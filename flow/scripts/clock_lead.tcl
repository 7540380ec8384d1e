source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# frame-store branch on the clock port
set root [$block findInst clk_frame_store_root]
if {$root eq "NULL"} {
    error "clock_lead.tcl: no clk_frame_store_root, so frame_store_branch.tcl did not run before the tree"
}
[$root findITerm A] connect $clock_net

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

# A buffer on the clock port's net sets the lead of the frame stores over the registers at the slow corner, on
# the register side when the lead is short and on the branch when it is long. It stands next to the loads that it
# takes over, so that the long wire from the port keeps its delay and each step adds only the buffer's own.
proc lead_delay {side index} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set name clk_lead_${side}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_LEAD_CELL)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set x 0
    set y 0
    set moved 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [[$iterm getInst] getName]
        set on_branch [expr {$load eq "clk_frame_store_root" || [string match clk_lead_frame_stores_* $load]}]
        if {($side eq "frame_stores") == $on_branch} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr moved
            $iterm disconnect
            $iterm connect $net
        }
    }
    if {!$moved} {
        error "clock_lead.tcl: nothing on the $side side of the clock port"
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x / $moved}] [expr {$y / $moved}]
    $inst setPlacementStatus PLACED
    puts "clock_lead.tcl: $name before $moved loads"
}

set target $::env(FRAME_STORE_LEAD)
# Routing took the lead from within 0.1 ns of 1.0 ns at the tree to 0.891 ns in run R4, so the tree now holds
# it within 0.05 ns of a target above 1.0 ns.
set tolerance 0.05
set summary [clock_summary]
puts "clock_lead.tcl: tree as built"
clock_print $summary
for {set index 0} {$index < 8} {incr index} {
    set lead [clock_lead $summary slow]
    if {$lead < $target - $tolerance} {
        lead_delay registers $index
    } elseif {$lead > $target + $tolerance} {
        lead_delay frame_stores $index
    } else {
        break
    }
    global_connect
    estimate_parasitics -placement
    set summary [clock_summary]
    puts [format "clock_lead.tcl: lead %.3f ns at the slow corner" [clock_lead $summary slow]]
}
set lead [clock_lead $summary slow]
if {abs($lead - $target) > $tolerance} {
    error "clock_lead.tcl: frame-store lead [format %.3f $lead] ns at the slow corner, wanted $target ns"
}
puts "clock_lead.tcl: tree with the lead set"
clock_print $summary

# timing repair at both corners, then legalization
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/clock_4_cts.txt w]
clock_print [clock_summary] $report
close $report
