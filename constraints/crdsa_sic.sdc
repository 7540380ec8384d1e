# the flow reads this file without SIGNOFF_MODE and then leaves test_mode and scan_en free, so that
# shift paths are timed and get hold repair
set flow_run [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode func
if {!$flow_run} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "crdsa_sic.sdc: unknown mode $mode"
}
set test_modes [expr {$mode in {shift capture}}]
set functional_clocks [expr {$flow_run || !$test_modes}]
set test_clock [expr {$flow_run || $test_modes}]

# clocks
if {$functional_clocks} {
    create_clock -name clk -period 9.52 [get_ports clk]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    create_clock -name tck -period 50.0 [get_ports tck]
}
if {$test_clock} {
    create_clock -name test_clk -period 40.0 [get_ports test_clk]
}
if {$flow_run} {
    # with test_mode free the three clock multiplexers pass both inputs, which never run together
    set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk hclk tck}]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# modes
if {!$flow_run} {
    # test_mode selects the test clock on all three trees and the reset bypass of every synchronizer
    set_case_analysis [expr {$test_modes ? 1 : 0}] [get_ports test_mode]
    # scan_en is 1 only while the chains shift
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}
if {$mode eq "mbist"} {
    # the controller's active register holds the partitions and the top's BIST engine in the test; synthesis
    # merges it with the halt register, which has the same next state, and keeps the name halt
    set_case_analysis 1 [get_pins u_mbist_ctrl/halt*/Q]
    # the top's BIST engine holds its two macros on their BIST ports for the whole test
    set_case_analysis 1 [get_pins u_bist_engine/bist_mode*/Q]
}

# port budgets
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

set samples {smp*_valid smp*_data* smp*_sof smp*_frame*}
set bursts {rgn_valid rgn_data* rgn_last}
set cleaned {cln_valid cln_data* cln_tag* cln_last}
set ahb_inputs {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}
set ahb_outputs {hreadyout hresp hrdata*}
set tap_inputs {tms tdi}

if {$test_modes} {
    # every port of the block is a pad path to the tester in the scan modes
    port_budget test_clk 16.0 [concat $samples $bursts cln_ready $ahb_inputs $tap_inputs scan_in*] \
        [concat smp*_ready rgn_ready $cleaned $ahb_outputs tdo scan_out*]
} else {
    port_budget clk 3.8 $samples {smp*_ready}
    port_budget clk 5.2 $bursts {rgn_ready}
    port_budget clk 4.3 {cln_ready} $cleaned
    port_budget hclk 9.0 $ahb_inputs $ahb_outputs
    port_budget tck 20.0 $tap_inputs {tdo}
}
if {$flow_run} {
    # the flow times the scan ports by the test clock alone, since a port budget set after the tree cannot
    # be replaced by a second one
    port_budget test_clk 16.0 {scan_in* scan_en} {scan_out*}

    # Every other port is also a pad path to the tester in the scan modes. Its hold there counts from the
    # test clock's mean arrival, which the AHB and TAP registers miss by more than their own clocks' means,
    # so the flow repairs hold on these ports against the test clock as well.
    set tester [at_mean_arrival test_clk]
    set_input_delay {*}$tester -min 0.0 -add_delay [get_ports [concat $samples $bursts cln_ready $ahb_inputs $tap_inputs]]
    set_output_delay {*}$tester -min 0.0 -add_delay [get_ports [concat smp*_ready rgn_ready $cleaned $ahb_outputs tdo]]
} elseif {!$test_modes} {
    # outside the scan modes the scan ports carry nothing and take the partitions' core-clock budget
    port_budget clk 3.8 {scan_in*} {scan_out*}
}

# asynchronous inputs
set reset_clocks [expr {$test_modes ? {test_clk test_clk test_clk} : {clk hclk tck}}]
# The resets and test_mode are bounded from the pin alone, so their input delays take no reference pin,
# which would add the tree's latency that -ignore_clock_latency leaves on the port's side.
foreach port {rst_n hresetn trst_n} clock $reset_clocks {
    set_input_delay -clock $clock 0.0 [get_ports $port]
}
# each reset is asserted asynchronously and released through its domain's synchronizer, so its pin is
# bounded to one core period and has no hold requirement
set_max_delay 9.52 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

if {$flow_run} {
    set_input_delay -clock test_clk 0.0 [get_ports test_mode]
    # test_mode is static in every mode and only free while the flow runs
    set_max_delay 9.52 -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
    # as a clock multiplexer's select it would otherwise be timed through the whole clock tree behind it
    set_false_path -from [get_ports test_mode] -through [get_pins u_test_clocking/u_*_clock_mux/u_cell/X]
}

# clock-domain crossings
if {$functional_clocks} {
    # AHB and TAP reach the core by four-phase handshakes through two-flop synchronizers, so each
    # crossing is bounded to one core period and has no hold requirement
    set_max_delay 9.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    set_max_delay 9.52 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
if {$flow_run} {
    # A lockup latch joins two clock domains of one scan segment and drives only the next flop's scan data
    # input, which carries data only while scan_en is 1 and test_clk runs every domain. Its path is timed
    # on test_clk, and the functional clocks, which the flow also keeps on it, are cut from it. The latches
    # are inserted after synthesis, so the exception applies once they exist.
    set lockup_outputs [get_pins -quiet scan_lockup_top_*/Q]
    if {[llength $lockup_outputs]} {
        set_false_path -through $lockup_outputs -to [get_clocks {clk hclk tck}]
    }
}
