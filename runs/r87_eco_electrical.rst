r87 to r99: release 1.3.1, the slew and capacitance misses
==========================================================

Sign-off run r80 of release 1.3.1 (layout of r79, built again byte for byte
by the clean-clone run r86) met timing and left the electrical check open:

::

    slew/func/SS         60 pins over; worst spare_c27_oai22_1/A1 0.6232 ns (at most 0.32)
    capacitance/func/SS  1 pins over; worst spare_c24_xnor2_0/Y 51.33 fF (at most 46.08)
    slew/func/TT         23 pins over
    slew/func/FF         8 pins over

Cause
-----

The 60 pins lie on 15 nets. Five are the outputs of the count's load
registers and the knot-write step register (``fallback_load``,
``fallback_keep_running``, ``fallback_move``, ``fallback_steps[0]``), each
carried by an XNOR2, AND2 or OR2 stand-in buffer to the field bits of its
byte. The other ten belong to the next count: the first-tile flag and eight
nets of the adder and its saturation, driven by x1 NAND2, NOR2 and INVx2
stand-ins. Their half-perimeters are 123 to 263 um. The field bits follow
the read-answer pins of their bits, which the base layout spread over the
core, so the 16 bit slices sit in 16 clusters over about 160 by 140 um, and
every net that reaches all bits of a byte spans that area.

A timing query of r86's routed database at SS (the flow's own database and
parasitics, worst setup slack through each driver) gave +27 ps for
``fallback_load[1]``, +63 ps for ``fallback_steps[0]``, +145 ps and +151 ps
for the other load registers, and +327 to +1,082 ps for the next count's
nets, whose paths have three cycles.

A net of that span needs a driver in its middle, and the middle has none
left: 18 clusters (c24 to c26, c31 to c34, c38, c42 to c46, c48 to c51 and
c58) hold no free buffer, inverter or two-input gate, only flops and ties.
About 80 spares that can serve as buffers (AND2, OR2, XNOR2 and inverter
pairs) remain, all in the clusters around the patch. A tree rooted in the
middle with its buffers in those clusters still spans the whole area at its
root.

Runs
----

Each run is the ECO stage and its routing (``build/eco/flow/eco.odb``) on a
copy of r86's build, with one change to the spare placer or its options
(r92 and r93 also to the patch). Figures are the flow's own at SS in the
functional mode, with the pins over a Liberty limit at SS and FF from
``eco.figures``. None was kept.

=====  ==============================================================  ========  ========  ======  ======
run    change against r79                                              WNS (ps)  TNS (ps)  limits  hold
=====  ==============================================================  ========  ========  ======  ======
r79    (the released placement)                                        +2.4      0         52      +8.1
r87    single-cycle nets buffered first, longest first; a group        -69.3     -164.5    35      +8.1
       without a near spare split again; nets of three-cycle paths
       last, with two buffer levels more and buffers up to 60 um away
r88    the read-answer pins' fan-in weighted 1 instead of 4            -56.8     -166.4    39      +3.3
r89    r87 with buffers of three-cycle nets within 25 um as for        -3.6      -3.6      48      +8.1
       the others
r90    r89, and an inverter on a patch input left out where a base     -41.9     -44.2     37      +3.5
       net holds the complement (125 such nets proved, 38 inverters
       left out)
r91    the complements of r90 alone                                    -41.2     -91.2     39      +2.8
r92    the patch's RTL changed: the adder counts on a copy of the      +2.0      0         47      +6.2
       running field (16 flops more, loaded with it), and only the
       fields that the read answer takes go to clusters by bit
r93    r89, r90 and r92 together                                       -2.4      -2.4      35      +0.1
r95    no base net kept apart from the patch by a buffer               -42.2     -62.9     75      +8.1
=====  ==============================================================  ========  ========  ======  ======

r87 gave the load registers the buffers in the middle, but the next count's
buffers, now up to 60 um from where they were wanted, lengthened its path
from ``fallback_running[1]`` to ``fallback_next[12]`` to 2,383 ps against
2,314 ps required over three cycles, through an XOR2 stand-in that drove
42 fF at 531 ps of slew. r89 kept those buffers within 25 um: the slack
came back to -3.6 ps (``fallback_running[7]`` into ``u_apb.hold_q[7]``)
with 48 pins. r88 pulled the bits toward the middle, which left the read
path from ``fallback_running[3]`` to ``u_apb.hold_q[3]`` 57 ps short. The
complements of r90 and r91 removed 38 of the patch's 98 inverters, and the
annealing then placed the bits anew: in r90 it put ``fallback_running[0]``
in cluster c62 at the north end of the core, 42 ps short on its read path,
and in r91 the path from ``fallback_load[1]`` to ``fallback_running[12]``
missed by 41 ps. Each change that lowered the pins lengthened a path
elsewhere, as r74, r76, r77, r81 and r82 had before (record r45 to r82).

r92 tried to take the next count's nets off the spread bits: the adder adds
to ``fallback_total``, a copy of the running field that loads in the same
cycle (a bench assertion would hold the two equal), and its multicycle path
starts at the copy. Timing was met (+2.0 ps), but the 34 registers of the
copy and the next count found no room together, since each cluster holds
four flops, and the patch spread over 45 clusters; the adder's nets still
spanned up to 311 um, and the read-answer select, which the patch decodes
from ten address nets and sends to the changed pins, now missed as well.
With 47 pins over a limit against 52 it did not justify a new RTL patch,
so its bench and equivalence were not run and it was not kept. r93 put
the changes of r89, r90 and r92 together: 35 pins, hold met by 0.1 ps,
and setup missed by 2.4 ps on the base path from ``tile_count[12]`` into
``tile_count[31]``, which the patch loads. It came no nearer to none.

Result
------

Run r94 asked whether the upper layers would do instead of buffers. It
read r86's ECO database and its extracted parasitics with the resistance of
the 12 nets that carry the flow's 52 pins scaled to 0.35 and their
capacitance to 0.9, about the change from M2 and M3 to M6 and M7 in the
kit's layer values. The flow's count fell from 52 to 24 pins, the worst
from 485 to 382 ps at ``spare_c27_oai22_1/A1``, and
``spare_c24_xnor2_0/Y`` still drove 49.1 fF against 46.08 fF. The x1
drivers are near their Liberty capacitance limits, so the nets must be split
and not only rerouted. The sign-off extraction read 0.6232 ns where the
flow read 438 ps at that pin, so the sign-off margin is smaller still.
Slack was unchanged (+2.4 ps, hold +8.1 ps), since no worst path runs
through those nets. No layout was routed this way.

Run r95 asked where the middle clusters' buffers had gone. In r79's patch,
154 of its 239 buffer cells stand in the 18 middle clusters. 53 buffers
keep a base net apart from the patch, 51 of them in those clusters and 46
for one or two patch loads: the APB transfer address, the snapshot flags,
the held pass and the APB state. r95 took out that isolation
(``--weak-isolate-span`` and ``--isolate-span`` at 1e9), so the patch's own
nets got the freed buffers (204 against 179). The pins on spares fell only
from 52 to 46, while 29 base pins went over the slew limit (``_094888_/Y``
and its loads at 390 ps, ``u_apb.xfer_address[8]`` at 355 ps), and setup
missed by 42.2 ps on the base path from ``u_sequencer.snap_previous[1]``,
whose x1 flop now drove 11.9 fF at 149 ps, into the warp grid's macro. The
isolation buffers are needed where they are, and the buffers that they hold
would not have closed the patch's nets. It was not kept.

Run r96, a query of the pin places in r86's ECO database, asked whether
spare flops could stand in for the missing buffers, since the middle
clusters still hold 40 of their 72 flops. The 12 nets that carry the
flow's 52 pins reach 2 to 6 load cells each, in 24 clusters between x 94
and 245 um and y 11 and 150 um. Keeping every load within 60 um of a
driver takes 39 leaf drivers, and a level above them to reach those from
one root. A flop adds a cycle for each level and takes a clock leaf (two
added sinks a leaf at most) and a scan link. The load registers could take
two such levels within the five cycles from the knot write to the load, but
the next count's nets lie inside the three-cycle path of the adder, which
would have to be pipelined across the spread bits as well. That is a new
design of the count with some 50 flops more, each with its clock leaf and
scan link, so no layout was built this way.

Run r97, a query of the places of the field registers in r86's ECO build
(``build/eco/cone/spares_used.tsv`` and ``register_names.tsv``), weighed one
form of such a count: the count kept in one place, with a copy of each
field bit beside its read-answer pin that loads from it in every cycle, so
that no load or adder net reaches the bits. The 32 field bits stand in 23
clusters between x 83 and 246 um and y 11 and 189 um. From the best single
place (x 174, y 76 um) the farthest bit lies 132 um away (Manhattan) and
the mean 96 um, and from any place on a 2 um grid over that area at least
19 of the 32 bits lie more than 60 um away, so most copy nets would need a
repeater flop as well, each with its clock leaf and scan link. The central
count itself (32 field and 16 next-count flops) takes at least 12 clusters
at four flops a cluster, so its own load and adder nets again cross several
clusters of the middle, where no buffer is free. The form moves the spread
from the control nets onto the data nets and adds at least 51 flops (32
copies and 19 repeaters) to the patch's 69; it was not built.

Runs r98 and r99 tried the one form left that needs no more flops than
the patch has: a count whose field registers are free to leave their
read-answer pins. The patch was changed in a scratch copy (not kept): the
APB slave gives the sequencer ``cmd_waiting`` (its synchronized request
toggle differs from its acknowledge), and while a FALLBACK_COUNT read waits
for the core or is answered the load waits in a register of its own
(``fallback_due``), so both fields hold still for the two cycles before the
holding register takes them. The swath field's load registers follow the
first-tile flag instead of a shift of their own (67 new registers against
69). Two bench assertions were added, one that no field changes at the edge
before the holding register takes a FALLBACK_COUNT answer and one that no
load waits into the next knot write; the bench was not run, since no layout
came near closing. The constraints gave the fields' read paths two cycles
(``set_multicycle_path 2``, hold at the launching edge) and the read address
into the load decision two core periods, by the argument of the holding
register's select; a first run without that second constraint missed by
526 ps on the crossing from ``u_apb.xfer_address[0]``. The spare placer took
the nets that the fields drive at weight 1 instead of 4.

=====  ==============================================================  ========  ========  ======  ======
run    change against r79 (flow figures, as above)                     WNS (ps)  TNS (ps)  limits  hold
=====  ==============================================================  ========  ========  ======  ======
r98    held read window, fields' nets at weight 1                      -24.9     -86.1     32      +4.5
r99a   r98, the read-answer gates left out of those nets' cost         -180.0    -716.6    36      +5.9
r99b   r98, those nets at weight 0                                     -293.7    -1230.1   53      +5.0
r99c   r99a, nets of four cells or more costed from their driver       -181.9    -685.2    64      +5.4
r99d   r99c, the registers held at their first places                  -196.3    -996.2    97      +2.9
r99e   r99a, the load registers' nets costed from their driver         -283.0    -1193.5   32      +4.1
=====  ==============================================================  ========  ========  ======  ======

r98 missed setup by 24.9 ps from the request synchronizer
(``u_apb.u_sync_request.stage2_q``) into a load register and left 32 pins
over a limit, against 52 for r79. The fields did not gather: in r99a, with
nothing pulling them toward the read-answer gates, the 67 registers still
stood in 33 clusters between x 85 and 246 um and y 11 and 173 um, and 8
nets carried its 36 pins: three byte-wide load and hold nets (209 to 246
um of half-perimeter), three nets of the next count (134 to 246 um), one of
the read-answer select (186 um) and one from a field bit (233 um). A
half-perimeter cost does not pull a load inside the box of a net's other
loads, so the annealing leaves the bits where it finds room, and with four
flops a cluster the 67 registers take 18 clusters at the least. r99d held
them where the first assignment put them, 18 clusters within 116 by 94 um,
and the spread moved onto the other nets, as r97 foresaw: the read-answer
select and adder nets grew to 122 to 317 um of half-perimeter and the nets
from the fields to their read-answer gates to 106 to 191 um, 97 pins in
all. No run came
nearer closing than r98, so none was kept, and the patch stays that of r79.
The held read window shortens no net that the pool's buffers can't reach;
it moves the fields, and their read nets then need the buffers instead.

The electrical item stays in ``signoff/pending`` with the figure of r80 and
the cause above, and release 1.3.1 is handed off from the layout of r79.
The spare pool of release 1.3 gives each cluster one BUFx2 and one BUFx4; a
change that reaches read-answer pins spread over the core needs more
buffers in the clusters of the logic regions than that. No run here was
signed off, and the flow's pin count is not the sign-off's (r79 gave 52 in
the flow and 60 at sign-off).
