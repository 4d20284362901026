Mahaleb-CCD interface
=====================

This is what the block shows at its ports and registers. The function behind
them is given in the specification.

Ports
-----

================  =====  =====  ======  =====================================================
port              dir    width  clock   function
================  =====  =====  ======  =====================================================
clk               in     1      -       core clock, 709 ps
rst_n             in     1      async   core reset, active low
s_new_tdata       in     128    clk     new-pass pixels, four a beat
s_new_tvalid      in     1      clk     beat valid
s_new_tlast       in     1      clk     last beat of a tile (beat 511)
s_new_tuser       in     32     clk     navigation prior, sampled on a tile's first beat
s_new_tready      out    1      clk     beat accepted when high with tvalid
s_ref_tdata       in     128    clk     reference pixels
s_ref_tvalid      in     1      clk     beat valid
s_ref_tlast       in     1      clk     last beat of a tile
s_ref_tready      out    1      clk     beat accepted when high with tvalid
m_coh_tdata       out    64     clk     four 16-bit coherence values
m_coh_tvalid      out    1      clk     beat valid
m_coh_tlast       out    1      clk     last beat of a tile
m_coh_tready      in     1      clk     consumer accepts the beat
pclk              in     1      -       APB clock, 5 ns, asynchronous to clk
presetn           in     1      async   APB reset, active low
apb_paddr         in     12     pclk    byte address
apb_psel          in     1      pclk    select
apb_penable       in     1      pclk    access phase
apb_pwrite        in     1      pclk    write
apb_pwdata        in     32     pclk    write data
apb_prdata        out    32     pclk    read data, valid with pready
apb_pready        out    1      pclk    access ends
apb_pslverr       out    1      pclk    access failed, valid with pready
irq               out    1      pclk    any enabled event flag set
scan_en           in     1      -       scan shift enable
test_mode         in     1      -       reset bypass for test
scan_in           in     16     -       scan chain inputs
scan_out          out    16     -       scan chain outputs (any value in func mode)
================  =====  =====  ======  =====================================================

The streams follow AXI4-Stream: a beat transfers in a cycle in which tvalid
and tready are both high. The block raises ``s_*_tready`` without waiting for
``s_*_tvalid`` and may drop it in any cycle. The core reset passes the
synchronizer and two further flops before it acts, so ``s_*_tready`` and
``m_coh_tvalid`` fall at the third ``clk`` edge after ``rst_n`` falls, and a
beat can still transfer at each of the first three edges; stream beats taken
then are dropped with the tiles in flight. Both stay low until the core has
left reset. ``m_coh_tvalid`` never falls before its beat is taken, except at
a core reset, and ``m_coh_tdata`` and ``m_coh_tlast`` stay stable while it
waits.

The APB slave follows AMBA APB with wait states and error response. Accesses
to registers of the ``pclk`` domain end in the access phase's first cycle,
except that an access started within 30 ns (six ``pclk`` cycles) after
``presetn`` rises waits, at most five cycles, until the slave has left its own
reset.
Accesses that need the core (commit, event clear, core status, the fallback count and knots) hold
``apb_pready`` low until the core answers, usually 4 to 8 ``pclk`` cycles.

Registers
---------

Byte addresses; every register is 32 bits wide and word aligned. Fields not
listed read 0 and ignore writes. An address not in the table ends with
``PSLVERR`` and reads 0. A write to a read-only register is ignored without
error.

=======  ==============  ======  =======  ===============================================
address  name            access  reset    function
=======  ==============  ======  =======  ===============================================
0x000    ID              RO      -        0x4D43_4344
0x010    AMP_SHIFT       RW      6        [3:0] amplitude shift of the chips
0x014    SCORE_MIN       RW      0x4000   [15:0] least score of a valid knot (unsigned)
0x018    TILES_PER_ROW   RW      64       [6:0] tiles in a row, 1 to 64; 0 and above 64 mean 64
0x020    COMMIT          WO      -        [0] commit the three fields above, [1] swath start;
                                          reads 0
0x024    STATUS          RO      -        [0] core in reset, [1] commit pending: set while
                                          the core holds a committed set that no tile has
                                          taken yet; ``rst_n`` clears it, ``presetn`` leaves it
0x030    EVENTS          RO/W1C  0        event flags, below; writing 1 clears (core)
0x034    EVENT_ENABLE    RW      0        [4:0] events that raise irq
0x040    TILE_COUNT      RO      0        tiles whose last beat has left (core)
0x044    LATENCY         RO      0        [7:0] read, [15:8] window latency in cycles,
                                          [31:16] cycles between the last two pass starts (core)
0x048    FALLBACK_COUNT  RO      0        [15:0] knots fallen back in the current swath, held at
                                          65,535, [31:16] the count of the previous swath (core)
0x800    KNOT            RO      -        knot ``k`` at 0x800 + 8 k (bits 31:0) and
                                          0x804 + 8 k (bits 63:32), ``k`` from 0 to 255 (core)
=======  ==============  ======  =======  ===============================================

``k`` is the warp grid address ``{row parity, column, chip}``; the knot word
is given in the specification. Registers marked core are served by the core:
the value is captured by the core at the request into a holding register and
returned with ``pready``.

LATENCY[15:8] holds at 255 and LATENCY[31:16] at 65,535. LATENCY[31:16]
reads 0 until the second pass after ``rst_n``. Each field loads when its own
figure is measured, so after a reset [7:0] can read 1 before [15:8] has
loaded.

Event flags (EVENTS and EVENT_ENABLE):

===  ==============  ==============================================================
bit  name            set when
===  ==============  ==============================================================
0    NEW_FRAMING     a new-pass tile ended faulty
1    REF_FRAMING     a reference tile ended faulty
2    PRIOR_CLAMPED   a tile's rounded prior was clamped to 6 pixels
3    KNOT_FALLBACK   a knot fell back to the prior
4    TILE_DONE       a tile's last output beat left the block
===  ==============  ==============================================================

The flags are kept in the core, sticky, and read through a synchronizer, so
EVENTS shows a new flag a few ``pclk`` cycles after the event. A write of 1
to a bit sends a clear to the core; the access ends when the core has cleared
it, and from then EVENTS reads that flag as 0 and ``irq`` no longer counts it.
``irq`` is high while any flag is set whose enable bit is set.
``rst_n`` clears the flags. ``presetn`` clears EVENT_ENABLE, so ``irq`` falls.

Configuration commit
--------------------

AMP_SHIFT, SCORE_MIN and TILES_PER_ROW are staged in the APB slave. A write to
COMMIT with bit 0 set sends all three to the core; the access ends when the
core has taken them. The core uses the committed values from the first tile
whose first beat it takes from either stream's port register after that.
That can be a tile whose first two beats the port accepted before the
commit, while the previous tile's correlation finished (section Where
requests meet). TILES_PER_ROW, and the restart at row 0, column 0, take
effect only when bit 1 (swath start) was set in the same write. A pending
swath start and its TILES_PER_ROW stay until a tile takes them; a later
commit without bit 1 changes only AMP_SHIFT and SCORE_MIN. A write with bit
0 clear does nothing.

Where requests meet
-------------------

===========================================  ========================================================
requests                                     outcome
===========================================  ========================================================
chip store: stream chip write and            the stream write takes the cycle; the correlator's read
correlator read in one cycle                 waits one cycle
warp grid: knot load of a pass start,        the pass's knot load first, then the correlator's knot
correlator knot write, APB knot read         write, then the APB read; a knot write waits until the
                                             pass before it has loaded its knots, so a pass always
                                             sees the knots of its own row and the previous one
APB knot read of a knot being written        the read returns the whole old or the whole new word;
                                             which one depends on the order in the cycle above
tile buffer copies: a stream's next tile     the stream takes at most the tile's first two beats into
and a pass still reading that copy           its port register and skid buffer, then holds ready low
                                             until the pass that read that copy has issued its last read
a stream's first beat of a tile and an       the stream takes at most two beats, as above, then holds
unfinished correlation                       ready low until the correlation of the previous tile has
                                             finished
output credits                               a group is issued only with a free credit; credits
                                             return as beats leave, so the FIFO never overflows
commit and a tile boundary in one cycle      the commit applies to the next tile that starts after the
                                             cycle in which the core takes it; the tile starting in
                                             that cycle keeps the previous set
swath start and the previous swath's last    the count follows the tiles, so the last tile of the
tile's knot write, in either order           previous swath adds to that swath's running count
                                             however late its knots are written, and the first
                                             tile of the new swath moves the count to
                                             FALLBACK_COUNT[31:16] at its own knot write
FALLBACK_COUNT read in the core cycle of a   the count changes in the second cycle after the knot
knot write or the one after it               write, and the core captures both fields in the cycle in
                                             which it takes the read, so a read taken in the write's
                                             cycle or the one after it returns the count before the
                                             write, never a torn word
swath start, a fallback of the previous      the read returns the count of the tiles whose knots are
swath's last tile and a FALLBACK_COUNT       written by then: the last tile's fallbacks in bits 15:0
read together                                until the new swath's first tile writes its knots, and
                                             bits 31:16 still the swath before; the commit itself
                                             never moves the count
FALLBACK_COUNT at 65,535 and a further       the running field stays at 65,535, and a swath's
fallback                                     first tile still moves it to bits 31:16 and restarts
commit or event clear while the core is      the access ends with PSLVERR and has no effect
in reset, or until STATUS[0] reads 0
core status, FALLBACK_COUNT or knot read     the access ends with PSLVERR and reads 0
while the core is in reset, until STATUS[0]
reads 0, or when the core enters reset
before it answers
core access after the core leaves reset      accesses that need the core end with PSLVERR until
                                             STATUS[0] reads 0, up to three ``pclk`` cycles after
                                             the core has left reset
COMMIT or EVENTS clear access cut by         it takes effect once or not at all
``presetn``
APB write and read of one pclk register      APB is one access at a time; a read returns the last
                                             written value
EVENTS clear and a new event in one cycle    the new event stays set
two streams' tile ends in one cycle          both are taken; the knots are written after both
===========================================  ========================================================

Resets at the ports
-------------------

=====================================  ===========================================================
situation                              seen at the ports
=====================================  ===========================================================
``rst_n`` low                          ``s_*_tready`` and ``m_coh_tvalid`` fall at the third
                                       ``clk`` edge after ``rst_n`` falls and stay low; a beat
                                       can still transfer at each of the first three edges, and
                                       stream beats taken then are dropped with the tiles in
                                       flight; core APB accesses end with PSLVERR; STATUS[0]
                                       reads 1
first cycle after the core leaves      streams may be ready; the first accepted beat on each
reset                                  stream is beat 0 of a tile; the first tile is at row 0,
                                       column 0, with the default configuration; core APB
                                       accesses end with PSLVERR until STATUS[0] reads 0, up
                                       to three ``pclk`` cycles later
``presetn`` low                        ``apb_pready`` and ``irq`` fall at the third ``pclk``
                                       edge after ``presetn`` falls and stay low, so an access
                                       can still end at those edges; stream traffic continues
                                       unchanged
first access after ``presetn`` ends    registers read their defaults; the core keeps the last
                                       committed configuration
=====================================  ===========================================================

Minimum lengths: ``rst_n`` 25 ns, ``presetn`` 35 ns (derived in the
specification). Both may be asserted in any cycle of any clock, alone or
together.

While ``scan_en`` or ``test_mode`` is high, the registered outputs, ``irq``
and the APB outputs included, carry scan data, and no transfer takes place on
any port. The registers keep that data when test ends, so the block must then
receive ``rst_n`` and ``presetn`` in the func mode (``scan_en`` and
``test_mode`` low), each for at least its minimum length. The ports have no
defined behaviour until both resets have been released.

Integration
-----------

``s_*`` and ``m_coh_*`` are timed against ``clk`` with 320 ps (inputs and
``s_*_tready``) and 285 ps (``m_coh_*``) of external delay from the mean clock
arrival at the registers. APB ports have 2.5 ns against ``pclk``. Each port
has a register next to its pin. Outside drivers are taken as
``BUFx4_ASAP7_75t_L`` and output loads as 10 fF.
