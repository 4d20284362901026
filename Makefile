include tools/tools.mk

export TOP = mahaleb_ccd
export THREADS
export SYNTH_EFFORT

BUILD = build
KIT = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/$(TOP)
FLOW_DIR = $(BUILD)/flow

MACROS = fakeram7_128x64 fakeregfile_128x64
RTL_FILES = rtl/ccd_pkg.sv $(filter-out rtl/ccd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SOURCES_SCANNED = $(RTL_FILES) $(wildcard flow/* tools/* constraints/* scripts/*) Makefile
FUNC_SDC = constraints/func.sdc

export KIT_DIR = $(KIT)
export RESULTS = $(FLOW_DIR)

.PHONY: all kit synth floorplan place check_floorplan sim clean FORCE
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

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/common.tcl $(FUNC_SDC) $(KIT)/lef.list $(KIT)/lib_ss.list FORCE
	$(call hash_inputs)

$(FLOW_DIR)/floorplan.odb: export NETLIST = $(SYNTH_DIR)/synth.v
$(FLOW_DIR)/floorplan.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# placement
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.odb flow/place.tcl flow/pdn.tcl flow/common.tcl $(FUNC_SDC) $(KIT)/lib_ss.list FORCE
	$(call hash_inputs)

$(FLOW_DIR)/placed.odb: export SDC = $(FUNC_SDC)
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.sha256
	$(call pnr_run,flow/place.tcl,$(FLOW_DIR)/place.log)

# floorplan rules on the layout
check_floorplan: $(FLOW_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/common.tcl --lefs $(KIT)/lef.list --stage floorplan $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --settings flow/common.tcl --lefs $(KIT)/lef.list --stage placed $(FLOW_DIR)/placed.def

sim:
	@echo "sim: no simulation target yet" >&2
	@exit 1

clean:
	rm -rf $(KIT) $(SYNTH_DIR) $(FLOW_DIR)
