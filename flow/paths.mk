.PHONY: path_report

# left empty, each run extracts its own parasitics with the platform's rules, otherwise every run reads this SPEF
PATH_SPEF ?=
PATH_RUNS = func_ss func_ff shift_ss shift_ff

# one corner a run: $(1) mode, $(2) constraints, $(3) corner, $(4) check, $(5) rows
path_run = SDC=$(2) PATH_MODE=$(1) PATH_CORNER=$(3) PATH_CHECK=$(4) PATH_COUNT=$(5) \
	$(call pnr_run,flow/path_report.tcl,$(FLOW_DIR)/paths_$(1)_$(3).log)

path_report: export PATH_SPEF := $(PATH_SPEF)
path_report: $(FLOW_DIR)/eco.odb
	rm -f $(FLOW_DIR)/paths.rpt $(FLOW_DIR)/paths.tsv $(foreach run,$(PATH_RUNS),$(FLOW_DIR)/paths_$(run).rpt $(FLOW_DIR)/paths_$(run).tsv)
	$(call path_run,func,$(FUNC_SDC),ss,setup,10)
	$(call path_run,func,$(FUNC_SDC),ff,hold,10)
	$(call path_run,shift,$(SHIFT_MODE_SDC),ss,setup,5)
	$(call path_run,shift,$(SHIFT_MODE_SDC),ff,hold,5)
	cat $(foreach run,$(PATH_RUNS),$(FLOW_DIR)/paths_$(run).rpt) > $(FLOW_DIR)/paths.rpt
	awk 'NR == 1 || FNR > 1' $(foreach run,$(PATH_RUNS),$(FLOW_DIR)/paths_$(run).tsv) > $(FLOW_DIR)/paths.tsv
