r08 and r09: bank pairs one track apart, and the second whole sign-off
======================================================================

r07 left 18 router markers (``Metal_Spacing/M4``) at the abutted bank pairs,
slew on the scan-enable net, and a testbench check that held scan_out at 0 in
the netlists. The floorplan now puts one M4 pitch (0.144 um) between the two
macros of a pair, placement repairs the scan-enable net with its case
analysis lifted, and the ECO stage reroutes every net that its repair
rewired. The first try of that ECO left 79 nets open, because repair removed
their wires without moving a cell, and extraction stopped on them
(``RCX-0577 79 faults of the layout``); the stage now counts nets without
wires as touched. The ECO's setup repair may also swap threshold voltage,
which took the routed layout from -9.3 ps to +1.1 ps in the flow at 24.5%
SLVT.

The whole sign-off on that layout (commit 03626b2, figures recorded in
runs/signoff.csv) passed 25 checks and failed three:

==========  ============================================================  ================================
check       report line                                                   status
==========  ============================================================  ================================
crossings   ``synchroniser/rst_n: logic ahead of u_apb.ack_q joins``      the reset pins' path through the
            ``u_apb.xfer_address[9] ... and can glitch``                  test-mode bypass now has its own
                                                                          entry; ``--only crossings`` then
                                                                          passed 9 of 9 (commit daebe5f)
ir          ``drop/VDD: 7.5347 % (at most 3)``,                           open (estimate on the SRAM
            ``drop/VSS: 9.41 % (at most 3)``                              abstracts), see signoff/pending
gatesim     ``final/test=reset_both: ... irq high with every event``      open, routed netlist only
            ``disabled``
==========  ============================================================  ================================

=====================  ==========  ==========
figure                 r07         r09
=====================  ==========  ==========
setup slack            +13.3 ps    +2.4 ps
hold slack             +4.1 ps     +5.7 ps
router markers         18          0
slew misses            13 pins     0
clock skew             25.3 ps     28.9 ps
port skew              17.3 ps     14.0 ps
clock latency (SS)     262 ps      293 ps
power (estimate)       -           351 mW
static IR drop         -           9.41%
=====================  ==========  ==========

The power of 351 mW includes 279 mW that the macros' views give, which is an
estimate because the macros have no power model. The drop was not analysed
further in this run.
