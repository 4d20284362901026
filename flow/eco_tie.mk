# release 1.1: the tie rule of the peak search as a functional ECO on the routed layout of release 1.0
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/tie_rule.patch
ECO_BASE_SHA = eco/base.sha256
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(wildcard tb/*.sv))
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH_DIR = $(ECO_DIR)/$(TOP)
ECO_CONFIG = signoff/mahaleb_ccd_eco.toml
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# the block's own targets on the ECO's files; the base database is never remade from here
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" \
	HANDOFF_DIR=$(ECO_DIR)/handoff ABSTRACT_DIR=$(ECO_DIR)/abstract ABSTRACT_CASES=$(ECO_DIR)/abstract_cases \
	EQUIV_DIR=$(ECO_DIR)/equiv DFT_DIR=$(ECO_DIR)/dft CI_DIR=$(ECO_DIR)/ci SIGNOFF_CONFIG=$(ECO_CONFIG) \
	ECO_INNER=1 -o $(ECO_FLOW)/eco.odb

# the rules below are left out of those runs, where the block's directories name the ECO's
ifndef ECO_INNER

.PHONY: eco_picture eco_sources eco_base eco_synth eco_patch eco_tie eco_checks eco_layout_checks eco_equiv eco_cases ci_eco_function ci_eco_flow signoff_eco

# sources of release 1.1, a copy of the RTL and testbench with the patch applied
eco_sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv) $(ECO_PATCH) FORCE
	$(call hash_inputs)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_RTL_FILES) $(ECO_TB_FILES): $(ECO_SRC)/applied ;

# the rebuilt release 1.0 layout must be the released one, byte for byte
eco_base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.gds $(ECO_BASE_SHA)
	@mkdir -p $(dir $@)
	sha256sum -c $(ECO_BASE_SHA)
	cp $(ECO_BASE_SHA) $@

# synthesis of the release 1.1 RTL, for the equivalence of the ECO netlist
eco_synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth

# the patch: the cone in the routed netlist, the new logic synthesized alone, and its cells as Tcl
eco_patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/find.sha256: $(ECO_DIR)/base.ok $(SYNTH_DIR)/final.v flow/eco_cone.py $(KIT)/lib_ss.list FORCE
	$(call hash_inputs)

$(ECO_PATCH_DIR)/ports.tsv: $(ECO_PATCH_DIR)/find.sha256
	python3 flow/eco_cone.py find --netlist $(SYNTH_DIR)/final.v --libs $(KIT)/lib_ss.list \
		--map $@ --patch $(ECO_PATCH_DIR)/ccd_peak_tie_patch.sv

$(ECO_PATCH_DIR)/synth.sha256: $(ECO_PATCH_DIR)/ports.tsv tools/synth_patch.tcl eco/tie_patch.sdc FORCE
	$(call hash_inputs)

$(ECO_PATCH_DIR)/patch.v: $(ECO_PATCH_DIR)/synth.sha256
	$(call synth_patch_run,$(ECO_PATCH_DIR),ccd_peak_tie_patch,$(ECO_PATCH_DIR)/ccd_peak_tie_patch.sv,eco/tie_patch.sdc)

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_DIR)/patch.v
	python3 flow/eco_cone.py check --netlist $(SYNTH_DIR)/final.v --libs $(KIT)/lib_ss.list \
		--map $(ECO_PATCH_DIR)/ports.tsv --patch-netlist $<
	python3 flow/eco_cone.py script --netlist $(SYNTH_DIR)/final.v --libs $(KIT)/lib_ss.list \
		--map $(ECO_PATCH_DIR)/ports.tsv --patch-netlist $< --tcl $@

# placement of the patch cells with every other cell locked
$(ECO_LAYOUT)/place.sha256: $(ECO_DIR)/base.ok $(FLOW_DIR)/eco.odb $(ECO_PATCH_DIR)/patch.tcl flow/eco_tie_place.tcl flow/common.tcl FORCE
	$(call hash_inputs)

$(ECO_LAYOUT)/placed.def: export RESULTS = $(ECO_LAYOUT)
$(ECO_LAYOUT)/placed.def: export ECO_WORK = $(ECO_LAYOUT)
$(ECO_LAYOUT)/placed.def: export BASE_ODB = $(FLOW_DIR)/eco.odb
$(ECO_LAYOUT)/placed.def: export PATCH_TCL = $(ECO_PATCH_DIR)/patch.tcl
$(ECO_LAYOUT)/placed.def: export CHANGED_NETS = $(ECO_LAYOUT)/changed_nets.txt
$(ECO_LAYOUT)/placed.def: $(ECO_LAYOUT)/place.sha256
	$(call pnr_run,flow/eco_tie_place.tcl,$(ECO_LAYOUT)/place.log)

# routing of the changed nets alone, every other net held as special wiring, and the splice
$(ECO_LAYOUT)/route.sha256: $(ECO_LAYOUT)/placed.def flow/eco_def.py flow/eco_tie_route.tcl flow/common.tcl FORCE
	$(call hash_inputs)

$(ECO_LAYOUT)/scratch_routed.def: export RESULTS = $(ECO_LAYOUT)
$(ECO_LAYOUT)/scratch_routed.def: export ECO_WORK = $(ECO_LAYOUT)
$(ECO_LAYOUT)/scratch_routed.def: export SCRATCH_DEF = $(ECO_LAYOUT)/scratch.def
$(ECO_LAYOUT)/scratch_routed.def: $(ECO_LAYOUT)/route.sha256
	python3 flow/eco_def.py hold --input $(ECO_LAYOUT)/placed.def --changed $(ECO_LAYOUT)/changed_nets.txt \
		--rerouted $(ECO_LAYOUT)/rerouted_nets.txt --lef-list $(KIT)/lef.list --tech-lef $(TECH_LEF) \
		--output $(ECO_LAYOUT)/scratch.def
	$(call pnr_run,flow/eco_tie_route.tcl,$(ECO_LAYOUT)/route.log)

$(ECO_SYNTH_DIR)/final.def: $(ECO_LAYOUT)/scratch_routed.def
	@mkdir -p $(dir $@)
	python3 flow/eco_def.py splice --input $(ECO_LAYOUT)/placed.def --rerouted $(ECO_LAYOUT)/rerouted_nets.txt \
		--routed $< --output $@

# the spliced layout's database, netlist and figures
$(ECO_FLOW)/final.sha256: $(ECO_SYNTH_DIR)/final.def flow/eco_tie_final.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs)

$(ECO_FLOW)/eco.odb: export RESULTS = $(ECO_FLOW)
$(ECO_FLOW)/eco.odb: export SDC = $(FUNC_SDC)
$(ECO_FLOW)/eco.odb: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(ECO_FLOW)/eco.odb: export ECO_DEF = $(ECO_SYNTH_DIR)/final.def
$(ECO_FLOW)/eco.odb: export FINAL_NETLIST = $(ECO_SYNTH_DIR)/final.v
$(ECO_FLOW)/eco.odb: export ROUTE_DRC = $(ECO_LAYOUT)/route_drc.rpt
$(ECO_FLOW)/eco.odb: export PATCH_CELLS = eco_tie_c*
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/final.sha256
	@mkdir -p $(ECO_FLOW)
	cp $(FLOW_DIR)/scan_chains.tsv $(ECO_FLOW)/scan_chains.tsv
	$(call pnr_run,flow/eco_tie_final.tcl,$(ECO_FLOW)/final.log)

# the ECO layout to GDS
eco_tie: $(ECO_FLOW)/eco.odb
	$(ECO_MAKE) final

# the ECO's cells and rerouted nets over the base layout
eco_picture: doc/eco.png

doc/eco.png: $(ECO_SYNTH_DIR)/final.def flow/layout_pictures.py
	$(LAYOUT_PICTURE) -rd picture=eco -rd def_file=$< -rd cells_report=$(ECO_LAYOUT)/cells.rpt \
		-rd rerouted=$(ECO_LAYOUT)/rerouted_nets.txt -rd out_file=$@ > $(ECO_FLOW)/picture_eco.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/picture_eco.log; exit 1; }

# checks of every landing on the ECO's configuration
ci_eco_function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(ECO_DIR)/ci/function

ci_eco_flow: eco_tie eco_synth
	$(ECO_MAKE) check_routed clock_report path_report
	python3 scripts/check_flow.py $(ECO_FLOW)/eco.figures

eco_equiv: eco_tie eco_synth
	$(ECO_MAKE) equiv

# bad inputs: a patch with one gate inverted fails the patch check, and the release 1.0 netlist is refused
# against the release 1.1 RTL
ECO_CASES = $(ECO_DIR)/cases

eco_cases: $(ECO_PATCH_DIR)/patch.tcl eco_synth
	@mkdir -p $(ECO_CASES)
	python3 tests/cases/equiv_inverted_gate.py $(ECO_PATCH_DIR)/patch.v $(ECO_CASES)/patch_inverted.v
	@if python3 flow/eco_cone.py check --netlist $(SYNTH_DIR)/final.v --libs $(KIT)/lib_ss.list \
		--map $(ECO_PATCH_DIR)/ports.tsv --patch-netlist $(ECO_CASES)/patch_inverted.v > $(ECO_CASES)/patch_inverted.log 2>&1; \
		then cat $(ECO_CASES)/patch_inverted.log; echo "patch_inverted: a bad patch passed"; exit 1; fi
	@cat $(ECO_CASES)/patch_inverted.log
	@echo "patch_inverted: failed as it must"
	bash tests/cases/equiv_release_1_0.sh $(ECO_CASES)/equiv_release_1_0.log \
		$(ECO_MAKE) equiv EQUIV_DIR=$(ECO_CASES)/equiv_release_1_0 EQUIV_NETLIST=$(SYNTH_DIR)/final.v

# the project's checks on the ECO layout, outside CI
eco_layout_checks: eco_tie eco_synth
	$(ECO_MAKE) check_routed clock_report path_report scan_test xprop_test assert_test equiv
	python3 scripts/check_flow.py $(ECO_FLOW)/eco.figures
	$(ECO_MAKE) handoff

eco_checks: eco_layout_checks eco_cases

signoff_eco: eco_tie eco_synth
	signoff run $(ECO_CONFIG) -j $(CI_JOBS)

endif
