HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss tt ff
HANDOFF_LISTS = $(foreach corner,$(HANDOFF_CORNERS),$(KIT)/lib_$(corner).list)
HANDOFF_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_DIR)/$(TOP)_pins.csv
HANDOFF_FILES = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_TIMING)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/manifest.tsv

# the kit's liberty lists come with its macro list
$(HANDOFF_LISTS): $(KIT)/macros.tsv ;

# layout
$(HANDOFF_DIR)/$(TOP).gds: $(SYNTH_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# timing views, one run a corner
# write_timing_model can count the clock port's driving cell into every arc, so the models are written
# from a copy of the functional constraints without set_driving_cell
$(HANDOFF_WORK)/func_without_drivers.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_WORK)/timing.sha256: $(FLOW_DIR)/eco.odb flow/handoff.tcl $(HANDOFF_WORK)/func_without_drivers.sdc $(HANDOFF_LISTS) FORCE
	$(call hash_inputs)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: export CORNER = $*
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: export ECO_DB = $(FLOW_DIR)/eco.odb
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: export MODEL_SDC = $(HANDOFF_WORK)/func_without_drivers.sdc
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: export HANDOFF_WORK := $(HANDOFF_WORK)
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/timing.sha256
	$(call pnr_run,flow/handoff.tcl,$(HANDOFF_WORK)/timing_$*.log)

# abstract, netlist, constraints and pin order
$(HANDOFF_WORK)/views.sha256: $(FLOW_DIR)/eco.odb flow/handoff.tcl $(FUNC_SDC) $(SHIFT_MODE_SDC) $(KIT)/lib_ss.list $(KIT)/lib_ff.list FORCE
	$(call hash_inputs)

$(HANDOFF_VIEWS): export CORNER =
$(HANDOFF_VIEWS): export ECO_DB = $(FLOW_DIR)/eco.odb
$(HANDOFF_VIEWS): export SDC = $(FUNC_SDC)
$(HANDOFF_VIEWS): export SHIFT_SDC = $(SHIFT_MODE_SDC)
$(HANDOFF_VIEWS): export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_VIEWS): export HANDOFF_WORK := $(HANDOFF_WORK)
$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/views.sha256
	$(call pnr_run,flow/handoff.tcl,$(HANDOFF_WORK)/views.log)

# pin check and manifest
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) $(SYNTH_DIR)/final.v scripts/check_pins.py
	python3 scripts/check_pins.py --netlist $(HANDOFF_DIR)/$(TOP).v --lef $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv
	@# the equivalence check proves the final netlist, so the hand-off netlist must be that file exactly
	cmp $(SYNTH_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	@{ printf 'file\tsha256\tproduced by\n'; \
	for path in $(HANDOFF_FILES); do \
		name=$$(basename $$path); \
		case $$name in \
			*.gds) source="copy of the GDS stream of the final layout" ;; \
			*.lef) source="write_abstract_lef on the ECO database" ;; \
			*.v) source="write_verilog on the ECO database, fill cells and supplies left out" ;; \
			*_func.sdc) source="write_sdc of $(FUNC_SDC) on the ECO database, SS and FF loaded" ;; \
			*_shift.sdc) source="write_sdc of $(SHIFT_MODE_SDC) on the ECO database, SS and FF loaded" ;; \
			*_pins.csv) source="pin shapes of the ECO database" ;; \
			*.lib) corner=$$(basename $$name .lib | sed 's/.*_//' | tr a-z A-Z); \
				source="write_timing_model with the $$corner Liberty alone, $(FUNC_SDC) without set_driving_cell" ;; \
			*.spef) corner=$$(basename $$name .spef | sed 's/.*_//' | tr a-z A-Z); \
				source="extract_parasitics with the kit's RC rules in the $$corner run" ;; \
		esac; \
		printf '%s\t%s\t%s\n' "$$name" "$$(sha256sum $$path | cut -d ' ' -f 1)" "$$source"; \
	done; } > $@
	@cat $@
