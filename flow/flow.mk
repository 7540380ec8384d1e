FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8

# the flow's makefile rebuilds by file dates; stage_dates.py first dates a level's build files after its inputs
# when their content is the one that the level was last built from, so a fresh checkout rebuilds nothing
flow_make = $(PYTHON) $(CURDIR)/flow/scripts/stage_dates.py $(1) && \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(FLOW_CORES)

.PHONY: synth-sic_carrier floorplan-sic_carrier place-sic_carrier check-sic_carrier abstract-sic_carrier cells-sic_carrier ci-place
.PHONY: image-sic_carrier views-sic_carrier cts-sic_carrier route-sic_carrier final-sic_carrier clocks-sic_carrier
.PHONY: synth-crdsa_sic floorplan-crdsa_sic early-sic_carrier early-crdsa_sic

# partition
synth-sic_carrier:
	$(call flow_make,sic_carrier) synth

floorplan-sic_carrier:
	$(call flow_make,sic_carrier) floorplan

place-sic_carrier:
	$(call flow_make,sic_carrier) place

cts-sic_carrier:
	$(call flow_make,sic_carrier) cts

route-sic_carrier:
	$(call flow_make,sic_carrier) route

final-sic_carrier:
	$(call flow_make,sic_carrier) finish

# insertion delay and skew of registers and frame stores at the three corners, on the database of CLOCK_STAGE
CLOCK_STAGE ?= 6_final
clocks-sic_carrier:
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE) \
		CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CORNERS="slow typ fast"

check-sic_carrier:
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

cells-sic_carrier: synth-sic_carrier
	$(PYTHON) flow/scripts/cell_count.py build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/synth_stat.txt sic_carrier

# the picture in the documents, reduced to 64 colours to stay small
image-sic_carrier:
	IMAGE_ODB=build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/3_place.odb IMAGE_PNG=build/sic_carrier/placed.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/scripts/placed_image.tcl
	convert build/sic_carrier/placed.png -colors 64 PNG8:doc/images/sic_carrier_placed.png

# the top reads the partition's abstract from PARTITION_STAGE, one timing view per session so that each
# view keeps its own corner's delays
PARTITION_STAGE ?= 3_place
abstract-sic_carrier:
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
		ABSTRACT_SOURCE=$(PARTITION_STAGE) CORNERS=fast
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typ \
		ABSTRACT_SOURCE=$(PARTITION_STAGE) CORNERS=typ
	$(call flow_make,sic_carrier) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
		ABSTRACT_SOURCE=$(PARTITION_STAGE) CORNERS=slow

# the hand-off views, from the routed partition, and its clock report, by whose insertion delays the top
# balances its tree
views-sic_carrier: final-sic_carrier
	$(MAKE) --no-print-directory abstract-sic_carrier PARTITION_STAGE=6_final
	$(MAKE) --no-print-directory clocks-sic_carrier CLOCK_STAGE=6_final

ci-place: place-sic_carrier
	$(MAKE) --no-print-directory check-sic_carrier

# top
partition_abstract = build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/sic_carrier.lef

$(partition_abstract):
	$(MAKE) --no-print-directory place-sic_carrier abstract-sic_carrier

synth-crdsa_sic:
	$(call flow_make,crdsa_sic) synth

floorplan-crdsa_sic: $(partition_abstract)
	$(call flow_make,crdsa_sic) floorplan

# constraints held to the limits before routing: the placed partition and the synthesized top
early-sic_carrier: place-sic_carrier
	signoff run signoff/sic_carrier.toml --early build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/3_place.odb

early-crdsa_sic: $(partition_abstract) synth-crdsa_sic
	signoff run signoff/crdsa_sic.toml --early build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/1_2_yosys.v
