r109 to r121: release 1.5, the correlator's refinement
======================================================

Release 1.5 is a new implementation of release 1.4 (commit 9ceb1e1, release
run r106, the base of every comparison below) with one RTL change: on each
axis the sub-pixel refinement gives 0 when a neighbour's score equals the
peak's (Mahaleb-CCD specification, section Correlator). Outline, pins, pin
order, macro placement, power grid and constraints are those of release
1.4.

The refinement (r109 to r111)
-----------------------------

With the reference chip flat along the pixel axis and the new-pass window
textured only in its right border (case S1 of the design review: identical
passes, prior 0, amplitude 50, a bright column 24 and a dimmer column 25),
the shifts v = -2, -1 and 0 tie at the top score. The tie rule keeps
v* = 0, and with zl = z0 > zr the refinement's ``N = z0 - zr`` and
``|D| = z0 - zr`` gave delta = -128 exactly, a valid knot half a pixel off.
Each axis's divider now takes a level flag (a neighbour's score equal to
the peak's) and gives delta 0. The flag replaces the test D = 0, which it
covers, since the peak is the largest of the 25 scores; an RTL assertion
checks that a zero curvature comes only with a level neighbour.

r109, the bench and reference model at their new locked text on the RTL
before the change (a scratch copy of the tree, ``signoff run
signoff/mahaleb_ccd.toml --only bench``)::

    FAIL  bench        15 of 16 items passed, 108 s
            fail run/test=errors: BENCH FAIL
    ERROR ... tile 14 (bright column) row 3 column 2 beat 5 line 0 pixel 20: got f6c0f8e0fe27ffff expected dface565f9c0ffff
    ERROR ... knot 132  low half reads ff800000, expected from tile 6=0010000000b00448 tile 14=0002ffff00000000
    676 errors

r110 on the changed RTL (commit b985749), ``--only lock,design,bench``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 103 s
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1

r111, ``--only faults``: 16 of 16 in 380 s. The two new faults fail the
bench's ``errors`` run on the bright-column tile: the level test dropped
(``tests/cases/refine_level_dropped.patch``, the old D = 0 rule) and the
pixel axis's left neighbour left unchecked
(``tests/cases/refine_pixel_left_unchecked.patch``).

The read latency
----------------

No run: LATENCY[7:0] counts from the group pipeline register that holds the
tagged read's address to the next register of the same pipeline, both
loaded every cycle, so the bench's read_latency_cycles is 1 by
construction. It is listed as not measured (README, exit criteria; the
specification, section Window latency); the one-cycle read rests on the RTL
structure and the sign-off timing of that path.

First layout and its stopped sign-off (r112, r113)
--------------------------------------------------

r112, ``make final`` at 8 threads on commit b985749's RTL and the flow of
release 1.4::

    stage      setup_wns_ps  hold_worst_ps  cells   overflow
    placed     +18.5         -6.2           89,655  -
    cts        -1.6          +5.0           92,420  -
    global     -12.1         +1.2           92,420  40 edges
    routed     -5.4          +5.1           93,999  -
    eco        +3.0          +8.0           94,670  -

The pool stage placed 67 clusters (18 middle, 49 outer; 2,262 cells),
adding squares for reach as the specification says. The spare check passed
on the placed DEF (reach 24.88 um at most) and failed on the routed one::

    reach: max 25.07 um, 99th percentile 19.91 um, limit 25 um
    check_spares: FAIL: reach: 1 logic cells are farther than 25 um from every cluster centre, the worst _139069_ at 25.07 um

``_139069_`` is a NOR2x1 before ``u_coherence.valid_c7``, which
legalization and repair had moved after the pool stage. r113, the whole
sign-off of r112, was stopped after 2,007 s once the layout was to be
replaced, with lock, design, placement, size, structure, equiv, bench,
coverage, electrical, parasitics, slack, corners, lvs, crossings, grid,
power, macros and ir passed; it is not counted.

The pool stage now adds a lightly filled square while logic lies farther
than the reach less 1 um (``spare_reach_margin``), so that the moves after
it stay inside the reach (commit ed2e2c1).

Layout with the margin (r114) and its sign-off (r115)
-----------------------------------------------------

r114, ``make final`` at 8 threads on commit ed2e2c1, in a separate build
folder while r113 still read the project's, then copied into the project's
build (``make final`` there found every stage up to date, DEF byte-equal)::

    stage      setup_wns_ps  hold_worst_ps  cells   overflow
    placed     +18.2         -6.2           89,638  -
    global     -6.8          -7.3           92,283  56 edges
    eco        +6.1          +8.1           94,718  -

70 clusters (18 middle, 52 outer), 2,352 spare cells; every logic cell
within 24.34 um of a cluster on the routed DEF; check_spares passed on both
DEFs. Scan: 14,528 scan flops in 16 chains (960 flops in twelve, 959 in
chains 9, 12 and 14, 131 in the ``pclk`` chain 15), 316 unused spare flops
outside them; the scan shift test passed on all 16.

r115, ``signoff run signoff/mahaleb_ccd.toml --record -j 8`` on the layout
of r114, was stopped after 2,148 s, with every check run until then passed
(lock, size, design, placement, structure, grid, lvs, equiv, bench,
coverage, electrical, parasitics, slack, corners, macros, crossings, rtl,
power), once its slack report showed the margin below: it wrote no record
and is not counted. Its worst setup path at SS was a port path::

    Startpoint: m_coh_tready (input port clocked by clk)
    Endpoint: u_stream_out.m_coh_tdata[18]$_DFFE_PP_
        0.2593 ^ u_coherence.delta_c10[1][11]$_DFF_P_/CLK
        0.2850    0.5443 ^ input external delay
        0.0012   slack (MET)

+1.2 ps, where the flow's ECO stage had read +6.1 ps on the same path. The
port budgets count from the register nearest the mean clock arrival, and
each session finds its own: the sign-off took
``u_coherence.delta_c10[1][11]`` at 259.3 ps, the flow's ECO stage
``u_correlator.final_column[0]`` at 253.2 ps, so the port path started 6.1
ps later in the sign-off. The ECO stage's setup margin went from 3 to 8 ps
(commit ff3feb1), so that such a path keeps its slack whichever register
the sign-off takes.

Release layout (r116) and its recorded sign-off (r117)
------------------------------------------------------

r116, ``make final`` at 8 threads on commit ff3feb1, again in a separate
build folder, then copied into the project's build: placement, tree and
routing came out byte-equal to r114's (the placed DEF and the routed
figures are identical), and the ECO stage resized one cell (a threshold
swap on the m_coh_tready path) and added 678 hold buffers::

    stage eco
    setup_wns_ps 8.0
    hold_worst_ps 8.1
    cell_count 94718
    slvt_pct 23.76
    touched_nets 1360
    router_violations 0
    limit_violations 0

r117, ``signoff run signoff/mahaleb_ccd.toml --record -j 8`` on the layout
of r116, 54 minutes::

    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1
      synth_cells=82721 cell_area_um2=14450 wire_length_um=6.6223e+05 power_mw=236.79
      setup_slack_ns=0.003434 hold_slack_ns=0.008055

The record check is not applicable in a run that writes the record;
``runs/signoff.csv`` holds r117's figures. Setup +3.4 ps at SS in the
functional mode (``m_coh_tready`` into ``u_stream_out.m_coh_tdata[23]``),
hold +8.1 ps at FF (``u_correlator.u_chip_store.chip_sum[0][7]`` into
``chip_energy[0][1]``), shift +6,639 ps; 236.8 mW on the workload run, 1.13%
static drop; clock latency 241.0 ps and skew 30.6 ps, port registers 17.4
ps; 95,627 placed cells, 14,450.1 um2; coverage 99.35% lines and 98.52%
branches, mutants 27 of 30 and 20 of 20, gate-level runs 24 of 24, faults
16 of 16.

On the sign-off's own database, extraction and constraints at SS
(``flow/count_paths.tcl``), FALLBACK_COUNT's read answer into
``u_apb.hold_q`` keeps +421.1 ps (running field) and +454.6 ps (previous
field), the count's adder +116.8 ps, and the transfer address into
``hold_q`` +160.0 ps of its bound of one core period.

The project's checks on the same build passed: floorplan rules on the
floorplan, placed and routed DEF (62.16% at the floorplan, 64.00% placed),
the spare check with its bad inputs, clock report, worst paths, saturation
proof, scan shift through all 16 chains, reset X on RTL and netlist, RTL
checks from a random start, equivalence with X values free, the duty count
(237.6 mW expected) and the hand-off views (models within +0.46, +0.54 and
+0.43 ps of the flat layout at SS, TT and FF, 1,158 arcs each; pins 481 of
481). The signal pins of the floorplan DEF equal those of release 1.4's
floorplan, rebuilt at commit 9ceb1e1 (PINS section byte-equal); the routed
DEF adds only the two supply pins.

Clock figures (clock report of r116's layout):

=================================  ===============  ===============
figure                             release 1.4      release 1.5
=================================  ===============  ===============
clk flops and gates at SS, mean    247.4 ps         240.1 ps
clk flops and gates at FF, mean    149.1 ps         141.9 ps
port registers from the mean       15.5 SS, 7.1 FF  17.8 SS, 15.9 FF
SRAM clock pins from the mean      12.9 SS, 9.9 FF  22.0 SS, 11.6 FF
SRAM clock pin slew                13.1 to 30.4 ps  13.1 to 30.4 ps
``scan_en`` slack, shift, SS       5,313 ps         5,515 ps
=================================  ===============  ===============

Drive test (r118)
-----------------

The pool of the new layout numbers its clusters anew, so the drive test
takes the same geometry from new names: loads in the west-edge clusters
c01 and c02 and the east-edge ones c56 and c57 (about 236 by 23 um), the
middle driver in c26 (129.4, 81.0 um), the end driver in c02. ``make
drive_test DRIVE_CASE=middle`` and ``end`` at 8 threads on scratch copies
of r116's layout, each judged by ``signoff run ... --only electrical`` with
its own --out: PASS both. Worst load slews at SS on the sign-off's
extraction::

    middle: spare_c26_buf8_0/Y  output rise 86.7 ps; worst load spare_c01_nand2_0/A  rise 116.8 ps; wire 35.0 fF
    end:    spare_c02_buf8_0/Y  output rise 81.7 ps; worst load spare_c56_nand2_0/A  rise 216.2 ps; wire 38.5 fF

Both lie under the 320 ps limit. The scratch copies were removed.

Release run, clean clone and CI (r119 to r121)
----------------------------------------------

r119, ``signoff run signoff/mahaleb_ccd.toml --release -j 8`` on the
release commit 729c89a, 54 minutes::

    PASS  faults       16 of 16 items passed, 670 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.003434 hold_slack_ns=0.008055 ...
    SIGNOFF PASS mahaleb_ccd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r120, a clean clone of 729c89a with an empty HOME: ``make final`` at 8
threads rebuilt the layout in 9.5 minutes, its DEF and GDS byte-equal to the
project's build (SHA-256 5b00d50d... and 57461920...), while r119 ran; then
``make signoff``, started once r119 had ended, exit 0 in 66.6 minutes::

    PASS  faults       16 of 16 items passed, 488 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make signoff rc=0 in 3998 s

with every project check after it passed: floorplan rules on the three
DEFs, the spare check and its bad inputs, the clock report, scan shift,
reset X on RTL and netlist, the RTL checks from a random start,
equivalence, the flow figures, the hand-off views and their checks
(models within +0.46, +0.54 and +0.43 ps) and the saturation proof. The
lock is not applicable outside the project; r119 compared it.

r121, ``.ci/run`` in another clean clone of 729c89a with an empty HOME
(``env -i``), beside r119: ``make ci`` passed 10 steps of 10 in 39.0
minutes (the ECO checks of a metal-only change are no longer a step).
The clones were removed afterwards.
