r100 to r108: release 1.4, the count in the RTL and a spare pool with drive
==========================================================================

Release 1.4 is a new implementation of release 1.3 (commit 0f64e09, release
run r39, the base of every comparison below) with FALLBACK_COUNT written in
the RTL, and a spare pool re-planned from what release 1.3.1 measured
(Mahaleb-CCD specification, sections Fallback count and Spare cells).
Outline, pins, pin order, macro placement and power grid are those of
release 1.3; no file of the floorplan, grid, pin order or constraints
changed since 0f64e09.

The fold (r100, r101)
---------------------

The RTL, the bench and reference model at their locked text, the
specification's and interface's sections, the saturation proof and the
count's four faults landed in one commit, 26a2ecf. The count is ordinary
RTL in the sequencer: the knot write, the tile's fallbacks and its
first-tile test are registered, and both fields load in the cycle after,
behind a register gate that ``rst_n`` also opens. The core serves the read
like TILE_COUNT. The metal-only ECO of release 1.3.1 and its two open rows
left the mainline in the same commit.

r100, ``signoff run signoff/mahaleb_ccd.toml --only lock,design,bench`` on
26a2ecf:

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        16 of 16 items passed, 92 s
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1

r101, ``--only faults`` on the same RTL with the fault entries: 14 of 14,
the four new ones among them. The saturation fault leaves the proof
undecided (k-induction fails, and the base case cannot reach 65,535 in
eight steps), which ``make saturation`` reports as not proved; the clean RTL
is proved by k-induction in about a second. The other three fail the bench
runs ``swath`` (FALLBACK_COUNT reads 00020001, expected 00030000),
``reset_core`` (read of 048 ends without PSLVERR) and ``errors``.

The duty count now fails on a register gate that its group list does not
name. Run once with the new gate left out of the list, it failed as it
should, naming ``u_sequencer.u_fallback_gate`` and also the correlator's 25
score-bank gates of release 1.0, which it had passed over silently before.
Those are now shown apart and left out of the saving, since release 1.1's
power, the base of the estimate, already holds it. The count's gate is
enabled in 0.9% of the 10,062 cycles of the workload run, and the count
expects 237.6 mW.

Pool and first layout (r102)
----------------------------

The pool stage keeps release 1.3's grid, 700-cell bar and reach, and gives
the 18 clusters nearest (177, 81) um the middle mix. The layout of dd5324b
(flow with 8 threads):

    spares: 64 clusters from 108 grid squares
    spares: 18 clusters in the middle region
    spares: 2172 cells in 64 clusters

    stage eco
    setup_wns_ps 3.0
    hold_worst_ps 6.7
    cell_count 95405
    slvt_pct 23.18
    router_violations 0
    limit_violations 0

Global route ended with 58 overflowing edges and no edge short of tracks,
and detailed routing with no violation. The spare check on the routed DEF:

    spares by region of the plan
    region  clusters  flops  drivers      by drive  gates  ties  cells   plan a cluster
    ------  --------  -----  -------  ------------  -----  ----  -----  ---------------
    middle        18    108      288  x4:216 x8:72    360    36    792  6/16(4 x8)/20/2
    outer         46    184      276  x4:184 x8:92    828    92   1380   4/6(2 x8)/18/2

    pool: 2172 spare cells in 64 clusters, 0 used, 87731 logic cells
    reach: max 24.24 um, 99th percentile 19.39 um, limit 25 um
    class: 32 free flops and 200 free gates lie within 44.1 um of the median logic cell, 65.6 um at the 95th percentile, 93.6 um at most
    check_spares: PASS

The copy with one x8 buffer taken out of a middle cluster fails:

    check_spares: FAIL: clusters: c24 (middle region) has 3 buf8, not 4
    check_spares: FAIL: regions: the middle region's 18 clusters hold 287 drivers, not 288, 71 x8-class drivers, not 72

Utilization is 62.08% at the floorplan, 63.85% after placement and 65.23%
on the routed layout (floorplan check), against release 1.3's 61.82% and
63.65%.

Sign-off of the first layout (r103)
-----------------------------------

The whole sign-off of that layout, at commit afe724a, passed 29 checks and
failed one, the record, on a single figure:

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1542, recorded as 1474 (within 0.02)
    SIGNOFF FAIL mahaleb_ccd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The recorded figures were release 1.3's; the new register adds endpoints
under the reset exceptions. r105 records release 1.4's figures. Figures:
setup +3.1 ps (SS, func), hold +6.2 ps (FF), power 236.1 mW, IR drop
1.17%, 96,303 placed cells, 14,451.1 um2 of cells, 662,053 um of wire,
coverage 99.35% lines and 98.52% branches, mutants 27 of 30 (survivors 5,
17 and 21, those of release 1.3) and 20 of 20, gate-level runs 24 of 24,
faults 14 of 14.

The worst setup paths run inside the coherence unit
(``u_coherence.ref_q_c7[1][1]`` to ``qq_c8[1][29]``, +3.1 ps) and the
resampler (+6.8 ps); the worst hold path is ``u_resampler.top_c4[1][1][23]``
to ``fraction_y_c3[1][0]`` at FF (+6.2 ps). Neither touches the count. On
the sign-off's own database, extraction and constraints at SS
(``flow/count_paths.tcl``), the count's read answer into ``u_apb.hold_q``
is a single-cycle ``clk`` path with +428.7 ps (running field) and +467.7
ps (previous field), the count's adder +220.9 ps, and the transfer address
into ``hold_q`` keeps its bound of one core period with +190.9 ps, as the
sign-off reports it. Against release 1.3's +10.9 ps setup and +8.1 ps hold,
release 1.4 keeps +3.1 ps and +6.2 ps: the margin is that of a new
placement of the same datapaths, and the count is far from limiting it.

The project's checks on the same build passed: floorplan rules on the
floorplan, placed and routed DEF, spare check with both bad inputs, clock
report, worst paths, saturation proof, the ECO checks with their bad inputs,
scan shift through all 16 chains, reset X on RTL and netlist, RTL checks
from a random start, equivalence with X values free, and the hand-off views
(models within +0.75, +0.61 and +0.46 ps of the flat layout at SS, TT and
FF, 1,158 arcs each).

Clock figures (clock report of r102's layout):

=================================  ===============  ===============
figure                             release 1.3      release 1.4
=================================  ===============  ===============
clk flops and gates at SS, mean    233.8 ps         247.4 ps
clk flops and gates at FF, mean    140.7 ps         149.1 ps
port registers from the mean, SS   20.3 ps          15.5 ps
port registers from the mean, FF   not recorded     7.1 ps
SRAM clock pins from the mean      17.4 SS, 14.8 FF 12.9 SS, 9.9 FF
SRAM clock pin slew                13.3 to 30.8 ps  13.1 to 30.4 ps
clk latency, skew (sign-off)       236.4, 35.8 ps   250.5, 28.0 ps
=================================  ===============  ===============

The insertion at SS is 13.6 ps above release 1.3's. ``make clock_trace`` on
the layout of r102:

    clock_trace: clk on eco.odb, 14455 sinks, trunk of 1 levels to 69.6 ps SS
    clock_trace: ungated registers: 12081 at 247.9 ps SS and 149.4 ps FF through 6.26 levels, 35.8 ps a level at SS after the port; buffers that drive one pin alone add 11.1 ps
    clock_trace: gated registers: 2320 at -2.4 ps SS and -1.0 ps FF from the ungated registers, 7.01 levels (+0.75)
    clock_trace: gated macro pins: 36 at +4.4 ps SS and +2.4 ps FF from the ungated registers, 6.25 levels (-0.01)

Against release 1.3 (trunk to 60.6 ps, 6.05 levels, run record r36 to r39)
the trunk's last buffer arrives 9.0 ps later and the registers sit 0.21
level deeper, about 7.5 ps at 35.8 ps a level; the gates, the count's
among them, cost nothing. Why the tree builder chose a slower trunk on this
placement was not traced further.

Hand-off views against release 1.3: the pin order file and every PIN
section of the LEF abstract are byte-equal to release 1.3's, and so are
the LEF's size, origin, class and foreign lines. The hand-off constraints
of both modes differ from release 1.3's only in the reference registers
nearest the mean clock arrival (``u_correlator.g_bank[6].word[9]`` for
``clk``, ``u_apb.score_min_q[14]`` for ``pclk``); every budget is the same.

Drive test (r104)
-----------------

``make drive_test`` planted, on scratch copies of r102's routed database, a
net from one BUFx8 spare to the A inputs of six NAND2x2 spares, three in
the west (c01, c02) and three in the east (c54, c55), fed from the output
of the design flop nearest the driver; it routed the net and the seven or
six nets it touched with every other net held, and judged the copy with
the sign-off's electrical check at SS, each in its own --out. The loads
span 238 by 24 um, 262 um half-perimeter. The load slews were then read on
the sign-off's own database and extraction of each copy
(``flow/drive_slew.tcl``). The scratch copies were removed afterwards.

==========================  ===========  =============  =================  ==========
driver                      wire         driver output  worst load         electrical
==========================  ===========  =============  =================  ==========
c25 (middle region, x 129)  42.0 fF      98.9 ps rise   143.9 ps (c01)     PASS
c02 (west end, x 6)         37.6 fF      81.8 ps rise   213.2 ps (c54)     PASS
==========================  ===========  =============  =================  ==========

Both lie under the 320 ps limit. The plan's estimate for a 260 um net
driven from one end, about 390 ps whatever the driver, was pessimistic by
almost half on this layout: the router took the long span on upper layers.
The middle-driven net keeps 176 ps of margin, the end-driven one 107 ps. A
first pair of runs read the constraints in the wrong time unit (ps for ns);
the rerun in the right unit gave the same slews to 0.1 ps.

Recorded sign-off (r105)
------------------------

The whole sign-off with ``--record`` on commit 8fbd2a8 (the layout of r102,
built again unchanged; the working tree differed only in documents and
pictures) wrote release 1.4's figures to ``runs/signoff.csv`` and passed
every check that applies:

    PASS  slack        45 of 45 items passed, 664 s
    PASS  electrical   13 of 13 items passed
    PASS  faults       14 of 14 items passed, 399 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1 synth_cells=82645 die_area_um2=51058 core_area_um2=50078 cell_area_um2=14451 wire_length_um=6.6205e+05 power_mw=236.09 period_ns=0.709 setup_slack_ns=0.003096 hold_slack_ns=0.006224 timed_endpoints=64776 exceptions=15 excepted_endpoints=1542 max_delays_ns=15.709
    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal those of r103.

Release (r106), clean clone (r107) and CI (r108)
------------------------------------------------

r106, ``signoff run signoff/mahaleb_ccd.toml --release`` on 9ceb1e1, the
release commit, in the project's build:

    PASS  faults       14 of 14 items passed, 357 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1 synth_cells=82645 die_area_um2=51058 core_area_um2=50078 cell_area_um2=14451 wire_length_um=6.6205e+05 power_mw=236.09 period_ns=0.709 setup_slack_ns=0.003096 hold_slack_ns=0.006224 timed_endpoints=64776 exceptions=15 excepted_endpoints=1542 max_delays_ns=15.709
    SIGNOFF PASS mahaleb_ccd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r107: a fresh clone of 9ceb1e1 outside the project ran ``make final``
(6.5 minutes; DEF and GDS byte-equal to the project's build at 8 threads)
and then ``make signoff`` (41.6 minutes, started after r106 had ended, so
that one whole sign-off ran at a time), exit 0:

    PASS  faults       14 of 14 items passed, 271 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check held every main figure to ``runs/signoff.csv``, so the
clone's figures are those of r105 and the README. The project's checks
that ``make signoff`` runs after it passed: floorplan rules, spare check
with its two bad inputs, clock report (the same figures as above), worst
paths, scan shift, reset X, random-start checks, equivalence, duty count,
flow figures, the hand-off views (models within +0.75, +0.61 and +0.46
ps), the saturation proof and the ECO checks with their bad inputs. The
lock is not applicable in a clone outside the project.

r108: ``.ci/run`` in a fresh clone of 9ceb1e1 with an empty HOME and a bare
PATH (``env -i``) ran ``make ci`` and passed 11 steps of 11 in 29.6 minutes:
the function checks (lock not applicable, since a clone outside the
project has no lock to compare; design, bench, coverage and mutants pass),
the duty count, the flow with its hand-off views, the early and layout
checks, the scan, reset X and random-start tests, the equivalence, the
saturation proof and the ECO checks with their bad inputs.
