.PHONY: clock_report

clock_report: export SDC = $(FUNC_SDC)
clock_report: export SHIFT_SDC = $(SHIFT_MODE_SDC)
clock_report: $(FLOW_DIR)/eco.odb
	rm -f $(FLOW_DIR)/clocks.figures $(FLOW_DIR)/clocks.rpt
	$(call pnr_run,flow/clock_report.tcl,$(FLOW_DIR)/clock_report.log)
	python3 scripts/check_flow.py --kind clocks $(FLOW_DIR)/clocks.figures

.PHONY: clock_trace

# clock insertion of clk by sink group and level, on the final database or TRACE_DB
clock_trace: export SDC = $(FUNC_SDC)
clock_trace: export CLOCK_TRACE = $(FLOW_DIR)/clock_trace.rpt
clock_trace: $(FLOW_DIR)/eco.odb
	rm -f $(FLOW_DIR)/clock_trace.rpt $(FLOW_DIR)/clock_trace.tsv
	$(call pnr_run,flow/clock_trace.tcl,$(FLOW_DIR)/clock_trace.log)
	@grep '^clock_trace:' $(FLOW_DIR)/clock_trace.log
