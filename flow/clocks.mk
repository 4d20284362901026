.PHONY: clock_report

clock_report: export SDC = $(FUNC_SDC)
clock_report: export SHIFT_SDC = $(SHIFT_MODE_SDC)
clock_report: $(FLOW_DIR)/eco.odb
	rm -f $(FLOW_DIR)/clocks.figures $(FLOW_DIR)/clocks.rpt
	$(call pnr_run,flow/clock_report.tcl,$(FLOW_DIR)/clock_report.log)
	python3 scripts/check_flow.py --kind clocks $(FLOW_DIR)/clocks.figures
