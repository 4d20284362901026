# not included by the Makefile: the layout of main has no metal-only change. Up to commit 9ceb1e1 this
# file ran the two checks below in CI (make eco_cases); release 1.3.1's flow at commit 83b9ecd runs them
# with the rest of its metal-only ECO (make eco_spares).
# metal-only ECO tools: the cone finder and spare placer (flow/eco_cone.py), the rewiring on spares
# (flow/eco_spares.tcl), held-net routing and the wiring splice (flow/eco_def.py, flow/eco_route.tcl), and the
# two checks of a metal-only change: only the listed nets rerouted (scripts/check_rerouted.py), and only
# metal and vias below M8 changed in the GDS (scripts/compare_gds_layers.py). The checks are held here to
# the block's own layout, once as it is and once with a bad input that each must refuse.
ECO_CASES = $(BUILD)/eco_cases
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: eco_cases

eco_cases: $(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.gds
	@rm -rf $(ECO_CASES)
	@mkdir -p $(ECO_CASES)
	@# one wire of one net lengthened: passes with that net listed, fails with no net listed
	: > $(ECO_CASES)/none.txt
	python3 tests/cases/reroute_extra_net.py $(SYNTH_DIR)/final.def $(ECO_CASES)/extra_net.def \
		$(ECO_CASES)/none.txt > $(ECO_CASES)/listed.txt
	python3 scripts/check_rerouted.py --base $(SYNTH_DIR)/final.def --eco $(ECO_CASES)/extra_net.def \
		--changed $(ECO_CASES)/listed.txt > $(ECO_CASES)/listed.log 2>&1 || { cat $(ECO_CASES)/listed.log; exit 1; }
	@tail -n 1 $(ECO_CASES)/listed.log
	@if python3 scripts/check_rerouted.py --base $(SYNTH_DIR)/final.def --eco $(ECO_CASES)/extra_net.def \
		--changed $(ECO_CASES)/none.txt > $(ECO_CASES)/extra_net.log 2>&1; \
		then cat $(ECO_CASES)/extra_net.log; echo "reroute_extra_net: an unlisted net passed"; exit 1; fi
	@grep 'check_rerouted: FAIL' $(ECO_CASES)/extra_net.log
	@# the GDS against itself passes; a shape added on poly or M8 fails
	python3 scripts/compare_gds_layers.py --base $(SYNTH_DIR)/final.gds --eco $(SYNTH_DIR)/final.gds \
		--top $(TOP) --allowed M1-M7,V0-V6 --threads $(THREADS) > $(ECO_CASES)/same.log 2>&1 || { cat $(ECO_CASES)/same.log; exit 1; }
	@tail -n 1 $(ECO_CASES)/same.log
	for change in poly m8; do \
		python3 tests/cases/gds_base_layer_changed.py $(SYNTH_DIR)/final.gds $(ECO_CASES)/$$change.gds $(TOP) $$change || exit 1; \
		if python3 scripts/compare_gds_layers.py --base $(SYNTH_DIR)/final.gds --eco $(ECO_CASES)/$$change.gds \
			--top $(TOP) --allowed M1-M7,V0-V6 --threads $(THREADS) > $(ECO_CASES)/$$change.log 2>&1; \
			then echo "gds_base_layer_changed $$change: passed"; exit 1; fi; \
		grep 'compare_gds_layers: FAIL' $(ECO_CASES)/$$change.log || exit 1; \
	done
