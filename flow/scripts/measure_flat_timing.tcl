set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set name flat_timing_${mode}_$corner
set target ">=0ns"

proc give_up {reason} {
    upvar name name target target
    puts "MEASURE $name missing $target FAIL"
    puts "error: $reason"
    exit 1
}

# corner views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow { set stdcell_pvt slow_1p08V_125C; set sram_pvt slow_1p08V_125C }
    fast { set stdcell_pvt fast_1p32V_m40C; set sram_pvt fast_1p32V_m55C }
    default { give_up "unknown corner $corner, expected slow or fast" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_pvt.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_pvt.lib
}

# The partition's netlist is read once and linked under every instance of it in the top's netlist. Without a
# top netlist the partition is timed alone.
set partition_netlist $::env(MEASURE_PARTITION_NETLIST)
set partition_spef $::env(MEASURE_PARTITION_SPEF)
set sdc_file $::env(MEASURE_SDC)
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
    read_spef $partition_spef
} else {
    read_verilog $top_netlist
    link_design $::env(MEASURE_TOP)
    read_spef $top_spef
    set partitions [get_cells -filter "ref_name == sic_carrier" *]
    if {[llength $partitions] == 0} {
        give_up "no instance of sic_carrier in $top_netlist"
    }
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $partition_spef
    }
}

# constraints of the mode, with the clock tree propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# insertion delay and skew over the registers and macros of the whole hierarchy
report_clock_latency -include_internal_latency -digits 3

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s corner, mode %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $mode $setup $hold]

# an unclocked or unconstrained endpoint, as from a broken link, fails even with positive slack
set clean [check_setup -verbose]
set worst [expr {min($setup, $hold)}]
set verdict [expr {$clean && $worst >= 0.0 ? "PASS" : "FAIL"}]
puts [format "MEASURE %s %.3fns %s %s" $name $worst $target $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
