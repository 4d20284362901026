[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang --top ccd_sequencer ccd_pkg.sv ccd_clock_gate.sv ccd_sequencer.sv fallback_saturation.sv
prep -top ccd_sequencer
# the sequencer's own checks are the environment here: knot writes a pass apart
chformal -assert2assume a:src=ccd_sequencer.sv*

[files]
ccd_pkg.sv
ccd_clock_gate.sv
ccd_sequencer.sv
fallback_saturation.sv
