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
| 1.2 | f576b64 | a clock gate on every single-port macro and on the lightly loaded register groups, on a new layout with the function of 1.1 and the outline, pins, pin order, macro placement and power grid of 1.0 | release run r35 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS (30 passed, power goal met) |
| 1.1 | a64493a | ties in the peak search go to the shift nearest the prior, as a functional ECO on the routed 1.0 layout | release run r26 of its `signoff/mahaleb_ccd_eco.toml`: SIGNOFF PASS |
| 1.0 | 067dfe5 | first release | release run r20 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS |

The repository holds no tags, so a release is named by its commit. Main
builds release 1.2. An earlier release is rebuilt in a worktree of its
commit, with its own build folder:

    git worktree add ../mahaleb_ccd-1.1 a64493a
    cd ../mahaleb_ccd-1.1 && make signoff

At commit a64493a, `make signoff` rebuilds release 1.0 and applies the 1.1
ECO to it, and signs off both (run r25, 67 minutes). At commit 067dfe5 it
builds and signs off release 1.0 alone. The release 1.2 figures below come
from the sign-off run r33 on commit f576b64, which the release run r35 and
the clean-clone `make signoff` of run r34 repeated exactly, those of release 1.1 from its
release run r26 and those of release 1.0 from its release run r20.

## Targets and results

| target | limit | release 1.0 | release 1.1 | release 1.2 | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +6.7 ps over SS, TT, FF, func and shift | +7.1 ps | +8.0 ps | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | hold slack +6.4 ps | +6.4 ps | +8.4 ps | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | the same | the same | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | the same | the same | met |
| slew, capacitance | Liberty limits | electrical check passes | the same | the same | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | 1,064 | 1,064 | met |
| window_latency_cycles | 22 | 21 (bench workload) | 21 | 21 | met |
| read_latency_cycles | 1 | 1 (bench workload) | 1 | 1 | met |
| port registers against the mean clock arrival | 30 ps | 12.6 ps (sign-off), 13.5 ps (clock report) | 12.5 ps, 13.4 ps | 24.1 ps, 23.6 ps | met |
| SRAM clock pins against the mean register arrival, SS and FF | 30 ps | 20.0, 12.5 ps (clock report) | 20.0, 12.5 ps | 15.9, 12.6 ps | met |
| slew at the SRAM clock pins | 9 to 227 ps (macro view) | not measured | not measured | 13.4 to 30.4 ps (clock report) | met |
| clock skew, insertion delay | reported | clk: 26.1 ps skew, 221 ps insertion at SS (sign-off); 71 ps over flops and clock gates (clock report) | 26.0 ps, 221 ps; 71 ps | 35.2 ps, 262 ps; 120 ps over flops and gates, 35 ps over flops alone | recorded |
| scan_en at the scan enables, shift mode at SS | 10 ns | arrives at 5,108 ps, slack 5,024 ps (clock report) | 5,109 ps, 5,022 ps | slack 5,989 ps | met |
| SLVT share of cells | 28% | 27.00% | 27.04% | 21.64% | met |
| outline | 1.3 : 1 less the NE keep-out, die area at most 51,060 um2 | 257.634 by 198.180 um, 51,058 um2, keep-out 64.4 by 66.1 um | the same (frozen check) | the same | met |
| starting utilization | 62% | 61.51% at the floorplan (band 60 to 64%) | the same floorplan | 61.82% | met |
| pins and pin order | unchanged from 1.0 | - | byte-equal | byte-equal, every LEF pin equal | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | the same check | the same check | met |
| signal layers | M1 to M7 | routing check passes with top layer M7 | the same | the same | met |
| withdrawn 256x64 shape | absent | kit set-up check on RTL, netlists, DEF, macro list and GDS | the same | the same | met |
| router DRC, opens, shorts | 0 | 0 | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | drc and lvs pass | the same | the same | met |
| static IR drop per rail | 3% | 1.35% VDD, 1.13% VSS (estimate on SRAM abstracts) | the same (estimate) | 1.03% VDD, 1.34% VSS (estimate) | met |
| power (workload) | 270 mW from release 1.2 | 352 mW, 279 mW of it in the macros (estimate) | 352.2 mW (estimate) | 237.1 mW, 165.5 mW in the macros (estimate) | met |
| cells | about 76,000 | 80,470 synthesized, 92,850 placed | 82,342 resynthesized, 92,948 placed | 81,377 synthesized, 96,389 placed | recorded |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | 99.3%, 98.5% | 99.3%, 98.5% | met |
| mutants | 85% all, 70% control | 93% (28 of 30), 100% (20 of 20) | the same | 90% (27 of 30), 100% (20 of 20) | met, below 1.1 (see open items) |
| planted faults | each fails its check | - | 4 of 4 | 10 of 10 | met |
| gate-level runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | proved with X values free, and the sign-off rtl check | proved against the 1.1 RTL | proved with X values free (36 s) | met |
| timing models against the flat layout | 2 ps | -0.72 (SS), +0.55 (TT), +0.20 ps (FF) | +0.72, -0.56, +0.20 ps | -0.83, +0.41, +0.50 ps | met |

Two figures are notes rather than targets. The requirements estimate about
76,000 instances; the block has 81,377 synthesized and 96,389 placed cells,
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

The worst setup path of release 1.2 runs from a line-store macro's read data
to the coherence delta register (`u_coherence.u_products1.u_macro` to
`u_coherence.delta_c10[0][100]`, SS), and the worst hold path is a scan hop
in the coherence normalizer (`u_coherence.g_lane[1].u_normalizer.s2_pn[4]`
to `s2_pr[2]`, FF).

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
| `signoff/` | sign-off configuration (`mahaleb_ccd.toml`) and the locked limits; the list of open items (`signoff/pending`) when there is one |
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
| `make signoff` | the whole sign-off, the project's checks and the hand-off views |
| `make ci` | the checks of every landing |

The test command, as `.ci/run` calls it:

    make ci

CI runs the function checks (lock, design, bench, coverage, mutants), the
duty count, the flow to the final layout with its hand-off views, the early
and layout checks of the sign-off, the scan, reset X and random-start tests,
and the equivalence check. In a clean clone of commit f576b64 with an empty
build folder, `make signoff` took 46 minutes (run r34) and `make ci` 27
minutes (9 steps passed), at the default four threads for the layout and
eight cores for the sign-off, with both running side by side.

## Closed and open items

Closed in release 1.2: the release 1.1 rule in the mainline with the locked
testbench and reference model; a clock gate on each of the 36 single-port
macros and on nine register groups loaded in under half the cycles, with
the two groups that have a reset opened by it; the duty count before layout;
the clock-tree stage and clock report finding the macro clock pins through
their gates, within 30 ps of the register arrival at SS and FF and inside
the macro view's slew range; every pin held at its release 1.0 place; the
power goal of 270 mW in the sign-off configuration; six planted faults of
the gate enables, each failing the bench; and the hand-off views with pins
and pin order unchanged. The design review lists each finding of the
release 1.2 plan with its check. Releases 1.1 and 1.0 closed what their
commits' READMEs list.

The list of open items (`signoff/pending`) is empty. What remains unchecked,
weaker than before, or estimated:

- Mutants: 27 of 30 caught against 28 of 30 in release 1.1. Mutants 5 and 21
  of the sequencer are the two that survived release 1.1 (there numbered 5
  and 20). The new survivor, 17, holds one tile-buffer macro's gate enable
  at 1, which clocks that macro in every cycle and changes only its power,
  so no functional test can catch it; the sign-off's proof cuts out the
  macro and leaves it a survivor rather than proved. The testbench is locked,
  so no run was added for the two sequencer survivors.
- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which the check does not verify. The equivalence and rtl checks
  compare the functional mode only (scan_en and test_mode at 0), and the rtl
  check covers part of the compare points with random cycles, not by proof.
- The register gates' saving is an upper bound from release 1.1's power per
  flop (1.3 mW in the duty count); the sign-off's sequential and clock
  power fell by 2.0 mW together.
- The SRAM macros are the kit's abstracts with typical-only timing views, so
  timing through them, power and IR drop are estimates, and their cells are
  empty in the GDS.
- The timing models cover the functional mode only, and read the reset pins'
  slack too large by about the clock insertion (listed exceptions of the
  model check); `doc/integration.rst` gives what else the hand-off was not
  checked for, and what changed from release 1.1.
