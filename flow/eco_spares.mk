# release 1.3.1: the knot fallback count as a metal-only ECO on the spare cells of the routed release 1.3 layout
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/fallback_count.patch
ECO_PATCH_SDC = eco/fallback_count.sdc
ECO_BASE_SHA = eco/base.sha256
ECO_SCOPE = u_sequencer u_apb
ECO_LATE = u_sequencer.fallback_next*
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONE = $(ECO_DIR)/cone
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH_DIR = $(ECO_DIR)/$(TOP)
ECO_CONFIG = signoff/mahaleb_ccd_eco.toml
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
STAND_INS = flow/spare_stand_ins.tsv

# the block's own targets on the ECO's files; the base database is never remade from here
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(ECO_LAYOUT)/func.sdc \
	HANDOFF_DIR=$(ECO_DIR)/handoff ABSTRACT_DIR=$(ECO_DIR)/abstract ABSTRACT_CASES=$(ECO_DIR)/abstract_cases \
	EQUIV_DIR=$(ECO_DIR)/equiv DFT_DIR=$(ECO_DIR)/dft CI_DIR=$(ECO_DIR)/ci SIGNOFF_CONFIG=$(ECO_CONFIG) \
	SCAN_CHAINS=$(ECO_FLOW)/scan_chains.tsv ABSTRACT_OPEN_ROW=eco-handoff-models ECO_INNER=1 -o $(ECO_FLOW)/eco.odb

# the rules below are left out of those runs, where the block's directories name the ECO's
ifndef ECO_INNER

.PHONY: eco_sources eco_base eco_synth eco_patch eco_spares eco_checks eco_layout_checks eco_cases eco_equiv eco_saturation \
	eco_picture ci_eco_function ci_eco_flow signoff_eco

# sources of release 1.3.1, a copy of the RTL, testbench and documents with the patch applied
eco_sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv) doc/specification.rst doc/interface.rst $(ECO_PATCH) FORCE
	$(call hash_inputs)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/doc
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb $(ECO_SRC)/
	cp doc/specification.rst doc/interface.rst $(ECO_SRC)/doc/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# the rebuilt release 1.3 layout must be the released one, byte for byte
eco_base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.gds $(ECO_BASE_SHA)
	@mkdir -p $(dir $@)
	sha256sum -c $(ECO_BASE_SHA)
	cp $(ECO_BASE_SHA) $@

# synthesis of the release 1.3.1 RTL, for the cone and the equivalence of the ECO netlist
eco_synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SRC)/applied
	$(ECO_MAKE) FUNC_SDC=$(FUNC_SDC) synth

# the patch: the changed cone found in the synthesized release 1.3.1 netlist against the routed netlist,
# synthesized alone onto the spares' masters, and put on spares
eco_patch: $(ECO_CONE)/patch.tcl

$(ECO_CONE)/find.sha256: $(ECO_DIR)/base.ok $(SYNTH_DIR)/final.v $(ECO_SYNTH_DIR)/synth.v flow/eco_cone.py $(KIT)/lib_ss.list FORCE
	$(call hash_inputs,$(ECO_SCOPE))

$(ECO_CONE)/ports.tsv: $(ECO_CONE)/find.sha256
	python3 flow/eco_cone.py --base $(SYNTH_DIR)/final.v --base-registers $(SYNTH_DIR)/registers.tsv \
		--patched $(ECO_SYNTH_DIR)/synth.v --patched-registers $(ECO_SYNTH_DIR)/registers.tsv --libs $(KIT)/lib_ss.list \
		--scope $(ECO_SCOPE) --rtl $(ECO_CONE)/eco_patch.sv --map $@ --taps $(ECO_CONE)/taps.tsv

$(ECO_CONE)/taps.tsv: $(ECO_CONE)/ports.tsv ;

$(ECO_CONE)/cells.txt: flow/common.tcl
	@mkdir -p $(dir $@)
	sed -n '/^set spare_mix {/,/^}/p' flow/common.tcl | awk 'NF == 3 && $$2 !~ /^SDF/ && $$1 !~ /^(and2|or2|buf2|buf4|inv4)$$/ {print $$2}' > $@
	echo DFFHQNx1_ASAP7_75t_R >> $@
	echo BUFx2_ASAP7_75t_L >> $@

# the arrival of each base net into the patch in the routed layout, and the patch's constraints from them
$(ECO_CONE)/arrivals.sha256: $(ECO_CONE)/taps.tsv $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef flow/eco_arrivals.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs)

$(ECO_CONE)/arrivals.tsv: export BASE_ODB = $(FLOW_DIR)/eco.odb
$(ECO_CONE)/arrivals.tsv: export BASE_SPEF = $(FLOW_DIR)/eco.spef
$(ECO_CONE)/arrivals.tsv: export SDC = $(FUNC_SDC)
$(ECO_CONE)/arrivals.tsv: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(ECO_CONE)/arrivals.tsv: export TAPS = $(ECO_CONE)/taps.tsv
$(ECO_CONE)/arrivals.tsv: export ARRIVALS = $(ECO_CONE)/arrivals.tsv
$(ECO_CONE)/arrivals.tsv: export RESULTS = $(ECO_CONE)
$(ECO_CONE)/arrivals.tsv: $(ECO_CONE)/arrivals.sha256
	$(call pnr_run,flow/eco_arrivals.tcl,$(ECO_CONE)/arrivals.log)

$(ECO_CONE)/patch_synthesis.sdc: $(ECO_CONE)/arrivals.tsv eco/patch_synthesis.sdc $(FUNC_SDC) flow/eco_cone.py
	python3 flow/eco_cone.py delays --arrivals $< --sdc-in eco/patch_synthesis.sdc --base-sdc $(FUNC_SDC) --out $@

$(ECO_CONE)/synth.sha256: $(ECO_CONE)/ports.tsv $(ECO_CONE)/cells.txt tools/synth_patch.tcl $(ECO_CONE)/patch_synthesis.sdc FORCE
	$(call hash_inputs)

$(ECO_CONE)/patch.v: $(ECO_CONE)/synth.sha256
	PATCH_CELLS=$(ECO_CONE)/cells.txt $(call synth_patch_run,$(ECO_CONE),eco_patch,$(ECO_CONE)/eco_patch.sv,$(ECO_CONE)/patch_synthesis.sdc)

# options of the spare placer beyond its defaults, which count among its inputs
ECO_PLACE_OPTIONS =

$(ECO_CONE)/place.sha256: $(ECO_CONE)/patch.v $(ECO_CONE)/taps.tsv $(ECO_CONE)/arrivals.tsv $(SYNTH_DIR)/final.def $(STAND_INS) $(ECO_PATCH_SDC) flow/eco_cone.py FORCE
	$(call hash_inputs,$(ECO_LATE) $(ECO_PLACE_OPTIONS))

$(ECO_CONE)/patch.tcl: $(ECO_CONE)/place.sha256
	python3 flow/eco_cone.py place --layout $(SYNTH_DIR)/final.def --lef-list $(KIT)/lef.list \
		--patch-netlist $(ECO_CONE)/patch.v --map $(ECO_CONE)/ports.tsv --taps $(ECO_CONE)/taps.tsv --arrivals $(ECO_CONE)/arrivals.tsv --stand-in-file $(STAND_INS) \
		--late-registers '$(ECO_LATE)' --sdc-in $(ECO_PATCH_SDC) --sdc-out $(ECO_CONE)/patch.sdc \
		--tcl $@ --report $(ECO_CONE)/spares_used.tsv $(ECO_PLACE_OPTIONS)

# the patch on its spares, with every cell where it stands
$(ECO_LAYOUT)/place.sha256: $(ECO_DIR)/base.ok $(FLOW_DIR)/eco.odb $(ECO_CONE)/patch.tcl flow/eco_spares.tcl flow/common.tcl FORCE
	$(call hash_inputs)

$(ECO_LAYOUT)/placed.def: export RESULTS = $(ECO_LAYOUT)
$(ECO_LAYOUT)/placed.def: export ECO_WORK = $(ECO_LAYOUT)
$(ECO_LAYOUT)/placed.def: export BASE_ODB = $(FLOW_DIR)/eco.odb
$(ECO_LAYOUT)/placed.def: export PATCH_TCL = $(ECO_CONE)/patch.tcl
$(ECO_LAYOUT)/placed.def: export CHAINS_IN = $(FLOW_DIR)/scan_chains.tsv
$(ECO_LAYOUT)/placed.def: export CHAINS_OUT = $(ECO_LAYOUT)/scan_chains.tsv
$(ECO_LAYOUT)/placed.def: export CHANGED_NETS = $(ECO_LAYOUT)/changed_nets.txt
$(ECO_LAYOUT)/placed.def: $(ECO_LAYOUT)/place.sha256
	$(call pnr_run,flow/eco_spares.tcl,$(ECO_LAYOUT)/place.log)

# routing of the changed nets alone, every other net held as special wiring, and the splice
$(ECO_LAYOUT)/route.sha256: $(ECO_LAYOUT)/placed.def flow/eco_def.py flow/eco_route.tcl flow/common.tcl FORCE
	$(call hash_inputs)

$(ECO_LAYOUT)/scratch_routed.def: export RESULTS = $(ECO_LAYOUT)
$(ECO_LAYOUT)/scratch_routed.def: export ECO_WORK = $(ECO_LAYOUT)
$(ECO_LAYOUT)/scratch_routed.def: export SCRATCH_DEF = $(ECO_LAYOUT)/scratch.def
$(ECO_LAYOUT)/scratch_routed.def: $(ECO_LAYOUT)/route.sha256
	python3 flow/eco_def.py hold --input $(ECO_LAYOUT)/placed.def --changed $(ECO_LAYOUT)/changed_nets.txt \
		--rerouted $(ECO_LAYOUT)/rerouted_nets.txt --lef-list $(KIT)/lef.list --tech-lef $(TECH_LEF) \
		--new-cells no_new_cells --release-layers none --output $(ECO_LAYOUT)/scratch.def
	$(call pnr_run,flow/eco_route.tcl,$(ECO_LAYOUT)/route.log)

$(ECO_SYNTH_DIR)/final.def: $(ECO_LAYOUT)/scratch_routed.def
	@mkdir -p $(dir $@)
	python3 flow/eco_def.py splice --input $(ECO_LAYOUT)/placed.def --rerouted $(ECO_LAYOUT)/rerouted_nets.txt \
		--routed $< --output $@

# functional constraints of the ECO layout: the block's and the patch's, which name the spares
$(ECO_LAYOUT)/func.sdc: $(FUNC_SDC) $(ECO_CONE)/patch.tcl
	cat $(FUNC_SDC) $(ECO_CONE)/patch.sdc > $@

# the spliced layout's database, netlist and figures
$(ECO_FLOW)/final.sha256: $(ECO_SYNTH_DIR)/final.def $(ECO_LAYOUT)/func.sdc flow/eco_final.tcl flow/common.tcl $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs)

$(ECO_FLOW)/eco.odb: export RESULTS = $(ECO_FLOW)
$(ECO_FLOW)/eco.odb: export SDC = $(ECO_LAYOUT)/func.sdc
$(ECO_FLOW)/eco.odb: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(ECO_FLOW)/eco.odb: export ECO_DEF = $(ECO_SYNTH_DIR)/final.def
$(ECO_FLOW)/eco.odb: export FINAL_NETLIST = $(ECO_SYNTH_DIR)/final.v
$(ECO_FLOW)/eco.odb: export ROUTE_DRC = $(ECO_LAYOUT)/route_drc.rpt
$(ECO_FLOW)/eco.odb: export USED_SPARES = $(ECO_LAYOUT)/used_spares.txt
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/final.sha256
	@mkdir -p $(ECO_FLOW)
	awk -F'\t' 'NR > 1 {print $$3}' $(ECO_CONE)/spares_used.tsv > $(ECO_LAYOUT)/used_spares.txt
	cp $(ECO_LAYOUT)/scan_chains.tsv $(ECO_FLOW)/scan_chains.tsv
	$(call pnr_run,flow/eco_final.tcl,$(ECO_FLOW)/final.log)

# the ECO layout to GDS
eco_spares: $(ECO_FLOW)/eco.odb
	$(ECO_MAKE) final

# the used spares and rerouted nets over the base layout
eco_picture: doc/eco.png

doc/eco.png: $(ECO_SYNTH_DIR)/final.def flow/layout_pictures.py
	$(LAYOUT_PICTURE) -rd picture=eco -rd def_file=$< -rd cells_report=$(ECO_CONE)/spares_used.tsv \
		-rd rerouted=$(ECO_LAYOUT)/rerouted_nets.txt -rd out_file=$@ > $(ECO_FLOW)/picture_eco.log 2>&1 \
		|| { tail -n 20 $(ECO_FLOW)/picture_eco.log; exit 1; }

# masks and nets: only metal and vias below M8 change, and only the changed nets are rerouted
eco_masks: eco_spares
	python3 scripts/check_rerouted.py --base $(SYNTH_DIR)/final.def --eco $(ECO_SYNTH_DIR)/final.def \
		--changed $(ECO_LAYOUT)/rerouted_nets.txt | tee $(ECO_DIR)/rerouted.rpt
	python3 scripts/compare_gds_layers.py --base $(SYNTH_DIR)/final.gds --eco $(ECO_SYNTH_DIR)/final.gds \
		--top $(TOP) --allowed M1-M7,V0-V6 --threads $(THREADS) | tee $(ECO_DIR)/masks.rpt

# checks of every landing on the ECO's configuration
ci_eco_function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(ECO_DIR)/ci/function

ci_eco_flow: eco_spares eco_synth
	$(ECO_MAKE) check_routed clock_report path_report
	python3 scripts/check_flow.py --row-prefix eco- $(ECO_FLOW)/eco.figures

# the spare flop that holds each new register, by the register's name in the synthesized release 1.3.1 netlist
$(ECO_CONE)/register_names.tsv: $(ECO_CONE)/patch.tcl $(ECO_SYNTH_DIR)/synth.v
	python3 flow/eco_cone.py names --map $(ECO_CONE)/ports.tsv --report $(ECO_CONE)/spares_used.tsv \
		--registers $(ECO_SYNTH_DIR)/registers.tsv --out $@

eco_equiv: eco_spares eco_synth $(ECO_CONE)/register_names.tsv
	$(ECO_MAKE) EQUIV_RENAME=$(ECO_CONE)/register_names.tsv equiv

# the project's checks on the ECO layout, outside CI
eco_layout_checks: eco_spares eco_synth eco_masks
	python3 scripts/check_spares.py --lef-list $(KIT)/lef.list $(ECO_SYNTH_DIR)/final.def
	$(ECO_MAKE) check_routed clock_report path_report
	@# the reset X test reads the synthesized netlist, which eco_synth builds against the block's own constraints
	$(ECO_MAKE) FUNC_SDC=$(FUNC_SDC) scan_test xprop_test assert_test
	$(MAKE) --no-print-directory eco_equiv
	python3 scripts/check_flow.py --row-prefix eco- $(ECO_FLOW)/eco.figures
	$(ECO_MAKE) handoff

# bad inputs: a net rerouted beside the listed ones, and base layers changed in the GDS
ECO_CASES = $(ECO_DIR)/cases

eco_cases: eco_spares
	@mkdir -p $(ECO_CASES)
	python3 tests/cases/reroute_extra_net.py $(ECO_SYNTH_DIR)/final.def $(ECO_CASES)/extra_net.def \
		$(ECO_LAYOUT)/rerouted_nets.txt > $(ECO_CASES)/extra_net.txt
	@if python3 scripts/check_rerouted.py --base $(SYNTH_DIR)/final.def --eco $(ECO_CASES)/extra_net.def \
		--changed $(ECO_LAYOUT)/rerouted_nets.txt > $(ECO_CASES)/extra_net.log 2>&1; \
		then cat $(ECO_CASES)/extra_net.log; echo "reroute_extra_net: an unlisted net passed"; exit 1; fi
	@tail -n 1 $(ECO_CASES)/extra_net.log
	for change in poly m8; do \
		python3 tests/cases/gds_base_layer_changed.py $(ECO_SYNTH_DIR)/final.gds $(ECO_CASES)/$$change.gds $(TOP) $$change || exit 1; \
		if python3 scripts/compare_gds_layers.py --base $(SYNTH_DIR)/final.gds --eco $(ECO_CASES)/$$change.gds \
			--top $(TOP) --allowed M1-M7,V0-V6 --threads $(THREADS) > $(ECO_CASES)/$$change.log 2>&1; \
			then echo "gds_base_layer_changed $$change: passed"; exit 1; fi; \
		tail -n 1 $(ECO_CASES)/$$change.log; \
	done

# the running field's saturation, proved on the release 1.3.1 sequencer, since no bench run reaches 65,535
eco_saturation: $(ECO_SRC)/applied
	rm -rf $(ECO_DIR)/saturation
	mkdir -p $(ECO_DIR)/saturation
	cp $(ECO_SRC)/rtl/ccd_pkg.sv $(ECO_SRC)/rtl/ccd_clock_gate.sv $(ECO_SRC)/rtl/ccd_sequencer.sv \
		eco/fallback_saturation.sv eco/fallback_saturation.sby $(ECO_DIR)/saturation/
	@cd $(ECO_DIR)/saturation && sby -f fallback_saturation.sby > sby.log 2>&1 \
		|| { tail -n 4 sby.log; echo "eco_saturation: the saturation of FALLBACK_COUNT is not proved"; exit 1; }
	@tail -n 2 $(ECO_DIR)/saturation/sby.log

eco_checks: eco_layout_checks eco_cases eco_saturation

signoff_eco: eco_spares eco_synth
	signoff run $(ECO_CONFIG) -j $(CI_JOBS)

endif
