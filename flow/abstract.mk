ABSTRACT_DIR = $(BUILD)/abstract
ABSTRACT_CASES = $(BUILD)/abstract_cases
ABSTRACT_MODEL = $(HANDOFF_DIR)/$(TOP)_$*.lib
ABSTRACT_SDC = $(HANDOFF_DIR)/$(TOP)_$*.sdc
ABSTRACT_LEF = $(HANDOFF_DIR)/$(TOP).lef
ABSTRACT_CORNER_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),abstract_check_$(corner))
SDC_MODE_CHECKS = sdc_check_func sdc_check_shift
SDC_SOURCE_func = $(FUNC_SDC)
SDC_SOURCE_shift = $(SHIFT_MODE_SDC)

.PHONY: abstract_check sdc_check lef_check abstract_cases $(ABSTRACT_CORNER_CHECKS) $(SDC_MODE_CHECKS)

# timing model against the flat block
# each corner times the routed netlist in one session and its model in a wrapper in another
abstract_check: $(ABSTRACT_CORNER_CHECKS)

abstract_check_%: export CORNER = $*
abstract_check_%: export ABSTRACT_DIR := $(ABSTRACT_DIR)
abstract_check_%: export NETLIST = $(HANDOFF_DIR)/$(TOP).v
abstract_check_%: export SPEF = $(HANDOFF_DIR)/$(TOP)_$*.spef
abstract_check_%: export MODEL_SDC = $(HANDOFF_WORK)/func_without_drivers.sdc
abstract_check_%: export MODEL = $(ABSTRACT_MODEL)
$(ABSTRACT_CORNER_CHECKS): abstract_check_%: $(HANDOFF_DIR)/manifest.tsv flow/abstract_check.tcl scripts/compare_abstract.py
	@mkdir -p $(ABSTRACT_DIR)
	ABSTRACT_SIDE=flat $(call pnr_run,flow/abstract_check.tcl,$(ABSTRACT_DIR)/flat_$*.log)
	ABSTRACT_SIDE=model $(call pnr_run,flow/abstract_check.tcl,$(ABSTRACT_DIR)/model_$*.log)
	python3 scripts/compare_abstract.py --corner $* --flat $(ABSTRACT_DIR)/flat_$*.tsv \
		--model $(ABSTRACT_DIR)/model_$*.tsv --out $(ABSTRACT_DIR)/compare_$*.tsv --open-row "$(ABSTRACT_OPEN_ROW)"

# hand-off constraints against the project constraints
sdc_check: $(SDC_MODE_CHECKS)

sdc_check_%: export MODE = $*
sdc_check_%: export ABSTRACT_DIR := $(ABSTRACT_DIR)
sdc_check_%: export NETLIST = $(HANDOFF_DIR)/$(TOP).v
sdc_check_%: export ECO_DB = $(FLOW_DIR)/eco.odb
sdc_check_%: export SLOW_SPEF = $(HANDOFF_DIR)/$(TOP)_ss.spef
sdc_check_%: export FAST_SPEF = $(HANDOFF_DIR)/$(TOP)_ff.spef
$(SDC_MODE_CHECKS): sdc_check_%: $(HANDOFF_DIR)/manifest.tsv flow/sdc_check.tcl
	@mkdir -p $(ABSTRACT_DIR)
	SDC_SIDE=project SDC=$(SDC_SOURCE_$*) $(call pnr_run,flow/sdc_check.tcl,$(ABSTRACT_DIR)/sdc_project_$*.log)
	SDC_SIDE=handoff SDC=$(ABSTRACT_SDC) $(call pnr_run,flow/sdc_check.tcl,$(ABSTRACT_DIR)/sdc_handoff_$*.log)
	@grep '^sdc_check' $(ABSTRACT_DIR)/sdc_handoff_$*.log

# abstract against the routed layout
lef_check: $(HANDOFF_DIR)/manifest.tsv $(SYNTH_DIR)/final.def scripts/check_abstract_lef.py
	python3 scripts/check_abstract_lef.py --lef $(ABSTRACT_LEF) --def $(SYNTH_DIR)/final.def \
		--pins $(HANDOFF_DIR)/$(TOP)_pins.csv --settings flow/common.tcl

# bad inputs, each of which must fail its check with the message given
# $(1) log name, $(2) message, $(3) goal and variables of the make run
CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ABSTRACT_DIR=$(ABSTRACT_CASES)

define expect_failure
	@if $(CASE_MAKE) $(3) > $(ABSTRACT_CASES)/$(1).log 2>&1; then cat $(ABSTRACT_CASES)/$(1).log; echo "$(1): a bad input passed"; exit 1; fi
	@cat $(ABSTRACT_CASES)/$(1).log
	@grep -q -F -- "$(2)" $(ABSTRACT_CASES)/$(1).log || { echo "$(1): failed, but without '$(2)'"; exit 1; }
	@echo "$(1): failed as it must"
endef

abstract_cases: $(HANDOFF_DIR)/manifest.tsv $(SYNTH_DIR)/final.def
	@mkdir -p $(ABSTRACT_CASES)
	python3 tests/cases/abstract_slow_arc.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(ABSTRACT_CASES)/$(TOP)_ss.lib
	$(call expect_failure,slow_arc,FAIL ss m_coh_tvalid arrival_max,abstract_check_ss ABSTRACT_MODEL=$(ABSTRACT_CASES)/$(TOP)_ss.lib)
	python3 tests/cases/sdc_unmatched_port.py $(HANDOFF_DIR)/$(TOP)_func.sdc $(ABSTRACT_CASES)/unmatched_port.sdc
	$(call expect_failure,unmatched_port,does not read cleanly,sdc_check_func ABSTRACT_SDC=$(ABSTRACT_CASES)/unmatched_port.sdc)
	python3 tests/cases/sdc_source_line.py $(HANDOFF_DIR)/$(TOP)_func.sdc $(ABSTRACT_CASES)/source_line.sdc
	$(call expect_failure,source_line,leans on the flow,sdc_check_func ABSTRACT_SDC=$(ABSTRACT_CASES)/source_line.sdc)
	python3 tests/cases/lef_pin_moved.py $(ABSTRACT_LEF) $(ABSTRACT_CASES)/pin_moved.lef
	$(call expect_failure,pin_moved,FAIL m_coh_tvalid is at,lef_check ABSTRACT_LEF=$(ABSTRACT_CASES)/pin_moved.lef)
	python3 tests/cases/lef_obstruction_cut.py $(ABSTRACT_LEF) $(ABSTRACT_CASES)/obstruction_cut.lef
	$(call expect_failure,obstruction_cut,FAIL M2 leaves,lef_check ABSTRACT_LEF=$(ABSTRACT_CASES)/obstruction_cut.lef)
