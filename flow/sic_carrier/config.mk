PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FRAME_STORE = RM_IHPSG13_1P_1024x64_c2_bm_bist

export DESIGN_NAME = sic_carrier
export DESIGN_NICKNAME = sic_carrier
export PLATFORM = ihp-sg13g2

# design and views
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/sic_carrier.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_carrier.sdc
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(FRAME_STORE).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(FRAME_STORE).gds

# The flow rebuilds by file dates, so a file that joins or leaves the list must restart synthesis too. The list
# is kept in a file that is rewritten only when the list changes.
VERILOG_LIST = $(WORK_HOME)/verilog_files.txt
$(shell mkdir -p $(WORK_HOME) && echo $(VERILOG_FILES) | cmp -s - $(VERILOG_LIST) || echo $(VERILOG_FILES) > $(VERILOG_LIST))
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/1_1_yosys_canonicalize.rtlil: $(VERILOG_LIST)

# the kit's own SRAM Liberty, because the flow's copy gives the read data's capacitance limit in farads
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(FRAME_STORE)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(FRAME_STORE)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(FRAME_STORE)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9520
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# The width is two macros and their two facing halos. The band between the macro rows is 655 um high: at four
# lanes the placed cells (536,000 to 553,000 um2 while the RTL settles) fill 52 to 53% of it, and the outline
# is set again at RTL freeze so that the routed partition, tree and hold repair included, stands at 53%.
export DIE_AREA = 0 0 1598.88 1375.92
export CORE_AREA = 4.80 3.78 1594.08 1372.14
export MACRO_PLACE_HALO = 10 20
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_frame_store.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pin_band.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 4

# clock tree
# The frame stores hang on a branch of their own from the clock port, built after the register tree and clocked
# about 1.0 ns ahead of the registers at the slow corner. The lead gives the read path its slack and covers most
# of the macros' hold time at their data and mask inputs. Liberty's fanout limit of 8 binds the tree's buffers.
# The register tree is built from buf_4 and buf_8 below its root, since with buf_16 throughout the tree alone
# took 3.2 points of utilization. CTS_ARGS replaces the cluster size and buffer distance, so they are repeated.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/frame_store_branch.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 \
	-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_lead.tcl
export PARTITION_SDC = $(PROJECT_ROOT)/constraints/sic_carrier.sdc
export FRAME_STORE_LEAD = 1.05
export CLOCK_LEAD_CELL = sg13g2_buf_16

# timing repair
# The frame stores' pins allow 0.064 pF and 0.595 ns. Extracted at sign-off, their read data reached 0.099 pF and
# their data and BIST inputs 0.63 ns where the estimates at global route passed, so repair keeps a margin.
export CAP_MARGIN = 40
export SLEW_MARGIN = 20
# A margin of 0.05 ns left +0.006 ns at sign-off in run R4 (scan_in[1] to a chain head, fast corner).
export HOLD_SLACK_MARGIN = 0.08
export SKIP_LAST_GASP = 1

# routing and finishing
# decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
