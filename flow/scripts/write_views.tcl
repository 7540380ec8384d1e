# A level's abstract and its timing view at each corner of CORNERS, from the database of ABSTRACT_SOURCE.
# Run once for each corner: with several corners loaded, a fast view took the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

# The write's SDC leaves out the inputs' driving cells. write_timing_model otherwise counts the clock port's
# driver (0.12 ns at the slow corner in the partition) into every arc, which the tree above the block
# replaces, and a level above then reads hold from the view better than flat timing does.
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set source_sdc $::env(RESULTS_DIR)/$stem.sdc
if {![file exists $source_sdc]} {
    error "write_views.tcl: no constraints of $stem ($source_sdc)"
}
set handle [open $source_sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "write_views.tcl: no set_driving_cell in $source_sdc"
}
set handle [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
puts $handle [join $kept \n]
close $handle
puts "write_views.tcl: $dropped driving cells left out of $stem's constraints"
load_design $stem.odb ${stem}_views.sdc

if {[string match 6_* $stem]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
if {![string match {[123]_*} $stem]} {
    set_propagated_clock [all_clocks]
}

# the model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
    write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
