r14 to r17: closure after the review of the signed-off layout
=============================================================

The review of the r13 layout changed the RTL (two array reads made total,
checks that wait for the first reset) and fixed the outline, so the block was
rebuilt from synthesis. Synthesis gave 80,470 cells, 16.0% of them SLVT, and
61.51% utilization in the fixed outline (82,556 cells and 62.00% before).

First pass (r14)
----------------

The flow from the floorplan to the ECO met timing but not the Vt mix:

====================  ========  ==========  ========
figure                placed    global rt.  ECO
====================  ========  ==========  ========
setup slack, flow     +16.1     +1.5        +1.3
hold slack, flow      -5.9      +6.2        +6.5
SLVT share            30.68%    28.99%      28.99%
cells                 86,758    92,081      92,081
====================  ========  ==========  ========

Setup repair at placement sizes every cell together and took SLVT from 16%
to 30.7% (54,548 threshold-voltage changes). The later stages swap no
threshold voltage, so the share stayed over the specification's cap of 28%.
The router's own power recovery on the routed database changed no cell. A
slack and electrical sign-off of this layout read +0.5 ps of setup slack and
+6.4 ps of hold.

Fix (r15)
---------

The ECO stage now swaps SLVT cells back to their LVT twins after routing,
the cells with the most setup slack first, until the share is 27%. The twins
differ only in their implant layers, so no wire changes. The swaps are taken
in groups of up to 400, and a group that costs more than 0.2 ps of worst
slack is taken back and tried again in halves: in a first try without the
halving, a group of cells with at least 156 ps of slack each cost 4.2 ps,
through the load that the swaps put on critical drivers. The ECO repair now
also aims at 3 ps of setup slack, since sign-off read 1.6 ps less than the
flow on the r13 layout.

=============================  ============  ============
figure                         r14           r15
=============================  ============  ============
setup slack, flow              +1.3 ps       +8.5 ps
hold slack, flow               +6.5 ps       +6.5 ps
SLVT share                     28.99%        27.00%
cells swapped to LVT           -             1,832
router markers                 0             0
limit violations               0             0
=============================  ============  ============

The flow's figures load SS and FF together. With one corner loaded, as the
sign-off loads them, the worst-path report reads +4.3 ps on the same layout.

Sign-off (r16, r17)
-------------------

The whole sign-off of the r15 layout (run r16, commit 08d67ff) passed 28
checks and failed one:

==========  ==================================================================
check       report line
==========  ==================================================================
record      ``fail synth_cells: 80470, recorded as 82556 (within 1.65e+03)``
            ``fail wire_length_um: 6.4127e+05, recorded as 6.5596e+05``
==========  ==================================================================

Both figures moved with the new netlist, so the run r17 recorded the new
figures (``--record``).

The whole sign-off with ``--record`` (run r17, commit 72159b1) ended

    SIGNOFF PASS mahaleb_ccd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=============================  ============  ============
figure                         r13           r17
=============================  ============  ============
setup slack (sign-off)         +1.3 ps       +6.7 ps
hold slack (sign-off)          +6.3 ps       +6.4 ps
die area                       51,058 um2    51,058 um2 (goal at most 51,060)
synthesized cells              82,556        80,470
placed cells                   93,945        92,850
cell area                      14,039 um2    13,962 um2
wire length                    655,960 um    641,266 um
clock skew                     33.4 ps       26.1 ps
port skew                      14.0 ps       12.6 ps
clock latency (SS)             271 ps        221 ps
power (estimate)               352 mW        352 mW
static drop VDD (estimate)     1.03%         1.35%
static drop VSS (estimate)     1.13%         1.13%
=============================  ============  ============

The worst setup path at SS is ``s_new_tvalid`` to
``u_stream_new.hold_data[115]`` (+6.7 ps), and the worst hold path at FF the
scan hop from ``u_correlator.u_normalizer.s4_a16[5]`` to ``s4_a16[3]``
(+6.4 ps). The project's own checks passed on the same layout: floorplan and
keep-out on the floorplan, placed and routed DEF, the clock report (worst
SRAM clock pin 20.0 ps and port register 13.5 ps from the mean at SS, scan_en
slack 5,024 ps), scan shift through all 16 chains, reset X on the RTL and the
synthesized netlist, the RTL checks from a random start, equivalence of the
routed netlist with X values free (25 s), the pin order, and the checks of
the hand-off views (worst model difference -0.72 ps at SS, +0.55 ps at TT,
+0.20 ps at FF, constraints equal to 0.000 ps, abstract with 0 problems).

Notes from the run: the rtl check proves 45,549 of 47,593 compare points and
covers the other 2,044 (``u_coherence.delta_c10`` bits) with 20,000 random
cycles; mutants 5 and 19 of the sequencer survive, as before, and change no
output; the DRC deck ran on 104 of 520 windows, as the command draws them.
Power and drop rest on the macros' Liberty views plus 1.5 mW a macro and are
estimates.

Worst paths of the r15 layout
-----------------------------

``make path_report``, one corner loaded a run, the flow's extraction. Slack
in ps.

=====  =======  ==========================  ===================================  =====  ============
group  slack    start                       end                                  depth  port or SRAM
=====  =======  ==========================  ===================================  =====  ============
setup  +4.3     ``s_new_tvalid``            ``u_stream_new.hold_data[115]``      8      port
setup  +5.8     ``m_coh_tready``            ``u_stream_out.store_count[3]``      11     port
setup  +7.1     ``s_ref_tvalid``            ``u_stream_ref.hold_data[122]``      9      port
setup  +8.5     ``s4_b16[10]``              ``s5_rb[11]``, coherence lane 0      23     -
                                            normalizer
setup  +8.5     ``s5_rb[9]``                ``s6_g[34]``, coherence lane 0       17     -
                                            normalizer
setup  +9.3     ``ref_q_c7[0][1]``          ``u_coherence.iq_c8[0][26]``         18     -
setup  +9.8     ``ref_q_c7[1][1]``          ``u_coherence.qq_c8[1][23]``         19     -
setup  +10.0    ``s2_cr[1]``                ``s3_a[24]``, coherence lane 1       15     -
                                            normalizer
setup  +11.2    ``final_chip``              ``u_correlator.ref_term[31]``        19     -
setup  +12.9    ``s4_p``                    ``s5_sa[16]``, coherence lane 0      25     -
                                            normalizer
hold   +6.5     ``middle_c11[1][70]``       ``middle_c11[0][70]`` (SI)           0      -
hold   +6.5     ``s4_a16[5]``               ``s4_a16[3]`` (SI), correlator       0      -
                                            normalizer
=====  =======  ==========================  ===================================  =====  ============

The first three setup paths are the stream inputs. ``s_new_tvalid`` and
``s_ref_tvalid`` enable the 128-bit skid registers after the 320 ps port
budget, through a fanout tree and up to three delay cells that hold repair
put there, since the inputs' minimum delay is zero. At FF those D pins still
hold 44 to 54 ps of hold slack, so removing one delay cell where the hold
slack exceeds its delay and the margin would gain about 50 ps of setup; an
RTL change that loads the skid registers from their own state rather than
from tvalid would go further. ``m_coh_tready`` is the same case on the
output side. The next group is logic depth in the normalizers of the
correlator and of both coherence lanes and in the coherence products (15 to
25 cells, about 620 to 650 ps of cell delay against under 10 ps of wire);
the remedies there are more SLVT within the cap or a stage boundary moved in
the normalizer. No SRAM access limits setup.

Hold in both modes is limited by scan-chain hops from QN to SI with no cell
between them (+6.5 to +8.1 ps at FF), about 25 ps of clock-to-Q against the
8 ps uncertainty, the hold time and the derate on split clock branches.
Ordering the chains by clock leaf, or a larger hold margin on the SI pins
alone, would give more room. In the shift mode the worst setup path
(``apb_paddr[1]`` to ``u_apb.apb_prdata[22]``, 16 cells) has 6.52 ns of slack,
and the worst hold paths are the same chain hops as in the functional mode.

``scan_en`` arrives at the last of the 14,492 scan flops and 25 clock gates
5,108 ps after the clock edge in the shift mode at SS, 2,363 ps after the
port, with 5,024 ps of slack against the 10 ns period (clock report).

Not checked in these runs: the test-mode reset bypass (listed as "other" in
the crossings check), the shift path in the equivalence and rtl checks, and
the TT corner in the constraints check of the hand-off views.
