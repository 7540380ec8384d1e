# setup, hold, slew and capacitance of a routed database from its extraction, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# Sign-off takes the extraction rules' capacitance 1.12 times at the slow corner and 0.88 times at the fast
# one, which put output453 at 342 fF where the nominal extraction gave 310 fF (run T6). Each corner gets its
# own SPEF, read back, since the extraction alone annotates a session with both corners a quarter low.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [file rootname $::env(CHECK_SPEF)]_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(CHECK_SPEF)]_$corner.spef
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
set handle [open $::env(CHECK_RESULT) w]
puts $handle [format "hold %.3f setup %.3f slew %d capacitance %d" $hold $setup $slew $capacitance]
close $handle
