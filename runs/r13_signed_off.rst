r11 to r13: third and fourth whole sign-off, scan-enable slew
=============================================================

The whole sign-off on the r10 layout (run r11, commit c13b800) passed 27
checks, the static drop among them (1.03% on VDD, 1.13% on VSS), and failed
one:

==========  ==================================================================
check       report line
==========  ==================================================================
electrical  ``slew/func/SS: 53 pins over; worst rebuffer192/A 0.3986 ns``
            ``(at most 0.32)``, the same 53 pins in the shift mode
==========  ==================================================================

Every pin over the limit lay on the scan-enable tree (``rebuffer*`` cells and
the ``SE`` pins of the coherence unit's flops). scan_en is a constant in both
modes, so the timer propagates no slew on its nets, and neither repair nor the
flow's limit reports saw them after placement, where the case analysis was
already lifted once. The denser grid lengthened some of those nets. Lifting
the case analysis on the ECO database showed 58 lines of violations (worst
392 ps) where the plain report showed none. Every electrical repair and every
limit report of the flow now lifts it, the ECO stage repairs once more, and
the flow figures count the pins over a limit, with a bar in CI.

=============================  ============  ============
figure                         r11           r13
=============================  ============  ============
setup slack (sign-off)         +1.1 ps       +1.3 ps
hold slack (sign-off)          +6.2 ps       +6.3 ps
slew misses                    53 pins       0
clock skew                     33.2 ps       33.4 ps
port skew                      13.3 ps       14.0 ps
clock latency (SS)             270 ps        271 ps
power (estimate)               352 mW        352 mW
static drop (estimate)         1.13%         1.13%
placed cells                   95,109        93,945
cell area                      14,186 um2    14,039 um2
=============================  ============  ============

The flow from placement (run r12) ended at WNS +2.9 ps, hold +6.4 ps, no
router marker and no limit violation. The whole sign-off on that layout (run
r13, commit b2c80c7, figures recorded in runs/signoff.csv) ended

    SIGNOFF PASS mahaleb_ccd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and the project's own checks passed on the same layout: floorplan and
keep-out rules on the floorplan, placed and routed DEF, clock report (worst
SRAM clock pin 14.8 ps and port register 11.5 ps from the mean at SS), scan
shift through all 16 chains, reset X on the RTL and the synthesized netlist,
equivalence of the routed netlist to the RTL, and the pin order of the
hand-off views.

Notes from the run: the rtl check proves 45,486 of 47,593 compare points and
covers the other 2,107 (``u_coherence.delta_c10`` bits) with 20,000 random
cycles; mutants 5 and 19 of the sequencer survive, as before, and change no
output; the DRC deck ran on 104 of 520 windows, as the command draws them.
Power and drop rest on the macros' Liberty views plus 1.5 mW a macro and are
estimates.

A fresh clone of commit e7c4cf7, built from synthesis on at four threads,
gave the same final DEF and netlist (equal SHA-256) as the eight-thread build
that was signed off, and ``make ci`` passed there (7 passed, 0 failed, 20.5
minutes).

``make signoff`` in that clone then ended SIGNOFF PASS as well (the lock check
not applicable there, since the clone has no locked copy beside it) and ran
every project check without a miss, in 25 minutes. The hand-off views, with
their pin check, had passed in the CI run just before and were up to date.
