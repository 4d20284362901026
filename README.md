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

Figures from the whole sign-off run r09 on the layout of commit 03626b2
(`runs/r09_second_signoff.rst`), unless a row names another source. The
design is **not signed off**: the run ended SIGNOFF FAIL on static IR drop
and one gate-level run, and crossings passed only in a later partial run.

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | 709 ps | setup slack +2.4 ps over SS, TT, FF, func and shift | met |
| hold, 8 ps uncertainty, SS to FF | 0 ps | hold slack +5.7 ps | met |
| APB clock, scan shift | 5 ns, 10 ns | included in the slack above | met |
| port budgets (320, 285, 2,500 ps) | as specified | sdc and slack checks pass | met |
| tile_cycles at two lanes | 1,100 | 1,064 (bench workload) | met |
| window_latency_cycles | 22 | 21 (bench workload) | met |
| read_latency_cycles | 1 | 1 (bench workload) | met |
| port registers against the mean clock arrival | 30 ps | 14.0 ps | met |
| SLVT share of cells | 28% | 24.5% (flow figures, r08) | met |
| starting utilization | 62% | 62.00% at the floorplan | met |
| outline | 1.3 : 1 less the NE keep-out | 257.6 by 198.2 um, keep-out 64.4 by 66.1 um | met |
| keep-out empty of cells, macros and wiring below M5 | empty | floorplan check on the routed DEF | met |
| signal layers | M1 to M7 | routing check passes with top layer M7 | met |
| withdrawn 256x64 shape | absent | kit set-up check on RTL, netlist and macro list | met (GDS not scanned) |
| router DRC, opens, shorts | 0 | 0 | met |
| DRC and LVS (flow deck, pin trace) | clean | drc and lvs pass | met |
| static IR drop per rail | 3% | 7.5% VDD, 9.4% VSS (estimate on SRAM abstracts) | **open** |
| power (workload) | none | 351 mW, 279 mW of it from the macro views (estimate) | recorded |
| cells | about 76,000 | 82,556 synthesized, 93,207 placed | recorded |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | met |
| mutants | 85% all, 70% control | 93% (28 of 30), 100% (20 of 20) | met |
| gate-level runs | all pass | 23 of 24; reset_both fails on the routed netlist | **open** |
| equivalence, routed netlist against RTL | proved | 4,156 points proved | met |


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mahaleb_ccd.sv` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench; scan and reset test benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | kit set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, ECO and GDS scripts |
| `scripts/` | the project's own checks (floorplan rules, flow figures, scan shift, reset X) |
| `tools/` | the make include and synthesis script of the installed tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that each project check is seen to fail on |

## Building and testing

`make` rebuilds everything from the committed files: `make synth`, `make place`,
`make final` (routed DEF, netlist and GDS in `build/mahaleb_ccd/`). `make ci`
is the test command that CI runs. It needs the installed tools and the
sign-off command `signoff`, which the project uses as its sign-off and does
not contain.

The test command, as `.ci/run` calls it:

    make ci

## Open items

The RTL is frozen at commit 03626b2. Later RTL changes need a reason from a
report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- Static IR drop is 7.5% on VDD and 9.4% on VSS against 3%. The power grid's
  M8/M9 mesh and M5/M6 straps are too sparse for the 351 mW that the workload
  gives, most of it from the macro views, which is itself an estimate.
- The `reset_both` run fails on the routed netlist from every start, right
  after its shift-mode episode (irq high with every event disabled, then beats
  with no tile pending), while the RTL and the synthesized netlist, which have
  no scan chains, pass. The cause is not yet found.
- The locked limits plan 152,000 cells, twice the requirements' 76,000; the
  design is held to the requirements' figure in the run records.
- The crossings check passes with the reset pins' test-mode bypass listed as
  "other" (not verified by the check), and the equivalence check does not
  cover the test-mode bypass or the shift path.
- Hand-off views (LEF, Liberty timing abstract, SPEF, pin order) are not yet
  written by the Makefile.

