.PHONY: check-views pin-map

# The hand-off views of both levels, held to the pin plan and the port budgets. VIEWS_TOP and VIEWS_PARTITION
# may name other folders that hold a level's LEF and its Liberty at every corner, such as build/handoff.
VIEWS_PARTITION ?= build/sic_carrier/results/ihp-sg13g2/sic_carrier/base
VIEWS_TOP ?= build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base
PARTITION_CLOCK_REPORT ?= build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/clock_6_final.txt

check-views:
	status=0; \
	$(PYTHON) flow/scripts/check_views.py sic_carrier $(VIEWS_PARTITION) --clock-report $(PARTITION_CLOCK_REPORT) || status=1; \
	$(PYTHON) flow/scripts/check_views.py crdsa_sic $(VIEWS_TOP) --partition-lef $(VIEWS_PARTITION)/sic_carrier.lef || status=1; \
	exit $$status

# the pin map and supply taps of the integration notes, from the top's abstract; top_notch is set beside the
# views target
pin-map:
	$(PYTHON) flow/scripts/pin_map.py pins $(VIEWS_TOP)/crdsa_sic.lef $(wordlist 1,2,$(top_notch)) > doc/pin_map.inc.new
	$(PYTHON) flow/scripts/pin_map.py taps $(VIEWS_TOP)/crdsa_sic.lef > doc/supply_taps.inc.new
	mv doc/pin_map.inc.new doc/pin_map.inc
	mv doc/supply_taps.inc.new doc/supply_taps.inc
