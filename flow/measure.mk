MEASURE_THREADS ?= 2
MEASURE_LEVEL ?= sic_carrier
MEASURE_MODES ?= func shift capture mbist
MEASURE_CORNERS ?= slow fast

measure_build = build/measure
measure_flat = $(measure_build)/flat
measure_partition = build/sic_carrier/results/ihp-sg13g2/sic_carrier/base
measure_top = build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base
measure_openroad = openroad -exit -no_init -threads $(MEASURE_THREADS)
measure_halo = $(shell sed -n 's/^export MACRO_PLACE_HALO = //p' flow/sic_carrier/config.mk)
measure_taps = $(shell python3 -c 'import sys, tomllib; \
	print(" ".join(f"{layer} {x} {y}" for layer, x, y in tomllib.load(open("signoff/crdsa_sic.toml", "rb"))["power"]["sources"][sys.argv[1]]))' $(1))
measure_load_saif = $(measure_build)/workload/workload.saif
measure_load_scope = workload_activity/bench/dut/u_part0
measure_shift_saif = $(measure_build)/shift.saif
measure_clock_ports = $(shell python3 -c 'import json, sys; \
	print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))

.PHONY: measure measure-hold_buffers measure-utilization measure-flat_timing measure-flat_timing-sic_carrier
.PHONY: measure-flat_views-sic_carrier measure-flat_views-crdsa_sic
.PHONY: measure-scan_power measure-scan_power_block measure-ir_flat measure-workload_activity measure-shift_activity
.PHONY: measure-antenna

# every measurement, each run to its end so that one miss does not hide the others
measure:
	status=0; \
	for target in measure-utilization measure-flat_timing measure-scan_power measure-ir_flat measure-antenna; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for level in sic_carrier crdsa_sic; do \
		$(MAKE) --no-print-directory measure-hold_buffers MEASURE_LEVEL=$$level || status=1; \
	done; \
	exit $$status

measure-hold_buffers:
	MEASURE_ODB=build/$(MEASURE_LEVEL)/results/ihp-sg13g2/$(MEASURE_LEVEL)/base/6_final.odb \
		$(measure_openroad) flow/scripts/measure_hold_buffers.tcl

measure-utilization:
	MEASURE_ODB=$(measure_partition)/6_final.odb MEASURE_HALO="$(measure_halo)" \
		$(measure_openroad) flow/scripts/measure_utilization.tcl

# flat timing across the hierarchy, a session for each mode and corner
measure-flat_timing: measure-flat_views-sic_carrier measure-flat_views-crdsa_sic
	status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
		MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_PLATFORM_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib MEASURE_TOP=crdsa_sic MEASURE_CLOCK_PORTS="$(call measure_clock_ports,design.json)" \
		MEASURE_TOP_NETLIST=$(measure_flat)/crdsa_sic.v MEASURE_TOP_SPEF=$(measure_flat)/crdsa_sic_$$corner.spef \
		MEASURE_PARTITION_NETLIST=$(measure_flat)/sic_carrier.v MEASURE_PARTITION_SPEF=$(measure_flat)/sic_carrier_$$corner.spef \
		MEASURE_SDC=constraints/crdsa_sic.sdc sta -exit -no_init -threads $(MEASURE_THREADS) \
		flow/scripts/measure_flat_timing.tcl > $(measure_build)/flat_timing_$${mode}_$${corner}.log 2>&1 || status=1; \
		grep -E "^(MEASURE|error)" $(measure_build)/flat_timing_$${mode}_$${corner}.log || status=1; \
	done; done; \
	exit $$status

# the same on the partition alone, with its own constraints
measure-flat_timing-sic_carrier: measure-flat_views-sic_carrier
	status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
		MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_PLATFORM_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib MEASURE_CLOCK_PORTS="$(call measure_clock_ports,designs/sic_carrier.json)" \
		MEASURE_PARTITION_NETLIST=$(measure_flat)/sic_carrier.v MEASURE_PARTITION_SPEF=$(measure_flat)/sic_carrier_$$corner.spef \
		MEASURE_SDC=constraints/sic_carrier.sdc sta -exit -no_init -threads $(MEASURE_THREADS) \
		flow/scripts/measure_flat_timing.tcl > $(measure_build)/flat_timing_sic_carrier_$${mode}_$${corner}.log 2>&1 || status=1; \
		grep -E "^(MEASURE|error)" $(measure_build)/flat_timing_sic_carrier_$${mode}_$${corner}.log || status=1; \
	done; done; \
	exit $$status

# each level's netlist with its antenna diodes, from its routed database, and sign-off's own extraction of
# that database, a SPEF for each corner (sign-off's parasitics check alone, in a folder of its own). Sign-off
# writes its SPEF with the divider |, which the timer here does not resolve in escaped flat names (every net
# of the partition unfound); no | stands in the file's names, so a copy that declares / is the same SPEF.
measure-flat_views-sic_carrier measure-flat_views-crdsa_sic:
	mkdir -p $(measure_flat)
	level=$(patsubst measure-flat_views-%,%,$@); \
	FLAT_ODB=build/$$level/results/ihp-sg13g2/$$level/base/6_final.odb FLAT_OUT=$(measure_flat) FLAT_LEVEL=$$level \
		$(measure_openroad) flow/scripts/flat_timing_views.tcl > $(measure_flat)/$$level.log 2>&1 || \
		{ tail -20 $(measure_flat)/$$level.log; exit 1; }; \
	grep "^flat_timing_views.tcl:" $(measure_flat)/$$level.log && \
	signoff run signoff/$$level.toml --only parasitics --out $(measure_flat)/$$level -j $(MEASURE_THREADS) \
		> $(measure_flat)/$$level.signoff.log 2>&1; \
	tail -3 $(measure_flat)/$$level.signoff.log; \
	grep -q "^PASS  parasitics" $(measure_flat)/$$level.signoff.log || { echo "no extraction of $$level"; exit 1; }; \
	for corner in $(MEASURE_CORNERS); do \
		spef=$(measure_flat)/$$level/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
		test -s $$spef || { echo "no $$spef"; exit 1; }; \
		sed '1,20s/^\*DIVIDER |$$/*DIVIDER \//' $$spef > $(measure_flat)/$${level}_$$corner.spef; \
		grep -q "^\*DIVIDER /$$" $(measure_flat)/$${level}_$$corner.spef || { echo "no divider in $$spef"; exit 1; }; \
		! grep -q "|" $(measure_flat)/$${level}_$$corner.spef || { echo "a name in $$spef holds |"; exit 1; }; \
	done

$(measure_build):
	mkdir -p $@

measure-flat_timing measure-flat_timing-sic_carrier: | $(measure_build)

# activity of the partition under the workload and in scan shift, on its final netlist
measure-workload_activity $(measure_load_saif): $(measure_partition)/6_final.v
	MEASURE_THREADS=$(MEASURE_THREADS) bash flow/scripts/measure_workload_activity.sh $<

measure-shift_activity $(measure_shift_saif): $(measure_partition)/6_final.odb
	SCAN_ACTIVITY=1 bash tests/scan/run_shift.sh sic_carrier $<
	mkdir -p $(measure_build)
	python3 flow/scripts/measure_saif_window.py build/scan/sic_carrier/shift.saif $(measure_shift_saif) --top scan_shift_tb

measure-scan_power: $(measure_load_saif) $(measure_shift_saif)
	set -o pipefail; python3 flow/scripts/measure_scan_power.py --odb $(measure_partition)/6_final.odb \
		--spef $(measure_partition)/6_final.spef --sdc constraints/sic_carrier.sdc \
		--shift-saif $(measure_shift_saif) --shift-scope scan_shift_tb/dut \
		--load-saif $(measure_load_saif) --load-scope $(measure_load_scope) \
		--build $(measure_build)/power --threads $(MEASURE_THREADS) | tee $(measure_build)/scan_power.log

# the whole block in scan shift (the top's cells from the top's own shift simulation, each partition instance
# at the partition's figure above) against the whole block's workload power from the top's sign-off report
measure_block_shift_saif = $(measure_build)/block_shift.saif
measure_block_report ?= build/signoff/crdsa_sic/report.json
$(measure_block_shift_saif): $(measure_top)/6_final.odb
	SCAN_ACTIVITY=1 bash tests/scan/run_shift.sh crdsa_sic $<
	mkdir -p $(measure_build)
	python3 flow/scripts/measure_saif_window.py build/scan/crdsa_sic/shift.saif $@ --top scan_shift_tb

measure-scan_power_block: $(measure_block_shift_saif)
	test -s $(measure_build)/scan_power.log || $(MAKE) --no-print-directory measure-scan_power
	python3 flow/scripts/measure_scan_power.py --odb $(measure_top)/6_final.odb \
		--spef $(measure_top)/6_final.spef --sdc constraints/crdsa_sic.sdc \
		--shift-saif $(measure_block_shift_saif) --shift-scope scan_shift_tb/dut \
		--block $(measure_block_report) --partition-shift $(measure_build)/scan_power.log \
		--build $(measure_build)/power_block --threads $(MEASURE_THREADS)

# the grids and loads of the partition and of the top, each also analysed alone by OpenROAD, then one solution of both
measure-ir_flat: $(measure_load_saif)
	mkdir -p $(measure_build)/ir
	MEASURE_LEVEL=sic_carrier MEASURE_ODB=$(measure_partition)/6_final.odb MEASURE_SPEF=$(measure_partition)/6_final.spef \
		MEASURE_SDC=constraints/sic_carrier.sdc MEASURE_SAIF=$(measure_load_saif) MEASURE_SAIF_SCOPE=$(measure_load_scope) \
		MEASURE_RESULT=$(measure_build)/ir/sic_carrier.txt $(measure_openroad) flow/scripts/ir_flat_export.tcl
	MEASURE_LEVEL=crdsa_sic MEASURE_ODB=$(measure_top)/6_final.odb MEASURE_SPEF=$(measure_top)/6_final.spef \
		MEASURE_SDC=constraints/crdsa_sic.sdc MEASURE_RESULT=$(measure_build)/ir/crdsa_sic.txt \
		MEASURE_PARTITION_RESULT=$(measure_build)/ir/sic_carrier.txt \
		MEASURE_TAPS_VDD="$(call measure_taps,VDD)" MEASURE_TAPS_VSS="$(call measure_taps,VSS)" \
		$(measure_openroad) flow/scripts/ir_flat_export.tcl
	MEASURE_THREADS=$(MEASURE_THREADS) python3 flow/scripts/ir_flat.py \
		--partition $(measure_build)/ir/sic_carrier.txt --top $(measure_build)/ir/crdsa_sic.txt

# The kit's antenna deck on the top's GDS, partitions included, read strictly: a diode or driver protects a gate
# at a metal only when the metals made up to it join them, where the kit's deck counts one that only a higher
# metal joins. Sign-off's antenna check has no gate areas for the partition's pins, so this stands in for the
# nets across its edge. Ratios above the kit's 200 are listed, and one above 220 (the margin that the sign-off
# command's notes on closing give this reading) fails the measurement.
antenna_deck = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
measure-antenna:
	mkdir -p $(measure_build)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(antenna_deck)'|" $(antenna_deck)/antenna.drc > $(measure_build)/antenna/strict.drc
	test $$(diff $(antenna_deck)/antenna.drc $(measure_build)/antenna/strict.drc | grep -c '^>') -eq 4 || \
		{ echo "the kit's antenna deck changed, its stricter copy is not the one described"; exit 1; }
	rm -f $(measure_build)/antenna/crdsa_sic.lyrdb
	klayout -b -r $(CURDIR)/$(measure_build)/antenna/strict.drc -rd input=$(CURDIR)/$(measure_top)/6_final.gds \
		-rd topcell=crdsa_sic -rd report=$(CURDIR)/$(measure_build)/antenna/crdsa_sic.lyrdb \
		> $(measure_build)/antenna/crdsa_sic.log 2>&1
	python3 flow/scripts/measure_antenna.py $(measure_build)/antenna/crdsa_sic.lyrdb $(measure_build)/antenna/crdsa_sic.log
