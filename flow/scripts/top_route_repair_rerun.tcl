# the post-route repair alone, from the routed database that it keeps; the detailed router stops on the
# reloaded wires (DRT-1010, see top_route_repair.tcl), so this serves the repair's reports, not its reroute
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
