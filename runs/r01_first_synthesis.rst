r01: first synthesis and the lane count
=======================================

The full RTL at ``LANES = 2`` was synthesized at the SS corner with LVT, RVT
and SLVT cells and the SRAM views, registers kept by name, at 709 ps. The
first complete netlist had 79,849 cells (14,164 registers, 26,445 um2 of
cells) at the default high effort, and 83,439 at medium effort. The estimate
of the layout missed the clock by 51 ps at high effort and 104 ps at medium,
on paths in the correlator.

The plan sizes the block at about 76,000 cells at two lanes, and one lane
removes about a third of them. One lane would land near 53,000, which lies
farther from 76,000 than the two-lane count does. One lane would also need
two pipeline stages fewer to meet the window latency. Two lanes stay, as
planned.

=================================  ==========  ==========
figure                             medium      high
=================================  ==========  ==========
cells                              83,439      79,849
registers                          14,164      14,164
cell area (um2)                    -           26,445
clock estimate against 709 ps      -104 ps     -51 ps
SLVT share of cells                -           18.9%
=================================  ==========  ==========

The outline follows from this count at 62% utilization, as the floorplan
script derives it: 256.23 by 197.10 um, with the tile buffer columns four
macros high.
