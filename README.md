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

## Targets and results

This is release 1.0, commit 067dfe5 (tag `v1.0`). Figures come from the
release run r20 (`signoff run signoff/mahaleb_ccd.toml --release` on that
commit), unless a row names another source. That run ended **SIGNOFF PASS**
(29 checks passed, 5 not applicable, nothing open). The design and flow are
those of run r15 (commit 08d67ff, `runs/r14_closure.rst`); the layout was
rebuilt from synthesis in a clean clone (run r19), and its sign-off figures
equal those that run r17 recorded in `runs/signoff.csv`. The project's own
checks passed on the same layout, and `make signoff` in a clean clone of the
release commit (run r21) rebuilt the final DEF, netlists, GDS and hand-off
views byte for byte and ended as this README says (`runs/r18_release.rst`).

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +6.7 ps over SS, TT, FF, func and shift | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | hold slack +6.4 ps | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | met |
| slew, capacitance | Liberty limits | electrical check passes | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | met |
| window_latency_cycles | 22 | 21 (bench workload) | met |
| read_latency_cycles | 1 | 1 (bench workload) | met |
| port registers against the mean clock arrival | 30 ps | 12.6 ps (sign-off), 13.5 ps (clock report) | met |
| SRAM clock pins against the mean register arrival | 30 ps | 20.0 ps at SS (clock report) | met |
| clock skew, insertion delay | reported | clk: 26.1 ps skew, 221 ps insertion at SS (sign-off); 71 ps over flops and clock gates, whose clock pins sit one level up the tree (clock report) | recorded |
| scan_en at the scan enables, shift mode at SS | 10 ns | arrives at 5,108 ps, slack 5,024 ps (clock report) | met |
| SLVT share of cells | 28% | 27.00% (flow figures, r15, r19) | met |
| outline | 1.3 : 1 less the NE keep-out, die area at most 51,060 um2 | 257.634 by 198.180 um, 51,058 um2, keep-out 64.4 by 66.1 um | met |
| starting utilization | 62% | 61.51% at the floorplan in the fixed outline (band 60 to 64%) | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | met |
| signal layers | M1 to M7 | routing check passes with top layer M7 | met |
| withdrawn 256x64 shape | absent | kit set-up check on RTL, netlists, DEF, macro list and GDS | met |
| router DRC, opens, shorts | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | drc and lvs pass | met |
| static IR drop per rail | 3% | 1.35% VDD, 1.13% VSS (estimate on SRAM abstracts) | met |
| power (workload) | none | 352 mW, 279 mW of it from the macro views (estimate) | recorded |
| cells | about 76,000 | 80,470 synthesized, 92,850 placed | recorded |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | met |
| mutants | 85% all, 70% control | 93% (28 of 30), 100% (20 of 20) | met |
| gate-level runs | all pass | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | proved with X values free (equivalence check), and the sign-off rtl check | met |
| timing models against the flat layout | 2 ps | worst -0.72 ps (SS), +0.55 ps (TT), +0.20 ps (FF) | met |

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
| `signoff/` | sign-off configuration and the locked limits; the list of open items (`signoff/pending`) when there is one |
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
| `make signoff` | the whole sign-off, the project's checks and the hand-off views |
| `make ci` | the checks of every landing |

The test command, as `.ci/run` calls it:

    make ci

In a clean clone with an empty build folder, `make ci` took 23 minutes
(commit 48becc4, 8 steps passed) and `make signoff` 35 minutes (run r19), at
the default four threads for the layout and eight cores for the sign-off.

## Closed and open items

Closed in this release: the outline is a fixed setting of the floorplan and
the die area a goal of the locked limits; the equivalence check proves the
routed netlist with X values free, after two reads in the correlator were
made total; the RTL checks wait for the first reset (`make assert_test`);
the SLVT share is held under its cap by recovery at the ECO; the worst paths
(`make path_report`) and the scan_en arrival (clock report) are reported;
the hand-off views are checked against the layout (`make handoff`); and the
GDS stream is written without date stamps, so that a rebuild gives the same
bytes and the manifest's SHA-256. The design review lists each finding with
its check.

The RTL was frozen at commit 03626b2 and changed once after, at commit
ea39b00, for two findings of the design review. The list of open items
(`signoff/pending`) is empty. What remains unchecked or estimated:

- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which the check does not verify. The equivalence and rtl checks
  compare the functional mode only (scan_en and test_mode at 0), and the rtl
  check covers 2,044 of 47,593 compare points with random cycles, not by proof.
- The SRAM macros are the kit's abstracts with typical-only timing views, so
  timing through them, power and IR drop are estimates, and their cells are
  empty in the GDS.
- The timing models cover the functional mode only, and read the reset pins'
  slack too large by about the clock insertion (listed exceptions of the
  model check); `doc/integration.rst` gives what else the hand-off was not
  checked for.
