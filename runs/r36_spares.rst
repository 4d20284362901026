r36 to r39: release 1.3, the spare pool
=======================================

Release 1.3 is a new implementation of release 1.2 with a pool of spare
cells in the base (Mahaleb-CCD specification, section Spare cells). RTL,
bench, outline, pins, pin order, macro placement and power grid are those
of release 1.2 (commit f576b64, release run r35), the base of every
comparison below.

Pool and first layout (r36)
---------------------------

A first trial of the pool stage placed a cluster on every 23 um grid square
holding at least 150 logic cells, 83 clusters and 2,324 cells. The bar was
raised to 700 cells a square, with a square of lighter logic taking a
cluster only while some of its logic lay more than 25 um from every cluster,
which gave 64 clusters and 1,792 cells. Three squares in the west macro
columns had logic out of reach but no free place for a cluster; their cells
were within reach of the neighbouring clusters after legalization.

The layout of commit 4dcef12 placed at +14.6 ps, routed with no router
violation and ended the flow at +6.2 ps setup and +8.1 ps hold. The spare
check on the routed DEF:

    pool: 1792 spare cells in 64 clusters, 0 used, 94835 logic cells
    reach: max 24.07 um, 99th percentile 19.54 um, limit 25 um
    class: 32 free flops and 200 free gates lie within 51.7 um of the median logic cell, 76.9 um at the 95th percentile, 97.5 um at most
    check_spares: PASS

The whole sign-off of it (r36) passed every check, the record of release
1.2 included:

    SIGNOFF PASS mahaleb_ccd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The clock report failed on that layout once: it counted the 256 spare flops,
whose scan enable sits on their cluster's tie cell, among the pins that
scan_en must reach (14,562 of 14,818). It now counts them apart (commit
8ddb3c0), and the scan shift test leaves them out of the chains in the same
way.

Clock insertion (r38)
---------------------

``flow/clock_trace.tcl`` follows every ``clk`` sink through its buffers and
gates. On release 1.2 and on the first release 1.3 layout, at SS:

=========================================  ===========  ===========
figure                                     release 1.2  release 1.3
=========================================  ===========  ===========
trunk levels, arrival at its last buffer   2, 89.2 ps   1, 60.6 ps
ungated registers, mean arrival            259.2 ps     234.0 ps
same at FF                                 160.0 ps     140.3 ps
mean levels to an ungated register         6.95         6.05
gated registers against the ungated        -0.0 ps      -0.3 ps
gated macro pins against the ungated       +6.6 ps      +5.9 ps
=========================================  ===========  ===========

The gates cost nothing at the registers: the tree builder balances each
gated branch to the ungated registers within a few ps. The growth of release
1.2 was one level of the whole tree. Its root buffer drove a single second
BUFx16f over 114 um (37.3 ps), and the rest of the tree sat 0.9 level deeper.
On the release 1.3 placement the builder drove the branches from the root
directly and the tree has one level fewer, so the insertion is 25 ps below
release 1.2 without any change to the clock-tree stage (still 16 ps above
the 218.4 ps of release 1.1).

The trace also named the slowest gated branch, the reference stream's write
line gate: 141 registers over 87 um, the gate 39 um from their centre and
two levels below it. A trial stage (r38) placed every register gate at the
centre of its registers and gave it the SLVT master of the macro gates
before the tree was built. It raised the insertion, so it was not kept:

=========================================  ==========  ==========
clock report, SS                           r36         r38
=========================================  ==========  ==========
mean insertion, flops and gates            233.8 ps    265.3 ps
skew over flops and gates                  105.2 ps    115.7 ps
port registers from the mean               20.3 ps     16.0 ps
SRAM clock pins from the mean              17.4 ps     21.1 ps
flow setup, hold                           +6.2, +8.1  +5.7, +6.5
=========================================  ==========  ==========

Sign-off, recorded (r37)
------------------------

The sign-off of the same layout on commit 8ddb3c0, run with ``--record``,
renewed ``runs/signoff.csv`` and gave the figures of release 1.3:

=================================  ===========  ===========
figure                             release 1.2  release 1.3
=================================  ===========  ===========
setup slack (SS)                   +8.0 ps      +10.9 ps
hold slack (FF)                    +8.4 ps      +8.1 ps
power on the workload (estimate)   237.1 mW     237.0 mW
static drop VDD, VSS (estimate)    1.03, 1.34%  1.23, 1.28%
clock latency, skew (sign-off)     261.9, 35.2  236.4, 35.8 ps
port registers from the mean       24.1 ps      20.9 ps
placed cells (sign-off count)      96,389       97,398
SLVT share (flow)                  21.64%       25.55%
=================================  ===========  ===========

The worst setup path runs inside the correlator's normalizer
(``s4_p`` to ``s5_sa[12]``), the worst hold path is a scan hop into the
correlator's held fallback register. Coverage (99.34% lines, 98.50%
branches) and the mutants (27 of 30, 20 of 20, with the same three
survivors) are those of release 1.2, since the RTL and bench are.
