r02 to r03: placement of the full design
========================================

The first placement of the full netlist at 709 ps, with ideal clocks and no
repair, missed by 76 ps over 954 endpoints (TNS -21.0 ns). The worst paths
were full-adder chains:

===========================================================  ========
path                                                          slack
===========================================================  ========
``u_coherence.left_c11`` to ``inner_c12`` (box sum)          -76 ps
``u_correlator.issue_window`` to ``square_pair``             -73 ps
``u_correlator.final_chip`` to ``cross_term``                -62 ps
``u_resampler.fraction_y_c4`` to ``upper_product_c5``        -59 ps
===========================================================  ========

Each is one adder tree or multiplier per stage, within the stage budget of
the specification. The misses came from the placement's wire load and from
LVT cells only on those stages. Setup repair at both corners after global
placement (sizing and threshold-voltage swaps) met them without an RTL
change: WNS +15.1 ps, TNS 0, SLVT share 25.4% of cells.

A trial with three-high tile buffer columns placed worse (-192 ps before
repair), because the buffers then spread over more of the die and the
resampler's reads cross it. The floorplan keeps four-high columns, which fit
with a 10 um band between the two buffers.

=============  ===========  ===========
figure         r02          r03
=============  ===========  ===========
WNS            -76.1 ps     +15.1 ps
TNS            -21,015 ps   0
cells          85,067       88,029
SLVT share     19.5%        25.4%
=============  ===========  ===========
