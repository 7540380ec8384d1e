source [file join [file dirname [info script]] antenna_diodes.tcl]

set block [ord::get_db_block]
set count [protect_gates [$block getInsts] partition_diode]
puts "top_partition_antennas.tcl: $count diodes at the partitions' edges and the memories' inputs"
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
