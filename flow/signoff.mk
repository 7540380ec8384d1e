.PHONY: signoff handoff handoff-copy views-crdsa_sic top-views stage-times

handoff_folder = build/handoff
signoff_folder = build/signoff
top_results = build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base
partition_results = build/sic_carrier/results/ihp-sg13g2/sic_carrier/base
partition_clocks = build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/clock_6_final.txt

# The flow rebuilds by file dates, which say nothing about the partition's views. The top's layout is
# discarded, synthesis kept, whenever their content differs from the views that it was built on. The flow
# writes the GDS again on every run with the time in its headers, so its digest leaves the dates out.
top-views:
	@mkdir -p build/crdsa_sic
	@set -o pipefail; gds=$$($(PYTHON) flow/scripts/gds_digest.py $(partition_results)/6_final.gds) || exit 1; \
		{ cat $(partition_results)/sic_carrier.lef $(partition_results)/sic_carrier_*.lib $(partition_clocks) && \
		echo "$${gds%% *}"; } | sha1sum > build/crdsa_sic/partition_views.new
	@if ! cmp -s build/crdsa_sic/partition_views.new build/crdsa_sic/partition_views.sha1; then \
		echo "partition views changed, the top is laid out again"; \
		rm -f $(top_results)/[2-6]_* build/crdsa_sic/logs/ihp-sg13g2/crdsa_sic/base/[2-6]_*; \
		mv build/crdsa_sic/partition_views.new build/crdsa_sic/partition_views.sha1; \
	fi

# timing views of the top, one corner a session, and its abstract obstructed as the L
top_notch = $(shell $(PYTHON) flow/scripts/top_outline.py notch $(partition_results)/sic_carrier.lef \
	$(shell sed -n 's/^export PARTITION_CHANNEL = //p' flow/crdsa_sic/config.mk) $(shell sed -n 's/^export TOP_SPINE = //p' flow/crdsa_sic/config.mk))
views-crdsa_sic:
	$(MAKE) --no-print-directory final-crdsa_sic
	$(call flow_make,crdsa_sic) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
		CORNERS=fast
	$(call flow_make,crdsa_sic) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typ \
		CORNERS=typ
	$(call flow_make,crdsa_sic) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
		CORNERS=slow
	$(PYTHON) flow/scripts/lef_notch.py $(top_results)/crdsa_sic.lef $(top_notch)

# GDS, LEF, Liberty by corner, netlist, SPEF and the flow's SDC of both levels
handoff:
	$(MAKE) --no-print-directory views-sic_carrier
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory views-crdsa_sic
	$(MAKE) --no-print-directory handoff-copy

handoff-copy:
	for level in sic_carrier crdsa_sic; do \
		results=build/$$level/results/ihp-sg13g2/$$level/base; \
		mkdir -p $(handoff_folder)/$$level; \
		cp $$results/6_final.gds $(handoff_folder)/$$level/$$level.gds && \
		cp $$results/$$level.lef $(handoff_folder)/$$level/ && \
		cp $$results/$${level}_slow.lib $$results/$${level}_typ.lib $$results/$${level}_fast.lib $(handoff_folder)/$$level/ && \
		cp $$results/6_final.v $(handoff_folder)/$$level/$$level.v && \
		cp $$results/6_final.spef $(handoff_folder)/$$level/$$level.spef && \
		cp $$results/6_final.sdc $(handoff_folder)/$$level/$$level.sdc || exit 1; \
	done
	ls -l $(handoff_folder)/*

# stage times of the last build of each level
stage-times:
	for level in sic_carrier crdsa_sic; do \
		echo "$$level"; \
		$(PYTHON) flow/scripts/stage_times.py build/$$level/logs/ihp-sg13g2/$$level/base --threads $(FLOW_CORES) || exit 1; \
	done

# Both levels to GDS, the sign-off command on each, then the project's own measurements, each run to its end.
# The partition's sign-off runs beside the top's build, and the measurements beside the top's sign-off, whose
# DRC takes the longest; the top's sign-off waits for the partition's, whose DRC and LVS it reads. The whole
# block's scan-shift power comes last, since it reads the workload power from the top's sign-off report. The
# measurements print lines such as "0 checks failed", so a failed target is marked by a line of its own. The
# stuck-at patterns are generated, graded, replayed and held to the gate-level simulation on the netlists just
# built, after the release sets' replay.
PARTITION_SIGNOFF_CORES ?= 6
signoff:
	$(MAKE) --no-print-directory views-sic_carrier
	mkdir -p $(signoff_folder)
	status=0; \
	signoff run signoff/sic_carrier.toml --record --out $(signoff_folder)/sic_carrier -j $(PARTITION_SIGNOFF_CORES) \
		> $(signoff_folder)/sic_carrier.log 2>&1 & partition_job=$$!; \
	{ $(MAKE) --no-print-directory top-views && $(MAKE) --no-print-directory views-crdsa_sic && \
		$(MAKE) --no-print-directory handoff-copy; } || status=1; \
	wait $$partition_job || status=1; \
	cat $(signoff_folder)/sic_carrier.log; \
	test $$status -eq 0 || exit 1; \
	for target in scan-sic_carrier scan-crdsa_sic clocks-sic_carrier measure check-views patterns atpg stage-times; do \
		$(MAKE) --no-print-directory $$target || echo "make target failed: $$target"; \
	done > $(signoff_folder)/measure.log 2>&1 & measure_job=$$!; \
	signoff run signoff/crdsa_sic.toml --record --out $(signoff_folder)/crdsa_sic -j $(SIGNOFF_CORES) || status=1; \
	wait $$measure_job; \
	{ $(MAKE) --no-print-directory measure-scan_power_block || echo "make target failed: measure-scan_power_block"; } \
		>> $(signoff_folder)/measure.log 2>&1; \
	cat $(signoff_folder)/measure.log; \
	grep -q "^make target failed: " $(signoff_folder)/measure.log && status=1; \
	exit $$status
