r27 to r35: release 1.2, clock gates for power
===============================================

Release 1.2 gates the clock of every single-port macro and of the lightly
loaded register groups (Mahaleb-CCD specification, section Power), on a new
layout with the outline, pins, pin order, macro placement and power grid of
release 1.0. Release 1.1 (commit a64493a, release run r26) is the base of
every comparison.

Duty count (r27)
----------------

``make duty_count`` on commit e43b165 ran the workload on the RTL with a
counter bound into every clock-gate and two-port wrapper. The run has 10,012
``clk`` cycles, the same run over which the sign-off takes its power.

    duty_count: macro gates save 113.0 mW, register gates at most 1.3 mW
    duty_count: expected sign-off power 237.8 mW against 352.2 mW of release 1.1 (estimate on the macro views)

The tile buffers' macros are enabled in 10% to 28% of the cycles, the chip
store's in 15% and 19%, and the warp grid's in under 0.5%, so the target of
270 mW was within reach before any layout was spent on it. The write line
registers, the most loaded of the gated groups, are loaded in 40.9% of the
cycles; every other group in under 3%.

First layout and sign-off (r28, r29)
------------------------------------

The first layout (commit 8c874cf, eight threads) met timing in the flow at
+4.9 ps setup and +4.5 ps hold with no router violation, and the whole
sign-off of it (r29) passed every check but the record, whose figures were
those of release 1.0. It measured 237.2 mW against the 237.8 mW expected.

    fail power_mw: 237.23, recorded as 352.17 (within 7.04)

The clock report failed the macro clock pins:

    MISS clk_slow_sram_offset_ps 37.6: SRAM clock pin over 30 ps from the mean register arrival

The gates hang where the leaf buffers of release 1.1 hung, beside each
macro clock pin and fed from the net above the nearest register leaf, but
the RTL's ICGx8DC is the RVT cell, which drives the 25 fF pin more slowly than
the LVT BUFx12f that it replaces. At FF the worst pin stood 18.0 ps late.

Macro gate feeds and Vt (r30, r31)
----------------------------------

Each gate was then fed from whichever of the six nearest leaf feeds brought
its pin nearest the register mean by the clock-tree stage's own estimate
(r30). That moved 36 of 36 feeds and brought the worst pin only to 35.1 ps,
because the estimate at placement and the routed arrival differ by more than
the choice gains. With the gates swapped to their SLVT twin in the same
stage (r31, commit 241934d), the worst pin stands 15.2 ps behind the register mean at SS and
12.7 ps at FF, and the slew at the macro pins lies between 13.1 and 30.1 ps.
36 cells in SLVT take nothing from the 28% cap (23.87% of the cells).

=========================  ========  ========  ========
figure                     r28       r30       r31
=========================  ========  ========  ========
macro pin offset, SS       37.6 ps   35.1 ps   15.2 ps
macro pin offset, FF       18.0 ps   19.8 ps   12.7 ps
macro pin slew, largest    41.8 ps   41.5 ps   30.1 ps
setup slack (flow)         +4.9 ps   +3.4 ps   +7.0 ps
hold slack (flow)          +4.5 ps   +6.6 ps   +5.7 ps
SLVT share                 24.25%    23.91%    23.87%
=========================  ========  ========  ========

Pins
----

The hand-off check of r31 found the pin order changed: the pin placer orders
pins by their connections, and on the release 1.2 netlist it moved 436 of
the 481 signal pins along their edges. The macro placement and the power
grid's wiring were equal to release 1.1's. The floorplan stage now places
every pin where release 1.0 placed it, from ``flow/pin_order.csv``, the pin
order of the release 1.1 hand-off, and fails if the list and the netlist
disagree on the pins.

Closure (r32, r33)
------------------

With the pins held the flow read +2.0 ps setup and +3.4 ps hold, and the
whole sign-off of that layout (r32, commit 0e53ddd) passed every check, at
+8.0 ps setup and +2.1 ps hold. The worst hold path was a tile buffer's
data input behind its macro clock gate, 1.3 ps below the flow's figure:

    hold/func/FF 0.002061 ns (at least 0), u_stream_new.wr_data[92]$_DFF_P_/QN to u_tb_new.u_copy0_bank3_m0.u_macro/wd_in[28]

The ECO stage on the routed database repaired hold only below 0 ps. It now
repairs to a margin of 6 ps, which touched 884 nets and routed them again
with no router violation. The sign-off of that layout (r33, commit f576b64,
``--record``) ended SIGNOFF PASS:

    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============================  ==============  ==============  ==============
figure (sign-off)               release 1.1     r32             r33
==============================  ==============  ==============  ==============
setup slack                     +7.100 ps       +8.010 ps       +8.044 ps
hold slack                      +6.423 ps       +2.061 ps       +8.368 ps
power (estimate)                352.2 mW        237.0 mW        237.1 mW
static drop VDD, VSS            1.35%, 1.13%    1.03%, 1.34%    1.03%, 1.34%
clk latency, skew               220.6, 26.0 ps  261.9, 35.2 ps  261.9, 35.2 ps
port register skew              12.5 ps         24.1 ps         24.1 ps
placed cells                    92,948          96,003          96,389
cell area                       13,973 um2      14,324 um2      14,346 um2
mutants caught                  28 of 30        27 of 30        27 of 30
==============================  ==============  ==============  ==============

Release 1.2 keeps 0.9 ps more setup margin and 1.9 ps more hold margin than
release 1.1. Setup is limited by a line-store read into the coherence delta
register (``u_coherence.u_products1.u_macro`` to
``u_coherence.delta_c10[0][100]``), hold by a scan hop in the coherence
normalizer (``s2_pn[4]`` to ``s2_pr[2]`` of ``u_coherence.g_lane[1]``) at FF.
All ten planted faults fail their check: the four tie faults and the six of
the gate enables.

Mutant 17, new in this release, holds the enable of the gate of
``u_tb_new.u_copy0_bank2_m0`` at 1. The macro then sees a clock edge in
every cycle, with its chip enable unchanged, so only its power changes and
no test of the outputs can catch it. The sign-off's proof cuts out the macro
and leaves the mutant a survivor. Mutants 5 and 21 are the two sequencer
mutants that survived release 1.1. The testbench is locked, so no run was
added for them.

The project's checks on r33 passed: floorplan and routed rules, clock
report (macro pins 15.9 ps at SS and 12.6 ps at FF, slew 13.4 to 30.4 ps,
port registers 23.6 ps), flow figures, scan shift through all 16 chains,
reset X on the RTL and the synthesized netlist, the RTL checks from a random
start, equivalence of the routed netlist to the RTL with X values free
(36 s), the duty count and the hand-off checks (models within 0.83 ps at
SS, 0.41 ps at TT and 0.50 ps at FF, constraints to 0.000 ps, pin order and
every LEF pin equal to release 1.1's).

Clean clone and release (r34, r35)
----------------------------------

``make signoff`` in a clean clone of commit f576b64 with an empty build
folder (r34) took 46 minutes 27 seconds at the default four threads for the
layout and eight cores for the sign-off, ran each stage once, and ended
with exit 0:

    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its figures equal those of r33 (the record check passed), and so do the
SHA-256 of its final DEF (``f83aa03b...``), GDS (``f659c060...``) and netlist
(``58e7a06d...``). Every project check and the hand-off checks passed, with
the same model differences. The lock has nothing to compare in a clone.
CI (``.ci/run`` with an empty HOME) on the same commit passed 9 of 9 steps
in 27 minutes 4 seconds, while r34 and r35 ran beside it.

The release run (r35), ``signoff run signoff/mahaleb_ccd.toml --release``
in a worktree of commit f576b64 beside the project, on the build of r33,
took 34 minutes 15 seconds and ended:

    SIGNOFF PASS mahaleb_ccd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock, the goals (power 237.07 mW against at most 270 mW, the three
bench figures and the die area), the ten faults and the record passing.
