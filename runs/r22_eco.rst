r22 to r26: release 1.1, the tie rule as a functional ECO
=========================================================

Release 1.1 changes the peak search's rule for equal scores (Mahaleb-CCD
specification, section Correlator) and lands it on the routed release 1.0
database (section Release 1.1 ECO). The base is rebuilt by ``make`` from the
release 1.0 files, and its final DEF and GDS match ``eco/base.sha256``
(``541978df...`` and ``0c683fbb...``) before the ECO starts.

ECO stage (r22)
---------------

The first patch compared the score bits with the peak in the routed netlist.
The score leaves its conditional negation at 513 ps at SS, and the patch,
built for area, took the select 249 ps later:

    -110.8   slack (VIOLATED)   s7_g[2] to refine_state[2], through eco_tie_c40 .. c52 and _143720_

The patch was then written on the register outputs (the score equals the
peak when ``{0, g} == p``, or for a negative score when ``g + p`` is 0 modulo
2^17, a test without carries), which cut the path to -2.5 ps. Two faults
remained on that path: the patch was built for 250 ps, which its estimate
read 12 ps short, and each cell started at the mean of every pin on its
nets, so the wires to the magnitude registers grew and ``s7_g[14]`` drove
9.2 fF with a 150 ps output. With the patch built for 200 ps and each cell
started between its drivers and its loads, the flow read:

============================  ===========  ==========  =========  =========
figure                        release 1.0  score nets  registers  final
============================  ===========  ==========  =========  =========
patch cells                   -            52          96         98
worst patch path at SS        -            -110.8 ps   -2.5 ps    +54.8 ps
worst setup slack (flow)      +8.5 ps      -110.8 ps   -2.5 ps    +8.2 ps
worst hold slack (flow)       +6.5 ps      +6.5 ps     +6.5 ps    +6.5 ps
router violations             0            7           0          0
============================  ===========  ==========  =========  =========

The first scratch route left 7 violations on M2, where held wires crossed
the new cells' pins (shorts with ``net14897``, end-of-line spacing with
``_075189_``). A second router call kept all 7. Every signal net with a
wire on M1 or M2 over a new cell now loses its wires too, 59 nets in the
final patch, and the route closed with 0 violations in 9 s. The final ECO
adds 98 cells, changes the pins of 146 nets and reroutes 205; the clock
report reads the same insertion and skew before and after:

=============================  ==============  ==============
clk (clock report)             release 1.0     release 1.1
=============================  ==============  ==============
SS insertion min, mean, max    165.2, 218.4,   165.2, 218.4,
                               236.3 ps        236.3 ps
SS skew, port register gap     71.1, 13.5 ps   71.1, 13.4 ps
FF insertion min, mean, max    98.4, 129.5,    98.4, 129.6,
                               141.7 ps        141.7 ps
FF skew, port register gap     43.3, 10.3 ps   43.3, 10.3 ps
=============================  ==============  ==============

The tie run of the bench fails on the 1.0 RTL with the 1.1 bench, each
failure naming its tile, and passes on 1.1; tile 0, the equal-rank case,
passes on both:

    tile 0 (tie at equal rank): upper knot matches the model
    ERROR 6523.800 ns: tile 1 (no texture along pixels): upper knot line 300 pixel -190 valid 0 edge 1 score 65532, expected line 251 pixel -256 valid 1 edge 0 score 65532
    ERROR 7083.800 ns: tile 5 (tie inner against edge): upper knot line 600 pixel 250 valid 0 edge 1 score 65535, expected line 256 pixel 0 valid 1 edge 0 score 65535

Tiles 2, 3, 4 and 6 fail the same way. On the 1.0 RTL the ``errors`` and
``apb`` runs also fail with the 1.1 bench, because their random tiles hold
ties. The equivalence job proves the ECO netlist against the 1.1 RTL in
23 s with X values free; the 1.0 netlist against the 1.1 RTL ends with no
answer after 13 minutes, 27 compare points of the peak registers undecided,
and no counterexample (``tests/cases/equiv_release_1_0.sh``). The patch
check refuses a patch with one XOR made an XNOR (2,866 of 4,096 patterns
agree).

Sign-off of the ECO (r23, r24)
------------------------------

``signoff run signoff/mahaleb_ccd_eco.toml`` (r23) passed 30 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for
``mahaleb_ccd-eco1``. Run r24, the same with ``--record``, ended:

    PASS  frozen       6 of 6 items passed
    PASS  faults       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    figures: cells_added=98 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=202
    SIGNOFF PASS mahaleb_ccd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

==============================  ===============  ===============
sign-off figure                 release 1.0      release 1.1
==============================  ===============  ===============
setup slack, SS, func           +6.746 ps        +7.100 ps
hold slack, FF, func            +6.423 ps        +6.423 ps
coverage, lines and branches    99.3%, 98.3%     99.3%, 98.5%
mutants, all and control        28 of 30, 20/20  28 of 30, 20/20
gate-level runs                 24 of 24         24 of 24
synthesized cells               80,470           82,342
cell area                       13,961.7 um2     13,972.9 um2
wire length                     641,266 um       641,801 um
==============================  ===============  ===============

The ECO took none of the released margin. The worst setup path is the same,
``s_new_tvalid`` to ``u_stream_new.hold_data[115]``, 0.35 ps better because
the port budgets' reference register changed; the hold path is the same
scan hop. Mutants 5 and 20 of the sequencer survive, where release 1.0 left 5 and 19;
they are listed as open, and no test was added for them in this release.

Clean clone and CI (r25)
------------------------

A clone of commit a64493a with an empty build folder ran ``make signoff`` at
the default four threads. It ended with exit status 0 in 66 minutes 51
seconds, and every stage ran once: floorplan, placement, clock tree, route
and the 1.0 ECO once each, synthesis and the GDS stream once for each
release, and the three ECO stages once each.

    SIGNOFF PASS mahaleb_ccd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mahaleb_ccd-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The release 1.0 DEF, GDS and netlist came out with the SHA-256 of the
release, and the release 1.1 files with those of the working build:

==================  ====================================================================
file                SHA-256
==================  ====================================================================
1.1 final DEF       ``b3b616ce6f2a8cfeadc5c9822bca6d84acac5115a1fd037379d5cc875d61781e``
1.1 final GDS       ``22ad912cfc847763c0de61ac8501491c59fdef33693b996b667ced16fe996509``
1.1 final netlist   ``2cb13bbe7dfc3404cddeca96030c5ebf7668dbe22ef0e33f9c6e91ea988b12a9``
==================  ====================================================================

The project's checks passed on both layouts (floorplan, scan shift, reset X,
random start, equivalence, flow and clock figures), the hand-off checks gave
the model differences of the README on both, and both planted cases failed
as they must. ``.ci/run`` in another clone of the same commit, with an empty
HOME, ended ``10 passed, 0 failed`` in 20 minutes 7 seconds.

Release run (r26)
-----------------

``signoff run signoff/mahaleb_ccd_eco.toml --release`` on commit a64493a, in
the clean clone of r25 with its build, ended in 22 minutes 17 seconds:

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mahaleb_ccd-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

Its figures equal those of r24. The lock check had nothing to compare in the
clone, since the locked copy is not beside it; in the project tree ``signoff
lock`` passed, as did the lock check of runs r23 and r24.
