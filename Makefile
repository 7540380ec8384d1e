SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all test test-function test-flow model-test cases-check table-check signoff-function reset-x reset-data

all: handoff

-include flow/flow.mk
-include tests/scan/scan.mk
-include flow/top.mk
-include flow/measure.mk
-include flow/signoff.mk
-include flow/views.mk
-include tests/patterns/patterns.mk
-include tests/atpg/atpg.mk

# function: model, vectors, bench, coverage and mutants
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --check

table-check:
	$(PYTHON) rtl/sine_table.py --check

signoff-function:
	signoff run signoff/crdsa_sic.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

reset-x:
	bash tests/reset_x/run.sh

reset-data:
	bash tests/reset_data/run.sh

test-function:
	$(MAKE) --no-print-directory model-test cases-check table-check reset-x reset-data atpg-self-check
	$(MAKE) --no-print-directory signoff-function

# flow: partition through placement with its checks, constraints of both levels before routing
test-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory early-sic_carrier
	$(MAKE) --no-print-directory early-crdsa_sic

# both halves run side by side, the simulations on TEST_SIGNOFF_CORES and the flow on FLOW_CORES; the flow's own
# makefile is not safe under a parallel make, so the halves are two shell jobs and not make jobs. The flow half
# ends within minutes and the simulations set the suite's time, so they take twelve of the machine's 15 cores
TEST_SIGNOFF_CORES ?= 12
test:
	$(MAKE) --no-print-directory test-function SIGNOFF_CORES=$(TEST_SIGNOFF_CORES) & function_job=$$!; \
	$(MAKE) --no-print-directory test-flow; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	echo "test-function exit $$function_status, test-flow exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0
