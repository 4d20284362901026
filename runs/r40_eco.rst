r40 to r44: release 1.3.1, the fallback count on spares
=======================================================

Release 1.3.1 adds FALLBACK_COUNT (Mahaleb-CCD specification, section
Fallback count, in ``eco/fallback_count.patch``) as a metal-only change on
the spare cells of the routed release 1.3 layout (commit 0f64e09, run r37).
Every base layer and M8 and M9 stay as they are; the timing is not closed.

Finding the change
------------------

The patched RTL is synthesized whole, and ``flow/eco_cone.py`` compares it
with the routed netlist of release 1.3, with registers, ports and macro pins
as cut points. A first pass that paired nets by random simulation alone
found no changed register at all: the new address and the new count differ
from the base only when ten address bits take one value, which 65,536
patterns did not hit. A register or clock-gate input of the changed modules
now counts as unchanged only when the SMT solver proves it, and every match
of a patched net to a base net is proved before it is taken.

    eco_cone: 36 changed inputs of base cells, 55 new registers
    eco_cone: 36 of 36 changed inputs kept as a multiplexer on their base net

Each changed input is rebuilt as a multiplexer between its base net and the
patched cone with a select of the patched netlist held active, and the
select is one that leaves a single cut point on the active side where one
exists (the new count for the holding register). With the RTL's first form
the PRDATA register inputs changed too, since a read of the old, unmapped
address had loaded PRDATA with 0; the patch clears PRDATA for that read, so
those 32 inputs stay as they were.

Mapping onto spares
-------------------

The cone is synthesized alone onto the spares' masters, and its cells go to
spares by a quadratic placement, flops first, clusters filled with connected
cells, annealing of the weighted wiring and buffer trees from spare buffers
(``flow/spare_stand_ins.tsv`` lets NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2,
AND2 and OR2 spares stand for inverters and buffers). Each step was judged
on the routed ECO layout at SS in the flow:

===========================================================  =========  =======
attempt                                                      setup      limits
===========================================================  =========  =======
nearest free spare of the same master                        -2212 ps   479
stand-ins, cone synthesized against 300 ps                   -1325 ps   324
annealing of the wiring                                      -1197 ps   347
buffer trees on long nets                                    -837 ps    368
count pipelined, its sum a three-cycle path (constraints)    -503 ps    149
cone synthesized against 350 ps (r40)                        -313 ps    194
===========================================================  =========  =======

The count's sum is computed from registers that hold still for three cycles
before each load, which ``eco/fallback_count.sdc`` states as a multicycle
path; a check in the sequencer holds every bench run to knot writes at
least sixteen cycles apart (they lie a pass apart). The request's transfer
registers, stable for more than three core cycles before the holding
register takes the count, reach it under a three-period bound.

The change is larger than the pool was sized for. The cone comes to 384
gates and 55 flops, and with 270 buffers it takes 709 spares in 39
clusters, against the class of 200 gates and 32 flops:

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
nor2   nand2   oai22   and2    or2     xnor2   aoi22   flop    xor2    buf4    buf2    inv4    inv2
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
91     75      72      70      66      58      55      55      43      39      38      25      22
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Two AOI22 and two OAI22 a cluster set the spread: the count and the
holding register's multiplexers need 96 of them, and the 32 flops of the
count fields lie in 24 clusters. The worst path of r40 runs from the core's
synchronized reset through the base read logic, which reaches the holding
register's old input at about 600 ps, and then through the spare
multiplexer to ``u_apb.hold_q[29]``; in earlier attempts it was the count's
load enable, through its buffer tree to a flop of the previous field 90 um
away. The 194 pins over the limit sit on spare-to-spare wires driven by x1
cells and by the AND2, OR2 and XNOR2 stand-ins.

What holds
----------

====================================================  ===========================================
check                                                 result (r40)
====================================================  ===========================================
equivalence of the ECO netlist to the patched RTL     proved with X values free in 31 s, the 55
                                                      spare flops named after their registers
rerouted nets (``scripts/check_rerouted.py``)         924 nets rerouted, exactly the changed ones
masks (``scripts/compare_gds_layers.py``)             M1 to M7 and V1 to V6 changed; every base
                                                      layer, M8, M9 and every cell instance equal
spare check                                           709 spares used, the rest tied and unloaded
scan shift test                                       the 55 flops in chain 7 (1,013 flops), all
                                                      16 chains pass, 201 unused spare flops out
clock leaves of the used flops                        ungated ``clk`` leaves, two added a leaf at
                                                      most, 11.1 ps SS and 7.3 ps FF from the mean
router violations, overflow of the rerouted nets      0, one edge one track over in the
                                                      scratch global route
hold                                                  +7.7 ps
====================================================  ===========================================

Sign-off (r41)
--------------

The sign-off of the ECO configuration, run with ``--record``, passed every
check but two, frozen (base layers, pins, pin order, outline, M8 and M9),
the patched bench, coverage, mutants, the gate-level runs, equivalence and
the three bench faults among them:

    fail setup/func/SS: -0.28086 ns (at least 0), u_rst_core.stage4_q$_DFF_P_/QN to u_apb.hold_q[29]$_DFF_P_/D; 59 of 32330 endpoints miss
    fail setup/func/TT: -0.56516 ns (at least 0), spare_c16_flop_1/QN to spare_c38_flop_2/D; 16 of 32330 endpoints miss
    fail slew/func/SS: 197 pins over; worst spare_c42_flop_3/SE 1.094 ns (at most 0.32)
    SIGNOFF FAIL mahaleb_ccd-eco (not signed off): 28 passed; failed: slack, electrical

The worst slew is at the scan enables of the used spare flops, which the
ECO stage hangs on the scan-enable net of one chain flop; taking each from
its nearest base flop is the next step, not made here. The TT path, worse
than SS, was not traced. Both misses stand in ``signoff/pending``, as do
the flow check's rows and a 3.7 to 6.9 ps difference of the timing models
from the flat layout on five APB data inputs. The saturation at 65,535,
which no bench run reaches, is proved on the patched sequencer instead
(``make eco_saturation``, k-induction); the fault that drops it leaves that
proof undecided, and stands among the sign-off faults with this command.

Repeatability (r42 to r44)
--------------------------

``make signoff`` in a clean clone of commit 6cf364a (run r42) placed the
patch on 726 spares where r40 had 709: the placer's annealing summed over a
set of nets, and ordered equally near neighbours, in the order of Python's
string hashing, which changes from process to process. Commit deef7cb sorts
both and fixes ``PYTHONHASHSEED`` for every script; two runs with different
hash seeds then wrote the same placement. The flow of the repeatable
placement (r44) is worse than r40's, which no later run can reproduce:

==============================  ============  ============
figure (flow, SS)               r40           r44
==============================  ============  ============
spares used (clusters)          709 (39)      733 (42)
setup WNS, TNS (ps)             -313, -8112   -681, -18438
pins over a limit               194           215
hold (ps)                       +7.7          +7.8
==============================  ============  ============

The recorded sign-off of that layout (r44, ``signoff run
signoff/mahaleb_ccd_eco.toml --record`` with the working tree of commit
647061e) ended SIGNOFF OPEN with 28 checks passed: slack (-657 ps at SS,
-274 at TT, -48 at FF, 67 endpoints at SS) and electrical (230 pins over
the slew limit at SS, and 8 APB address ports that meet the spare logic
without a buffer) open; faults 4 of 4, mutants, equivalence, frozen and
bench passed; record not applicable (figures written to runs/signoff.csv,
not compared). Every failing path at SS starts at the core reset
synchronizer, which the patch took before the reset tree and buffered
again across the die.

CI at commit 6cf364a (run r43, ``.ci/run`` with an empty HOME) passed 10
steps of 10 in 28.6 minutes, the ECO flow among them.
