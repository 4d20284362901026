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
| 1.2 | in progress on main | clock gates on every single-port macro and on lightly loaded register groups, on a new layout with the outline, pins and macro placement of release 1.0 | not yet run |
| 1.1 | a64493a | ties in the peak search go to the shift nearest the prior, as a functional ECO on the routed 1.0 layout | release run r26 of its `signoff/mahaleb_ccd_eco.toml`: SIGNOFF PASS |
| 1.0 | 067dfe5 | first release | release run r20 of `signoff/mahaleb_ccd.toml`: SIGNOFF PASS |

The repository holds no tags, so a release is named by its commit. Main
carries the release 1.1 function in its RTL, reference model and testbench.
An earlier release is rebuilt in a worktree of its commit, with its own
build folder:

    git worktree add ../mahaleb_ccd-1.1 a64493a
    cd ../mahaleb_ccd-1.1 && make signoff

At commit a64493a, `make signoff` rebuilds release 1.0 and applies the 1.1
ECO to it, and signs off both (run r25, 67 minutes). At commit 067dfe5 it
builds and signs off release 1.0 alone. The figures below come from the
release run r26 (`signoff run signoff/mahaleb_ccd_eco.toml --release` on
commit a64493a, in the clean clone of run r25), and those of release 1.0
from its release run r20.

## Targets and results

| target | limit | release 1.0 | release 1.1 | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +6.7 ps over SS, TT, FF, func and shift | +7.1 ps | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | hold slack +6.4 ps | +6.4 ps | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | the same | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | the same | met |
| slew, capacitance | Liberty limits | electrical check passes | the same | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | 1,064 | met |
| window_latency_cycles | 22 | 21 (bench workload) | 21 | met |
| read_latency_cycles | 1 | 1 (bench workload) | 1 | met |
| port registers against the mean clock arrival | 30 ps | 12.6 ps (sign-off), 13.5 ps (clock report) | 12.5 ps, 13.4 ps | met |
| SRAM clock pins against the mean register arrival | 30 ps | 20.0 ps at SS (clock report) | 20.0 ps | met |
| clock skew, insertion delay | reported | clk: 26.1 ps skew, 221 ps insertion at SS (sign-off); 71 ps over flops and clock gates, whose clock pins sit one level up the tree (clock report) | 26.0 ps, 221 ps; 71 ps | recorded |
| scan_en at the scan enables, shift mode at SS | 10 ns | arrives at 5,108 ps, slack 5,024 ps (clock report) | 5,109 ps, 5,022 ps | met |
| SLVT share of cells | 28% | 27.00% (flow figures, r15, r19) | 27.04% (r22) | met |
| outline | 1.3 : 1 less the NE keep-out, die area at most 51,060 um2 | 257.634 by 198.180 um, 51,058 um2, keep-out 64.4 by 66.1 um | the same (frozen check) | met |
| starting utilization | 62% | 61.51% at the floorplan in the fixed outline (band 60 to 64%) | the same floorplan | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | the same check | met |
| signal layers | M1 to M7 | routing check passes with top layer M7 | the same | met |
| withdrawn 256x64 shape | absent | kit set-up check on RTL, netlists, DEF, macro list and GDS | the same | met |
| router DRC, opens, shorts | 0 | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | drc and lvs pass | the same | met |
| static IR drop per rail | 3% | 1.35% VDD, 1.13% VSS (estimate on SRAM abstracts) | 1.35% VDD, 1.13% VSS (estimate) | met |
| power (workload) | none | 352 mW, 279 mW of it from the macro views (estimate) | 352 mW (estimate) | recorded |
| cells | about 76,000 | 80,470 synthesized, 92,850 placed | 82,342 resynthesized, 92,948 placed | recorded |
| ECO: cells added, start cells moved | at most 200, 0 | - | 98, 0 (frozen check) | met |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | 99.3%, 98.5% | met |
| mutants | 85% all, 70% control | 93% (28 of 30), 100% (20 of 20) | the same | met |
| gate-level runs | all pass | 24 of 24 | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | proved with X values free (equivalence check), and the sign-off rtl check | proved against the 1.1 RTL (23 s) and its resynthesis | met |
| timing models against the flat layout | 2 ps | worst -0.72 ps (SS), +0.55 ps (TT), +0.20 ps (FF) | +0.72, -0.56, +0.20 ps | met |

Two figures are notes rather than targets. The requirements estimate about
76,000 instances; the block has 80,470 synthesized and 92,850 placed cells,
and the planned size is taken as that measured count. The locked limits set
their cell ceiling at 152,000, twice the estimate, because synthesis settings
alone move the count by half. The power and static drop figures rest on the
SRAM abstracts and are estimates. The sign-off analysis adds the
requirements' 1.5 mW a macro to each macro's Liberty power, so it counts
about 6.2 mW a macro against the 1.5 mW that the requirements take, and the
drop figure is pessimistic by that much.

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| withdrawn 256x64 shape absent from the netlist, the macro abstracts used and the GDS | the kit set-up check fails the build on any reference to it in the RTL, the synthesized and final netlists, the DEF, the macro list and the GDS (`tests/cases/withdrawn_shape.sh` shows it failing); the sign-off macros check lists only `fakeram7_128x64` and `fakeregfile_128x64` | r19 and r21 builds, r20 |
| sustained run measures both latencies and the tile rate at two lanes within bounds | bench workload: tile_cycles 1,064 (at most 1,100), window_latency_cycles 21 (at most 22), read_latency_cycles 1 (at most 1), as goals of the sign-off | r20 |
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
| `make pictures` | `doc/floorplan.png` and `doc/routed.png` |
| `make signoff` | the whole sign-off, the project's checks and the hand-off views |
| `make ci` | the checks of every landing |

The test command, as `.ci/run` calls it:

    make ci

CI runs the function checks (lock, design, bench, coverage, mutants), the
flow to the final layout with its hand-off views, the early and layout
checks of the sign-off, the scan, reset X and random-start tests, and the
equivalence check.

## Closed and open items

Closed in release 1.1: the tie rule, its specification, reference model and
`ties` run, which fails on the 1.0 RTL and passes on 1.1; the ECO as one
scripted stage with the frozen check passing; equivalence of the ECO netlist
to the 1.1 RTL; the floorplan, routed and ECO pictures; and the floorplan
stage's hash of the LEF files, so that a clean build runs each stage once.
The design review lists each finding of the release 1.1 plan with its check.
Closed in release 1.0: the fixed outline, the equivalence proof with X
values free, the RTL checks from a random start, SLVT recovery, the worst
path and scan_en reports, the hand-off checks and the GDS without date
stamps.

The list of open items (`signoff/pending`) is empty for both
configurations. What remains unchecked or estimated:

- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which the check does not verify. The equivalence and rtl checks
  compare the functional mode only (scan_en and test_mode at 0), and the rtl
  check covers about 2,044 of 47,593 compare points with random cycles, not
  by proof.
- The release 1.0 netlist against the release 1.1 RTL is not proved equal,
  but the equivalence job gives no answer rather than a counterexample (27
  compare points undecided after 13 minutes); the `ties` run shows the
  difference.
- The reference model's rank function was written after one reading of the
  RTL change, so it shares the RTL's form; the specification's table of
  ranks and the hand-worked ties of each tile are the independent check.
- Mutants 5 and 20 of the sequencer survive in release 1.1 (5 and 19 in
  1.0), within the bars.
- The SRAM macros are the kit's abstracts with typical-only timing views, so
  timing through them, power and IR drop are estimates, and their cells are
  empty in the GDS.
- The timing models cover the functional mode only, and read the reset pins'
  slack too large by about the clock insertion (listed exceptions of the
  model check); `doc/integration.rst` gives what else the hand-off was not
  checked for, and what changed from release 1.0.
