.PHONY: patterns patterns-self-check chain-order

pattern_top_order = build/crdsa_sic/reports/ihp-sg13g2/crdsa_sic/base/scan_chains.txt
pattern_top_netlist = build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/6_final.v

# pattern files of the final netlists, with expected values from their simulation, replayed
patterns:
	bash tests/patterns/run_patterns.sh

# one expected bit of the chain test inverted, which the replay must report
patterns-self-check:
	bash tests/patterns/run_patterns.sh --self-check

# the flow's chain order of the current top, kept in doc/ for the hand-off
chain-order:
	test -s $(pattern_top_order)
	{ echo "# written by flow/scripts/top_scan_stitch.tcl to reports/ihp-sg13g2/crdsa_sic/base/scan_chains.txt," \
		"copied by make chain-order; top netlist sha1 $$(sha1sum < $(pattern_top_netlist) | cut -c1-12)"; \
		cat $(pattern_top_order); } > doc/scan_chains.txt
