.PHONY: check-views

# The hand-off views of both levels, held to the pin plan and the port budgets. VIEWS_TOP and VIEWS_PARTITION
# may name other folders that hold a level's LEF and its Liberty at every corner, such as build/handoff.
VIEWS_PARTITION ?= build/sic_carrier/results/ihp-sg13g2/sic_carrier/base
VIEWS_TOP ?= build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base

check-views:
	status=0; \
	$(PYTHON) flow/scripts/check_views.py sic_carrier $(VIEWS_PARTITION) || status=1; \
	$(PYTHON) flow/scripts/check_views.py crdsa_sic $(VIEWS_TOP) --partition-lef $(VIEWS_PARTITION)/sic_carrier.lef || status=1; \
	exit $$status
