r122 to r133: release 1.6, reference chips without texture
==========================================================

Release 1.6 is a new implementation of release 1.5 (commit 729c89a, release
run r119, the base of every comparison below) with one RTL change: on an
axis along which the reference chip has no texture, the correlator's peak
search takes only the centre shift and the refinement gives 0 (Mahaleb-CCD
specification, section Correlator). Outline, pins, pin order, macro
placement, power grid and constraints are those of release 1.5.

The texture rule (r122 to r126)
-------------------------------

Release 1.5 gave delta 0 only where a neighbour's score equalled the
peak's. On an axis along which the reference chip has no texture, the
scores of the shifts along it differ only through new-pass pixels just
outside the chip and through the normalizer's rounding, and the peak search
and the refinement took those differences at face value: case S1 with pixel
7 one count darker gave (0, -127), amplitude 50 with 100 and 75 just outside
the chip (0, +56), saturated amplitudes with 250 at pixel 24 (0, +127), and
with 254 there a whole pixel, (0, +256), since v = +1 scored 65,535 against
the exact match's 65,534.

The chip store now tests each reference chip as its amplitudes arrive: no
texture along the pixel axis when each of its 16 lines holds one amplitude,
none along the line axis when each of its 16 columns does. It keeps the
line's first amplitude and the chip's first line to compare the later beats
with (176 flops; the two chips arrive one after the other, so one copy
serves both). On such an axis the peak search takes only the centre shift,
through a mask on the search and a flag for a searched shift taken since the
chip's first shift, and the flag joins the axis's level input to the
divider, so delta is 0 there (3 flops in the correlator). Two RTL
assertions: the search ends on a searched shift; a zero curvature comes
only with a level neighbour or an axis without texture.

r122, the bench and reference model at their new locked text on the RTL
before the change (a scratch copy of commit 9578f23 with the new ``tb/``,
``signoff run signoff/mahaleb_ccd.toml --only bench``)::

    FAIL  bench        15 of 16 items passed, 96 s
            fail run/test=errors: BENCH FAIL
    ERROR 14136.396 ns: tile 15 (flat chip 0) row 3 column 3 beat 1 line 0 pixel 4: got fffefffefffeffff expected fffefffefffefffe
    ERROR 14173.800 ns: knot 134  low half reads ff810000, expected from tile 7=0002ffa9fd01ff00 tile 15=0002ffff00000000
    2212 errors

The other eleven runs passed. r123 on the changed RTL (commit ae42002),
``--only lock,design,bench``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  bench        16 of 16 items passed, 147 s
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1

r125, ``--only faults`` with three new faults of the rule (the pixel axis's
search mask dropped, its flag not joined to the level input, a chip's first
beat not restarting its flag): 18 of 19 in 840 s. The three new faults
failed the bench; the fault that tests only the pixel axis's right
neighbour for a level score (``tests/cases/refine_pixel_left_unchecked.patch``)
no longer did::

    FAIL  faults       18 of 19 items passed, 840 s
            fail refine_pixel_left_unchecked: no item of bench went from pass to fail

Its one catching tile, the bright column, now has its pixel axis taken as
without texture, so the flag gives delta 0 whichever neighbour is tested.
The locked bench also has no tile that tells the line axis of the rule from
the tie and level rules: its line-flat tie patterns score every line shift
equally, so the tie rule and the level rule give (0, 0) without the mask.

r126, a probe: a scratch copy of the locked bench with the four flat chip
tiles turned by a quarter (reference chips without texture along the line
axis). The RTL passed it with every knot at (0, 0) (16 of 16); with the
line axis's mask and flag both removed from the RTL, the errors run failed
on the first turned tile (knot 6 low half 0000ff81, line -127, 1,706
errors).

From these, ``make refine_cases`` (``scripts/refine_cases``, commit 792a41c)
runs the locked bench's errors run from a copy with six tiles added by
``tb/refine/refine_cases.patch``, built in Verilator as the sign-off builds
the bench: flat line chip 0 to 3 (the flat chip tiles with the axes
swapped, so their scores are the flat chip tiles' with u and v exchanged)
and ramp pixel and ramp line (identical passes with texture on both axes,
the amplitude rising by 5 a pixel or a line up to the chip's far border and
breaking past it, so that the window one step toward the ramp's start
differs from the chip by a constant and scores level with the peak, and the
other neighbour does not). The RTL passes it (27 tiles, 108 knot words). In
scratch copies it fails on the pixel axis's left neighbour unchecked (ramp
pixel), on the line axis's mask dropped (flat line chip 3, after the turned
tiles took the flat chip tiles' exact texture; a first version with a
second textured column did not catch it) and on the line axis's flag not
joined to the level input (flat line chip 0). The first fault's entry now
names this test; the other two are new entries.

r128, ``--only faults`` on commit 792a41c: 21 of 21 in 984 s.

The layout of the first netlist (r124)
--------------------------------------

r124, ``make final`` at 8 threads on commit ae42002 and the flow of release
1.5. Synthesis drew a different netlist: 81,088 cells with the clock missed
by 61 ps at its estimate and the latest path inside the coherence unit
(``u_coherence.middle_info_c11`` into ``inner_c12``), where release 1.5's
RTL gave 82,766 cells and the clock met with 0 ps to spare (synthesis of
729c89a rebuilt in a scratch folder). The layout followed::

    stage      setup_wns_ps  hold_worst_ps  cells   slvt
    placed     +2.1          -6.5           89,396  28.62%
    cts        -6.6          +5.1           92,374  27.39%
    routed     -15.5         +3.6           94,028  27.00%
    eco        -5.7          +8.2           94,517  26.88%

At placement the worst paths ran from the coherence unit's macros into its
registers (+2.1 ps, against +18.2 ps in release 1.5's r114). After routing
220 endpoints failed, and the ECO stage's repair stopped at -5.7 ps (TNS
-13.1 ps) on ``u_coherence.ref_q_c7[0][3]`` into ``qq_c8[0][30]``: a chain
of full adders, the launch clock 275.0 ps and the capture 218.7 ps after
the edge. The global route's overflow of r124 was not kept.

The cause lies in the draw, not the change: the synthesis tool's result
hangs on the order in which it meets the gates, and a change of the text
draws the cells anew. Synthesis now builds four draws and keeps the best by
its estimate (commit faba03b): the second draw stands, 82,887 cells and
14,715 registers (release 1.5: 14,536; the 179 more are the texture test),
the clock missed by 1 ps at the estimate, latest path the ``s_ref_tready``
port path as in release 1.5; the first draw rates 15.5% worse. Synthesis
takes 2.8 minutes instead of 1.

Release layout (r127)
---------------------

r127, ``make final`` at 8 threads with the four draws, in a separate build
folder, then copied into the project's build, where ``make final`` on
commit faba03b ran synthesis again (byte-equal netlist) and found every
later stage up to date::

    stage                 setup_wns_ps  hold_worst_ps  cells   slvt    overflow
    placed                +14.8         -5.9           89,965  23.94%  -
    cts                   +0.4          +5.1           92,879  22.37%  -
    global route          -12.5         -0.3           92,879  22.37%  41 edges
    global route, repair  -7.5          +6.1           95,317  21.84%  32 edges
    routed                +1.0          +6.4           95,317  21.84%  -
    eco                   +8.1          +6.4           95,317  21.92%  -

The ECO stage touched 349 nets; router 0, limit violations 0. The pool
stage placed 68 clusters (18 middle, 50 outer), 2,292 spare cells (308
flops, 588 drivers of which 172 BUFx8, 1,260 gates, 136 ties); every logic
cell within 23.44 um of a cluster on the routed DEF. Scan: 14,707 scan flops
in 16 chains (972 flops in eleven, 971 in chains 9, 10, 12 and 14, 131 in
the ``pclk`` chain 15), 308 unused spare flops outside them.

The project's checks on this build: floorplan rules on the floorplan,
placed and routed DEF (62.34% at the floorplan, 64.14% placed), the spare
check with its bad inputs, clock report, worst paths, refinement cases,
scan shift through all 16 chains, reset X on RTL and netlist, RTL checks
from a random start (both planted faults caught), equivalence (40 s, X
values free), the duty count (237.6 mW expected), the flow figures, the
hand-off views (models within -0.82, +0.60 and -0.40 ps of the flat layout
at SS, TT and FF, 1,158 arcs each; pins 481 of 481) and the saturation
proof: all passed. The signal pins of the floorplan DEF equal those of
release 1.5's floorplan, rebuilt at commit 729c89a (PINS section
byte-equal).

Clock figures (clock report of r127's layout):

=================================  ================  ================
figure                             release 1.5       release 1.6
=================================  ================  ================
clk flops and gates at SS, mean    240.1 ps          256.3 ps
clk flops and gates at FF, mean    141.9 ps          152.0 ps
port registers from the mean       17.8 SS, 15.9 FF  15.8 SS, 15.4 FF
SRAM clock pins from the mean      22.0 SS, 11.6 FF  17.3 SS, 15.9 FF
SRAM clock pin slew                13.1 to 30.4 ps   13.1 to 30.0 ps
``scan_en`` slack, shift, SS       5,515 ps          5,257 ps
=================================  ================  ================

Placed utilization is 64.14%, 0.14 points above the 60 to 64% band in
which the specification's spare pool plan keeps it; the project's floorplan
check bounds it at 70% after placement and passes.

Drive test (r129)
-----------------

The new pool keeps the cluster names of the drive test's geometry: loads in
the west-edge clusters c01 and c02 and the east-edge ones c56 and c57, the
middle driver in c26 (128.7, 83.5 um), the end driver in c02. ``make
drive_test DRIVE_CASE=middle`` and ``end`` at 8 threads on scratch copies
of r127's layout, each judged by ``signoff run ... --only electrical`` with
its own --out: PASS both (13 of 13 items each). Worst load slews at SS on the sign-off's
extraction::

    middle: spare_c26_buf8_0/Y  output rise 92.3 ps; worst load spare_c01_nand2_0/A  rise 133.2 ps; wire 38.6 fF
    end:    spare_c02_buf8_0/Y  output rise 88.6 ps; worst load spare_c56_nand2_0/A  rise 231.0 ps; wire 42.0 fF

Both lie under the 320 ps limit. The scratch copies were removed.

Recorded sign-off (r130)
------------------------

r130, ``signoff run signoff/mahaleb_ccd.toml --record -j 8`` on the layout
of r127 (commit 5ed9a0a), 57.7 minutes::

    PASS  slack        45 of 45 items passed, 583 s
    PASS  mutants      2 of 2 items passed, 2689 s
    PASS  faults       21 of 21 items passed, 758 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=1064 bench_window_latency_cycles=21 bench_read_latency_cycles=1
      synth_cells=82842 cell_area_um2=14535 wire_length_um=6.7678e+05 power_mw=237.26
      setup_slack_ns=0.008264 hold_slack_ns=0.006366
    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` holds r130's figures. Setup +8.3 ps at SS in the
functional mode (``u_correlator.u_normalizer.s5_rb[17]`` into
``s6_g[31]``), hold +6.4 ps at FF (a scan path from
``u_coherence.g_lane[1].u_normalizer.s4_a16[6]`` into
``g_lane[0].u_normalizer.s3_b[15]``), shift +6,609 ps; 237.3 mW on the
workload run, 1.13% static drop (VSS; VDD 1.03%); clock latency 258.6 ps
and skew 31.0 ps, port registers 19.8 ps; 96,222 placed cells, 14,535.5
um2, 676,784 um of wire; coverage 99.36% lines and 98.55% branches,
gate-level runs 24 of 24, faults 21 of 21; equivalence of the routed
netlist to the synthesized one proved for every output, register and
macro input, and the rtl check with 2,059 of 48,274 compare points on
random cycles.

Mutants: 26 of 30 (86.7%, bar 85%) and 19 of 20 (95%, bar 70%). Survivors
5, 17 and 21 as in releases 1.2 to 1.5, and two new ones::

    survivor 20 (all): rtl/ccd_correlator.sv:697: bit 1 of a constant inverted in 'lag > 3'd2', in the logic of u_correlator.peak_rank
    survivor 106 (control): rtl/ccd_chip_store.sv:180: 'sums_valid && sums_first_line' stuck at 1 as the condition of 'chip_first_line[texture_slot] <= texture_amp;'

Mutant 20 makes u = -1 wrap to the centre's tie rank. By reading the
bench, its line-flat tie patterns, whose line shifts all tie, put u = -1
against the centre, and the texture rule now searches only u = 0 there. The
refinement cases gained tile ``tie diagonal`` (identical passes with
texture along the diagonal, so the shifts with u + v = 0 tie at the top
score): they pass on the RTL (28 tiles, 112 knot words) and fail with the
mutant's change (tile 25, tie diagonal), now fault
``tie_line_rank_wrapped`` (commit ca3efb1). The sign-off's mutants check
runs the locked bench alone and still counts it. Mutant 106 stores the
chip's first line on every beat, so each line is compared with the line
before it, which gives the same flag over the chip: equivalent by reading
the RTL.

On the sign-off's own database, extraction and constraints at SS
(``flow/count_paths.tcl``), FALLBACK_COUNT's read answer into
``u_apb.hold_q`` keeps +358.3 ps (running field) and +398.6 ps (previous
field), the count's adder +104.2 ps, and the transfer address into
``hold_q`` +171.5 ps of its bound of one core period.

Release run, clean clone and CI (r131 to r133)
----------------------------------------------

r131, ``signoff run signoff/mahaleb_ccd.toml --release -j 8`` on the
release commit db64568, 60.4 minutes::

    PASS  faults       22 of 22 items passed, 794 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.008264 hold_slack_ns=0.006366 ...
    SIGNOFF PASS mahaleb_ccd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal r130's; the mutants check drew the same survivors.

r132, a clean clone of db64568 with an empty HOME: ``make final`` at 8
threads rebuilt the layout in 10.2 minutes, its DEF and GDS byte-equal to
the project's build, while r131 ran; then ``make signoff``, started once
r131 had ended, exit 0 in 60.8 minutes::

    PASS  faults       22 of 22 items passed, 656 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make signoff rc=0

with every project check after it passed: floorplan rules on the three
DEFs, the spare check and its bad inputs, the clock report, worst paths,
the refinement cases, scan shift (14,707 flops in 16 chains), reset X on
RTL and netlist, the RTL checks from a random start, equivalence (37 s),
the duty count, the flow figures, the hand-off views and their checks
(models within -0.82, +0.60 and -0.40 ps; pins 481 of 481) and the
saturation proof. The lock is not applicable outside the project; r131
compared it.

r133, ``.ci/run`` in a clean clone of db64568 with an empty HOME
(``env -i``), beside r131: ``make ci`` passed 11 steps of 11 in 43.0
minutes, and its ``make final`` built a DEF and GDS byte-equal to the
project's build (SHA-256 bb80ad88... and f8183a24...). The clones were
removed afterwards.
