r45 to r82: release 1.3.1, the ECO's timing reworked
====================================================

Sign-off run r44 of release 1.3.1 missed setup by 657 ps at SS, with 230
pins over the slew limit. Every failing path at SS started at the core reset
synchronizer: the patch took the synchronized reset before its buffer tree,
spare buffers carried it back across the die, and the count registers' own
reset, load and hold logic followed it through up to ten x1 spares in as
many clusters. The used spare flops' scan enables all hung on one net (1.05
ns of slew), and eight APB address ports met spare gates with no buffer
between (the sign-off's port-buffer item).

Each run below is ``make eco_spares`` (the ECO stage and its routing) on
the routed release 1.3 layout, built in a scratch folder beside the
project, with one change more than the run before it unless the row says
otherwise. Figures are the flow's own at SS in the functional mode (worst
and total negative setup slack, endpoints that miss, pins over a Liberty
limit at SS and FF), from ``eco.figures`` and a timing query of the routed
ECO database; hold is the worst of both corners.

=====  ===============================================================  ========  =========  =========  ======  =====
run    change                                                           WNS (ps)  TNS (ps)   endpoints  limits  hold
=====  ===============================================================  ========  =========  =========  ======  =====
r44    (sign-off of the earlier layout, flow figures)                   -681      -18,438    -          215     +7.8
r45    taps, scan enables, chain links (see below)                      -725      -20,006    98         137     +7.7
r46    load registers, input arrivals, bit slices, gates by owner       -436      -8,495     63         134     +3.6
r47    driver as the buffer origin, nearest-pin cost of base nets       -436      -9,947     -          99      +8.1
r48    synthesis buffers out, one-load buffers only past reach,         -368      -4,628     39         75      +4.2
       base nets with base loads kept apart by a buffer
r49    r48 with the target pins' fan-in weighted 8 (not kept)           -533      -5,125     45         89      +5.2
r50    weak drivers of taps kept apart too, weight 6 (not kept)         -503      -16,004    137        195     +7.8
r51    r50 with buffer span 70 um and reach 100 um                      -365      -7,370     44         63      +7.5
r52    taps chosen by driver distance, weak drivers 30 um further,      -357      -5,592     45         55      +2.3
       no buffer on a tap, span 70 and reach 100 by default
r53    r52 with the target pins' fan-in weighted 6 (not kept)           -322      -7,038     46         58      +7.5
r54    first-tile shift of its own; target fan-in gates placed first    -265      -4,218     39         23      +7.0
r55    r54 with the target pins' fan-in weighted 6 (not kept)           -303      -4,895     42         43      +7.1
r56    core answers FALLBACK_COUNT; change moved onto a gate pin        -514      -15,293    52         32      +8.1
r57    selects with the fewest cut points, three gate levels            -896      -21,389    69         33      +5.8
r58    only gates whose output reaches the target alone                 -766      -12,118    37         48      +8.1
r59    taps within 40 ps of the earliest copy                           -417      -9,934     166        19      +8.1
r60    trees of more than 8 copies exempt; deepest pin first            -339      -6,061     29         23      +8.1
r61    the pins of one gate on one net change together                  -252      -1,954     33         50      +3.2
r62    capture registers next to the drivers of their base nets         -194      -3,344     45         40      +1.5
r63    knot write into one register, captures a cycle later, load       -341      -2,159     36         25      +8.1
       registers per byte, weak base drivers kept apart, next in
       two cycles (not kept)
r64    loads a cycle later (fifth cycle), next in three cycles again    -101      -806       20         17      +1.7
r65    buffers only within 25 um of where they are wanted               -26       -66        3          41      +1.4
r66    first-tile test from snap_left instead of the column compare     -41       -70        7          96      +8.1
r67    x1 spares drive 40 um at most, other cells 70 um                 -45       -51        5          105     +8.1
r68    r67 with 30 um for x1 spares (not kept)                          -45       -55        7          106     +7.2
r69    a buffer beside every weak spare with a long or wide net         -37       -40        2          74      +8.1
r70    buffers that keep base nets apart placed first                   -0.3      -0.3       1          55      +8.1
r71    x1 stand-ins no longer used as buffers (not kept)                -12       -24        3          76      +8.1
r72    weak drivers of copies kept apart too; x2 spares 55 um           -3.8      -3.8       1          57      +8.1
r73    two inverters where no buffer lies near                          -19       -22        2          62      +8.1
r74    r73 with buffers up to 35 um away (not kept)                     -74       -74        1          43      +8.1
r75    a buffer's reach by its own drive; buffers of nets without a     -22       -23        2          46      +8.1
       ``clk`` arrival up to 60 um away
r76    r75 with buffers up to 35 um away (not kept)                     -73       -73        1          55      +8.1
r77    r75 with buffers up to 30 um away (not kept)                     -14       -32        3          44      +8.1
r78    x1 spares drive 50 um, x2 spares 70 um                           +2.4      0          0          52      +8.1
r79    r78's code (commit 83b9ecd) built in the project's own folder    +2.4      0          0          52      +8.1
r81    r78 with buffers up to 30 um away (run beside r79, not kept)     -110      -111       2          42      +8.1
r82    load registers for each four bits, placed among the registers    -61       -93        4          61      +6.9
       they load (run beside r80, not kept)
=====  ===============================================================  ========  =========  =========  ======  =====

Runs r67 to r82
---------------

From r66 the timing misses lay on base paths that the patch loaded (the
snapshot registers into the warp grid's address, the tile count into its
own increment) and on nets of the count's load registers, and the slew
misses on nets that x1 spares carried across clusters. r67 to r69 gave x1
spares a shorter span and a buffer beside them; r70 placed the buffers that
keep weak or loaded base nets apart first, before the trees took the
nearby buffer spares, which met timing but for 0.3 ps. r73 serves with two
inverters where no buffer lies near, and r75 lets a buffer drive as far as
its own drive allows. r78 let x1 spares drive 50 um and x2 spares 70 um
before a buffer, which put fewer buffers on the paths: setup met in the flow
with 52 pins over a limit. Every attempt to lower the pins further (r74,
r76, r77, r81, r82) cost timing, since the patch by then held every buffer
spare within 25 um of the sequencer: the region has no spare left to buffer
with.

Run r79 built commit 83b9ecd in the project's build folder (the same
placement as r78) and r80 signed it off with ``--record``: setup +10.4 ps
and hold +8.1 ps over both modes and three corners, 28 checks passed
(frozen, equivalence, bench, gate-level runs, faults 4 of 4, mutants,
coverage, power, drop, DRC and LVS among them), electrical open with 60 pins
over the slew limit at SS (23 at TT, 8 at FF) and one over the capacitance
limit. It ended SIGNOFF FAIL because its list of open items still named the
slack, which it met; the row was then taken out. ``make eco_checks`` on the
same build passed: spare check, floorplan rules, clock report, scan shift
through all chains (69 used flops in 59 links), reset X on RTL and netlist,
random-start checks, equivalence with X values free, flow figures (limits
open), hand-off views with models within 0.6 ps of the flat layout, the mask
comparison (M1 to M7 and V1 to V6 changed), the rerouted-net check (968
nets) and both bad-input cases.

While r79 ran, its check target synthesized the patched RTL again against
the ECO layout's constraints and restarted the cone step; it was stopped,
the netlist rebuilt as ``eco_synth`` builds it, and commit 83b9ecd makes
the check target use the block's own constraints. The layout was not
touched (the cone step's outputs came out equal).

Runs r45 to r55
---------------

r45 joined every patch input to the nearest base net that the solver
proves equal to it in the functional mode (``taps``: the buffered copies of
a port, the branches of the reset tree), gave each used flop the
scan-enable net of the nearest base scan flop (two added flops a net at
most), and stitched each used flop into the ``clk`` chain link nearest it.
The scan enables left the slew report, but the reset, now joined at the
leaves of its tree, arrived 300 ps later than at its root, and the count's
clear still passed ten spares: setup got worse.

r46 changed the RTL and the mapping together. The count's loads are decided
a cycle ahead by four registers, so that each field bit is one gate after
them; the patch's synthesis takes each input's delay from its arrival in the
routed base layout (``flow/eco_arrivals.tcl``), so the reset enters the last
gate; the registers of each bit go to one cluster, and each gate goes next to
the registers and target pins that it feeds. r47 and r48 start buffer trees
at a base net's own driver, take out the synthesis's buffers and inverter
pairs, buffer one load only past the reach, and keep a base net with base
loads apart from the patch by a buffer. r49, r50, r53 and r55 weighted the
target pins' fan-in more, or buffered the weak drivers of taps as well: each
was worse and was not kept. r51 and r52 let a patch cell drive 70 um and a
buffer 100 um, and chose a tap by its driver's distance, a weak driver
counting 30 um further. r54 gave the previous field's load registers a shift
of their own, since the first-tile flag's fanout into the next count had
lain on their path.

Runs r56 to r66
---------------

Up to r55 the worst paths ran from the core's serve state through the core
read answer into the APB holding register, where the patch's multiplexer
sat in front of the register's input (base slack 114 to 138 ps). From r56
the core answers FALLBACK_COUNT as it answers TILE_COUNT, and the cone step
looks for a gate pin before the changed register input that can take the
change alone: with the select active, the target must equal its base cone
with that pin (or all pins of its gate on one net) taking a new register's
value, which the solver proves. r57 took an inverter whose output also fed
the tile count's own increment, which broke that count (its paths missed by
900 ps, and equivalence would have failed); from r58 only gates whose
output reaches the target alone are searched. r58 took a copy of the address
select that comes through the APB's busy logic; r59 took only copies within
40 ps of the earliest, which loaded the root of the reset tree and slowed 124
base endpoints; from r60 an input with more than eight copies (a tree) may
join any of them. r61 changed both pins of an AO332 that carry the same
tile count bit. The equivalence of the ECO netlist to the patched RTL was
run on the layout of r60's code (``make eco_equiv``: equivalent).

r63 gave the knot write a single register of its own: the fallbacks and the
first-tile test are registered in every cycle and taken a cycle after the
write, and each byte of a field has its own load registers. The next count
then had two cycles from those registers and its carry through spares needed
more (-341 ps); r64 loads both fields a cycle later, in the fifth cycle after
the knot write, which gives the next count three cycles again; the interface
and specification in the patch say so, and the patched bench passes. r65
takes a buffer only where a free one lies within 25 um of where it is wanted.
r66 tests the first tile with ``snap_left``, which the snapshot registers
beside the column (``snap_left`` is clear exactly when the column is 0, and a
bench assertion checks it at every knot write), so the patch no longer loads
the six column bits, which drive the warp grid's address.
