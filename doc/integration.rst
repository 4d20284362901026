Mahaleb-CCD integration
=======================

Mahaleb-CCD is delivered as one hardened block, ``mahaleb_ccd``, routed on
ASAP7 with 36 ``fakeram7_128x64`` and 9 ``fakeregfile_128x64`` macros inside.
The SoC places it as a macro, connects its supplies on M9 and its 481 signal
ports on the west, south and east edges. Port functions, registers and
timing budgets are given in the Mahaleb-CCD interface, and the derivation of
the outline and the grid in the Mahaleb-CCD specification, sections
Floorplan and Power grid.

Release 1.6, commit db64568 (release run r131), is the block to integrate.
It changes the correlator's peak search and refinement of release 1.5 on an
axis along which the reference chip has no texture, with the die, outline,
supplies, pins, pin order, macro places and power grid of release 1.0, so an
SoC floorplan and grid made for release 1.0 take it unchanged, while the
netlist, GDS, SPEF, timing models and constraints are new. The section
Changes from release 1.5 gives every figure that changed, from the layout of
run r127 and its recorded sign-off, run r130; the sections after it do the
same for releases 1.5, 1.4, 1.3 and 1.2. The sections before them give the
figures of release 1.0 (layout of run r15 and its sign-off, run r17), where
a table names those runs, except the section Modes and scan, which gives
release 1.6's; they describe the block's structure, which every later
release keeps. Release 1.0 is commit 067dfe5, release 1.1, which changed the
peak search by a functional ECO on that layout, is commit a64493a, release
1.2 commit f576b64, release 1.3 commit 0f64e09, release 1.4 commit 9ceb1e1
and release 1.5 commit 729c89a. Release 1.3.1, a metal-only change that
carried the count on the 1.3 spares, was not signed off, and release 1.4
took its place. The GDS is written without date stamps, so the SHA-256 in
the manifest repeats from one build to the next.
Each table names the report it was taken from. Coordinates are in
micrometres from the lower left corner of the block, and times are in ps.

Outline and keep-out
--------------------

====================  ======================================  ======================
item                  corners                                 size
====================  ======================================  ======================
die                   (0, 0) to (257.634, 198.180)            51,058 um2
core                  (1.080, 1.080) to (256.554, 197.100)    1.080 inside each edge
keep-out (northeast)  (193.212, 132.066) to (257.634,         64.422 by 66.114
                      198.180)
====================  ======================================  ======================

Floorplan report, run r15.

The keep-out holds no cells, rows, macros or wiring below M5. The abstract
obstructs M1 to M4 over all of it, up to the die edge, so the SoC can place
nothing there and route no wire below M5. Above M4 the keep-out carries the
supply straps and wires of 41 signal nets of the block on M5 to M7 (routed
layout, run r15). There the abstract obstructs 8% of M5, 27% of M6 and 15%
of M7, and the SoC can route in the rest. Outside the keep-out it obstructs
84% to 90% of each of M1 to M4, 55% of M5, 76% of M6 and 41% of M7 (abstract,
run r15). The block's signal wiring lies on M2 to M7 (sign-off wire lengths,
run r17), and its grid on M1, M2 and M5 to M9. M8 and M9 hold only the supply
mesh, and on M9 each pair of a VSS and a VDD strap is obstructed as one band
4.8 wide, which leaves gaps of 6.0 between the pairs.

Supplies
--------

The block has one supply domain, with the pins ``VDD`` (power) and ``VSS``
(ground). Both are sets of vertical straps on M9, 1.6 wide, that run from
y = 1.071 to y = 197.109, across the keep-out too. Every VDD strap lies 1.6
east of a VSS strap, the pairs repeat every 10.8 across the width, and one
more VSS strap stands at the east end. The abstract gives every strap.

=====  ======  =====  ====================  =====  ====================
pin    straps  width  west edges, x         pitch  extent, y
=====  ======  =====  ====================  =====  ====================
VDD    23      1.6    8.88 to 246.48        10.8   1.071 to 197.109
VSS    24      1.6    5.68 to 254.08        10.8   1.071 to 197.109
=====  ======  =====  ====================  =====  ====================

Abstract, run r15.

The block has no supply pins on lower layers and no ring. M9 is the top
routing layer of the kit, so the SoC grid must land on these straps on M9
itself or through V9 from the Pad layer. The static drop given under Power
and IR drop was computed with every strap held at the ideal supply, so the
SoC must connect every strap.

Pin edges
---------

Signal pins are rectangles of 0.024 by 0.084 on the die edge, on M4 along
the west and east edges and on M5 along the south edge, at least 0.24 apart.
The north edge has no pins. The pin order file, ``mahaleb_ccd_pins.csv``,
lists every pin with its direction, bus index, edge, layer and centre,
sorted by edge and by position along it.

==============================================  =====  =====  ===============================
ports                                           edge   layer  centres
==============================================  =====  =====  ===============================
``s_new_*`` (163)                               west   M4     y from 139.068 to 178.428
``s_ref_*`` (131)                               west   M4     y from 24.828 to 65.148
``m_coh_*`` (67)                                east   M4     y from 74.268 to 112.428
``apb_penable``, ``apb_pwdata[31:16]``          south  M5     x from 2.028 to 5.868
``scan_in[7:0]``, ``scan_in[15:10]``            south  M5     x from 6.108 to 9.228
``clk``, ``rst_n``, ``presetn``, ``pclk``       south  M5     x 136.188, 138.108, 138.348,
                                                              138.588
``test_mode``, ``scan_out``                     south  M5     x from 148.428 to 152.268
other ``apb_*``, ``irq``                        south  M5     x from 152.508 to 167.868
``scan_en``                                     south  M5     x 168.108
``scan_in[8]``, ``scan_in[9]``                  south  M5     x 255.228, 255.468
==============================================  =====  =====  ===============================

Pin order file, run r15 (294 pins west, 120 south, 67 east).

Clocks
------

The SoC provides two clocks that are asynchronous to each other. Each has
its own tree inside the block, rooted at its pin.

=========  =======  =======  ==========================================
clock      func     shift    domain
=========  =======  =======  ==========================================
``clk``    709 ps   10 ns    everything but the APB slave
``pclk``   5 ns     10 ns    APB slave, configuration staging, status
=========  =======  =======  ==========================================

The timing models carry the insertion delay of each tree as clock tree path
arcs on its pin, without derates. The port budgets count from the mean clock
arrival over the block's flops, and the constraints stand for it with the
flop closest to that mean. The hand-off constraints, written with SS and FF
loaded, name ``u_correlator.g_bank[6].word[42]$_DFF_P_`` for ``clk`` and
``u_apb.apb_prdata[23]$_DFFE_PP_`` for ``pclk``, and each timing model counts
from the flop closest to the mean at its own corner. The table gives, from
the block's pin at an ideal clock edge, the arcs and the arrival at that
flop of each corner (the budget register), early and late with the block's
derates and midway between them.

=========  ======  =======  =======  =============  ============  ==============
clock      corner  min arc  max arc  budget, early  budget, late  budget, midway
=========  ======  =======  =======  =============  ============  ==============
``clk``    SS      178.2    218.2    177.0          209.0         193.0
``clk``    TT      134.4    164.3    134.5          157.7         146.1
``clk``    FF      109.6    135.4    111.0          129.0         120.0
``pclk``   SS      55.6     62.1     53.7           64.3          59.0
``pclk``   TT      44.1     49.3     42.7           50.8          46.7
``pclk``   FF      37.5     42.0     36.5           43.0          39.7
=========  ======  =======  =======  =============  ============  ==============

Arcs at the rising edge and 0 ps input transition from the timing models,
budget register from the timing model check, run r15.

The sign-off and the clock report time the routed layout with the
functional constraints, which put a BUFx4 driving cell in front of each
clock pin. They count from the clock edge at that cell and take each pin
midway between its early and late arrival, so their figures lie 9 to 28 ps
above those from the pin. The clock gates of ``clk`` sit one level up the
tree and set its minimum.

=========  ======  ========  ======  ======  ======  =====  =====  =========  =========
clock      corner  sign-off  report  report  report  skew   flops  SRAM pin   port
                   mean      min     mean    max            min    offset     register
                                                                              offset
=========  ======  ========  ======  ======  ======  =====  =====  =========  =========
``clk``    SS      220.5     165.2   218.4   236.3   71.1   209.7  20.0       13.5
``clk``    TT      163.3     -       -       -       -      -      -          11.1
``clk``    FF      131.5     98.4    129.5   141.7   43.3   121.8  12.5       10.3
``pclk``   SS      82.8      80.8    81.8    82.6    1.8    80.8   -          1.0
``pclk``   TT      61.4      -       -       -       -      -      -          1.0
``pclk``   FF      49.4      47.7    48.8    49.7    2.0    47.7   -          1.0
=========  ======  ========  ======  ======  ======  =====  =====  =========  =========

Sign-off run r17 and clock report of run r15. The report covers SS and FF over 14,390
registers on ``clk`` (25 of them clock gates) and 135 on ``pclk``, and the TT
port register offset is the sign-off's. The worst offsets of the 54 SRAM
clock pins and of the registers on port paths count from the mean of the
flops and must stay within 30 ps. The sign-off gives a clock skew of 26.1 ps
and a clock slew of at most 28.1 ps at TT.

The SoC tree must reach the block's clock pin earlier than the SoC
registers that exchange data with the block, by the midway arrival of the
budget register at each corner, so that both ends of every interface see the
same edge. The arcs of the models already hold the insertion, so timing at
the top is right with any balance. A tree that treats the pin as a plain
sink, however, puts the block's registers 193 ps late at SS, which adds to
the hold requirement at every input and to the clock-to-output time of
every output.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released inside the block
through a synchronizer of their own, so either may be asserted and released
in any cycle of either clock, alone or together with the other. The state of
the ports during reset is given in the Mahaleb-CCD interface, section Resets
at the ports, and the minimum lengths are derived in the Mahaleb-CCD
specification, section Clocks, resets and modes.

===========  =======  ==========================================================
reset        minimum  effect when asserted alone
===========  =======  ==========================================================
``rst_n``    25 ns    The core drops every tile in flight and returns to row 0,
                      column 0 with its default configuration. The streams are
                      not ready, and core APB accesses end with PSLVERR.
``presetn``  35 ns    The APB registers return to their defaults and ``irq``
                      falls. The core keeps its committed configuration, and
                      stream traffic continues.
===========  =======  ==========================================================

After ``rst_n`` the sources must restart both streams at a tile start. After
scan test both resets must be applied in the functional mode, each for at
least its minimum length.

Port budgets
------------

Each port has a register next to its pin. A budget is the delay outside the
block, counted from the mean clock arrival at the block's registers, and
applies with the outside drivers taken as ``BUFx4_ASAP7_75t_L``, output loads
of 10 fF and 21 ps of setup and 8 ps of hold uncertainty. In the shift mode
every port, the resets included, has 2,500 / 0 against its clock at 10 ns.

=================  ==================================================  =====  ==========  ==========
interface          ports                                               clock  input       output
                                                                              max / min   max / min
=================  ==================================================  =====  ==========  ==========
new-pass stream    ``s_new_*``                                         clk    320 / 0     320 / 0
reference stream   ``s_ref_*``                                         clk    320 / 0     320 / 0
coherence stream   ``m_coh_*``                                         clk    285 / 0     285 / 0
APB                ``apb_*``, ``irq``                                  pclk   2,500 / 0   2,500 / 0
scan, chains 0-14  ``scan_en``, ``test_mode``, ``scan_in[14:0]``,      clk    177.25 / 0  177.25 / 0
                   ``scan_out[14:0]``
scan, chain 15     ``scan_in[15]``, ``scan_out[15]``                   pclk   1,250 / 0   1,250 / 0
=================  ==================================================  =====  ==========  ==========

Functional constraints.

The models give the following worst slack at these budgets.

=================  ======  ======  ======  ======  ======  ======
interface          SS      SS      TT      TT      FF      FF
                   setup   hold    setup   hold    setup   hold
=================  ======  ======  ======  ======  ======  ======
new-pass stream    12.7    74.4    122.9   44.7    178.0   27.7
reference stream   16.9    59.6    126.7   41.6    182.9   26.4
coherence stream   14.6    50.1    131.5   33.7    194.9   23.9
APB                1533.5  60.2    1847.2  36.3    2019.5  22.8
scan, chains 0-14  178.7   62.3    289.4   39.2    349.1   20.0
scan, chain 15     3494.6  107.4   3573.9  70.2    3618.9  48.6
=================  ======  ======  ======  ======  ======  ======

Timing model check, run r15, at 0 ps input transition and 10 fF.

With the BUFx4 drivers of the constraints the worst-path report of run r15
finds 4.3 ps of setup slack at ``s_new_tvalid``, 5.8 ps at ``m_coh_tready``
and 7.1 ps at ``s_ref_tvalid`` at SS, so the block has no reserve to give
to an SoC path that needs more than its budget.

The resets carry no budget. The functional constraints bound ``rst_n`` to
one ``clk`` period and ``presetn`` to one ``pclk`` period from the pin, and
the netlist meets these bounds with 109.8 ps and 4,306.5 ps of slack at SS
(timing model check, run r15). The models turn the bounds into setup arcs
without hold arcs, which the checks of the views explain, so the reset
paths must be timed on the netlist.

Modes and scan
--------------

In the functional mode (func) ``scan_en`` and ``test_mode`` must be held
low, and ``scan_out`` can be left open, since its value is not defined in
that mode. The timing models and ``mahaleb_ccd_func.sdc`` cover this mode. In
scan shift (shift) both are held high, ``rst_n`` and ``presetn`` bypass their
synchronizers and the tester controls every reset. This mode is timed on the
netlist with ``mahaleb_ccd_shift.sdc``. While ``scan_en`` is high the chip
enable of every SRAM macro is held low and the clock gates are open. The
modes are defined in the Mahaleb-CCD specification, section Clocks, resets
and modes.

Scan is full except for the eight flops of the two reset synchronizers and
the 308 unused spare flops, with 14,707 scan flops in 16 chains. No chain
crosses clocks, and chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
Chains 9, 10, 12, 14 and 15 invert from ``scan_in`` to ``scan_out``: the
kit's scan flop has only QN, so each flop inverts, and these chains hold an
odd number of flops.

=====  ========  =====  ===============  ================
chain  clock     flops  ``scan_in``, x   ``scan_out``, x
=====  ========  =====  ===============  ================
0      ``clk``   972    6.108            152.268
1      ``clk``   972    7.788            150.588
2      ``clk``   972    8.028            150.348
3      ``clk``   972    8.268            150.108
4      ``clk``   972    8.508            149.868
5      ``clk``   972    8.748            149.628
6      ``clk``   972    8.988            149.388
7      ``clk``   972    9.228            149.148
8      ``clk``   972    255.228          148.908
9      ``clk``   971    255.468          148.668
10     ``clk``   971    6.348            152.028
11     ``clk``   972    6.588            151.788
12     ``clk``   971    6.828            151.548
13     ``clk``   972    7.068            151.308
14     ``clk``   971    7.308            151.068
15     ``pclk``  131    7.548            150.828
=====  ========  =====  ===============  ================

Scan chains of the routed layout of run r127 (scan stitch and scan shift
test) and the pin order file.

``scan_en`` drives the scan enable of 14,707 flops and 71 clock gates. At SS
in the shift mode the last flop, ``u_correlator.u_normalizer.s5_s[7]``,
sees it 2,107 ps after the port, and the least slack, 5,257 ps against the
10 ns period, lies at a clock gate (clock report, run r127). The tester must change ``scan_en`` at least that
long before the next active clock edge.

Power and IR drop
-----------------

Power and the static drop are estimates, because the SRAM macros are the
kit's abstracts and have no power model. The sign-off adds 1.5 mW for each
macro to the power of its Liberty view, and takes the activity of the
workload bench in the functional mode at TT.

=================  ==========================================================
figure             run r17
=================  ==========================================================
power              352.2 mW, of it 278.5 mW in the macros, 11.7 mW in the
                   clock trees and 6.1 mW of leakage
static drop, VDD   1.35% (9.42 mV), worst at ``clkbuf_3_7_0_clk``
                   (222.858, 34.290)
static drop, VSS   1.13% (7.92 mV), worst at ``u_coherence.u_sums2.u_macro``
                   (205.546, 18.720)
=================  ==========================================================

Sign-off, run r17.

The drop was computed with every M9 strap held at the ideal supply, so it is
the block's own share, and the drop of the SoC grid up to the straps adds to
it. Against the 3% limit, which the Mahaleb-CCD specification, section Power
grid, shares between the block and the SoC grid, the SoC keeps 1.65 points
on VDD and 1.87 on VSS.

Hand-off views
--------------

``make handoff`` builds the views from the ECO database of the final layout
into ``build/handoff`` and then runs the checks of the views. Each corner's
timing views come from a run of their own with that corner's Liberty alone,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. ``manifest.tsv`` gives the
SHA-256 of each file and what produced it.

=============================  ==========================================  ==========================================
file                           contents                                    produced by
=============================  ==========================================  ==========================================
``mahaleb_ccd.gds``            layout                                      copy of the final GDS stream
``mahaleb_ccd.lef``            abstract with signal pins, supply pins and  ``write_abstract_lef`` on the ECO
                               obstructions                                database
``mahaleb_ccd.v``              netlist without supplies and fill cells     ``write_verilog`` on the ECO database
``mahaleb_ccd_func.sdc``       functional constraints                      ``write_sdc`` after reading them, with SS
                                                                           and FF loaded
``mahaleb_ccd_shift.sdc``      scan shift constraints                      as above
``mahaleb_ccd_<corner>.lib``   timing model of the functional mode         ``write_timing_model`` with one corner's
                                                                           Liberty, from the functional constraints
                                                                           without ``set_driving_cell``
``mahaleb_ccd_<corner>.spef``  parasitics                                  ``extract_parasitics`` with the kit's RC
                                                                           rules
``mahaleb_ccd_pins.csv``       pin order                                   pin shapes of the ECO database
=============================  ==========================================  ==========================================

======  ======  ===========  ============================
corner  supply  temperature  ``<corner>`` in file names
======  ======  ===========  ============================
SS      0.63 V  100 C        ``ss``
TT      0.70 V  25 C         ``tt``
FF      0.77 V  0 C          ``ff``
======  ======  ===========  ============================

The constraints are written by the timing tool rather than copied, so that
they stand alone. The source constraints find the register at the mean clock
arrival with a procedure of the sign-off tools, and the written ones name
that register. The driving cell is written without its library, so that a
run at any corner can read the files. The timing models are written without
the driving cell, because the model writer would add its delay to every arc.

Checks of the views
-------------------

``make handoff`` runs the pin check and then ``abstract_check``,
``sdc_check`` and ``lef_check``, each of which can also be made alone.

==================  ================================================================
check               result, run r15
==================  ================================================================
pins                481 ports in netlist, abstract and pin order file, no problem
timing models       1,158 quantities within 2 ps at each corner, worst 0.72 ps (SS),
                    0.55 ps (TT) and 0.20 ps (FF), with 40 untimed and the 2 reset
                    exceptions
constraints         worst setup and hold slack equal to 0.000 ps in both modes at
                    SS and FF, worst setup 3.96 (func, SS) and hold 6.52 (FF)
abstract            outline 257.634 by 198.18, 481 signal pins, 23 VDD and 24 VSS
                    straps, keep-out obstructed on M1 to M4, no problem
==================  ================================================================

The check shows the following about the models. The clock pins carry the
earliest and latest register arrival as clock tree path arcs, without
derates, and the timer does not add them to the arcs, which count from the
block's clock pin. The clock-to-output arcs are written without derates and
the setup and hold arcs with them. The SoC must therefore apply the block's
derates (0.95 early, 1.05 late on cells and nets) to the instance, or its
clock-to-output times are 5% short. ``rst_n`` and ``presetn`` are bounded to
one period of their clock by ``set_max_delay -ignore_clock_latency`` and have
no hold check. The models carry these paths as setup arcs to ``clk`` and
``pclk`` that count the clock insertion, so under the same bound they read
the slack too large by about the insertion (177 ps and 54 ps at SS in run
r15). Both are listed exceptions of the check, and the reset paths must be
timed on the netlist. The models cover the functional mode. ``scan_en`` and
``test_mode`` are held at 0 and have no arcs, and ``scan_in`` and
``scan_out`` are timed as functional ports. Scan shift is timed on the
netlist with ``mahaleb_ccd_shift.sdc``. ``apb_penable``,
``apb_pwdata[31:16]``, ``scan_en`` and ``test_mode`` have no timed path in
the functional mode.

The model comparison has a tolerance of 2 ps, with both sides at 0 ps input
transition and 10 fF load, where interpolation kept every quantity within
0.72 ps in run r15. Clock reconvergence pessimism removal is off on both
sides, since the register the port delays count from shares clock buffers
with the port registers, and that credit is one no top level can have. It
is at most the spread between the early and late arrival at that register,
32 ps at SS in run r15.

The constraints check fails on a line that sources a file, defines a
procedure, calls the sign-off procedures or names an absolute path, and on
any warning while the constraints are read on the hand-off netlist and SPEF.
The constraints must give the worst setup and hold slack of the project
constraints on the final database, in a session with SS and FF loaded
together, to 0.01 ps.

The abstract check compares the abstract with the routed DEF. It checks the
outline, every pin of the pin order file with one shape on the same layer
and place, no other signal pin, VDD and VSS on M9 alone with the DEF's
straps, and the keep-out (the DEF's northeast placement blockage) covered by
obstructions on each of M1 to M4.

Not checked
-----------

* Scan shift has no timing model and is timed on the netlist alone, as are
  the reset paths, which the models read too optimistically.
* The models were compared with the netlist at one point of their tables
  (0 ps input transition, 10 fF load), without clock reconvergence
  pessimism removal, and the constraints check loads SS and FF only.
* The block was not timed flat inside an SoC netlist. The model check uses
  a wrapper that holds the block alone.
* The SRAM macros have a typical Liberty view only, which serves all three
  corners with twice the derate of the cells, and timing through them,
  inside the models too, rests on that view. Their cells are empty in the
  GDS, and DRC and LVS took them as black boxes with their LEF pins.
* The kit has no LVS deck, so the sign-off traced the metal and vias of the
  GDS to the cells' pins and extracted no device. No LVS was run against an
  SoC netlist.
* The kit has no antenna rules, so neither the block nor the SoC wiring at
  its pins was checked for antenna effects.
* The sign-off DRC deck ran on 104 of the 520 windows of the die, and did
  not judge the markers of 15 rules that the kit's own cells break too.
* The kit's extraction rules hold one process model, so the three SPEF files
  carry the same parasitics, equal to rounding.
* Power leaves out glitches, since the activity comes from a run without
  cell delays, and the drop is static only.
* Equivalence of the routed netlist to the RTL was checked in the
  functional mode only and without ``scan_out``. In the sign-off's own
  comparison 2,059 of 48,274 compare points rest on random cycles (run
  r130).
* The crossings check did not search the shift mode, and lists the
  test-mode bypass of ``rst_n`` without verifying it.

Changes from release 1.5
------------------------

Release 1.6 is a new implementation of release 1.5 with one change of
function: on an axis along which the reference chip has no texture (each of
its 16 lines holds one amplitude for the pixel axis, each of its 16 columns
for the line axis) the correlator's peak search takes only the centre
shift, and the refinement gives 0 on that axis (Mahaleb-CCD specification,
section Correlator). Two identical passes with a prior of 0 and a reference
chip without texture along one axis now write a valid knot with 0 on that
axis whatever the new pass holds just outside the chip, where release 1.5
gave 0 there only where a neighbour's score equalled the peak's, and
otherwise wrote up to half a pixel, or a whole pixel on saturated
amplitudes, so that unchanged ground read as changed. The other axis is
refined from its scores as before. Ports, registers, latencies,
throughput, outline, pins, pin order, macro placement, power grid and
constraints are those of release 1.5; synthesis keeps the best of four
draws of the netlist. The figures come from the layout of run r127 and its
recorded sign-off, run r130; those of release 1.5 from its runs r116
and r117.

==============================  ===========================================================
view                            change from release 1.5
==============================  ===========================================================
``mahaleb_ccd_pins.csv``,       the pin order file unchanged; the signal pins of the
``mahaleb_ccd.lef``             floorplan equal release 1.5's (PINS section of the
                                floorplan DEF, rebuilt at 729c89a); the LEF's size, origin
                                and class the same; obstructions follow the new routing
``mahaleb_ccd_func.sdc``,       the same budgets; the ``clk`` reference register nearest the
``mahaleb_ccd_shift.sdc``       mean clock arrival is ``u_coherence.qq_c8[0][18]``, the
                                ``pclk`` one ``u_apb.irq``; no new exception
``mahaleb_ccd.v``,              new: the texture test of the reference chips (179 flops, 176
``mahaleb_ccd.gds``,            of them in the chip store) and the search mask, a new draw
``mahaleb_ccd_<corner>.spef``   of the netlist, 68 clusters of spare cells (2,292 cells, 308
                                of them scan flops, 172 BUFx8), and a new placement, tree
                                and routing
``mahaleb_ccd_<corner>.lib``    new; within -0.82, +0.60 and -0.40 ps of the flat layout at
                                SS, TT and FF
==============================  ===========================================================

The pool keeps the mix a cluster of release 1.5 and its 18 middle clusters;
the number of outer clusters follows the placement, now 50 against 52, and
every logic cell lies within 23.44 um of a cluster. The spares must stay in
the SoC's netlist as they are: every spare is ``dont_touch`` in the block's
database, and the unused spare flops are outside the scan chains.

==================================  ======================  ======================
figure                              release 1.5             release 1.6
==================================  ======================  ======================
setup slack, SS, func               +3.434 ps               +8.264 ps
hold slack, FF, func                +8.055 ps               +6.366 ps
setup slack, SS, shift              +6,639 ps               +6,609 ps
power, workload (estimate)          236.8 mW                237.3 mW
static drop, worst rail (estimate)  1.13%                   1.13%
clk latency, skew (sign-off)        240.98, 30.57 ps        258.60, 31.03 ps
port register skew (sign-off)       17.38 ps                19.75 ps
clk flops and gates at SS, mean     240.1 ps                256.3 ps
clk flops and gates at FF, mean     141.9 ps                152.0 ps
SRAM clock pins from flop mean      22.0 ps SS, 11.6 FF     17.3 ps SS, 15.9 FF
SRAM clock pin slew                 13.1 to 30.4 ps         13.1 to 30.0 ps
model against flat, SS, TT, FF      +0.46, +0.54, +0.43 ps  -0.82, +0.60, -0.40 ps
placed cells (sign-off count)       95,627                  96,222
spare cells                         2,352                   2,292
cell area                           14,450.1 um2            14,535.5 um2
wire length                         662,230 um              676,784 um
==================================  ======================  ======================

The SoC must balance its clock to the new timing models: the insertion at
SS rises by about 16 ps. The worst setup path runs inside the
correlator's normalizer at SS, and the worst hold path is a scan path
between the coherence unit's two normalizers at FF. The 14,707 scan flops
are release 1.5's 14,528 and the 179 of the texture test, stitched anew on
the new placement (section Modes and scan).

Changes from release 1.4
------------------------

Release 1.5 is a new implementation of release 1.4 with one change of
function: on each axis the correlator's sub-pixel refinement gives 0 where
a neighbour's score equals the peak's, so that an axis without a single
peak keeps the whole-pixel shift. Two identical passes with a prior of 0
and a reference chip without texture along one axis wrote a valid knot
with 0 on that axis where the new pass was level on that axis or textured
just outside the chip on one side only, as in case S1 of the design review,
where release 1.4 wrote a valid knot half a pixel off. Release 1.6 gives 0
on that axis for every such pass (section Changes from release 1.5). Ports, registers,
latencies, throughput, outline, pins, pin order, macro placement, power
grid and constraints are those of release 1.4. The figures come from the
layout of run r116 and its recorded sign-off, run r117; those of release
1.4 from its runs r102 and r105.

==============================  ===========================================================
view                            change from release 1.4
==============================  ===========================================================
``mahaleb_ccd_pins.csv``,       the pin order file unchanged; the signal pins of the
``mahaleb_ccd.lef``             floorplan equal release 1.4's (PINS section of the
                                floorplan DEF, rebuilt at 9ceb1e1); the LEF's size, origin
                                and class the same; obstructions follow the new routing
``mahaleb_ccd_func.sdc``,       the same budgets; the ``clk`` reference register nearest the
``mahaleb_ccd_shift.sdc``       mean clock arrival is ``u_stream_ref.wr_data[26]``, the
                                ``pclk`` one ``u_apb.apb_prdata[30]``; no new exception
``mahaleb_ccd.v``,              new: the refinement's level test (comparators and two
``mahaleb_ccd.gds``,            inputs of the dividers, no flop added), 70 clusters of spare
``mahaleb_ccd_<corner>.spef``   cells (2,352 cells, 316 of them scan flops, 176 BUFx8),
                                and a new placement, tree and routing
``mahaleb_ccd_<corner>.lib``    new; within +0.46, +0.54 and +0.43 ps of the flat layout at
                                SS, TT and FF
==============================  ===========================================================

The pool keeps release 1.4's mix a cluster, and its 18 middle clusters;
the number of outer clusters follows the placement, now 52 against 46, and
every logic cell lies within 24.34 um of a cluster. The spares must stay in
the SoC's netlist as they are: every spare is ``dont_touch`` in the block's
database, and the unused spare flops are outside the scan chains.

==================================  ======================  ======================
figure                              release 1.4             release 1.5
==================================  ======================  ======================
setup slack, SS, func               +3.096 ps               +3.434 ps
hold slack, FF, func                +6.224 ps               +8.055 ps
setup slack, SS, shift              +6,563 ps               +6,639 ps
power, workload (estimate)          236.1 mW                236.8 mW
static drop, worst rail (estimate)  1.17%                   1.13%
clk latency, skew (sign-off)        250.49, 27.95 ps        240.98, 30.57 ps
port register skew (sign-off)       16.71 ps                17.38 ps
clk flops and gates at SS, mean     247.4 ps                240.1 ps
clk flops and gates at FF, mean     149.1 ps                141.9 ps
SRAM clock pins from flop mean      12.9 ps SS, 9.9 FF      22.0 ps SS, 11.6 FF
SRAM clock pin slew                 13.1 to 30.4 ps         13.1 to 30.4 ps
model against flat, SS, TT, FF      +0.75, +0.61, +0.46 ps  +0.46, +0.54, +0.43 ps
placed cells (sign-off count)       96,303                  95,627
spare cells                         2,172                   2,352
cell area                           14,451.1 um2            14,450.1 um2
wire length                         662,053 um              662,230 um
==================================  ======================  ======================

The SoC must balance its clock to the new timing models: the insertion at
SS falls by about 7 ps. The worst setup paths run from ``m_coh_tready``
into the output register at SS, and the worst hold path inside the
correlator's chip store at FF. The 14,528 scan flops are those of release
1.4, stitched anew on the new placement (section Modes and scan).

Changes from release 1.3
------------------------

Release 1.4 is a new implementation of release 1.3 with FALLBACK_COUNT in
the RTL and a spare pool with drive (Mahaleb-CCD specification, sections
Fallback count and Spare cells). Ports, latencies, throughput, outline,
pins, pin order, macro placement and power grid are those of release 1.3.
The figures come from the layout of run r102 and its recorded sign-off,
run r105; those of release 1.3 from its run r37.

FALLBACK_COUNT is a read-only register at 0x048 that the core serves:
bits 15:0 count the knots fallen back in the current swath, held at
65,535, and bits 31:16 hold the final count of the previous swath. The
count changes in the second core cycle after a tile's knot write; a read
in core reset ends with PSLVERR and reads 0 (Mahaleb-CCD interface,
sections Registers and the table of simultaneous events). Firmware written
for release 1.3 saw PSLVERR at 0x048; release 1.3.1's firmware sees the
same function, except that the count now changes three cycles sooner after
a knot write.

==============================  ===========================================================
view                            change from release 1.3
==============================  ===========================================================
``mahaleb_ccd_pins.csv``,       pin order file and every PIN section byte-equal; the LEF's
``mahaleb_ccd.lef``             size, origin and class the same; obstructions follow the
                                new routing
``mahaleb_ccd_func.sdc``,       the same budgets; the ``clk`` reference register nearest the
``mahaleb_ccd_shift.sdc``       mean clock arrival is ``u_correlator.g_bank[6].word[9]``, the
                                ``pclk`` one ``u_apb.score_min_q[14]``; no new exception
``mahaleb_ccd.v``,              new: the count (36 flops and a register clock gate in the
``mahaleb_ccd.gds``,            sequencer), 64 clusters of spare cells, 2,172 cells named
``mahaleb_ccd_<corner>.spef``   ``spare_c<cluster>_<kind>_<index>`` (292 of them scan flops,
                                164 BUFx8), and a new placement, tree and routing
``mahaleb_ccd_<corner>.lib``    new; within +0.75, +0.61 and +0.46 ps of the flat layout at
                                SS, TT and FF; the clock insertion is higher, below
==============================  ===========================================================

The spares must stay in the SoC's netlist as they are, as in release 1.3:
every spare is ``dont_touch`` in the block's database, and a clean-up that
removes unloaded cells or a repair that resizes them would leave the next
metal-only change without its cells. The unused spare flops are outside
the scan chains. The 18 middle clusters stand around (177, 81) um and hold
6 flops, 16 drivers (four BUFx8) and 20 gates each; the 46 outer ones 4
flops, 6 drivers (two BUFx8) and 18 gates.

==================================  ======================  ======================
figure                              release 1.3             release 1.4
==================================  ======================  ======================
setup slack, SS, func               +10.939 ps              +3.096 ps
hold slack, FF, func                +8.090 ps               +6.224 ps
setup slack, SS, shift              +6,622 ps               +6,563 ps
power, workload (estimate)          237.0 mW                236.1 mW
static drop, worst rail (estimate)  1.28%                   1.17%
clk latency, skew (sign-off)        236.43, 35.77 ps        250.49, 27.95 ps
port register skew (sign-off)       20.87 ps                16.71 ps
clk flops and gates at SS, mean     233.8 ps                247.4 ps
clk flops and gates at FF, mean     140.7 ps                149.1 ps
SRAM clock pins from flop mean      17.4 ps SS, 14.8 FF     12.9 ps SS, 9.9 FF
SRAM clock pin slew                 13.3 to 30.8 ps         13.1 to 30.4 ps
model against flat, SS, TT, FF      +0.53, +0.55, -0.40 ps  +0.75, +0.61, +0.46 ps
placed cells (sign-off count)       97,398                  96,303
spare cells                         1,792                   2,172
cell area                           14,491.1 um2            14,451.1 um2
wire length                         660,415 um              662,053 um
==================================  ======================  ======================

The SoC must balance its clock to the new timing models: the insertion at
SS rises by about 14 ps, with one gated branch more (the count's gate) and
a new tree, and the rise was not traced further. The worst setup path runs
inside the coherence unit (``u_coherence.ref_q_c7[1][1]`` to
``qq_c8[1][29]``) at SS and the worst hold path inside the resampler at
FF.

Release 1.3.1
-------------

Release 1.3.1 (commit 83b9ecd) added FALLBACK_COUNT as a metal-only change
on the spares of the release 1.3 layout; the files named below are those of
that commit. It is not signed off: its timing is met (sign-off run r80:
setup +10.4 ps, hold +8.1 ps), but 60 pins break the slew limit at SS and
one the capacitance limit, so its views were for the SoC's trial
integration only, and release 1.4 replaces them. Its count changes in the
fifth core cycle after a tile's knot write.

==============================  ===========================================================
view                            change from release 1.3
==============================  ===========================================================
``mahaleb_ccd_pins.csv``,       none; pins, pin order and outline pass the frozen check
``mahaleb_ccd.lef``
``mahaleb_ccd.gds``             M1 to M7 and V1 to V6 only; every base layer, every cell
                                instance, M8 and M9 equal (``scripts/compare_gds_layers.py``)
``mahaleb_ccd.v``               633 spares rewired (69 flops, stitched into 59 links of
                                the ``clk`` chains), no cell added, removed, moved or
                                resized; 968 nets rerouted
``mahaleb_ccd_func.sdc``        adds ``eco/fallback_count.sdc``: a three-cycle path into
                                the count's next value, a three-period bound from the
                                transfer registers into the holding register, and no setup
                                check from ``rst_n`` into the holding register
``mahaleb_ccd_<corner>.lib``    new; within 0.54, 0.56 and 0.40 ps of the flat layout at
                                SS, TT and FF
==============================  ===========================================================

The clock tree is the release 1.3 tree with two added flops at most on
ungated ``clk`` leaves; the used flops' clocks arrive within 14.2 ps (SS)
and 8.9 ps (FF) of the mean register arrival (run r79). Each used flop
takes the scan-enable net of the base scan flop nearest it.

Changes from release 1.2
------------------------

Release 1.3 is a new implementation of release 1.2 with a pool of spare
cells in the base, so that a later change of function can be made in the
metal layers alone (Mahaleb-CCD specification, section Spare cells). Ports,
registers, function, latencies, outline, pins, pin order, macro placement
and power grid are those of release 1.2. The figures come from the layout of
commit 4dcef12 and its recorded sign-off, run r37, which ended SIGNOFF PASS;
those of release 1.2 from its run r33.

==============================  ===========================================================
view                            change from release 1.2
==============================  ===========================================================
``mahaleb_ccd_pins.csv``        none, byte for byte; the DEF pin shapes are equal too
``mahaleb_ccd.lef``             every pin and supply pin the same; obstructions follow the
                                new routing
``mahaleb_ccd_func.sdc``,       the same budgets; the ``clk`` reference register nearest the
``mahaleb_ccd_shift.sdc``       mean clock arrival is ``u_coherence.product_c9[1][10]``, the
                                ``pclk`` one ``u_apb.apb_prdata[19]``
``mahaleb_ccd.v``,              new: 64 clusters of spare cells (1,792 cells named
``mahaleb_ccd.gds``,            ``spare_c<cluster>_<kind>_<index>``, 256 of them scan flops)
``mahaleb_ccd_<corner>.spef``   with their inputs on tie cells and their outputs unconnected,
                                and a new placement, tree and routing for the rest
``mahaleb_ccd_<corner>.lib``    new; the clock insertion is lower, below
==============================  ===========================================================

The spares must stay in the SoC's netlist as they are: a clean-up that
removes unloaded cells, or a repair that resizes them, would leave the next
metal-only change without its cells. Every spare is ``dont_touch`` in the
block's database. The unused spare flops are outside the scan chains, which
keep their release 1.2 lengths.

==================================  ======================  ======================
figure                              release 1.2             release 1.3
==================================  ======================  ======================
setup slack, SS, func               +8.044 ps               +10.939 ps
hold slack, FF, func                +8.368 ps               +8.090 ps
setup slack, SS, shift              +6,602 ps               +6,622 ps
power, workload (estimate)          237.1 mW                237.0 mW
static drop VDD, VSS (estimate)     1.03%, 1.34%            1.23%, 1.28%
clk latency, skew (sign-off)        261.94, 35.20 ps        236.43, 35.77 ps
port register skew (sign-off)       24.11 ps                20.87 ps
clk flops and gates at SS, mean     259.1 ps                233.8 ps
clk flops and gates at FF, mean     160.2 ps                140.7 ps
SRAM clock pins from flop mean      15.9 ps SS, 12.6 FF     17.4 ps SS, 14.8 FF
SRAM clock pin slew                 13.4 to 30.4 ps         13.3 to 30.8 ps
model against flat, SS, TT, FF      -0.83, +0.41, +0.50 ps  +0.53, +0.55, -0.40 ps
placed cells (sign-off count)       96,389                  97,398
cell area                           14,346.3 um2            14,491.1 um2
wire length                         652,067 um              660,415 um
==================================  ======================  ======================

The SoC must balance its clock to the new timing models: the insertion at
SS falls by 25 ps. Release 1.2's tree had one level more, a second root
buffer 114 um from the first, which release 1.3's tree does without (run
record r36 to r39, clock insertion).

Changes from release 1.1
------------------------

Release 1.2 is a new implementation for power: every single-port macro is
clocked through a clock gate of its own, enabled by its chip enable, and
nine register groups that are loaded in under half the cycles are clocked
through gates too (Mahaleb-CCD specification, section Power). Ports,
registers, function, latencies and throughput are those of release 1.1. In
shift mode ``scan_en`` opens every gate, so the scan chains and the macros
see every clock edge, as before. The figures come from the layout of run r33
(commit f576b64) and its sign-off, which ended SIGNOFF PASS, and those of
release 1.1 from its release run r26.

==============================  ===========================================================
view                            change from release 1.1
==============================  ===========================================================
``mahaleb_ccd_pins.csv``        none, byte for byte
``mahaleb_ccd.lef``             every pin and supply pin the same; obstructions follow the
                                new routing
``mahaleb_ccd_func.sdc``,       the same budgets; the reference registers nearest the mean
``mahaleb_ccd_shift.sdc``       clock arrival are ``u_correlator.ref_window[0][98]`` for
                                ``clk`` and ``u_apb.score_min_q[5]`` for ``pclk``
``mahaleb_ccd.v``,              new: 81,377 synthesized and 96,389 placed cells, with 36
``mahaleb_ccd.gds``,            ICGx8DC macro clock gates beside the macro clock pins and 9
``mahaleb_ccd_<corner>.spef``   register clock gates more
``mahaleb_ccd_<corner>.lib``    new; the clock tree arcs below
==============================  ===========================================================

==================================  ======================  ======================
figure                              release 1.1             release 1.2
==================================  ======================  ======================
setup slack, SS, func               +7.100 ps               +8.044 ps
hold slack, FF, func                +6.423 ps               +8.368 ps
setup slack, SS, shift              +6,538 ps               +6,602 ps
power, workload (estimate)          352.2 mW                237.1 mW
macro power (estimate)              278.5 mW                165.5 mW
clock network power                 11.7 mW                 10.5 mW
static drop VDD, VSS (estimate)     1.35%, 1.13%            1.03%, 1.34%
clk latency, skew (sign-off)        220.58, 26.02 ps        261.94, 35.20 ps
port register skew (sign-off)       12.53 ps                24.11 ps
clk flops at SS, min, mean, max     209.7, 218.4, 236.3 ps  247.9, 259.2, 283.1 ps
clk flops at FF, min, mean, max     121.8, 129.5, 141.7 ps  151.5, 160.3, 176.2 ps
SRAM clock pins from flop mean      20.0 ps SS, 12.5 FF     15.9 ps SS, 12.6 FF
SRAM clock pin slew                 not measured            13.4 to 30.4 ps
model against flat, SS, TT, FF      +0.72, -0.56, +0.20 ps  -0.83, +0.41, +0.50 ps
cell area                           13,972.9 um2            14,346.3 um2
wire length                         641,801 um              652,067 um
==================================  ======================  ======================

The clock insertion grows by about 41 ps at SS and 31 ps at FF. The ``clk``
tree now has 68 gated branches against 25 (clock report), and the growth was
not traced further than that. The clock tree arcs of
the timing models at the first point of their tables, in ps:

=========  ======  =======  =======
clock      corner  min arc  max arc
=========  ======  =======  =======
``clk``    SS      230.7    280.7
``clk``    TT      174.5    213.0
``clk``    FF      142.8    175.6
``pclk``   SS      100.8    113.2
``pclk``   TT      75.6     86.0
``pclk``   FF      61.0     70.6
=========  ======  =======  =======

Timing models of run r33.

The SoC tree must therefore reach the block's clock pin about 41 ps earlier
at SS than for release 1.1 to keep the same balance at the interfaces, or
time the interfaces on the new models, which hold the insertion. The views
of release 1.1 must not be mixed with the release 1.2 netlist. The power
figures rest on the macros' abstracts and are estimates, and the SoC's own
IR-drop budget keeps 1.97 points of the 3% limit on VDD and 1.66 on VSS.
The worst setup path runs from ``u_coherence.u_products1.u_macro`` read
data to ``u_coherence.delta_c10[0][100]`` at SS, and the worst hold path is
a scan hop inside ``u_coherence.g_lane[1].u_normalizer`` at FF.
