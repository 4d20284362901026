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

Figures from the whole sign-off run r13 on the layout of commit b2c80c7
(`runs/r13_signed_off.rst`), unless a row names another source. That run
ended **SIGNOFF PASS** (28 checks passed, 6 not applicable), and the
project's own checks passed on the same layout. A fresh clone rebuilds that
layout exactly (same final DEF and netlist).

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +1.3 ps over SS, TT, FF, func and shift | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | hold slack +6.3 ps | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | met |
| slew, capacitance | Liberty limits | electrical check passes | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | met |
| window_latency_cycles | 22 | 21 (bench workload) | met |
| read_latency_cycles | 1 | 1 (bench workload) | met |
| port registers against the mean clock arrival | 30 ps | 14.0 ps (sign-off), 11.5 ps (clock report) | met |
| SRAM clock pins against the mean register arrival | 30 ps | 14.8 ps at SS (clock report) | met |
| clock skew, insertion delay | reported | clk: 33.4 ps skew, 271 ps insertion at SS (sign-off); 102 ps over flops and clock gates, whose clock pins sit one level up the tree (clock report) | recorded |
| SLVT share of cells | 28% | 25.2% (flow figures, r12) | met |
| starting utilization | 62% | 62.00% at the floorplan | met |
| outline | 1.3 : 1 less the NE keep-out | 257.6 by 198.2 um (51,058 um2), keep-out 64.4 by 66.1 um | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | met |
| signal layers | M1 to M7 | routing check passes with top layer M7 | met |
| withdrawn 256x64 shape | absent | kit set-up check on RTL, netlists, DEF, macro list and GDS | met |
| router DRC, opens, shorts | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | drc and lvs pass | met |
| static IR drop per rail | 3% | 1.03% VDD, 1.13% VSS (estimate on SRAM abstracts) | met |
| power (workload) | none | 352 mW, 279 mW of it from the macro views (estimate) | recorded |
| cells | about 76,000 | 82,556 synthesized, 93,945 placed | recorded |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | met |
| mutants | 85% all, 70% control | 93% (28 of 30), 100% (20 of 20) | met |
| gate-level runs | all pass | 24 of 24 | met |
| equivalence, routed netlist against RTL | proved | proved (equivalence check, and the sign-off rtl check) | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mahaleb_ccd.sv` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench; scan and reset test benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | kit set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, ECO and GDS scripts |
| `scripts/` | the project's own checks (floorplan rules, flow and clock figures, scan shift, reset X, pin order) |
| `tools/` | the make include and synthesis script of the installed tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that each project check is seen to fail on |

## Building and testing

`make` rebuilds everything from the committed files: `make synth`, `make place`,
`make final` (routed DEF, netlist and GDS in `build/mahaleb_ccd/`), `make handoff`
(GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order in
`build/handoff/`, see `doc/integration.rst`), and `make signoff` (the whole
sign-off, the project's checks and the hand-off views). `make ci`
is the test command that CI runs. It needs the installed tools and the
sign-off command `signoff`, which the project uses as its sign-off and does
not contain.

The test command, as `.ci/run` calls it:

    make ci

## Open items

The RTL is frozen at commit 03626b2. Later RTL changes need a reason from a
report, a review or a failing test.

The block is signed off at the planned two lanes. What remains open or
unchecked:

- The locked limits plan 152,000 cells, twice the requirements' 76,000
  instances (`signoff/pending`, row limits-cells). The design is held to the
  requirements' figure in the run records.
- The locked macro power of 1.5 mW is added by the sign-off command to each
  macro's Liberty power, so the power and IR analysis counts about 6.2 mW a
  macro where the requirements take 1.5 mW (row limits-macro-power). The grid
  is sized to the larger figure.
- The crossings check passes with the reset pins' test-mode bypass listed as
  "other", which the check does not verify. The equivalence and rtl checks
  compare the functional mode only (scan_en and test_mode at 0), and the rtl
  check covers 2,107 of 47,593 compare points with random cycles, not by
  proof.
- The RTL assertions in `ccd_stream_out` and `ccd_correlator` are armed from
  the first clock, so an RTL run that starts with every register at one
  stops on them before any reset. The bench's RTL runs start from reset, and
  the gate-level runs, which start from random and all-ones states, carry no
  assertions.
- The SRAM macros are the kit's abstracts with typical-only timing views, so
  timing through them, power and IR drop are estimates, and their cells are
  empty in the GDS.
