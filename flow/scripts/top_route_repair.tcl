# Hold, slew and capacitance are repaired once more on the routed top, from extracted parasitics. At global
# route the estimates gave the AHB acknowledge synchronizer's first stage +0.25 ns of hold at the fast
# corner, which the extracted routing took to -0.04 ns (run T3): its clock-to-output came out 0.2 ns shorter
# and its hold time 0.3 ns longer with the sharper slews. The rerouted top is not extracted here, because
# extraction drops the router's patches (9,871 minimum-area misses at sign-off in run T4), and the flow's
# final report judges it instead.
set margin $::env(ECO_HOLD_MARGIN)
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "top_route_repair.tcl: worst hold slack %.3f ns, worst setup slack %.3f ns after routing" $hold $setup]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair, with only new and resized cells legalized
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters $inst [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $margin -verbose
set fixed {}
foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
        lappend fixed $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# Rerouting only the changed nets stopped on wires of untouched nets that the router could not read back
# (DRT-1010, non-orthogonal segments), so every signal net is routed again on the kept guides.
set count 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
    }
}
puts "top_route_repair.tcl: $count nets routed again"
detailed_route {*}$::all_args

# One round of antenna repair after the reroute left one net at a ratio of 227 against 200 in run T5, so
# the repair runs until the check is clean, as the flow's own routing stage does.
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
}
