# Mahaleb-CCD

Mahaleb-CCD is the coherent change detector of the vehicle SAR mapping SoC. It
takes a new pass and a reference pass as 32-by-64 tiles of complex pixels on two
128-bit AXI4-Stream inputs, matches two amplitude chips per tile with a
16-MAC zero-mean normalized correlator, warps and bilinearly resamples the new
pass onto the reference grid, and writes a 16-bit coherence magnitude per pixel
from 5-by-5 sliding sums on a 64-bit AXI4-Stream output. It is one hardened
level, `mahaleb_ccd`, on ASAP7 at 1.41 GHz with two lanes, 36
`fakeram7_128x64` and 9 `fakeregfile_128x64` macros. The withdrawn 256x64
single-port shape is used nowhere.

![layout](doc/layout.png)

Full-width pictures: the floorplan with its macro groups, halos, keep-out
and pin edges (`doc/floorplan.png`) and the routed layout (`doc/routed.png`).

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.3.1 | 83b9ecd (first landed as 6cf364a) | FALLBACK_COUNT, a count of the knots that fell back to the prior in each swath, as a metal-only ECO on the spares of the 1.3 layout | recorded run r80 of `signoff/mahaleb_ccd_eco.toml` on the build of 83b9ecd: not signed off. Timing is met (setup +10.4 ps, hold +8.1 ps over every mode and corner); 60 pins over the slew limit at SS and one over the capacitance limit stay open; 28 checks pass, faults 4 of 4 and mutants among them. The run ended SIGNOFF FAIL only because its list of open items still named the slack, which it then met; that row is gone, and the clean-clone run r86 of f5d43f9 ends SIGNOFF OPEN with electrical the only open check |
| 1.3 | 0f64e09 | a pool of 1,792 spare cells in 64 clusters, on a new layout with the function of 1.2 and its outline, pins, pin order, macro placement and power grid | release run r39 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS (30 passed) |
| 1.2 | f576b64 | a clock gate on every single-port macro and on the lightly loaded register groups, on a new layout with the function of 1.1 and the outline, pins, pin order, macro placement and power grid of 1.0 | release run r35 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS (30 passed, power goal met) |
| 1.1 | a64493a | ties in the peak search go to the shift nearest the prior, as a functional ECO on the routed 1.0 layout | release run r26 of its `signoff/mahaleb_ccd_eco.toml`: SIGNOFF PASS |
| 1.0 | 067dfe5 | first release | release run r20 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS |

The repository holds no tags, so a release is named by its commit. Main
builds release 1.3 and applies the release 1.3.1 ECO to it: `make final`
builds the 1.3 layout, `make eco_spares` the 1.3.1 layout in
`build/eco/`, and `make signoff` signs off both. An earlier release is
rebuilt in a worktree of its commit, with its own build folder:

    git worktree add ../mahaleb_ccd-1.2 f576b64
    cd ../mahaleb_ccd-1.2 && make signoff

At commit 0f64e09, `make signoff` builds and signs off release 1.3 alone,
at commit f576b64 release 1.2, and at commit a64493a it rebuilds release
1.0 and applies the 1.1 ECO to it. The release 1.3 figures below come from
the recorded sign-off run r37 of that layout, which the release run r39
repeated; those of release 1.3.1 from its recorded sign-off run r80 of
commit 83b9ecd and the flow of that run (r79); those of release 1.2 from its
run r33.

## Targets and results

Release 1.3 meets every target; release 1.3.1 meets timing and misses the
slew and capacitance limits. Figures of releases 1.0 and 1.1 are in their commits' READMEs and in
`doc/integration.rst`.

| target | limit | release 1.2 | release 1.3 | release 1.3.1 | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +8.0 ps over SS, TT, FF, func and shift | +10.9 ps | +10.4 ps, the worst over both modes and three corners (sign-off r80) | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | +8.4 ps | +8.1 ps | +8.1 ps (sign-off r80) | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | the same | the same | met by 1.3 |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | the same | the same checks | met |
| slew, capacitance | Liberty limits | electrical check passes | passes | 60 pins over the slew limit at SS, 23 at TT, 8 at FF, one over the capacitance limit (r80) | met by 1.3, missed by 1.3.1 |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | 1,064 | 1,064 | met |
| window_latency_cycles | 22 | 21 | 21 | 21 | met |
| read_latency_cycles | 1 | 1 | 1 | 1 | met |
| port registers against the mean clock arrival | 30 ps | 24.1 ps (sign-off), 23.6 ps (clock report) | 20.9 ps, 20.3 ps | clocks check passes | met |
| SRAM clock pins against the mean register arrival, SS and FF | 30 ps | 15.9, 12.6 ps (clock report) | 17.4, 14.8 ps | tree unchanged | met |
| slew at the SRAM clock pins | 9 to 227 ps (macro view) | 13.4 to 30.4 ps | 13.3 to 30.8 ps | tree unchanged | met |
| clock skew, insertion delay | reported | 35.2 ps, 262 ps (sign-off); 259.1 ps mean at SS (clock report) | 35.8 ps, 236 ps; 233.8 ps | used flops 14.2 ps SS, 8.9 ps FF from the register mean | recorded |
| scan_en at the scan enables, shift mode at SS | 10 ns | slack 5,989 ps | slack 5,713 ps | each used flop on the scan-enable net of the nearest base flop, two added a net at most | met |
| SLVT share of cells | 28% | 21.64% | 25.55% | 25.55% | met |
| outline | 1.3 : 1 less the NE keep-out, at most 51,060 um2 | 257.634 by 198.180 um, 51,058 um2 | the same | frozen check | met |
| starting utilization | 62% | 61.82% (band 60 to 64%) | 61.82%, 63.65% after placement | no cell changed | met |
| pins and pin order | unchanged from 1.0 | byte-equal | byte-equal, DEF pin shapes equal | frozen check (pins, pin order) | met |
| spare pool | about 60 clusters, 1.5% of cells, every logic cell within 25 um, 32 flops and 200 gates within 40 um | none | 64 clusters, 1,792 cells (1.86%), 24.1 um at most; the class within 52 um of the median logic cell | 633 patch cells (69 flops, 232 buffers) on spares in 41 clusters | met but for the class radius |
| metal-only change | base layers, M8 and M9 unchanged, only changed nets rerouted | - | - | frozen passes; GDS: only M1 to M7 and V1 to V6 changed; 968 nets rerouted, exactly the changed ones | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | the same | the same | met |
| signal layers | M1 to M7 | routing check passes | the same | the same | met |
| withdrawn 256x64 shape | absent | kit set-up check | the same | the same | met |
| router DRC, opens, shorts | 0 | 0 | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | pass | pass | pass | met |
| static IR drop per rail | 3% | 1.03% VDD, 1.34% VSS (estimate) | 1.23%, 1.28% (estimate) | ir check passes (estimate) | met |
| power (workload) | 270 mW | 237.1 mW (estimate) | 237.0 mW (estimate) | power goal passes (estimate) | met |
| cells | about 76,000 | 81,377 synthesized, 96,389 placed | 81,377, 97,398 | none added, removed, moved or resized | recorded |
| coverage | 90% lines and branches | 99.3%, 98.5% | 99.3%, 98.5% | coverage check passes on the patched bench | met |
| mutants | 85% all, 70% control | 90% (27 of 30), 100% (20 of 20) | the same | mutants check passes | met |
| planted faults | each fails its check | 10 of 10 | 10 of 10 | 4 of 4 (3 by the bench, saturation by its proof) | met |
| gate-level runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | proved with X values free | sign-off equiv passes | proved with X values free against the patched RTL | met |
| timing models against the flat layout | 2 ps | -0.83, +0.41, +0.50 ps | +0.53, +0.55, -0.40 ps | +0.54, +0.56, -0.40 ps | met |

Two figures are notes rather than targets. The requirements estimate about
76,000 instances; the block has 81,377 synthesized and 97,398 placed cells (1,792 of them spares),
and the planned size is taken as that measured count. The locked limits set
their cell ceiling at 152,000, twice the estimate, because synthesis settings
alone move the count by half. The power and static drop figures rest on the
SRAM abstracts and are estimates. The sign-off analysis adds the
requirements' 1.5 mW a macro to each macro's Liberty power.

Release 1.2 takes the power from 352.2 to 237.1 mW on the same workload run,
with the same macro figure, over the whole run. The gates were sized from a
count of every macro's and gate's enable in the RTL workload run (run r27),
which expected 237.8 mW. Power by group, from the sign-off's per-instance
power of runs r26 and r33 (`make power_table`), with each store's share of
enabled cycles in that run:

| group | macros | enabled | release 1.1 (mW) | release 1.2 (mW) |
|---|---|---|---|---|
| new-pass tile buffer | 16 | 0.262 | 86.9 | 42.1 |
| reference tile buffer | 16 | 0.104 | 86.8 | 32.4 |
| chip store | 2 | 0.170 | 10.9 | 4.6 |
| warp grid | 2 | 0.004 | 10.8 | 3.3 |
| line store (two-port, clocked) | 9 | 0.844 | 83.1 | 83.1 |
| clock network | | | 11.7 | 10.5 |
| sequential | | | 31.4 | 30.6 |
| combinational | | | 30.6 | 30.5 |
| total | | | 352.2 | 237.1 |
| of which leakage | | | 6.1 | 6.1 |

The worst setup path of release 1.3 runs inside the correlator's
normalizer (`u_correlator.u_normalizer.s4_p` to `s5_sa[12]`, SS), and the
worst hold path is a scan hop at FF. Release 1.3's clock insertion is 25 ps
below release 1.2's: release 1.2's tree had one level more, a second root
buffer 114 um from the first (`make clock_trace`, run record r36 to r39).

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| withdrawn 256x64 shape absent from the netlist, the macro abstracts used and the GDS | the kit set-up check fails the build on any reference to it in the RTL, the synthesized and final netlists, the DEF, the macro list and the GDS (`tests/cases/withdrawn_shape.sh` shows it failing); the sign-off macros check lists only `fakeram7_128x64` and `fakeregfile_128x64` | r19 and r21 builds, r20 |
| sustained run measures both latencies and the tile rate at two lanes within bounds | bench workload: tile_cycles 1,064 (at most 1,100), window_latency_cycles 21 (at most 22), read_latency_cycles 1 (at most 1), as goals of the sign-off | r20, r33 |
| routed database shows the keep-out empty of cells, macros and routing below M5 | floorplan check on the routed DEF (`make check_routed`), and the LEF check, which finds M1 to M4 obstructed over all of it | r15, r19 |
| IR and power figures that rest on the SRAM abstracts marked as estimates | the targets table above, the specification's power grid section and `doc/integration.rst` | r20 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mahaleb_ccd.sv` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench; scan, reset X and random-start test benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | kit set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, ECO and GDS scripts |
| `scripts/` | the project's own checks (floorplan rules, flow and clock figures, scan shift, reset X, RTL checks from a random start, pin order, hand-off views) |
| `tools/` | the make include and synthesis script of the installed tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations (`mahaleb_ccd.toml` for release 1.3, `mahaleb_ccd_eco.toml` for release 1.3.1) and the locked limits; the list of open items (`signoff/pending`) |
| `eco/` | release 1.3.1: the patch to the RTL, specification, interface, bench and model, its constraints, the saturation proof and the release 1.3 DEF and GDS hashes |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that each project check is seen to fail on |

## Building and testing

`make` rebuilds everything from the committed files, each stage only when the
content of its inputs changed. It needs the installed tools (`tools/`) and
the sign-off command `signoff`, which the project uses as its sign-off and
does not contain.

| command | result |
|---|---|
| `make synth` | synthesized netlist, `build/mahaleb_ccd/synth.v` |
| `make place`, `make cts`, `make route`, `make eco` | layout databases in `build/flow/` |
| `make final` | routed DEF, netlist and GDS in `build/mahaleb_ccd/` |
| `make handoff` | GDS, LEF abstract, netlist, SDC of both modes, Liberty model and SPEF for SS, TT and FF, pin order and manifest in `build/handoff/`, then the checks of those views (`doc/integration.rst`) |
| `make clock_report`, `make path_report` | clock figures and worst paths of the final layout |
| `make duty_count` | enable duty of every clock gate and macro in the RTL workload run, and the power it gives (`build/power/duty/`) |
| `make power_table POWER_BEFORE=FOLDER` | power by group against an earlier sign-off folder |
| `make pictures` | `doc/floorplan.png` and `doc/routed.png` |
| `make eco_spares` | the release 1.3.1 layout on the spares of the release 1.3 layout, in `build/eco/` (`make eco_checks` for its checks, `make eco_picture` for `doc/eco.png`) |
| `make check_spares`, `make clock_trace` | the spare pool check, the clock insertion by sink group and level |
| `make signoff` | the whole sign-off of both releases, the project's checks and the hand-off views |
| `make ci` | the checks of every landing |

The test command, as `.ci/run` calls it:

    make ci

CI runs the function checks (lock, design, bench, coverage, mutants), the
duty count, the flow to the final layout with its hand-off views, the early
and layout checks of the sign-off, the scan, reset X and random-start tests,
the equivalence check and the release 1.3.1 ECO flow with its flow figures.
It leaves out the function checks and the equivalence of release 1.3.1, to
stay near 30 minutes; `make signoff` runs them. The metal-only change needs
the SMT solver z3 and NumPy, which `.ci/run` installs when they are missing.
In a clean clone of commit 6cf364a, `make signoff` ran 75 minutes (run
r42): release 1.3 ended SIGNOFF PASS with every project check and the
hand-off views passing, and release 1.3.1 ended SIGNOFF FAIL on its open
items, its record (the placement did not repeat, since fixed in deef7cb)
and the saturation fault (the make recipe echoed the fault's message,
fixed in 647061e). `make ci` at 6cf364a passed 10 steps of 10 in 28.6
minutes with an empty HOME (run r43). In a clean clone of commit f5d43f9,
`make signoff` ran 92 minutes (run r86): release 1.3 ended SIGNOFF PASS (29
passed), release 1.3.1 ended SIGNOFF OPEN with only electrical open (29
passed), and every project check, hand-off check and ECO check passed, with
the figures of this README. `make ci` at f5d43f9 passed 10 steps of 10 in
28.1 minutes with an empty HOME (run r84).

## Closed and open items

Closed in release 1.3 (commit 0f64e09, release run r39, SIGNOFF PASS): a
pool of 1,792 spare cells in 64 clusters in the placement stage, tied, left
out of the chains and `dont_touch`, with its check and bad-input case; the
scan rule, scan test and clock report naming the unused spare flops; the
layout with release 1.2's function, outline, pins, pin order, macro
placement and power grid, every limit met, power 237.0 mW; the clock
insertion traced (one tree level fewer than release 1.2) and a trial fix
that raised it left out; the hand-off views with pins and pin order
unchanged. The design review lists S1 to S7 with their checks.

Release 1.3.1 (commit 83b9ecd, sign-off run r80) is not signed off. Its
timing is met in both modes at SS, TT and FF (setup +10.4 ps, hold +8.1
ps), and its ECO flow, the patch, the equivalence proof, the frozen check,
the mask comparison (M1 to M7 and V1 to V6 only), the rerouted-net check
(968 nets, exactly the changed ones), the scan test through all chains, the
hand-off views (models within 0.6 ps of the flat layout), the four planted
faults and the saturation proof pass. The first layout of 1.3.1 (6cf364a,
runs r40 to r44) missed setup by up to 657 ps; runs r45 to r80 reworked the
RTL of the patch and the ECO stage (run record r45 to r80): the core now
answers FALLBACK_COUNT like TILE_COUNT and the change sits on a gate pin
off the critical path, the knot write enters one register, the count loads
in the fifth cycle after it from load registers of its own, the patch takes
each input from the nearest proved-equal base net at the arrival the base
layout gives it, and the placer keeps bits, buffers and weak base nets
together. This stands in `signoff/pending`:

- 60 pins over the slew limit at SS (23 at TT, 8 at FF) and one over the
  capacitance limit, on nets of the count's load registers, first-tile
  flag, adder and saturation that x1 and x2 spares carry across several
  clusters. The patch takes
  633 spares (69 flops, 232 of them buffers), which uses up every buffer
  spare within 25 um of the sequencer; the pool was sized for 32 flops and
  200 gates. The 15 nets reach every bit of a byte, and the bits follow
  read-answer pins spread over about 160 by 140 um, in the middle of which
  18 clusters have no free buffer, inverter or two-input gate left. Fourteen
  later attempts on the patch and its placer (runs r74, r76, r77, r81, r82,
  r87 to r93, r98 and r99, records r45 to r82 and r87 to r99) left 32 to 97
  pins over a limit in the flow, against 52, and all but one missed setup. A
  timing query with the nets' wire resistance cut to upper-layer values
  (r94) still left 24, since the x1 drivers sit near their capacitance
  limits, and a run that took the 51 buffers keeping base nets apart in
  those clusters for the patch's own nets (r95) left 75, 29 of them on base
  pins, and missed setup by 42.2 ps. A query of the nets' loads (r96)
  found that they need 39 leaf drivers within 60 um, where the middle
  clusters have only flops left, which would take a new, pipelined count.
  One such form, the count kept in one place with a copy of each field bit
  at its read-answer pin (r97, a query of the bits' places), was not built:
  at least 19 of the 32 bits lie over 60 um from any one place, so the
  copies would need repeater flops too, and the central count's own nets
  would again cross the middle clusters. A patch that holds the count's
  load back while a FALLBACK_COUNT read waits, so that the fields' read
  paths take two cycles and the fields may leave their read-answer pins
  (r98, r99), left 32 pins and missed setup by 24.9 ps at best: the bits
  still spread over some 33 clusters, and where they were held together
  the read-answer select and read nets grew instead.
  So the item stays open with the figure of r80, and release 1.3.1 is handed
  off from the layout of r79.

What else remains unchecked, weaker or estimated:

- The spare pool's class of 32 flops and 200 gates lies within 52 um of the
  median logic cell, not 40 um, because the macros take half the core.
- The saturation of FALLBACK_COUNT is proved by k-induction on the
  sequencer alone, with the clock gates passing every edge; no bench run
  reaches 65,535.
- Release 1.3.1 tests a swath's first tile with ``snap_left`` in place of a
  compare of the snapshot's column with 0. The two agree because the
  snapshot registers both together; a bench assertion checks it at every
  knot write of the twelve runs, and no proof covers it. Its multicycle
  path into the next count rests on the check that spaces knot writes
  sixteen cycles apart, as before.
- Mutants: 27 of 30; survivors 5 and 21 of the sequencer and 17, a macro
  gate enable held at 1 that changes only power (as in release 1.2).
- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which it does not verify; equivalence and rtl compare the
  functional mode only.
- The SRAM macros are the kit's abstracts with typical-only timing, so
  timing through them, power and IR drop are estimates.
- The timing models cover the functional mode only; `doc/integration.rst`
  gives what else the hand-off was not checked for.
