Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by a reading of the plan alone. Each row gives the failing
case, its severity, the fix that the specification now carries (or the reason
for none) and the testbench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

First review
------------

====  ========  ===========================================  =============================================  ================================
id    severity  failing case                                 fix                                            covered by
====  ========  ===========================================  =============================================  ================================
R1    serious   A source pauses after beat 447. The knots    A pass starts only after both streams have     ``stalls`` (long pause after the
                are written about 930 cycles after beat 0,   delivered the tile's end.                      chip lines on each stream)
                so the pass reads line 56 from a copy that
                still holds the previous tile.
R2    serious   The latency table put tvalid in cycle 22     Pixel alignment in the read cycle, output      ``workload`` (window latency
                with no reserve, gave the FIFO no cycle and  register as FIFO head with pass-through,       exactly 21); placed timing at
                left the normalizer 6 stages for about 7.6   seven normalizer stages with the algorithm     SS. Read latency: structure
                stages of logic.                             and stage delays in the specification.         and sign-off timing; the bench
                                                                                                            does not measure it
R3    serious   The offset varied only with the line, so     Bilinear interpolation between four knots,     ``swath``
                the misregistration stepped by about 0.35    with the left neighbour's knots for the left
                pixel at every tile column boundary.         half.
R4    minor     int8 MACs read an amplitude of 200 as -56,   Unsigned 8 by 8 MACs with 24-bit sums.         ``errors`` (saturated amplitudes
                so a saturated pair scored 1.                                                               in both chips)
R5    minor     At three lanes the correlator bounds a tile  Three lanes is not a choice of this design.    first synthesis record in runs/
                at about 930 cycles against 733; at one      One lane only if the first count lies nearer
                lane the window latency is 23 to 24.         76,000 there, after two stages are removed.
R6    serious   After reset tile 1's reference chip 2 is     A tile's first beat is accepted only after     ``first_tiles``
                written while tile 0's correlator still      the previous tile's correlation has finished.
                reads it, so tile 0's lower knot mixes two
                tiles.
R7    serious   rst_n in mid-tile on both streams at         Sources restart at a tile start after rst_n;   ``reset_core``, ``errors``
                different beats leaves the streams paired    a TLAST on any other beat ends the tile as
                one tile apart, or the block waits for       faulty and flagged, with prior knots, and the
                knots that never come.                       block never waits.
R8    serious   The first tile row interpolates toward the   Previous-row and left-neighbour flags,         four-state simulation from reset;
                previous row's lower knot, which no          cleared by reset and swath start; the tile's   ``swath``
                correlator wrote (X in a four-state run).    own knots stand in.
R9    serious   rst_n clears the core's capture register     Holding registers that no reset clears;        ``reset_core``, ``reset_apb``
                while PRDATA is sampled, tearing the word;   configuration reaches the core only on a
                presetn alone sets TILES_PER_ROW back        commit, TILES_PER_ROW only at a swath start.
                mid-row.
R10   serious   At 62% the outline is about 234 by 180 um,   The two macros of a bank abut and take one     floorplan check in CI; first
                and four 21.6 um macros with halos need      halo as a pair; the floorplan script derives   placed run
                92.4 um a buffer, 186.8 um for both.         the column height from the outline, with a
                                                             three-high fallback.
R11   minor     A 25 fF SRAM clock pin on a register leaf    Each SRAM clock pin gets a leaf buffer of its  skew script on the routed
                slows it by about 33 ps, outside the 30 ps   own; port registers balanced within 30 ps.     database; sign-off clocks check
                port window.
====  ========  ===========================================  =============================================  ================================

Second review
-------------

====  ========  ===========================================  =============================================  ================================
id    severity  failing case                                 fix                                            covered by
====  ========  ===========================================  =============================================  ================================
S1    serious   Identical passes, prior 0, amplitude 50      The peak is chosen by the zero-mean            ``errors`` (tiles
                with a bright column 24: raw sums of         normalized score, computed with the window     ``bright column`` and
                products peak at +1 pixel and write a valid  sums and energies beside the products. On an   ``flat chip 0`` to
                knot of about +1.17 pixels.                  axis along which the reference chip has no     ``flat chip 3``)
                                                             texture only the centre shift is searched
                                                             and the axis has no sub-pixel step, so the
                                                             knot is the valid (0, 0).
S2    serious   The left-neighbour flag stays set at column  The left flag is clear at column 0 of every    ``swath``
                0 of a new tile row, so the first tile of    row.
                each row blends with the previous row's
                last column.
S3    serious   Offsets held flat past pixel 16 and line 48  The knot-to-knot slope continues past the      ``swath``
                step by half a pixel at tile borders, and    knots, and every lane has its own offset.
                lanes share one offset.
S4    serious   presetn clears the commit toggle; if the     The commit fields sit in transfer registers    ``reset_apb``, ``reset_both``
                toggle reaches the core before the reset     that no reset clears, and the core acts only
                indication, the core commits defaults.       when the crossed presetn stayed inactive for
                                                             two clk cycles after the toggle.
S5    serious   The asynchronous assertion of the reset      Two ordinary flops follow each reset           ``reset_core``; reset paths timed
                synchronizer reaches synchronous-reset       synchronizer before any synchronous reset      by the sign-off constraints
                flops inside their setup window, so          uses it, and the minimum reset length
                tready and tvalid can go metastable.         includes them.
====  ========  ===========================================  =============================================  ================================

Review of the signed-off layout
-------------------------------

The layout of run r13 was read as a hand-off to the SoC integrator.

====  ========  ===========================================  =============================================  ================================
id    severity  failing case                                 fix                                            covered by
====  ========  ===========================================  =============================================  ================================
H1    minor     The floorplan derived the die from each      The die, core margin and keep-out are fixed    floorplan check on the
                netlist at 62%, so any netlist change        settings; the floorplan reports the            floorplan, placed and routed
                moved the outline that the SoC floorplan     utilization in them, held within 2 points of   DEF; die_area_um2 goal of the
                holds.                                       62%; the limits hold the die area as a goal.   locked limits (run r14)
H2    minor     The list of open items held the cell         Both rows dropped; the README notes the cell   sign-off run r14 with no open
                ceiling of the limits and the macro power    count against the requirements' estimate and   items
                that the analysis adds to the Liberty        the drop and power figures as estimates.
                views, though neither fails a check.
H3    serious   The reference row by lag (lags 5 to 7) and   Rows past the end read zero; the equivalence   equivalence check, X values
                the accumulator bank (indices 25 to 31)      job refuses open values and keeps X values     free (run r14);
                were read past their ends, so equivalence    free in the proof.                             ``tests/cases/rtl_read_past_end.py``
                took an RTL X as don't-care and accepted                                                    is refused
                any netlist value there.
H4    minor     A run from random start 1 stopped at 355 ps  The checks of ``ccd_correlator`` and           ``make assert_test``: random
                on the correlator's divider check, before    ``ccd_stream_out`` wait for their domain's     start quiet, one planted fault
                the reset reached it.                        first reset and rest while it is asserted.     caught in each module
H5    minor     The run records named no worst path, with    ``make path_report`` lists the worst setup     run record r14
                1.3 ps of setup slack at SS.                 and hold paths of each mode by unit, depth
                                                             and macro or port.
H6    minor     ``scan_en`` is constant in both modes, so    The clock report times it at SS in shift       clock report (run r14), flow
                no mode timed its transition to the 14,492   mode with the case analysis lifted, and the    check bar clock-scan-enable
                scan flops and 25 clock gates.               flow check bars a negative slack or a pin
                                                             not reached.
====  ========  ===========================================  =============================================  ================================

Release 1.1 plan
----------------

The plan for release 1.1, in which equal scores in the peak search go to the
shift nearest the prior, landed as a functional ECO on the routed 1.0
database, was read by a reviewer with no part in it. Rows E1 to E8 are its
findings; L1 and L2 come from a reading of the 1.0 hand-off.

====  ==================  ============================================  ============================================  ================================
id    severity            failing case                                  fix                                           covered by
====  ==================  ============================================  ============================================  ================================
E1    serious             The bench had 12 runs, the most that sign-    The tie cases form one run, ``ties``, a tile  design and bench checks of
                          off allows, so five new tie runs would fail   each; it takes the place of the third         ``mahaleb_ccd-eco1`` (12 runs,
                          the design check.                             ``stalls`` seed.                              run r23)
E2    serious             Two equal scores at the same rank keep the    The case (tile 0) guards the order and        ``ties`` on the 1.0 and 1.1 RTL
                          first maximum under both rules, so that case  passes on both releases; the other cases are  (run r22)
                          can never fail on the 1.0 RTL.                seen to fail on 1.0.
E3    serious             The mutant draw comes from each expression's  Four planted faults damage the new compare    faults check (4 of 4, run r23);
                          text, so the few new lines are seldom drawn,  in the built copy and must fail the bench;    ``make ci``
                          and CI ran only the bench of the ECO.         CI runs coverage and mutants of
                                                                        ``mahaleb_ccd-eco1``.
E4    serious             On a routed database the router also moves    The changed nets are routed in a scratch      frozen check (clock_tree and
                          neighbours and the clock trunks, so more      session from the DEF with every other net     placement unchanged, 202 nets
                          than the touched nets move and the insertion  held as special wiring, then spliced into     rerouted); clock report before
                          that the SoC balanced to can shift.           the patched DEF.                              and after (run r22)
E5    serious (rejected)  A configuration of its own name was thought   None needed: the variant ``mahaleb_ccd-       lock check of ``mahaleb_ccd-
                          to fail the lock check without a locked       eco1`` includes the locked limits file and    eco1`` (run r22)
                          limits file of that name.                     passes the lock check.
E6    minor               The build manifest lists the hand-off views,  ``eco/base.sha256`` holds the release's DEF   ``make eco_base`` in every ECO
                          not the DEF, and is built, not committed, so  and GDS SHA-256, and the ECO starts only      build
                          it can't prove the rebuilt base.              after ``sha256sum -c`` passes on them.
E7    minor               With the distance ``|u| + |v|``, (-2, 0) and  Rank by ``max(|u|, |v|)`` first and ``|u| +   ``ties`` tile 5; fault
                          (-1, -1) tie at 2, so an equal inner peak     |v|`` second, so that every inner shift       ``tie_edge_rank_by_sum``
                          loses to an earlier edge shift and the knot   ranks ahead of every edge shift.
                          still falls back.
E8    minor               Sizing a start cell moves it in               The ECO resizes no start cell; only patch     frozen check: 0 cells moved, 0
                          legalization, against the frozen placement.   cells are placed, with every other cell       resized
                                                                        locked.
L1    minor               The committed layout picture is 480 px wide   A floorplan picture (macro groups, halos,     ``doc/floorplan.png``,
                          with the routing over everything, so macros,  keep-out, pin edges), the routed layout at    ``doc/routed.png``,
                          halos, keep-out and pins can't be read.       2,400 px and a picture of the ECO with its    ``doc/eco.png`` (``make pictures
                                                                        cells and rerouted nets.                      eco_picture``)
L2    minor               The floorplan stage took the kit's LEF files  The stage hashes the files that ``lef.list``  clean-clone ``make signoff``
                          by a wildcard that make expanded before the   names, after the kit set-up.                  (run r25): each stage runs once
                          kit set-up wrote them, so a clean build
                          hashed them only on its second pass and ran
                          the floorplan twice.
====  ==================  ============================================  ============================================  ================================

The ``ties`` run fails on the 1.0 RTL at tiles 1 to 6, each failure naming
its tile, and passes on 1.1; tile 0, the equal-rank case, passes on both, as
E2 says it must. The reference model's rank function was written by someone
who had read the RTL change once before the specification, so the two share
its form; the table of ranks in the specification and the hand-worked ties of
each tile are the independent check.

Files named in this section are those of commit a64493a, where release 1.1
was built; main carries its rule in the RTL since release 1.2. The release
1.0 netlist against the release 1.1 RTL is not proved by the equivalence job, but neither is a counterexample found: the job ends with no
answer after about 13 minutes, with 27 compare points of the peak registers
undecided (``tests/cases/equiv_release_1_0.sh``). The difference itself is
shown by the ``ties`` run on the 1.0 RTL.

Release 1.2 plan
----------------

The plan for release 1.2 (a clock gate on every single-port macro and on the
lightly loaded register groups, on a new layout with the function of release
1.1 and the outline, pins and macro placement of release 1.0, at most 270 mW
on the workload run) was read by a reviewer with no part in it. Rows P1 to P3
are its findings; T1 comes from a reading of the release 1.1 repository.

====  ========  ============================================  ============================================  ================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ================================
P1    serious   ``ccd_clock_gate`` is an ICGx1. Alone on a    ``ccd_macro_clock_gate`` holds an ICGx8DC,    clock report and flow check
                25 fF macro clock pin at SS it gives 184 ps   which the clock-tree stage moves beside the   (macro pins 15.9 ps from the
                and a 357 ps slew, over the 320 ps library    macro pin, swaps to its SLVT twin and feeds   register mean at SS, 12.6 ps at
                limit and the view's 227 ps. Tapped where     from the net above a nearby register leaf.    FF; slew 13.4 to 30.4 ps), sign-
                the SRAM leaves are, the macro pins land      The stage and the clock report find the       off electrical and hold checks
                about 150 ps late at SS, and the clock-tree   macro pins through their gates.               (run r33)
                stage and clock report would not see them.
P2    serious   Every reset but the synchronizers' is         The APB staged configuration gate opens on    bench runs ``reset_apb``,
                synchronous, so a group gated on its load     ``presetn`` and the core configuration gate   ``reset_core``, ``reset_both``;
                alone misses its reset: after a write of      on ``rst_n`` as well as on their loads. The   faults ``gate_apb_config_reset``
                ``score_min`` and a ``presetn`` alone, a      other gated groups have no reset.             and ``gate_core_config_reset``
                read returns the written value.                                                             fail the bench
P3    minor     10 to 20 mW was claimed for register gating,  Only groups loaded in under half the cycles   duty count (run r27), power
                but all 14,492 flops spend only about 12 to   are gated, for about 1.3 mW at most.          table by group (run r33)
                25 mW on their clock pins, and the pass
                pipelines are loaded in 1,056 of 1,064
                cycles.
T1    minor     The README named tags ``v1.0`` and ``v1.1``,  Each release is named by its commit in the    README and run records
                but a clone of the repository holds no        README and the records, with the worktree
                tags.                                         build of an earlier release.
====  ========  ============================================  ============================================  ================================

The macro gate faults of the plan's hazards are planted as sign-off faults:
one tile-buffer macro whose gate opens on reads only or on writes only, the
new chip macro whose gate follows the correlator's request only, and the
lower warp grid macro whose gate leaves out the register read. Each fails all
twelve bench runs.

Release 1.3 plan
----------------

The plan for release 1.3 (a pool of spare cells in a new implementation of
release 1.2) and release 1.3.1 (a metal-only change on that base that adds
the knot fallback count) was read by a reviewer with no part in it, hunting
ordinary operation, limits and mode changes, and budgets. It found the SLVT
share, the power, the utilization and the count of gated branches of release
1.2 consistent. Rows S1 to S7 are its findings.

====  ========  ============================================  ============================================  ================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ================================
S1    serious   The count was to clear when a swath start     The count follows the tiles: at the knot      bench runs ``swath`` (a slow
                takes effect. With the reference stream at    write of a swath's first tile, whose own      reference stream across a swath
                a quarter rate, the first beat of the next    snapshot is row 0, column 0, the previous     start) and ``swath +seed=2``
                swath's first tile is taken before the last   field takes the running count and the         (back-to-back swath starts);
                tile of the swath writes its knots, so its    running field restarts from the tile's own    fault
                fallbacks land in the next swath.             fallbacks.                                    ``fallback_boundary_at_commit``
                                                                                                            fails both
S2    serious   The nearest register leaf can be a gated      The ECO stage takes only leaves of ``clk``    equivalence of the ECO netlist
                leaf or a ``pclk`` leaf, where a count flop   that no clock gate drives, traced back        (clock source of every register),
                misses its loads or crosses domains           through buffers, two added flops a leaf at    clock arrival of the used flops at
                unsynchronized; scan shift opens every gate,  most.                                         SS and FF beside the register mean
                so the scan test passes.                                                                    (runs r40 and r79)
S3    medium    Spare flops placed before the scan stitch     The pool is placed after the stitch, which    scan shift test on both layouts
                have a tied clock and stop it; placed after,  leaves ``spare_*`` out, and the scan rule     (256 unused spare flops left out,
                240 flops stand outside the chains against    and the scan checks name the unused spare     then the 69 used ones in 59 links
                the rule that only the reset synchronizers'   flops. Used spare flops are stitched into     of the ``clk`` chains, run r79)
                flops do.                                     the chain link nearest each in metal.
S4    medium    1,000 cells in 40 to 60 clusters give one or  Four flops and 22 gates a cluster, 1.86% of   spare check on the placed and
                two cells of a type a cluster, and an 8-bit   the cells, the class of late fixes stated     routed layout (every logic cell
                slice spans 4 to 8 clusters.                  per region.                                   within 24.1 um of a cluster; the
                                                                                                            class within 52 um of the median
                                                                                                            logic cell, not 40)
S5    medium    With 8 bits a swath of three rows over water  16 bits for each field.                       not covered by a run: 65,535
                reads 255, the same as one of 10,000.                                                       needs 32,768 tiles, which no
                                                                                                            bench run reaches (open item)
S6    minor     A read of the new address during a core       It ends with PSLVERR and reads 0, as          bench run ``reset_core``; fault
                reset would end without PSLVERR.              TILE_COUNT does.                              ``fallback_reset_error_dropped``
                                                                                                            fails it
S7    minor     No sign-off kind judges that every other net  ``scripts/check_rerouted.py`` compares the    that check on the ECO layout, and
                was held.                                     routing of every net of the base and the      on ``tests/cases/reroute_extra_net.py``,
                                                              ECO DEF with the list of changed nets.        which it refuses
====  ========  ============================================  ============================================  ================================

Status
------

Every bench run named above passes on the RTL (sign-off bench check) and on
the synthesized and routed netlists from three random starts and from all
ones (gate-level check, runs r13 and r17). In S1 the
reference chip has no texture along the pixel axis (each of its lines holds
one amplitude), so the peak search takes only the shifts at ``v = 0`` and
the refinement gives 0 on that axis; the knot is the valid (0, 0), where raw
sums gave a valid +1.17 pixels. The ``errors`` run holds S1 itself (tile
``bright column``) and four identical-pass tiles of that form whose new-pass
columns just outside the chip differ from it by unequal amounts, among them
S1 with pixel 7 one count darker and saturated amplitudes with random
phases (tiles ``flat chip 0`` to ``flat chip 3``); every knot of them is
(0, 0) on the RTL of release 1.6 (runs r122 and r123 in the run records).
The `stalls` runs first missed R1, since their pauses fell before the chip lines
were complete; a pause after beat 447 of the new pass on tiles of both
parities now covers it, with the pass seen to start only after the tile's
end. R10 holds with the bank pairs one M4 pitch apart (the specification's
floorplan section gives the reason), still four macros high.

R11 is covered by the clock report on the routed layout. With BUFx4 leaves the
SRAM clock pins arrived up to 47.6 ps after the mean register arrival at SS,
since a BUFx4 drives the 25 fF pin in about 70 ps. With BUFx12f leaves the
worst SRAM pin lies 14.8 ps and the worst port register 11.8 ps from the mean
(run r10).

H1 to H6 are covered on the layout of run r15 and its sign-off, run r17. The
floorplan check passes on the floorplan, placed and routed DEF (61.50% at
the floorplan in the fixed outline), and the die area goal at 51,058 um2.
The list of open items is empty. The equivalence check proves the routed
netlist with X values free in 25 s and refuses the copy that reads the bank
past its end. The RTL checks stay quiet from random start 1 through reset
and catch both planted faults. The worst path groups are in the run record
of r14 to r17, and scan_en reaches all 14,517 scan enable pins with 5,024 ps
of slack at SS.

S1, S3, S6 and S7 are covered as their rows say, on the release 1.3 layout
(run r37) and the release 1.3.1 ECO layout (run r40): the twelve runs of the
patched bench pass on the patched RTL, the boundary and reset faults fail
the runs named, the scan shift test passes through all 16 chains on both
layouts, and the rerouted nets are exactly the changed ones. S2 holds by the
ECO stage's choice of leaves and by the equivalence proof of the ECO
netlist, in which every register keeps its clock source. S4 is met for the
reach (24.1 um) but not for the 40 um of the class, which lies at 52 um for
the median logic cell, and release 1.3.1 itself needs two to three times the
class (run records r40 to r44 and r45 to r80): its 633 spares use up every
buffer spare near the sequencer, which leaves 60 pins over the slew limit. S5 has no covering run, since 65,535 is out
of reach of a bench run, and stands in the list of open items.

Release 1.4 plan
----------------

The plan for release 1.4 (FALLBACK_COUNT in the RTL of a new implementation
of release 1.3, and a spare pool re-planned from what release 1.3.1
measured) was read by a reviewer with no part in it, hunting ordinary
operation, limits and mode changes, and budgets. It found the pool's effect
on utilization, SLVT share and power small, the x8 buffer's capacitance
limit (368 fF) far above the planned loads, the folded count's timing easy,
and the reset and error behaviour carried by the existing core-served read.
Rows F1 to F5 are its findings.

====  ========  ============================================  ============================================  ================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ================================
F1    serious   Nine drivers, six flops and release 1.3's 18  Middle clusters of 6 flops, 16 drivers of     the spare check by region on the
                gates in each of the 18 middle clusters give  x4 or more (four of the x8 class) and 20      placed and routed layout, and its
                162 drivers and 324 gates against the 230     gates; outer ones of 4 flops, 6 drivers (two  bad input (a middle cluster
                buffers and some 330 gates of a change the    of the x8 class) and 18 gates; 2,172 cells,   short of an x8 driver); the drive
                size of release 1.3.1's, and the mix summed   with the arithmetic by region in the          test below
                to about 1,920 cells, not the 2,400 stated.   specification's spare section.
F2    serious   The locked bench expected PSLVERR at 0x048,   The RTL, the bench at its new text and the    ``signoff run --only
                so the RTL folded alone fails the ``apb``     documents land in one commit, before any      lock,design,bench`` on that
                run, and the new bench without the RTL fails  other change of the release.                  commit (run r100)
                the count's reset value.
F3    medium    Driven from one end, a 260 um net has about   The pool's class reaches loads within about   a planted six-load net on a
                8.4 kOhm and 45 to 52 fF of wire, a far-end   130 um of an x8 spare driving from the net's  scratch copy of the routed
                slew of about 390 ps whatever the driver;     middle, or takes a two-level tree; judged     database, from a middle
                and the flow's query read 438 ps where the    with the sign-off's extraction.               cluster's x8 spare and from one
                sign-off read 623 ps on release 1.3.1's                                                     end, under the sign-off's
                worst pin.                                                                                  electrical check at SS
F4    medium    The saturation proof bound ECO-form           The property is written against the folded    the faults check: ``make
                registers, made the knot-gap check an         fields, the knot spacing is an assumption     saturation`` proves the clean
                assumption by a tool option and built from    written in the proof, and the target is in    RTL and does not prove it with
                the ECO's copy, so on the folded RTL it       the mainline Makefile.                        saturation dropped
                fails without a fault.
F5    medium    A crossing entry or false path on the         The read answer is a single-cycle 709 ps      the crossings, constrained and
                count's read path leaves it untimed, since    ``clk`` path with no new crossing or          exceptions checks of the
                ``hold_q`` is clocked by a gated ``clk``      exception; the ECO's constraints stay out.    sign-off; setup at SS from the
                leaf; a two-flop synchronizer tears the                                                     count's fields into
                word, and the ECO's multicycle and                                                          ``u_apb.hold_q``
                transfer-register bound are wrong for
                ordinary RTL.
====  ========  ============================================  ============================================  ================================

F1 to F5 are covered as their rows say. F2: the fold landed in one commit,
26a2ecf, on which lock, design and bench passed with all twelve bench runs
(run r100). F1: the spare check passes by region on the placed and routed
layout of run r102 (18 middle clusters with 108 flops, 288 drivers, 72 of
them x8, and 360 gates; 46 outer with 184, 276, 92 and 828) and fails the
copy with one x8 buffer taken out of a middle cluster. F3: the planted
six-load net of 262 um half-perimeter read 143.9 ps at its worst load
driven from a middle cluster's BUFx8 and 213.2 ps driven from its west
end, both under 320 ps, and the sign-off's electrical check passed both
scratch copies (run r104). F4: ``make saturation`` proves the clean RTL by
k-induction and leaves the copy with saturation dropped unproved, which
the faults check counts as caught (runs r101 and r103). F5: the crossings,
constrained and exceptions checks pass with no new entry, and on the
sign-off's database at SS the read answer from the count's fields into
``u_apb.hold_q`` is a single-cycle path with +428.7 ps (running field) and
+467.7 ps (previous field), and the transfer address into it keeps +190.9
ps of its one-period bound (run r103).
