r10: power grid at half the pitch, SRAM clock leaves, and the shift-mode window
===============================================================================

r09 left the static drop at 7.5% on VDD and 9.4% on VSS against 3%. The worst
points were the two-port macros of the line store (``u_coherence.u_products2``
at 52.7 mV on VDD) and the upper tile-buffer pairs (65.9 mV on VSS), with
15 to 30 mV over the logic. At the workload's 352 mW the block draws 0.5 A on
0.051 mm2. The straps from M5 up stood at 10.8 um (M5, M6) and 21.6 um (M7 to
M9), so current ran up to 11 um along the M6 and M7 straps to the layer
above, and the short rows between the macro columns reached no M5 strap. The
macros count about 6.2 mW each in this analysis, since the command adds the
specification's 1.5 mW to the power of their Liberty views.

The grid pitches were tried on the r09 layout with the router's own grid
analysis, the cell powers of r09 and feed points along the M9 straps. That
analysis read higher than sign-off (10.9% against 7.5% on the r09 grid), so
it served only to compare grids:

==================================================  ==========  ==========
grid                                                VDD         VSS
==================================================  ==========  ==========
r09 grid                                            10.94%      11.04%
M8 and M9 at 10.8 um                                9.41%       8.75%
and M7 at 10.8 um                                   5.58%       5.35%
and M6 0.544 um wide                                4.75%       4.58%
and M6 at 5.4 um                                    2.48%       2.72%
and M5 at 5.4 um (the new grid)                     1.56%       2.10%
==================================================  ==========  ==========

With M6 at 5.4 um the worst points moved from the macros to logic cells in
the channels between the macro columns, which the M5 pitch of 5.4 um then
reached. The new grid is in the specification (Power grid).

The clock report that this change added found every SRAM clock pin late by
24 to 48 ps at SS against the mean register arrival, 33 of 54 over 30 ps. The
leaf buffer was tapped at the level of its register neighbours, but a BUFx4
needs about 70 ps into the 25 fF macro pin, against 34 ps for a register
leaf. The SRAM leaves are now BUFx12f.

The flow from placement and a partial sign-off (``--only
power,ir,grid,routing,drc``) ran on the resulting layout:

=============================  ============  ============
figure                         r08/r09       r10
=============================  ============  ============
setup WNS (flow, SS)           +1.1 ps       +2.8 ps
hold (flow)                    +5.6 ps       +6.3 ps
router markers                 0             0
cells (flow)                   92,438        94,340
static drop VDD (sign-off)     7.53%         1.03%
static drop VSS (sign-off)     9.41%         1.13%
power (sign-off, estimate)     351 mW        352 mW
SRAM clock offset (SS)         47.6 ps       14.8 ps
port register gap (SS)         11.1 ps       11.8 ps
=============================  ============  ============

drc and routing passed on the new via arrays between M5 and M6. Global
routing still ends with 31 gcell edges one track over the derated capacity,
all with free tracks, and detailed routing ends clean.

The ``reset_both`` failure on the routed netlist was a testbench fault. All 18
errors fell between the rise of ``scan_en`` at 13,413.8 ns and the release of
the full reset at 13,490.3 ns, where the registers hold scan data. The port
checks now rest in that window, and the gate-level check passes 24 of 24
runs. A fault planted after the reset (irq forced high, an extra
``m_coh_tvalid``) still fails the run. The mutants check is unchanged (28 of
30, 20 of 20).
