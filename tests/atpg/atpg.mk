.PHONY: atpg atpg-generate atpg-grade atpg-replay atpg-check atpg-self-check atpg-replay-self-check

atpg_build = build/atpg

# stuck-at patterns of the final netlists of both levels: the random block and the deterministic batches
atpg-generate:
	ATPG_BUILD=$(atpg_build) bash tests/atpg/run_atpg.sh generate

# the flat grade of those patterns, the coverage report against its target, the pattern list with expected
# values and the grader's sample; refuses patterns made from other netlists
atpg-grade:
	ATPG_BUILD=$(atpg_build) bash tests/atpg/run_atpg.sh grade

# the whole list replayed fault-free in the gate-level simulation, in files within its vector limit
atpg-replay:
	bash tests/atpg/replay.sh $(atpg_build)/patterns.txt

# the grader held to the gate-level simulation on its sample of detected and undetected faults
atpg-check:
	bash tests/atpg/replay.sh --faults $(atpg_build)/sample.txt $(atpg_build)/patterns.txt

# the engine on a small netlist with known faults, and the bad inputs that it must refuse
atpg-self-check:
	bash tests/atpg/run_atpg.sh self-check

# the converter, the replay and the grader check on bad inputs, on the final netlists
atpg-replay-self-check:
	bash tests/atpg/replay.sh --self-check

# everything on the netlists just built, each step only after the one before it passed
atpg:
	$(MAKE) --no-print-directory atpg-generate
	$(MAKE) --no-print-directory atpg-grade
	$(MAKE) --no-print-directory atpg-replay
	$(MAKE) --no-print-directory atpg-check
	$(MAKE) --no-print-directory atpg-replay-self-check
