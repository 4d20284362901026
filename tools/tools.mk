THREADS ?= 8

SYNTH = gatesyn
SYNTH_EFFORT ?= high
PNR = laypnr -no_splash -exit -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# synthesis: $(1) log
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# layout stage: $(1) script, $(2) log
pnr_run = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 20 $(2); exit 1; }

# clock tree options of the tree builder's own
# without a skew bound it spends skew on timing, and the port registers must stay within 30 ps of the mean
export CTS_ARGS = -max_skew 25

# testbench run: {files} is an argument file, {top} the testbench module
# the cells' specify blocks are left out, since the netlists run without delays from an all-X start
SIM_RUN = $(SIM) -nospecify --threads $(THREADS) -f {files} --top {top}

# the installed tools that the build calls; a missing one fails the build
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools_present
tools_present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# synthesis of an ECO patch module: $(1) folder, $(2) top, $(3) source, $(4) constraints
synth_patch_run = PATCH_DIR=$(1) PATCH_TOP=$(2) PATCH_RTL=$(3) PATCH_SDC=$(4) LIB_LIST=$(KIT)/lib_ss.list \
	$(SYNTH) tools/synth_patch.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
