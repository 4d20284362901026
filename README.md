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
| 1.6 | db64568 | on an axis along which the reference chip has no texture, the correlator's peak search takes only the centre shift and the refinement gives 0, so identical passes keep offset 0 on that axis whatever the new pass holds just outside the chip, and the other axis is refined from its scores as usual; on a new layout with the outline, pins, pin order, macro placement and power grid of 1.5 | release run r131 of `signoff/mahaleb_ccd.toml` with `--release`: SIGNOFF PASS (30 passed, the record among them); recorded run r130 |
| 1.5 | 729c89a | the correlator's sub-pixel refinement gives 0 on an axis where a neighbour's score equals the peak's, so identical passes register at offset 0; on a new layout with the outline, pins, pin order, macro placement and power grid of 1.4 | release run r119 of `signoff/mahaleb_ccd.toml` with `--release`: SIGNOFF PASS (30 passed, the record among them); recorded run r117 |
| 1.4 | 9ceb1e1 | FALLBACK_COUNT, a count of the knots that fell back to the prior in each swath, in the RTL, and a spare pool with drive (2,172 cells, x4 and x8 drivers in every cluster), on a new layout with the outline, pins, pin order, macro placement and power grid of 1.3 | release run r106 of `signoff/mahaleb_ccd.toml` with `--release`: SIGNOFF PASS (30 passed, the record among them); recorded run r105 |
| 1.3.1 | 83b9ecd (first landed as 6cf364a) | FALLBACK_COUNT as a metal-only ECO on the spares of the 1.3 layout; its function is carried by release 1.4 | recorded run r80 of that commit's `signoff/mahaleb_ccd_eco.toml`: not signed off. Timing met (setup +10.4 ps, hold +8.1 ps); 60 pins over the slew limit at SS and one over the capacitance limit, on nets that x1 and x2 spares drove across the middle of the logic after the 1.3 pool's buffers there ran out (records r45 to r99). The clean-clone run r86 of f5d43f9 ends SIGNOFF OPEN with electrical the only open check |
| 1.3 | 0f64e09 | a pool of 1,792 spare cells in 64 clusters, on a new layout with the function of 1.2 and its outline, pins, pin order, macro placement and power grid | release run r39 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS (30 passed) |
| 1.2 | f576b64 | a clock gate on every single-port macro and on the lightly loaded register groups, on a new layout with the function of 1.1 and the outline, pins, pin order, macro placement and power grid of 1.0 | release run r35 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS (30 passed, power goal met) |
| 1.1 | a64493a | ties in the peak search go to the shift nearest the prior, as a functional ECO on the routed 1.0 layout | release run r26 of its `signoff/mahaleb_ccd_eco.toml`: SIGNOFF PASS |
| 1.0 | 067dfe5 | first release | release run r20 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS |

The repository holds no tags, so a release is named by its commit. Main
builds release 1.6: `make final` builds its layout and `make signoff` signs
it off with the project's checks and the hand-off views. An earlier release
is rebuilt in a worktree of its commit, with its own build folder:

    git worktree add ../mahaleb_ccd-1.3 0f64e09
    cd ../mahaleb_ccd-1.3 && make signoff

At commit 0f64e09, `make signoff` builds and signs off release 1.3 alone; at
commit 83b9ecd it builds release 1.3 and applies the release 1.3.1 ECO to it
(`make eco_spares`, layout in `build/eco/`); at commit f576b64 it builds
release 1.2, at commit a64493a it rebuilds release 1.0 and applies the
1.1 ECO to it, at commit 9ceb1e1 it builds and signs off release 1.4, and
at commit 729c89a release 1.5. The release 1.6 figures below come from the
recorded sign-off run r130 of the layout of run r127 (commit faba03b, built
again byte for byte at each later commit), which the release run r131
repeated; those of release 1.5 from its recorded run r117, and those of
release 1.3.1 from its run r80.

## Targets and results

Releases 1.5 and 1.6 meet every target; the exit criterion on the read
latency is not met by the bench (below), and release 1.6's placed
utilization lies 0.14 points above the band that the spare pool plan keeps.
Figures of releases 1.0 to 1.4 are in their commits' READMEs and in
`doc/integration.rst`; those of release 1.3.1 in the table above and in run
records r45 to r99.

| target | limit | release 1.5 | release 1.6 | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +3.4 ps (SS, func), `m_coh_tready` into the output register | +8.3 ps (SS, func), inside the correlator's normalizer | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | +8.1 ps (FF), a chip store path of the correlator | +6.4 ps (FF), a scan path between the coherence unit's normalizers | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above (shift +6,639 ps at SS) | the same (shift +6,609 ps at SS) | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | the same | met |
| slew, capacitance | Liberty limits | electrical check passes | passes | met |
| FALLBACK_COUNT read into the holding register | one `clk` period, no exception | +421.1 ps (running field), +454.6 ps (previous field); the count's adder +116.8 ps | +358.3 ps, +398.6 ps; the adder +104.2 ps | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | 1,064 | met |
| window_latency_cycles | 22 | 21 | 21 | met |
| read_latency_cycles | 1 | 1 (bench figure; reads 1 by construction, not a measurement of the read path) | 1, the same | met by the RTL structure and the sign-off timing of the single-cycle read path; not measured by the bench |
| port registers against the mean clock arrival | 30 ps | 17.4 ps (sign-off), 17.8 ps SS and 15.9 ps FF (clock report) | 19.8 ps, 15.8 ps SS and 15.4 ps FF | met |
| SRAM clock pins against the mean register arrival, SS and FF | 30 ps | 22.0, 11.6 ps (clock report) | 17.3, 15.9 ps | met |
| slew at the SRAM clock pins | 9 to 227 ps (macro view) | 13.1 to 30.4 ps | 13.1 to 30.0 ps | met |
| clock skew, insertion delay | reported | 30.6 ps, 241 ps (sign-off); 240.1 ps mean at SS (clock report) | 31.0 ps, 259 ps; 256.3 ps | recorded |
| scan_en at the scan enables, shift mode at SS | 10 ns | slack 5,515 ps | slack 5,257 ps | met |
| SLVT share of cells | 28% | 23.76% (flow, r116) | 21.92% (flow, r127) | met |
| outline | 1.3 : 1 less the NE keep-out, at most 51,060 um2 | 257.634 by 198.180 um, 51,058 um2 | the same | met |
| starting utilization | 62%, band 60 to 64% | 62.16%, 64.00% after placement | 62.34%, 64.14% after placement | met at the floorplan; after placement 0.14 points above the band in which the spare pool plan keeps it (the project's check bounds it at 70%) |
| pins and pin order | unchanged from 1.0 | pin order file unchanged; floorplan PINS byte-equal to 1.4's; pin check 481 of 481 | pin order file unchanged; floorplan PINS byte-equal to 1.5's; pin check 481 of 481 | met |
| spare pool | 18 middle clusters of 6 flops, 16 drivers of x4 or more (four x8) and 20 gates; 46 outer of 4, 6 (two x8) and 18; every logic cell within 25 um | 70 clusters, 2,352 cells (316 flops, 600 drivers, 1,296 gates); 24.3 um at most | 68 clusters, 2,292 cells (308 flops, 588 drivers, 1,260 gates); 23.4 um at most | middle region, mix and reach met; 50 outer clusters against the plan's 46, added by the plan's own reach rule on this placement |
| drive test: six loads, about 260 um half-perimeter, sign-off extraction at SS | 320 ps | 116.8 ps from a middle x8 spare, 216.2 ps from one end (r118) | 133.2 ps, 231.0 ps (r129) | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | the same | met |
| signal layers | M1 to M7 | routing check passes | the same | met |
| withdrawn 256x64 shape | absent | kit set-up check | the same | met |
| router DRC, opens, shorts | 0 | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | pass | pass | met |
| static IR drop per rail | 3% | 1.13% worst (estimate) | 1.13% worst (estimate) | met |
| power (workload) | 270 mW | 236.8 mW (estimate) | 237.3 mW (estimate) | met |
| cells | about 76,000 | 82,721 synthesized, 95,627 placed | 82,842, 96,222 | recorded |
| coverage | 90% lines and branches | 99.35%, 98.52% | 99.36%, 98.55% | met |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20), survivors 5, 17, 21 | 86.7% (26 of 30), 95% (19 of 20), survivors 5, 17, 20, 21 and 106 (control) | met |
| planted faults | each fails its check | 16 of 16 (the refinement's two by the bench's `errors` run) | 22 of 22 (r131; the texture rule's five by the bench and the refinement cases, the tie rank's by the refinement cases) | met |
| gate-level runs | all pass | 24 of 24 | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | sign-off equiv passes; proved with X values free | the same | met |
| timing models against the flat layout | 2 ps | +0.46, +0.54, +0.43 ps | -0.82, +0.60, -0.40 ps | met |

Two figures are notes rather than targets. The requirements estimate about
76,000 instances; the block has 82,842 synthesized and 96,222 placed cells
(2,292 of them spares), and the planned size is taken as that measured
count. The locked limits set their cell ceiling at 152,000, twice the
estimate, because synthesis settings alone move the count by half. The
power and static drop figures rest on the SRAM abstracts and are
estimates. The sign-off analysis adds the requirements' 1.5 mW a macro to
each macro's Liberty power.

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

Release 1.6 keeps +8.3 ps of setup and +6.4 ps of hold against release
1.5's +3.4 and +8.1 ps. The worst setup path runs inside the correlator's
normalizer at SS (`u_correlator.u_normalizer.s5_rb[17]` into `s6_g[31]`);
the port paths keep at least as much, with the ECO stage's setup margin of 8 ps
(run record r109 to r121). The worst hold path is a scan path between the
coherence unit's two normalizers at FF. The count's own paths keep over 100
ps. The clock insertion at SS is 16.2 ps above release 1.5's (256.3
against 240.1 ps mean), with the same tree settings on the new placement.

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| withdrawn 256x64 shape absent from the netlist, the macro abstracts used and the GDS | the kit set-up check fails the build on any reference to it in the RTL, the synthesized and final netlists, the DEF, the macro list and the GDS (`tests/cases/withdrawn_shape.sh` shows it failing); the sign-off macros check lists only `fakeram7_128x64` and `fakeregfile_128x64` | r19 and r21 builds, r20, r117, r130 |
| sustained run measures both latencies and the tile rate at two lanes within bounds | bench workload: tile_cycles 1,064 (at most 1,100) and window_latency_cycles 21 (at most 22), as goals of the sign-off. Not met for the read latency: the bench's read_latency_cycles reads 1 by construction (the monitor counts between two pipeline registers that load every cycle) and would read 1 with another register between the macro and the data register; the one-cycle read rests on the RTL structure and the sign-off timing of that single-cycle path (specification, Window latency) | r20, r33, r117, r130 |
| routed database shows the keep-out empty of cells, macros and routing below M5 | floorplan check on the routed DEF (`make check_routed`), and the LEF check, which finds M1 to M4 obstructed over all of it | r15, r19, r116, r127 |
| IR and power figures that rest on the SRAM abstracts marked as estimates | the targets table above, the specification's power grid section and `doc/integration.rst` | r20, r117, r130 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mahaleb_ccd.sv` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench; scan, reset X and random-start test benches |
| `proofs/` | the saturation proof of FALLBACK_COUNT's running field (`make saturation`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | kit set-up, floorplan, power grid, placement, spare pool, scan stitching, clock tree, routing, ECO on the routed layout, drive test and GDS scripts; the metal-only ECO tools of release 1.3.1, outside the build and CI (below) |
| `scripts/` | the project's own checks (floorplan rules, spare pool, flow and clock figures, scan shift, reset X, RTL checks from a random start, pin order, hand-off views, rerouted nets and GDS layers of a metal-only change) |
| `tools/` | the make include and synthesis script of the installed tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | the sign-off configuration (`mahaleb_ccd.toml`), the locked limits and the list of open items (`signoff/pending`, empty) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that each project check is seen to fail on, and the planted faults |

## Building and testing

`make` rebuilds everything from the committed files, each stage only when the
content of its inputs changed. It needs the installed tools (`tools/`), the
sign-off command `signoff`, which the project uses as its sign-off and does
not contain, and SymbiYosys with yices for the saturation proof. Stages run
at 8 threads (`THREADS`), the count at which the release 1.6 layout was
built; a layout repeats exactly only at the same count.

| command | result |
|---|---|
| `make synth` | synthesized netlist, `build/mahaleb_ccd/synth.v` |
| `make place`, `make cts`, `make route`, `make eco` | layout databases in `build/flow/` |
| `make final` | routed DEF, netlist and GDS in `build/mahaleb_ccd/` |
| `make handoff` | GDS, LEF abstract, netlist, SDC of both modes, Liberty model and SPEF for SS, TT and FF, pin order and manifest in `build/handoff/`, then the checks of those views (`doc/integration.rst`) |
| `make clock_report`, `make path_report` | clock figures and worst paths of the final layout |
| `make duty_count` | enable duty of every clock gate and macro in the RTL workload run, and the power it gives (`build/power/duty/`) |
| `make power_table POWER_BEFORE=FOLDER` | power by group against an earlier sign-off folder |
| `make pictures`, `make layout_picture` | `doc/floorplan.png` (spare clusters by region) and `doc/routed.png`; `doc/layout.png` |
| `make check_spares`, `make clock_trace` | the spare pool check with its bad inputs, the clock insertion by sink group and level |
| `make saturation` | the proof that FALLBACK_COUNT's running field holds at 65,535 |
| `make refine_cases` | the locked bench's `errors` run from a copy with the project's refinement cases added (`tb/refine/refine_cases.patch`): the line axis of the texture rule and a level neighbour on an axis with texture |
| `make drive_test DRIVE_CASE=middle` or `end` | the drive test of the spare pool on a scratch copy of the routed layout (logs in `build/drive_test/`) |
| `make signoff` | the whole sign-off, the project's checks and the hand-off views |
| `make ci` | the checks of every landing |

The metal-only ECO tools of release 1.3.1 stay in the tree, unchanged
since commit 83b9ecd, where `make eco_spares` runs them on the release 1.3
layout: the cone finder and spare placer (`flow/eco_cone.py`,
`flow/spare_stand_ins.tsv`), the rewiring and its timing and final stages
(`flow/eco_spares.tcl`, `flow/eco_arrivals.tcl`, `flow/eco_final.tcl`) and
the two checks of a metal-only change (`scripts/check_rerouted.py`,
`scripts/compare_gds_layers.py`, with `tests/cases/reroute_extra_net.py`
and `tests/cases/gds_base_layer_changed.py` as their bad inputs). No target
of main's Makefile and no CI step calls them; `flow/eco_spares.mk`, which
ran the two checks on bad inputs up to commit 9ceb1e1 (`make eco_cases`),
is no longer included. The held-net routing and wiring splice
(`flow/eco_def.py`, `flow/eco_route.tcl`) serve the drive test.

The test command, as `.ci/run` calls it:

    make ci

CI runs the function checks (lock, design, bench, coverage, mutants), the
refinement cases, the duty count, the flow to the final layout with its
hand-off views, the early and layout checks of the sign-off, the scan,
reset X and random-start tests, the equivalence check and the saturation
proof (11 steps). On the release commit db64568, `make ci` with an empty
HOME passed 11 steps of 11 in 43.0 minutes (run r133), its DEF and GDS
byte-equal to the project's build, and in a clean clone of it `make final`
(10.2 minutes, DEF and GDS byte-equal) and then `make signoff` (60.8
minutes, started once the release run had ended) passed (run r132):
SIGNOFF PASS with 29 checks and the record among them, so its figures are
those of this README, and every project check, bad-input case and hand-off
check that it runs passed.
The lock is not applicable in a clone outside the project; the release run
r131 compared it.

## Closed and open items

Closed in release 1.6 (commit db64568, release run r131, SIGNOFF PASS): on
an axis along which the reference chip has no texture (each of its lines,
or each of its columns, holds one amplitude) the correlator's peak search
takes only the centre shift and the refinement gives 0, so identical passes
with a prior of 0 write 0 on that axis whatever the new pass holds just
outside the chip. The other axis is refined from its scores as usual. The
locked bench holds the rule on the pixel axis, and the project's refinement
cases (`make refine_cases`) hold it on the line axis, together with a level
neighbour on an axis with texture. The five planted faults of the rule,
the two of the level test and the one of the tie rank's line distance each
fail the bench or those cases (release run r131). Synthesis keeps
the best of four draws of the netlist by its estimate. The layout keeps the
outline, pins, pin order, macro placement and power grid, with every limit
met.

Release 1.5 (commit 729c89a, release run r119, SIGNOFF PASS) closed the
refinement's level rule, the read latency's listing as not measured by the
bench, and the interface and integration notes of that round (run record
r109 to r121).

Release 1.4 (commit 9ceb1e1, release run r106, SIGNOFF PASS) closed
FALLBACK_COUNT in the RTL and the spare pool with drive (run record r100
to r108).

Release 1.3.1 (commit 83b9ecd, sign-off run r80) stays not signed off, as
recorded: timing met (setup +10.4 ps, hold +8.1 ps), 60 pins over the slew
limit at SS (23 at TT, 8 at FF) and one over the capacitance limit, after
fourteen layout attempts and three queries (records r45 to r82 and r87 to
r99). The patch took 633 spares (69 flops, 232 buffers) against a pool
planned for 32 flops and 200 gates, and x1 and x2 spares drove nets of 123
to 263 um half-perimeter once the 18 middle clusters' buffers ran out.
Release 1.4 carries its function in the RTL.

What remains unchecked, weaker or estimated:

- The exit criterion's measurement of the read latency is not met: the
  bench's read_latency_cycles reads 1 by construction, and the one-cycle
  read rests on the RTL structure and the sign-off timing of the path
  (specification, Window latency).
- The texture rule is exact: a reference chip with a single amplitude
  step along an axis counts as textured, and its knot on that axis rests on
  scores that the new pass's border and the normalizer's rounding still
  move. The locked bench reaches the rule on the pixel axis only; the line
  axis and a level neighbour on an axis with texture rest on the project's
  refinement cases.
- Setup margin +8.3 ps and hold margin +6.4 ps; the sign-off and the flow
  choose the register nearest the mean clock arrival each in their own
  session, so the flow keeps 8 ps of setup in hand on the port paths.
  Synthesis draws its netlist anew on any change of the RTL, and a draw
  can cost the layout more than that margin (r124: -5.7 ps); four draws
  are built, and the best by the estimate stands.
- The spare pool has 50 outer clusters against the plan's 46 (2,292 cells
  against 2,172): the plan's reach rule on this placement, with the 1 um
  margin, adds them. Utilization after placement is 64.14%, 0.14 points
  above the 60 to 64% band in which the specification's pool plan keeps
  it (64.00% in release 1.5), after the 179 flops of the texture test and
  the new draw of the netlist.
- The drive test judged one planted net from the middle region and from
  one end; a change on the spares has not been built on this pool.
- The saturation of FALLBACK_COUNT is proved by k-induction on the
  sequencer alone, with the clock gates passing every edge; no bench run
  reaches 65,535.
- The spare pool's class of 32 flops and 200 gates lies within 43.4 um of
  the median logic cell, not 40 um, because the macros take half the core.
- Mutants: 26 of 30 and 19 of 20 (run r130); survivors 5 and 21 of the
  sequencer and 17, a macro gate enable held at 1 that changes only power
  (as in releases 1.2 to 1.5); 20, the tie rank's line distance with
  'lag > 0' for 'lag > 2', which the project's refinement cases catch
  (fault tie_line_rank_wrapped) but the sign-off's mutants check, which
  runs the locked bench alone, does not; and 106 (control), the texture
  test's first line stored on every beat, an equivalent mutant by reading
  the RTL: each line is then compared with the one before it, which gives
  the same flag over the chip.
- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which it does not verify; equivalence and rtl compare the
  functional mode only, and 2,059 of 48,274 compare points of the sign-off's
  equivalence rest on random cycles.
- The SRAM macros are the kit's abstracts with typical-only timing, so
  timing through them, power and IR drop are estimates.
- The timing models cover the functional mode only; `doc/integration.rst`
  gives what else the hand-off was not checked for.
