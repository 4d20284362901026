r18 to r21: release 1.0
=======================

Release 1.0 is the layout of runs r15 to r17, rebuilt from the committed
files in clean clones and signed off with the release bars. The design, the
constraints and the flow up to the final DEF are those of commit 08d67ff;
the later commits change the documents, the hand-off checks and, in commit
067dfe5, the GDS stream's date stamps.

Release run at commit 48becc4 (r18)
-----------------------------------

``signoff run signoff/mahaleb_ccd.toml --release`` on commit 48becc4 ended
SIGNOFF PASS (29 passed, 5 not applicable) in 19 minutes 45 seconds. Its
build folder was lost when the machine was restarted, so only the verdict
and the counts of that run are kept; the figures of the release come from
run r20 below.

Clean clone of commit 48becc4 (r19) and the CI run
--------------------------------------------------

A clone of commit 48becc4 with an empty build folder ran ``make signoff`` at
the default four threads. It ended with exit status 0 in 35 minutes 12
seconds:

    SIGNOFF PASS mahaleb_ccd: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone, since the locked copy is
not beside it. All 16 figures in ``runs/signoff.csv`` (written by run r17)
came out equal, among them setup slack 6.746 ps, hold slack 6.423 ps, 80,470
synthesized and 92,850 placed cells, 13,961.7 um2 of cell area, 641,266 um
of wire and 352.2 mW. Every project check after the sign-off passed as the
README says:

==========================  ================================================
check                       result in r19
==========================  ================================================
floorplan check             PASS on the floorplan (61.50%), placed (62.81%)
                            and routed (64.16%) DEF, 0 misses each
clock report                port register gap 13.5 ps, SRAM offset 20.0 ps
                            (SS), scan_en slack 5,023.6 ps
scan shift test             14,492 scan flops in 16 chains, all passed
reset X test                PASS on the RTL and the netlist
RTL checks, random start    PASS
equivalence                 PASS, X values free, 31 s
flow figures                setup +8.5 ps, hold +6.5 ps, 0 router
                            violations, SLVT 27%, 0 limit violations
pin order                   481 ports, 0 problems
timing models               worst difference -0.72 ps (SS), +0.55 ps (TT),
                            +0.20 ps (FF), tolerance 2.00 ps, 0 failed
constraints                 equal slack to 0.000 ps in both modes, SS and FF
LEF abstract                0 problems
==========================  ================================================

``.ci/run`` in a second clone of commit 48becc4, with an empty build folder
and an empty HOME, passed 8 steps and failed none in 23 minutes 13 seconds.

The two clones gave the same synthesized netlist, final DEF
(``541978df...``), final netlist (``b9e4de9a...``) and hand-off views, with
one difference: their GDS files differed in 1,148 bytes. A comparison of
the two streams record by record, with the date stamps of the library and
structure headers blanked, found all 15,622,767 records equal, so the
difference was the write date alone. Commit 067dfe5 writes the stream
without date stamps; the geometry is unchanged, and two streams of the same
DEF are now equal byte for byte. Commit 067dfe5 is the release commit.

Release run at commit 067dfe5 (r20)
-----------------------------------

``signoff run signoff/mahaleb_ccd.toml --release`` on commit 067dfe5, on the
build of the r19 clone with the GDS streamed again, ended in 24 minutes 8
seconds (with the r21 clone building beside it):

    SIGNOFF PASS mahaleb_ccd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check passed 18 of 18 items against ``runs/signoff.csv``, and the
lock check 2 of 2. Its inputs were the final DEF ``541978df...``, the GDS
``0c683fbb...`` and the synthesized netlist ``57fdd234...``.

=============================  ==============================================
figure                         r20 (release)
=============================  ==============================================
setup slack                    +6.746 ps (SS, func); TT +121.3, FF +176.6
hold slack                     +6.423 ps (FF, func and shift); SS +18.4
shift mode setup               +6,538 ps (SS)
die and core area              51,058 um2 (goal at most 51,060), 50,078 um2
placed cells, cell area        92,850, 13,961.7 um2
wire length, vias              641,266 um, 915,218
clock skew, latency (SS)       26.1 ps, 220.5 ps
port skew                      12.6 ps
power (estimate)               352.2 mW, 278.5 mW of it in the macro views
static drop (estimate)         1.35% (9.42 mV) VDD, 1.13% VSS
bench                          tile_cycles 1,064, window_latency_cycles 21,
                               read_latency_cycles 1
coverage, mutants              99.3% lines, 98.3% branches; 93% and 100%
gate-level runs                24 of 24
DRC                            0 judged markers (deck on 104 of 520 windows)
=============================  ==============================================

The notes of the run are those of r17: the rtl check covers 2,044 of 47,593
compare points with random cycles rather than proof; mutants 5 and 19 of the
sequencer survive and change no output; power and drop rest on the macros'
Liberty views plus 1.5 mW a macro and are estimates.

Clean clone of commit 067dfe5 (r21)
-----------------------------------

A clone of commit 067dfe5 with an empty build folder ran ``make signoff`` at
the default four threads, with the release run r20 beside it for its first
24 minutes. It ended with exit status 0 in 32 minutes 53 seconds:

    SIGNOFF PASS mahaleb_ccd: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

It rebuilt the final DEF, netlist and synthesized netlist of r19 and the
GDS of r20 byte for byte (GDS ``0c683fbb...``), and the 12 hand-off views
with the SHA-256 of the release build's manifest. The 16 figures of
``runs/signoff.csv`` came out equal, and every project check passed with
the results of r19 in the table above (equivalence in 27 s). No figure
differs from the README.
