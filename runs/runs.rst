Runs
====

Every run that decided something, in order. Slack is at SS in the functional
mode (setup) and the worst of both corners and both modes (hold), in ps.
Overflow counts global-route edges over the derated capacity; DRC counts the
router's markers. Cells include repair buffers and exclude taps and fill.

=====  ========================  ===========  ========  ========  ======  ========  =====  ======  ==========
run    stage reached             commit       WNS       TNS       hold    overflow  DRC    cells   area (um2)
=====  ========================  ===========  ========  ========  ======  ========  =====  ======  ==========
r01    synthesis                 1f47ecb      -51 est.  -         -       -         -      79,849  26,445 *
r02    placement, no repair      1f47ecb      -76.1     -21,015   -6.1    -         -      85,067  13,049
r03    placement, repaired       a1cf5ec      +15.1     0         -6.6    -         -      88,029  13,425
r04    clock tree, repaired      a1cf5ec      +2.5      0         +4.7    -         -      92,598  14,014
r05    global route, repaired    a1cf5ec      +5.3      0         +5.9    9         -      94,358  14,152
r06    detailed route and ECO    a1cf5ec      +5.2      0         +6.1    -         18     94,358  14,152
r07    whole sign-off of r06     5214dc2      +13.3     0         +4.1    -         18     95,128  14,186
r08    route, pairs one pitch    03626b2      +1.1      0         +5.6    -         0      92,438  13,912
r09    whole sign-off of r08     03626b2      +2.4      0         +5.7    -         0      93,207  13,946
r10    route, half-pitch grid    c13b800      +2.8      0         +6.3    31        0      94,340  14,153
r11    whole sign-off of r10     c13b800      +1.1      0         +6.2    -         0      95,109  14,186
r12    route, scan tree repair   d815ba4      +2.9      0         +6.4    42        0      93,176  14,006
r13    whole sign-off of r12     b2c80c7      +1.3      0         +6.3    -         0      93,945  14,039
r14    new RTL, fixed outline    ee35b22      +1.3      0         +6.5    16        0      92,081  13,928
r15    ECO with SLVT recovery    08d67ff      +8.5      0         +6.5    16        0      92,081  13,928
r16    whole sign-off of r15     08d67ff      +6.7      0         +6.4    -         0      92,850  13,962
r17    whole sign-off, recorded  72159b1      +6.7      0         +6.4    -         0      92,850  13,962
r18    release sign-off          48becc4      -         -         -       -         -      -       -
r19    clean clone, sign-off     48becc4      +6.7      0         +6.4    -         0      92,850  13,962
r20    release sign-off          067dfe5      +6.7      0         +6.4    -         0      92,850  13,962
r21    clean clone, sign-off     067dfe5      +6.7      0         +6.4    -         0      92,850  13,962
r22    1.1 ECO on r21            556ab4e      +8.2      0         +6.5    -         0      92,177  13,939
r23    sign-off of r22           2f81b46      +7.1      0         +6.4    -         0      92,948  13,973
r24    sign-off, recorded        2f81b46      +7.1      0         +6.4    -         0      92,948  13,973
r25    clean clone, sign-off     a64493a      +7.1      0         +6.4    -         0      92,948  13,973
r26    1.1 release sign-off      a64493a      +7.1      0         +6.4    -         0      92,948  13,973
r27    1.2 duty count, RTL       e43b165      -         -         -       -         -      -       -
r28    1.2 first layout          8c874cf      +4.9      0         +4.5    -         0      93,544  14,177
r29    whole sign-off of r28     8c874cf      +12.7     0         +6.2    -         0      -       -
r30    macro gate feed choice    8c874cf      +3.4      0         +6.6    -         0      94,102  14,186
r31    SLVT macro gates          241934d      +7.0      0         +5.7    -         0      92,619  14,017
r32    pins held, sign-off       0e53ddd      +8.0      0         +2.1    25        0      96,003  14,324
r33    ECO hold, recorded        f576b64      +8.0      0         +8.4    25        0      96,389  14,346
r34    clean clone, sign-off     f576b64      +8.0      0         +8.4    25        0      96,389  14,346
r35    1.2 release sign-off      f576b64      +8.0      0         +8.4    -         0      96,389  14,346
r36    1.3 layout, sign-off      4dcef12      +10.9     0         +8.1    25        0      97,398  14,491
r37    sign-off, recorded        8ddb3c0      +10.9     0         +8.1    25        0      97,398  14,491
r38    register gates centred    4dcef12      +5.7      0         +6.5    -         0      97,059  14,519
r39    1.3 release sign-off      0f64e09      +10.9     0         +8.1    -         0      97,398  14,491
r40    1.3.1 ECO on spares       6cf364a      -312.9    -8,112    +7.7    1         0      96,499  14,452
r41    sign-off r40, recorded    6cf364a      -281      -         -       -         0      -       -
r42    clean clone, sign-off     6cf364a      -343      -         -       -         0      -       -
r43    CI, empty HOME            6cf364a      -         -         -       -         -      -       -
r44    repeatable ECO, recorded  deef7cb      -657      -18,438   +7.8    -         0      -       -
r45    ECO taps, local scan      scratch      -725      -20,006   +7.7    -         0      -       -
r64    ECO rework, loads later   scratch      -101      -806      +1.7    -         0      -       -
r70    ECO isolation first       scratch      -0.3      -0.3      +8.1    -         0      -       -
r78    ECO spans by drive        scratch      +2.4      0         +8.1    -         0      -       -
r79    ECO flow, project build   83b9ecd      +2.4      0         +8.1    -         0      96,499  14,452
r80    sign-off r79, recorded    83b9ecd      +10.4     -         +8.1    -         0      -       -
r83    clean clone, sign-off     f5d43f9      -         -         -       -         -      -       -
r84    CI, empty HOME            f5d43f9      -         -         -       -         -      -       -
r85    slack, electrical only    f5d43f9      +10.4     -         +8.1    -         -      -       -
r86    clean clone, sign-off     f5d43f9      +10.4     -         +8.1    -         0      97,398  14,491
r87    ECO, nets by need         scratch      -69.3     -164.5    +8.1    -         0      -       -
r88    ECO, bits to the middle   scratch      -56.8     -166.4    +3.3    -         0      -       -
r89    ECO, nets by need, near   scratch      -3.6      -3.6      +8.1    -         0      -       -
r90    ECO, r89 and complements  scratch      -41.9     -44.2     +3.5    -         0      -       -
r91    ECO, complements alone    scratch      -41.2     -91.2     +2.8    -         0      -       -
r92    ECO, adder on a copy      scratch      +2.0      0         +6.2    -         0      -       -
r93    ECO, r89, r90 and r92     scratch      -2.4      -2.4      +0.1    -         0      -       -
r94    timing query, wire RC     scratch      +2.4      0         +8.1    -         -      -       -
r95    ECO, base nets not kept   scratch      -42.2     -62.9     +8.1    -         0      -       -
r96    pin query, flop drivers   scratch      -         -         -       -         -      -       -
r97    place query, one copy     scratch      -         -         -       -         -      -       -
r98    ECO, held read window     scratch      -24.9     -86.1     +4.5    -         0      -       -
r99    ECO, count gathered       scratch      -180.0    -716.6    +5.9    -         0      -       -
r100   fold: lock to bench       26a2ecf      -         -         -       -         -      -       -
r101   fold: planted faults      26a2ecf      -         -         -       -         -      -       -
r102   1.4 layout, pool, flow    dd5324b      +3.0      0         +6.7    58        0      95,405  14,412
r103   whole sign-off of r102    afe724a      +3.1      0         +6.2    58        0      96,303  14,451
r104   drive test, scratch       8fbd2a8      -         -         -       -         0      -       -
r105   sign-off, recorded        8fbd2a8      +3.1      0         +6.2    58        0      96,303  14,451
r106   1.4 release sign-off      9ceb1e1      +3.1      0         +6.2    -         0      96,303  14,451
r107   clean clone, sign-off     9ceb1e1      +3.1      0         +6.2    -         0      96,303  14,451
r108   CI, empty HOME            9ceb1e1      -         -         -       -         -      -       -
r109   bench before the change   scratch      -         -         -       -         -      -       -
r110   fold: lock to bench       b985749      -         -         -       -         -      -       -
r111   refinement faults         b985749      -         -         -       -         -      -       -
r112   1.5 first layout, flow    b985749      +3.0      0         +8.0    40        0      94,670  14,370
r113   sign-off r112, stopped    b985749      -         -         -       -         -      -       -
r114   layout, reach margin      ed2e2c1      +6.1      0         +8.1    56        0      94,718  14,410
r115   sign-off r114, stopped    ed2e2c1      +1.2      0         -       56        0      -       -
r116   layout, ECO margin 8 ps   ff3feb1      +8.0      0         +8.1    56        0      94,718  14,410
r117   sign-off, recorded        2836f36      +3.4      0         +8.1    56        0      95,627  14,450
r118   drive test, scratch       d20ef65      -         -         -       -         0      -       -
r119   1.5 release sign-off      729c89a      +3.4      0         +8.1    -         0      95,627  14,450
r120   clean clone, sign-off     729c89a      +3.4      0         +8.1    -         0      95,627  14,450
r121   CI, empty HOME            729c89a      -         -         -       -         -      -       -
r122   1.6 bench before change   9578f23      -         -         -       -         -      -       -
r123   rule: lock to bench       ae42002      -         -         -       -         -      -       -
r124   1.6 first layout, flow    ae42002      -5.7      -13.1     +8.2    -         0      94,517  14,365
r125   faults, 18 of 19          ae42002      -         -         -       -         -      -       -
r126   line-axis probe           ae42002      -         -         -       -         -      -       -
r127   layout, four draws        faba03b      +8.1      0         +6.4    41        0      95,317  14,496
r128   faults, 21 of 21          792a41c      -         -         -       -         -      -       -
r129   drive test, scratch       5ed9a0a      -         -         -       -         0      -       -
r130   sign-off, recorded        5ed9a0a      +8.3      0         +6.4    -         0      96,222  14,535
r131   1.6 release sign-off      db64568      +8.3      0         +6.4    -         0      96,222  14,535
r132   clean clone, sign-off     db64568      +8.3      0         +6.4    -         0      96,222  14,535
r133   CI, empty HOME            db64568      -         -         -       -         -      -       -
=====  ========================  ===========  ========  ========  ======  ========  =====  ======  ==========

\* synthesis reports its own area figure, which counts cells differently
from the layout's cell area. In r10 and r12 the overflow counts edges one
track over the derated capacity, all with free tracks.

Sign-off rows (r07, r09, r11, r13, r16 to r21) give the command's own slack
over all corners and modes, its placed cell count and cell area. r14 ended
at 28.99% SLVT, over the specification's cap of 28%; r15 ends at 27.00%.
runs/signoff.csv holds the main figures of r17, written by the sign-off
command with ``--record``; r19 and r20 gave the same figures. r18 ended
SIGNOFF PASS, but its reports were lost with its build folder, so its row
gives no figures. r19 and r21 are ``make signoff`` in clean clones.

Rows r22 to r26 are release 1.1, the ECO configuration ``mahaleb_ccd-eco1``;
r22 gives the flow's own figures of the ECO stage, and the later rows the
sign-off's. ``runs/signoff.csv`` holds the figures of r24 for that
configuration beside those of r17.

Rows r27 to r35 are release 1.2. r28, r30 and r31 give the flow's own
figures at the end of its ECO stage; r29, r32 and r33 the sign-off's, with
the overflow of their layout's global route. r30 ran on the commit of r28
with the feed choice of the next commit's clock-tree stage in the working
tree. ``runs/signoff.csv`` holds the figures of r33 beside those of r24 for
``mahaleb_ccd-eco1``, the release 1.1 configuration at commit a64493a.

Rows r45 to r82 rework the timing of release 1.3.1 (record r45 to r82,
where every run is listed; the rows here are the ones that set its course):
r45 to r78 ran in a scratch build beside the project ("scratch") with the working tree
of the day, r79 and r80 on commit 83b9ecd. r80 ended SIGNOFF FAIL only on
a stale open-item row for the slack it met; electrical stays open (60 slew
pins at SS). ``runs/signoff.csv`` holds r80's figures for
``mahaleb_ccd-eco``.

Rows r83 to r86 check commit f5d43f9. r83, ``make signoff`` in a clean
clone, stopped at the sign-off of release 1.3: its faults check could not
copy the project because the disk was full (``No space left on device``).
It was not counted, and the clone was deleted. r84 is ``make ci`` in a clean
clone with an empty HOME: 10 steps of 10 passed in 28.1 minutes. r85 ran
only the slack and electrical checks of ``mahaleb_ccd-eco`` against the new
open-item list: slack passed (45 of 45), electrical stayed open. r86 is
``make signoff`` in a clean clone of f5d43f9, 92 minutes with 8 sign-off
jobs and 4 flow threads: release 1.3 ended SIGNOFF PASS (29 passed, setup
+10.9 ps, hold +8.1 ps), release 1.3.1 ended SIGNOFF OPEN (29 passed,
electrical open with 60, 23 and 8 slew pins at SS, TT and FF and one
capacitance pin, setup +10.4 ps, hold +8.1 ps, 968 nets rerouted), and every
project check and ECO check passed, the bad-input cases failing as they
should. Its figures equal those of r37 and r80.

Rows r87 to r93 are ECO flow runs on copies of r86's build, each with a
change to the spare placer or the patch, aimed at the slew and capacitance
misses of release 1.3.1 (record r87 to r99). r87 to r91 lowered the pins
over a limit (35 to 48 in the flow, against 52 for r79) and missed setup
by 3.6 to 69.3 ps; r92 met setup with 47 pins, and r93, the changes of
r89, r90 and r92 together, missed it by 2.4 ps with 35. None was kept, and
the item stays open with the figure of r80.

Row r94 is a timing query of r86's ECO database in which the resistance of
the 12 nets that carry the flow's 52 limit pins was cut to 0.35 and their
capacitance to 0.9 of the extracted values, about what routing them on M6
and M7 would give. 24 pins stayed over a limit (worst 382 ps), so moving
those nets to the upper layers alone can't close the item (record r87 to
r96).

Row r95 is an ECO flow run on a copy of r86's build in which no base net
was kept apart from the patch by a buffer, which frees the 51 buffers that
did so in the 18 middle clusters. It left 75 pins over a limit (46 on
spares, 29 on base pins) and missed setup by 42.2 ps on a base path, so
it was not kept (record r87 to r99).

Row r96 is a query of the load pins of those 12 nets in r86's ECO
database: they need 39 leaf drivers within 60 um of their loads, and the
next count's nets lie inside the three-cycle adder path, so spare flops,
the only spares left in the middle clusters (40 of 72), can't stand in for
the missing buffers without a new, pipelined count with some 50 flops more
(record r87 to r99).

Row r97 is a query of the field registers' places in r86's ECO build,
which weighed a count kept in one place with a copy of each field bit
beside its read-answer pin: from any place at least 19 of the 32 bits lie
over 60 um away (the farthest 132 um from the best place), so the copies
would need repeater flops and the central count's own nets would again
cross the middle clusters; it was not built (record r87 to r99).

Rows r98 and r99 are ECO flow runs on a copy of r86's build with a changed
patch: a FALLBACK_COUNT read that waits for the core holds the count's
load back, so the fields' read paths take two cycles and the fields may
leave their read-answer pins. r98 left 32 pins over a limit in the flow
and missed setup by 24.9 ps. Row r99 gives the first of five placer
variants (r99a to r99e in the record) that tried to gather the count, since
its bits still spread over some 33 clusters: they left 32 to 97 pins and
missed setup by 180.0 to 293.7 ps, and where the bits were held together
the read-answer select and read nets grew instead. None was
kept (record r87 to r99).

Rows r36 to r39 are release 1.3, r40 to r44 release 1.3.1 (r42 and r43
also rebuilt and checked release 1.3) (configuration
``mahaleb_ccd-eco``, built by ``make eco_spares`` on the layout of r37; r40
gives the flow's figures, its overflow that of the scratch global route of
the changed nets). Rows r36 to r38 are release 1.3. r36 and r37 are sign-offs of one layout
(the flow built it again, byte for byte, for r37); r38 gives the flow's own
figures of a clock-tree trial that was not kept. ``runs/signoff.csv`` holds
the figures of r37.

Rows r100 to r108 are release 1.4 (run record r100 to r108). r100 and r101
are sign-off runs with ``--only``; r102 gives the flow's own figures at the
end of its ECO stage, built at 8 threads, with its global route's overflow
(58 edges, none short of tracks); r103 and the later rows the sign-off's.
r104 is two scratch copies of r102's layout, judged by the sign-off's
electrical check alone.

Rows r109 to r121 are release 1.5 (run record r109 to r121). r109 ran the
locked bench on the RTL before the refinement change in a scratch copy;
r110 and r111 are sign-off runs with ``--only``. r112, r114 and r116 give
the flow's own figures at the end of its ECO stage, built at 8 threads,
with their global route's overflow (none short of tracks); r114 and r116
ran in a separate build folder while a sign-off read the project's, and
were copied into it. r113 and r115 were whole sign-offs stopped once their
layout was to be replaced (r112's reach miss, r114's port-path margin) and
are not counted; r115's row gives the setup slack its slack check had
reported. r117 and the later rows give the sign-off's figures. r118 is two
scratch copies of r116's layout, judged by the sign-off's electrical check
alone. ``runs/signoff.csv`` held the figures of r117 for release 1.5.

Rows r122 to r133 are release 1.6 (run record r122 to r133). r122 ran
the locked bench on the RTL before the texture rule in a scratch copy, and
r126 a scratch copy of the locked bench with the flat chip tiles turned by
a quarter; r123, r125 and r128 are sign-off runs with ``--only``. r124 and
r127 give the flow's own figures at the end of its ECO stage, built at 8
threads; r124's global route overflow was not kept, r127's counts edges
over the derated capacity before repair (none short of tracks). r127 ran in
a separate build folder and was copied into the project's. r129 is two
scratch copies of r127's layout, judged by the sign-off's electrical check
alone. r130 and the later rows give the sign-off's figures.
``runs/signoff.csv`` holds the figures of r130.

Records: r01_first_synthesis.rst, r02_placement.rst, r07_first_signoff.rst,
r09_second_signoff.rst, r10_power_grid.rst, r13_signed_off.rst,
r14_closure.rst, r18_release.rst, r22_eco.rst, r27_power.rst,
r36_spares.rst, r40_eco.rst, r45_eco_timing.rst, r87_eco_electrical.rst,
r100_release_1_4.rst, r109_release_1_5.rst, r122_release_1_6.rst.
