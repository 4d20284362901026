THREADS ?= 4

SYNTH = gatesyn
SYNTH_EFFORT ?= high
PNR = laypnr -no_splash -exit -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# synthesis: $(1) log
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# layout stage: $(1) script, $(2) log
pnr_run = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 20 $(2); exit 1; }
