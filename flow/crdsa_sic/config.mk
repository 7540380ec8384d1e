PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TABLE_STORE = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_VIEWS = $(PROJECT_ROOT)/build/sic_carrier/results/ihp-sg13g2/sic_carrier/base

export DESIGN_NAME = crdsa_sic
export DESIGN_NICKNAME = crdsa_sic
export PLATFORM = ihp-sg13g2

# design and views
# the partition is a hardened block, read through its abstract and timing views
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/crdsa_sic.sdc
export SYNTH_BLACKBOXES = sic_carrier
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/unset_partition_parameters.tcl
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(TABLE_STORE).lef $(PARTITION_VIEWS)/sic_carrier.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(TABLE_STORE).gds $(PARTITION_VIEWS)/6_final.gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(TABLE_STORE)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/sic_carrier_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(TABLE_STORE)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/sic_carrier_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(TABLE_STORE)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/sic_carrier_typ.lib
# Synthesis reads the partition's RTL as a black box, so its timing view stays out of the synthesis
# libraries, while the frame-store macro that its RTL names stays in.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(TABLE_STORE)_slow_1p08V_125C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9520
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# The die is the bounding box of the L, and the notch in its northeast corner is blocked for cells, wires
# and the grid, because ORFS builds only rectangular dies.
export PARTITION_CHANNEL = 30
export TOP_SPINE = 150
outline = $(shell $(PYTHON_EXE) $(FLOW_SCRIPTS)/top_outline.py $(1) $(PARTITION_VIEWS)/sic_carrier.lef $(PARTITION_CHANNEL) $(TOP_SPINE))
export DIE_AREA = $(call outline,die)
export CORE_AREA = $(call outline,core)
export NOTCH_AREA = $(call outline,notch)
export TOP_STRIP_POCKET = 200
export MACRO_PLACE_HALO = 15 15
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/place_top_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# The top's cells fill about a tenth of the free core, so the placer gathers them by their nets at a moderate
# density instead of spreading them over the whole L.
export PLACE_DENSITY = 0.55
# The routability mode never reached its target here (runs T4 and T5) and fell back to its least congested
# snapshot, adding about 10% of inflation for no gain. At a tenth of the free core the top is not bound by
# congestion, which global routing judges.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export PARTITION_SCAN_CHAINS = $(PROJECT_ROOT)/build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/scan_chains.txt

# clock tree
# Liberty's fanout limit of 8 binds the tree's buffers. The partitions' registers are balanced against the
# top's at both corners by their mean insertion delay from the clock pin, which the partition's clock report
# gives, and the scheduler's tables lead the registers.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_muxes.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# With the partitions' insertion delay in their views the tree builder balanced them against the registers
# on its own (307 delay buffers and a clone of the core clock multiplexer in run T5), which
# top_clock_tree.tcl does again. The builder ignores that delay, and the macros have a branch of their own.
# The builder's obstruction handling moved buffers at branch points in the notch onto the die's north edge,
# over a millimetre from any row, and legalization failed (DPL-0036 on 22 leaf buffers, run T15). Without it
# they land within legalization range, and the registers by the notch pins are fed along the spine.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -no_insertion_delay -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export TOP_SDC = $(PROJECT_ROOT)/constraints/crdsa_sic.sdc
export TABLE_CLOCK_LEAD = 1.0
export PARTITION_CLOCKS = $(PROJECT_ROOT)/build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/clock_6_final.txt

# timing repair
# A margin of 0.05 ns left two test_clk endpoints at -0.054 ns after routing in run T2. In run T3 sign-off
# read 0.49 ns less setup than the flow on a path from a partition's pin across the spine, and 14 pins over
# their slew or capacitance limits, among them two output buffers 1.6 mm from their pins.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export CAP_MARGIN = 40
export SLEW_MARGIN = 20
export SKIP_LAST_GASP = 1

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_partition_antennas.tcl
# Global routing ordered nets by their slack while removing overflow, and in run T5 stopped there with
# ORD-2018, on a stale reference pin of the constraints read twice; the nets are routed in the router's
# own order.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_repair.tcl
# the flow drops its own margins before routing, so the repair after routing has its own
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN = 0.3
# The stage repairs again until its check reads this much setup slack. The budgets of the top's ports are
# referenced to the register whose clock arrives at the mean of the clock's registers; timed flat, the
# partitions' own registers move that mean 0.103 ns later than the top alone sees it (run T9: cln_ready
# +0.065 ns at sign-off, -0.035 ns flat), so a check at 0 leaves flat timing short.
export ECO_CHECK_SETUP = 0.15
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 40
# decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
