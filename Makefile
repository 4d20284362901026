include tools/tools.mk
.DEFAULT_GOAL := all

export TOP = mahaleb_ccd
export THREADS
export SYNTH_EFFORT
export PYTHONDONTWRITEBYTECODE = 1
# the ECO placer breaks ties in a fixed order, and no script may depend on string hashing
export PYTHONHASHSEED = 0

BUILD = build
KIT = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/$(TOP)
FLOW_DIR = $(BUILD)/flow

MACROS = fakeram7_128x64 fakeregfile_128x64
RTL_FILES = rtl/ccd_pkg.sv $(filter-out rtl/ccd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SOURCES_SCANNED = $(RTL_FILES) $(filter-out %/__pycache__,$(wildcard flow/* tools/* constraints/* scripts/*)) Makefile
FUNC_SDC = constraints/func.sdc
SHIFT_MODE_SDC = constraints/shift.sdc

export KIT_DIR = $(KIT)
export RESULTS = $(FLOW_DIR)

.PHONY: all kit synth floorplan place cts route eco final layout_picture pictures check_floorplan check_spares sim clean FORCE
.DELETE_ON_ERROR:

all: place

# A stage runs again only when the hash of its inputs changes, so a touched but unchanged file costs nothing.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit
kit: $(KIT)/macros.tsv

$(KIT)/inputs.sha256: flow/kit_setup.sh $(SOURCES_SCANNED) FORCE
	$(call hash_inputs,$(MACROS) $(FLOW_HOME))

$(KIT)/macros.tsv: $(KIT)/inputs.sha256
	bash flow/kit_setup.sh $(KIT) $(MACROS)

# synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(KIT)/macros.tsv $(KIT)/lib_ss.list FORCE
	$(call hash_inputs,$(SYNTH_EFFORT))

$(SYNTH_DIR)/synth.v: export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_DIR)/synth.v: export LIB_LIST = $(KIT)/lib_ss.list
$(SYNTH_DIR)/synth.v: export RTL_DIR = rtl
$(SYNTH_DIR)/synth.v: export RTL_FILES := $(RTL_FILES)
$(SYNTH_DIR)/synth.v: export SDC = $(FUNC_SDC)
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR)/synth.log)
	bash flow/kit_setup.sh $(KIT) $(MACROS) > /dev/null

# floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

# the LEF files are hashed as lef.list names them, once the kit set-up has written that list
$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/pin_order.csv flow/common.tcl $(FUNC_SDC) $(KIT)/lef.list $(KIT)/lib_ss.list $(KIT)/lib_ff.list FORCE
	$(call hash_inputs,$$(sha256sum $$(cat $(KIT)/lef.list)))

$(FLOW_DIR)/floorplan.odb: export NETLIST = $(SYNTH_DIR)/synth.v
$(FLOW_DIR)/floorplan.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# placement
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.odb flow/place.tcl flow/pdn.tcl flow/spares.tcl flow/common.tcl $(wildcard flow/scan_stitch.tcl) $(FUNC_SDC) $(KIT)/lib_ss.list $(KIT)/lib_ff.list FORCE
	$(call hash_inputs)

$(FLOW_DIR)/placed.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.sha256
	$(call pnr_run,flow/place.tcl,$(FLOW_DIR)/place.log)

# clock tree
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs,$(CTS_ARGS))

$(FLOW_DIR)/cts.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/cts.odb: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha256
	$(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/cts.log)

# routing
route: $(FLOW_DIR)/routed.odb

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/cts.odb flow/route.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs)

$(FLOW_DIR)/routed.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/routed.odb: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/route.sha256
	$(call pnr_run,flow/route.tcl,$(FLOW_DIR)/route.log)

# eco on the routed layout
eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/routed.odb flow/eco.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) FORCE
	$(call hash_inputs)

$(FLOW_DIR)/eco.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/eco.odb: export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(FLOW_DIR)/eco.odb: export FINAL_DEF = $(SYNTH_DIR)/final.def
$(FLOW_DIR)/eco.odb: export FINAL_NETLIST = $(SYNTH_DIR)/final.v
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha256
	$(call pnr_run,flow/eco.tcl,$(FLOW_DIR)/eco.log)

$(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.v: $(FLOW_DIR)/eco.odb
	@test -f $@ || { echo "$@ is missing: remove $(FLOW_DIR)/eco.sha256 and run make eco" >&2; exit 1; }

# final views
final: $(SYNTH_DIR)/final.def $(SYNTH_DIR)/final.v $(SYNTH_DIR)/final.gds

PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SYNTH_DIR)/gds.sha256: $(SYNTH_DIR)/final.def flow/stream_gds.py $(KIT)/lef.list $(CELL_GDS) FORCE
	$(call hash_inputs)

# the SRAM abstracts have no layout, so their cells stay empty in the stream
$(SYNTH_DIR)/final.gds: $(SYNTH_DIR)/gds.sha256
	klayout -zz -r flow/stream_gds.py -rd top_name=$(TOP) -rd def_file=$(SYNTH_DIR)/final.def \
		-rd lef_list=$(KIT)/lef.list -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd cell_gds="$(CELL_GDS)" \
		-rd allow_empty='fake.*' -rd pins=251 -rd drawn=0 -rd out_file=$@ \
		> $(SYNTH_DIR)/stream.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/stream.log; exit 1; }

# layout picture
layout_picture: doc/layout.png

doc/layout.png: $(SYNTH_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SYNTH_DIR)/final.def LEF_LIST=$(KIT)/lef.list IMAGE=$@ \
		openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# floorplan and routed pictures at full width
LAYOUT_PICTURE = klayout -zz -r flow/layout_pictures.py -rd lef_list=$(KIT)/lef.list

pictures: doc/floorplan.png doc/routed.png

doc/floorplan.png doc/routed.png: doc/%.png: $(SYNTH_DIR)/final.def flow/layout_pictures.py
	$(LAYOUT_PICTURE) -rd picture=$* -rd def_file=$(SYNTH_DIR)/final.def -rd out_file=$@ > $(FLOW_DIR)/picture_$*.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/picture_$*.log; exit 1; }

# floorplan rules on the routed layout, and the withdrawn shape in the final views
check_routed: $(SYNTH_DIR)/final.def
	python3 scripts/check_floorplan.py --settings flow/common.tcl --lefs $(KIT)/lef.list --stage placed $(SYNTH_DIR)/final.def
	bash flow/kit_setup.sh $(KIT) $(MACROS) > /dev/null

# spare pool on the placed and the routed layout
# a copy with spares in a halo, off their tie net and loaded must fail, and one with a middle cluster short of
# an x8 driver
SPARES_CASES = $(BUILD)/spares_cases

check_spares: $(FLOW_DIR)/placed.odb $(SYNTH_DIR)/final.def
	python3 scripts/check_spares.py --lef-list $(KIT)/lef.list $(FLOW_DIR)/placed.def
	python3 scripts/check_spares.py --lef-list $(KIT)/lef.list $(SYNTH_DIR)/final.def
	@mkdir -p $(SPARES_CASES)
	python3 tests/cases/spares_bad.py $(SYNTH_DIR)/final.def $(SPARES_CASES)/bad.def halo input output
	@if python3 scripts/check_spares.py --lef-list $(KIT)/lef.list $(SPARES_CASES)/bad.def > $(SPARES_CASES)/bad.log 2>&1; \
		then cat $(SPARES_CASES)/bad.log; echo "spares_bad: a bad pool passed"; exit 1; fi
	@grep "check_spares: FAIL" $(SPARES_CASES)/bad.log
	python3 tests/cases/spares_bad.py $(SYNTH_DIR)/final.def $(SPARES_CASES)/driver.def driver
	@if python3 scripts/check_spares.py --lef-list $(KIT)/lef.list $(SPARES_CASES)/driver.def > $(SPARES_CASES)/driver.log 2>&1; \
		then cat $(SPARES_CASES)/driver.log; echo "spares_bad: a middle cluster short of a driver passed"; exit 1; fi
	@grep "check_spares: FAIL" $(SPARES_CASES)/driver.log
	@echo "spares_bad: failed as it must"

# floorplan rules on the layout
check_floorplan: $(FLOW_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/common.tcl --lefs $(KIT)/lef.list --stage floorplan $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --settings flow/common.tcl --lefs $(KIT)/lef.list --stage placed $(FLOW_DIR)/placed.def


clean:
	rm -rf $(KIT) $(SYNTH_DIR) $(FLOW_DIR)

# scan chains and reset X
DFT_DIR = $(BUILD)/dft
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACROS = $(foreach macro,$(MACROS),models/$(macro).sv)
SCAN_NETLIST = $(SYNTH_DIR)/final.v
SCAN_CHAINS = $(FLOW_DIR)/scan_chains.tsv

.PHONY: scan_test xprop_test assert_test refine_cases

$(DFT_DIR)/placed.v: $(FLOW_DIR)/placed.odb
	@mkdir -p $(DFT_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(DFT_DIR)/write_netlist.tcl
	$(call pnr_run,$(DFT_DIR)/write_netlist.tcl,$(DFT_DIR)/write_netlist.log)

scan_test: $(SCAN_NETLIST)
	python3 scripts/scan_shift_test --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(DFT_DIR)/scan \
		--simulator '$(SIM_RUN)' --cells $(SIM_CELLS) --macros $(SIM_MACROS)

xprop_test: $(SYNTH_DIR)/synth.v
	python3 scripts/xprop_reset_test --rtl $(RTL_FILES) --out $(DFT_DIR)/xprop_rtl \
		--simulator '$(SIM_RUN)' --cells $(SIM_CELLS) --macros $(SIM_MACROS)
	python3 scripts/xprop_reset_test --netlist $(SYNTH_DIR)/synth.v --out $(DFT_DIR)/xprop_synth \
		--simulator '$(SIM_RUN)' --cells $(SIM_CELLS) --macros $(SIM_MACROS)

# the project's cases of the correlator's refinement: the errors run of a copy of the locked bench with
# the tiles of tb/refine/refine_cases.patch added
refine_cases:
	bash scripts/refine_cases $(BUILD)/refine_cases $(SIM_MACROS) $(RTL_FILES)

# the RTL checks from a random start, quiet through reset and each caught once after it
assert_test:
	python3 scripts/assert_start_test --rtl $(RTL_FILES) --out $(DFT_DIR)/assert_start \
		--simulator '$(SIM_RUN)' --cells $(SIM_CELLS) --macros $(SIM_MACROS)

# checks of every landing
SIGNOFF_CONFIG = signoff/mahaleb_ccd.toml
CI_JOBS ?= 8
CI_DIR = $(BUILD)/ci
CI_STEPS = ci_function refine_cases duty_count ci_flow ci_early ci_layout scan_test xprop_test assert_test equiv saturation

.PHONY: ci $(CI_STEPS) signoff

ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/function

ci_flow: final check_floorplan check_routed check_spares clock_report path_report handoff
	python3 scripts/check_flow.py $(FLOW_DIR)/eco.figures

ci_early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(CI_JOBS)

ci_layout: final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing -j $(CI_JOBS) --out $(CI_DIR)/layout

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off, the project's own checks and the hand-off views, outside CI
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS)
	$(MAKE) --no-print-directory check_floorplan check_routed check_spares clock_report path_report refine_cases scan_test xprop_test assert_test equiv duty_count
	python3 scripts/check_flow.py $(FLOW_DIR)/eco.figures
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory saturation

include tools/equiv.mk
include flow/clocks.mk
include flow/paths.mk
include flow/handoff.mk
include flow/abstract.mk
include flow/drive_test.mk

# the hand-off views are held to the routed layout
handoff: abstract_check sdc_check lef_check

# enable duty of every clock gate and macro in the workload run, and the power that it gives
POWER_DIR = $(BUILD)/power

.PHONY: duty_count
duty_count:
	python3 scripts/duty_count --rtl $(RTL_FILES) --out $(POWER_DIR)/duty \
		--simulator '$(SIM_RUN)' --cells $(SIM_CELLS) --macros $(SIM_MACROS) \
		--liberty $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib

# power by group, before and after, from two sign-off folders: make power_table POWER_BEFORE=FOLDER
.PHONY: power_table
power_table:
	@test -n "$(POWER_BEFORE)" || { echo "power_table: set POWER_BEFORE to the earlier run's sign-off folder"; exit 1; }
	python3 scripts/power_table.py --before $(POWER_BEFORE) --after $(BUILD)/signoff/$(TOP) --duty $(POWER_DIR)/duty/duty.tsv

# the running field of FALLBACK_COUNT holds at 65,535, proved on the sequencer, since no bench run reaches it
SATURATION_DIR = $(BUILD)/saturation

.PHONY: saturation
saturation:
	rm -rf $(SATURATION_DIR)
	mkdir -p $(SATURATION_DIR)
	cp rtl/ccd_pkg.sv rtl/ccd_clock_gate.sv rtl/ccd_sequencer.sv proofs/fallback_saturation.sv \
		proofs/fallback_saturation.sby $(SATURATION_DIR)/
	@cd $(SATURATION_DIR) && sby -f fallback_saturation.sby > sby.log 2>&1 \
		|| { tail -n 4 sby.log; echo "saturation: the saturation of FALLBACK_COUNT is not proved"; exit 1; }
	@grep -q 'DONE (PASS' $(SATURATION_DIR)/sby.log \
		|| { tail -n 4 $(SATURATION_DIR)/sby.log; echo "saturation: the saturation of FALLBACK_COUNT is not proved"; exit 1; }
	@tail -n 2 $(SATURATION_DIR)/sby.log
