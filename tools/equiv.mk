EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(SYNTH_DIR)/final.v
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_WALL_S = 1800
# spare flops that hold registers of the rtl, for a metal-only change
EQUIV_RENAME ?=

# design ports
EQUIV_CLOCKS = clk pclk
EQUIV_HELD_LOW = scan_en test_mode
EQUIV_SCAN_OUTPUTS = scan_out

.PHONY: equiv

# runs on the files that the flow left, and rebuilds none of them
equiv:
	TOP=$(TOP) THREADS=$(THREADS) WALL_S=$(EQUIV_WALL_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	CLOCKS="$(EQUIV_CLOCKS)" HELD_LOW="$(EQUIV_HELD_LOW)" SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" RENAME="$(EQUIV_RENAME)" \
		bash tools/equiv_job.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(KIT)/lib_ss.list $(RTL_FILES)
