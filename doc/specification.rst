Mahaleb-CCD specification
=========================

Mahaleb-CCD is the coherent change detector of the vehicle SAR mapping SoC.
It receives a new pass and a reference pass as tiles of complex pixels,
registers the new pass onto the reference grid and writes a 16-bit coherence
magnitude for every reference pixel. The SoC holds one instance. The block is
one hardened level, ``mahaleb_ccd``, on ASAP7 at 1.41 GHz (709 ps), with 36
single-port ``fakeram7_128x64`` macros and 9 two-port ``fakeregfile_128x64``
macros. The single-port 256-word by 64-bit shape of the previous memory
release is withdrawn and is used nowhere.

The sizing parameter ``LANES`` is the number of coherence pixels produced per
cycle. The design is built at ``LANES = 2``, which is the only value it
supports (see Sizing).

A change to the RTL needs a reason from a report, a review or a failing
test. One change followed the review of the signed-off layout: two array
reads in the correlator now give a defined value for every index, and the
RTL checks wait for the first reset (design review, section Review of the
signed-off layout). Release 1.1 set the order of equal scores in the peak
search (section Correlator). Release 1.2 gates the clock of every
single-port macro and of the lightly loaded register groups, with the same
function, outline and pins (section Power).

Ports, registers and the order of colliding requests are specified in the
interface specification. This document gives the function, the number
formats, the schedule, the memories, the clocks and resets, and the floorplan.

Tiles and streams
-----------------

A tile is 64 lines of 32 pixels. A pixel is 32 bits, I in bits 15:0 and Q in
bits 31:16, both two's complement. A 128-bit stream beat carries four pixels of
one line, the lowest pixel in the lowest bits, so a line is 8 beats and a tile
is 512 beats. Beat ``b`` of a tile holds line ``b / 8`` and pixels
``4 (b mod 8)`` to ``4 (b mod 8) + 3``. TLAST is set on beat 511 only.

The new pass arrives on ``s_new_*`` and the reference on ``s_ref_*``. Tiles
pair by arrival order: the k-th tile of one stream is processed with the k-th
tile of the other. ``s_new_tuser`` is sampled on the first beat of each
new-pass tile and holds the navigation prior as two signed 16-bit offsets in
1/256 pixel: the line offset in bits 31:16 and the pixel offset in bits 15:0.
A positive offset means that a feature at reference position (y, x) lies at
new-pass position (y + offset).

The output ``m_coh_*`` carries four 16-bit coherence values per 64-bit beat in
the same raster order (pixel ``4 (b mod 8) + i`` of line ``b / 8`` in bits
``16 i + 15 : 16 i``), 512 beats a tile, with TLAST on beat 511.

A tile ends at its TLAST or at beat 511, whichever comes first. A tile that
ends in any other way than TLAST on beat 511 is faulty. Its knots fall back to
the prior, the framing event of its stream is raised, and it is still
processed and output with 512 beats. The coherence values of a faulty tile are
not specified, its beat count and TLAST are. The next beat after a tile's end
is the first beat of the next tile.

Data flow
---------

Each tile passes through two phases that overlap with the neighbouring tiles.

1. Arrival. Both stream inputs write the tile into their tile buffer copy, one
   beat per cycle, and pass the amplitudes of the chip windows to the chip
   store. The correlator matches the chips as they arrive and writes two knots
   (refined offsets) into the warp grid.
2. Pass. Once the tile has fully arrived on both streams and its knots are
   written, the coherence pass reads both tile buffer copies in 66 line slots
   of 16 lane groups. The warp unit gives every lane its offset, the resampler
   interpolates the new pass at that offset, and the coherence unit forms the
   products, the 5-by-5 sums and the normalized coherence.

Chips and amplitude
-------------------

The amplitude of a pixel is ``A = min(255, (|I| + |Q|) >> AMP_SHIFT)``, an
unsigned 8-bit integer, where ``|-32768| = 32768`` and ``AMP_SHIFT`` (0 to 15)
is a configuration field.

The rounded prior is ``dl = round(prior_line / 256)`` and
``dp = round(prior_pixel / 256)``, where ``round(v) = floor((v + 128) / 256)``
is taken on the raw 1/256 values. Each is clamped to -6 to +6; a clamp on
either axis raises the prior-clamped event.

Each tile has two chips, upper (``c = 0``, base line 8) and lower (``c = 1``,
base line 40):

* Reference chip ``R_c[y][x] = A(ref line base_c + y, pixel 8 + x)``,
  ``0 <= y, x < 16``.
* New-pass chip ``M_c[y][x] = A(new line base_c - 2 + dl + y, pixel 6 + dp + x)``,
  ``0 <= y, x < 20``. With the clamp, every chip pixel lies inside the tile.

The chips are taken from the input streams as the tile arrives, never from the
tile buffers.

Correlator
----------

For each chip and each search shift ``s = (u, v)``, ``u, v`` in -2 to +2, the
window is ``W_s[y][x] = M_c[y + u + 2][x + v + 2]`` for ``0 <= y, x < 16``.
The correlator forms, as exact integers:

================  =======================================  =======
term              definition                               width
================  =======================================  =======
``C(s)``          sum of ``R[y][x] * W_s[y][x]``           24 bits
``Sn(s)``         sum of ``W_s[y][x]``                     16 bits
``Snn(s)``        sum of ``W_s[y][x]^2``                   24 bits
``Sr``            sum of ``R[y][x]``                       16 bits
``Srr``           sum of ``R[y][x]^2``                     24 bits
``Num(s)``        ``256 C(s) - Sr Sn(s)``                  33 bits, signed
``Dn(s)``         ``256 Snn(s) - Sn(s)^2``                 32 bits
``Dr``            ``256 Srr - Sr^2``                       32 bits
================  =======================================  =======

The multiply-accumulates are unsigned 8 by 8 with 24-bit sums
(``256 x 255 x 255 < 2^24``). The correlator has 16 of them and 16 squarers
for the window energy.

The score of a shift is the zero-mean normalized cross-correlation, computed
by the normalizer algorithm of the coherence unit (section Normalizer) with
``Cr = Num(s)``, ``Ci = 0``, ``Pn = Dn(s)`` and ``Pr = Dr``:
``score(s) = +g`` when ``Num(s) >= 0`` and ``-g`` otherwise, where ``g`` is
the normalizer's 16-bit output. The score is a 17-bit signed value, 65,536
meaning a correlation of 1. A zero ``Dn(s)`` or ``Dr`` gives a score of 0.

Raw sums of products would pick a wrong peak next to bright pixels even for
identical passes. The normalized score makes the peak follow the pattern and
not the brightness.

The reference chip has no texture along the pixel axis when each of its 16
lines holds a single amplitude, and none along the line axis when each of
its 16 columns does; the chip store tests both as the chip's amplitudes
arrive. Along such an axis the scores of the shifts differ only through
new-pass pixels outside the reference chip and through the normalizer's
rounding, and carry no position. The peak search therefore takes only the
shifts at that axis's centre (``v = 0`` on the pixel axis, ``u = 0`` on the
line axis; ``(0, 0)`` alone when the chip has no texture on either axis);
these are the searched shifts, and the other shifts' scores take no part in
the search. The knot then keeps the prior's whole-pixel shift on that axis.

The peak ``s* = (u*, v*)`` is searched among the searched shifts in the
order ``u = -2 .. 2`` (outer), ``v = -2 .. 2`` (inner). A later shift
replaces the peak when its score is strictly greater, or when the scores
are equal and the later shift lies nearer the centre of the search. The
distance of a shift is ranked by ``max(|u|, |v|)`` first and by
``|u| + |v|`` second, which gives six ranks:

====  ======================================================================  ================================
rank  shifts                                                                  ``max(|u|, |v|)``, ``|u| + |v|``
====  ======================================================================  ================================
0     (0, 0)                                                                  0, 0
1     (-1, 0), (0, -1), (0, 1), (1, 0)                                        1, 1
2     (-1, -1), (-1, 1), (1, -1), (1, 1)                                      1, 2
3     (-2, 0), (0, -2), (0, 2), (2, 0)                                        2, 2
4     (-2, -1), (-2, 1), (-1, -2), (-1, 2), (1, -2), (1, 2), (2, -1), (2, 1)  2, 3
5     (-2, -2), (-2, 2), (2, -2), (2, 2)                                      2, 4
====  ======================================================================  ================================

Every inner shift (``|u| < 2`` and ``|v| < 2``) therefore ranks ahead of every
edge shift. Among equal scores at the same rank, the first in shift order
stays the peak.

Sub-pixel refinement, done separately on each axis with the three scores
``zl, z0, zr`` at ``u* - 1, u*, u* + 1`` (respectively ``v*``):
``delta = 0`` on an axis along which the reference chip has no texture, and
``delta = 0`` when ``zl = z0`` or ``zr = z0``, since the axis then has no
single peak; in both cases the knot keeps the whole-pixel shift on that
axis. Otherwise ``N = zl - zr``, ``D = zl - 2 z0 + zr`` and
``delta = -(128 N) / |D|``, with the integer division truncated toward zero.
``z0`` is the largest of the searched scores, and on an axis with texture
the peak's neighbours are searched shifts, so ``D`` is then negative,
``|N| < |D|`` and ``delta`` lies in -127 to +127 (1/256 pixel).

A knot is valid when the peak is not on the search edge (``|u*| < 2`` and
``|v*| < 2``), its score is at least ``SCORE_MIN`` (as signed values), and the
tile is not faulty. A valid knot holds
``line offset = 256 (dl + u*) + delta_u`` and
``pixel offset = 256 (dp + v*) + delta_v``. Any other knot falls back to the
prior, each axis clamped to -1,536 to +1,536, and raises the knot-fallback
event. The edge and score tests are made on each chip separately.

Knot word (64 bits), as stored in the warp grid and read over APB:

=======  ============  ====================================================
bits     field         meaning
=======  ============  ====================================================
15:0     line          line offset, signed, 1/256 pixel
31:16    pixel         pixel offset, signed, 1/256 pixel
48:32    score         peak score, signed 17 bits (0 for a faulty tile)
49       valid         the correlation result is used
50       edge          the peak lies on the search edge (0 for a faulty tile)
51       clamped       the prior was clamped
52       faulty        the tile was faulty on either stream
63:53    zero
=======  ============  ====================================================

Schedule of the correlator: it works through the chip lines as they arrive,
one window row of 16 products per cycle (16 by 5 by 5 = 400 cycles a chip),
and finishes both chips of a tile at most 1,000 cycles after the tile's first
beat at full rate. The core takes a tile's first beat from a stream's port
register only after the previous tile's correlation has finished, because the
chip store holds one tile; the port accepts at most the tile's first two
beats, into its port register and skid buffer, before that. In steady state
the next tile arrives during the pass, after its predecessor's knots are
written, so this never stalls; the second tile after a reset does stall.

The knots of a tile are written once both streams have ended the tile, and
only after the pass of the previous tile has loaded its knots.

Fallback count
~~~~~~~~~~~~~~

The sequencer counts the knots that fell back to the prior, for each swath.
A tile adds 0, 1 or 2, one for each of its two knots whose valid bit is
clear, and the count shows it from the second cycle after the tile's lower
knot is written to the warp grid: the knot write, the tile's fallbacks and
its first-tile test are registered in the cycle of the write, and both
fields load in the cycle after it. Knot writes lie at least three cycles
apart (idle, upper knot, lower knot), so each load ends before the next
knot write is registered. The count has two
16-bit fields, read together in FALLBACK_COUNT:

=======  ==========  ========================================================
bits     field       meaning
=======  ==========  ========================================================
15:0     running     knots fallen back in the current swath, held at 65,535
31:16    previous    the final running count of the previous swath
=======  ==========  ========================================================

A swath's first tile is the tile whose own snapshot is row 0, column 0,
which after a reset is the first tile and later the first tile after a
commit with swath start. At that tile's knot write the previous field takes
the running count and the running field restarts from the tile's own
fallbacks. The boundary follows the tiles and not the commit, because with a
slow reference stream the next swath's first beat can be taken, and the
swath start take effect, before the previous swath's last tile has written
its knots. After a reset both fields are 0, so the previous field of the
first swath reads 0.

The core answers a FALLBACK_COUNT read with the count, in the cycle of the
request as it answers TILE_COUNT, and the APB slave's holding register takes
that answer as it takes any other.

The running field holds at 65,535 rather than wrapping, so a long swath over
water reads as saturated and not as a small count. 16 bits hold 256 full
rows of 64 tiles with both knots fallen back. ``rst_n`` clears both fields,
and ``presetn`` leaves them.

Both fields stand behind a register gate of their own, since they load
once a tile (section Power, register groups). The gate opens in
the cycle after a knot write and while the synchronized core reset is high,
since the reset is synchronous and a closed gate would miss it. The read
answer is an ordinary single-cycle path of ``clk`` from the fields to the
core's holding register.

Warp grid and warp
------------------

The warp grid holds the knots of the current and the previous tile row: 256
words of 64 bits, address ``{row parity, column (6 bits), chip}``. Tile
columns run from 0 to ``TILES_PER_ROW - 1``. Knots sit at the chip centres:
line 16 and line 48, pixel 16.

Each tile has a row and a column. After a reset or at a swath start the tile
is at row 0, column 0. Each following tile is at the next column; after column
``TILES_PER_ROW - 1`` it is at column 0 of the next row. The previous-row flag
is set for rows after the first, and the left-neighbour flag for columns after
the first, so both are clear after reset, at a swath start, and the
left-neighbour flag is clear at column 0 of every row. A clear flag makes the
tile's own knots stand in for the missing ones, so no unwritten knot is ever
used.

The six knot values used by a tile, each with a line and a pixel component:

=========  ===================================  ==================================
name       source                               substitute when its flag is clear
=========  ===================================  ==================================
``U``      own upper knot                       (always present)
``L``      own lower knot                       (always present)
``LU``     left neighbour's upper knot          ``U`` (left flag clear)
``LL``     left neighbour's lower knot          ``L`` (left flag clear)
``PL``     previous row's lower knot            ``U`` (previous-row flag clear)
``PLL``    previous row, left column, lower     ``LU`` after substitution (previous-row flag clear),
                                                ``PL`` (left flag clear)
=========  ===================================  ==================================

The offset at tile pixel (y, x) is interpolated between knot rows
``y0, y1`` and knot columns -16 and 16:

* ``y < 16``: ``y0 = -16`` (knots ``PLL``, ``PL``), ``y1 = 16`` (``LU``, ``U``), ``ty = y + 16``.
* ``y >= 16``: ``y0 = 16`` (``LU``, ``U``), ``y1 = 48`` (``LL``, ``L``), ``ty = y - 16``.
* ``sx = x + 16``.

With ``K00`` the left and ``K01`` the own knot of row ``y0``, and ``K10``,
``K11`` those of row ``y1``, each component is

``O = (K00 (32 - ty)(32 - sx) + K01 (32 - ty) sx + K10 ty (32 - sx) + K11 ty sx + 512) >> 10``

with an arithmetic shift. For pixels past 16 and lines past 48 the weights
continue the knot-to-knot slope (extrapolation), so there is no step at a tile
border when neighbouring tiles differ. The line coordinate ``y`` is the tile
line read by the slot, at most 63.

Every lane gets its own offset: the offset is evaluated at the pixel of each
lane, ``x = 2 g + l`` for lane ``l`` of group ``g``.

Resampler
---------

For lane ``l`` of group ``g`` in line ``y`` the new-pass position is, in 1/256
pixel, ``Y_l = 256 y + O_line(y, x_l)`` and ``X_l = 256 x_l + O_pixel(y, x_l)``.
The lanes of a group share one integer base taken from lane 0 and clamped to
the tile:

* ``CY = clamp(floor(Y_0 / 256), 0, 62)``, ``CX = clamp(floor(X_0 / 256), 0, 29)``
* ``FY_l = clamp(Y_l - 256 CY, 0, 256)``, ``FX_l = clamp(X_l - 256 (CX + l), 0, 256)``

Lane ``l`` interpolates the new-pass pixels ``a = P(CY, CX + l)``,
``b = P(CY, CX + l + 1)``, ``c = P(CY + 1, CX + l)``,
``d = P(CY + 1, CX + l + 1)``, for I and Q separately:

* ``top = a (256 - FX) + b FX`` and ``bottom = c (256 - FX) + d FX``
* ``v = top (256 - FY) + bottom FY``
* ``n = clamp((v + 32768) >> 16, -32767, 32767)``, arithmetic shift.

A position past the tile edge clamps its fraction, so the edge pixel is
replicated. The neighbourhood is two lines of ``LANES + 1`` pixels, which one
read from each of the four banks of the new-pass buffer serves. The
reference pixel ``r`` of each lane is read from the reference buffer at
(y, x_l), and its I and Q are clamped to -32767 to +32767.

Coherence and box sums
----------------------

For every lane the coherence unit forms, as exact integers, the cross product
``c = n conj(r)`` and both powers:

=========  ===========================  ====================
term       definition                   width
=========  ===========================  ====================
``cre``    ``nI rI + nQ rQ``            32 bits, signed
``cim``    ``nQ rI - nI rQ``            32 bits, signed
``pn``     ``nI^2 + nQ^2``              31 bits
``pr``     ``rI^2 + rQ^2``              31 bits
=========  ===========================  ====================

A pass runs 66 line slots. Slot ``r`` reads tile line ``min(r, 63)``, so
slots 64 and 65 read line 63 again and every window has a real read as its
last input. With ``p(r)`` the products of slot ``r`` (one set per pixel), the
column sums replicate the top edge arithmetically:

* ``CS(0) = 5 p(0)``
* ``CS(r) = CS(r - 1) + p(r) - p(max(r - 5, 0))`` for ``r >= 1``

``CS(r)`` is the sum over lines ``r - 4`` to ``r``, with lines above 0
replaced by line 0. The output line of slot ``r`` is ``r - 2``; slots 0 and 1
produce no output. The box sum of pixel ``x`` replicates the side edges:
``B(x) = sum over j = -2 .. 2 of CS(clamp(x + j, 0, 31))``.

Column sums are 35 bits signed for ``cre`` and ``cim`` and 34 bits unsigned
for the powers; box sums are 38 and 37 bits.

Normalizer
----------

The normalizer turns ``Cr, Ci`` (38-bit signed) and ``Pn, Pr`` (37-bit
unsigned) into ``g = min(65535, floor(65536 sqrt((Cr^2 + Ci^2) / (Pn Pr))))``,
computed exactly as the integer steps below, in seven pipeline stages. The
coherence output of a pixel is ``g`` of its box sums. ``bitlen(v)`` is the
position of the highest set bit plus one (0 for 0). ``>>`` truncates.

1. ``ar = |Cr|``, ``ai = |Ci|``; ``Lc = bitlen(ar | ai)``, ``Ln = bitlen(Pn)``,
   ``Lr = bitlen(Pr)``; ``zero = (Lc = 0) or (Ln = 0) or (Lr = 0)``.
2. Normalize to 16 bits: ``cr = ar`` shifted right by ``Lc - 16`` (left when
   negative), ``ci`` the same with the same shift, ``pn = Pn`` shifted by
   ``Ln - 16``, ``pr = Pr`` by ``Lr - 16``. ``E = 2 Lc - Ln - Lr``.
3. ``A = cr^2 + ci^2`` (33 bits, at least ``2^30``), ``B = pn pr`` (32 bits,
   at least ``2^30``).
4. ``LA = bitlen(A)``, ``LB = bitlen(B)``, ``a16 = A >> (LA - 16)``,
   ``b16 = B >> (LB - 16)``, ``F = E + LA - LB``, ``p = F mod 2`` (0 or 1),
   ``h = (F - p) / 2``.
5. Table interpolation, with ``ap = a16 << p`` (17 bits):

   * ``sa = SA(i) + (((SA(i + 1) - SA(i)) ap[10:0]) >> 11)`` with
     ``i = ap[16:11]``, where ``SA(k) = isqrt(k 2^35)``, for ``k`` from 16 to 64.
   * ``rb = RB(j) - (((RB(j) - RB(j + 1)) b16[9:0]) >> 10)`` with
     ``j = b16[15:10]``, where ``RB(k) = isqrt(floor(2^46 / k))``, for ``k``
     from 32 to 64.

   ``isqrt`` is the integer square root rounded down. ``sa`` approximates
   ``2^12 sqrt(ap)`` and ``rb`` approximates ``2^28 / sqrt(b16)``.
6. ``G = sa rb`` (42 bits).
7. ``s = 24 - h``; ``g = 0`` when ``zero`` or ``s >= 42``; ``g = 65535`` when
   ``s <= 0`` or ``(G >> s) > 65535``; otherwise ``g = G >> s``.

The tables hold 49 and 33 entries. Their linear interpolation keeps the
relative error of ``g`` below about 2^-12 against the exact value.

Stage delays at SS, estimated from the ASAP7 LVT cells at 0.63 V with the 5%
derate, against the 709 ps period less 21 ps of uncertainty and about 60 ps of
flop overhead (clock to output and setup):

=====  ==========================================  ==========
stage  logic                                        estimate
=====  ==========================================  ==========
1      38-bit absolute values, three 37-bit bit    430 ps
       lengths
2      four 37-to-16-bit shifts                    300 ps
3      16 by 16 multiplies and a 33-bit add        560 ps
4      bit lengths and 17-bit shifts of A and B    330 ps
5      table read, 12 by 11 multiply, subtract     560 ps
6      21 by 21 multiply                           600 ps
7      42-bit shift and saturation                 330 ps
=====  ==========================================  ==========

Stages 3, 5 and 6 are the critical ones and take SLVT cells where placement
shows a miss. Of the two lanes' normalizers and the correlator's (about 9,000
cells together), at most half is expected in SLVT, about 6% of the block's
cells, within the 28% cap together with the products and the interpolators.

Coherence pass and schedule
---------------------------

A pass issues one lane group per cycle, 16 groups a line, for 66 line slots:
1,056 cycles. A pass starts when

* the previous pass has issued its last read,
* both streams have delivered the tile's end,
* the tile's knots are written.

The copies of the tile buffers alternate between tiles. The copy that a pass
read is free from its last read, so the next tile arrives during the pass.
The pass loads its six knots from the warp grid in its first cycles and
starts issuing at most 44 cycles after the previous pass's last read, so a
tile completes every 1,100 cycles at most in steady state.

Each lane group of slots 2 to 65 is issued only while the output FIFO holds a
credit for it; slots 0 and 1 need none. Back-pressure on ``m_coh_tready``
withholds credits and so stops issue, never a pipeline stage. The output FIFO
holds 16 beats (32 group credits).

Window latency
--------------

A window's last read is the next group's, because its box sum needs the column
sums two pixels to the right; the last group of a line has no next group, uses
the edge replication and is emitted one cycle after its own column sums. A
beat holds two groups, so the earlier group waits one cycle for its partner,
and the later one goes from the normalizer straight to the output register.
The output register is the head of the output FIFO, which an empty FIFO passes
through.

Cycle 0 is the cycle in which the window's last read address is at the macro
pins. The worst case, for the earlier group of a beat:

===================================================  ======  ==============
stage                                                cycles  done at end of
===================================================  ======  ==============
macro read, bank select and pixel alignment          1       1
horizontal interpolation                             2       3
vertical interpolation and clamp                     2       5
products                                             3       8
column-sum update, line store read two cycles ahead  2       10
horizontal box sum with edge replication             2       12
normalization                                        7       19
partner group normalized, output register loaded     1       20
===================================================  ======  ==============

``m_coh_tvalid`` is high with that beat in cycle 21, inside the 22-cycle
bound. The read latency, from the edge at which the macro samples the address
to the edge at which the data register captures the aligned pixels, is one
cycle.

The latency monitor takes, in each tile, the read of line slot 34, group 1
and the window of line slot 34, group 0 (output line 32, pixels 0 and 1),
whose last read is that same read. The figures are kept in the LATENCY
register. At the planned rate they read exactly 1 (read) and 21 (window).

The read figure is not a measurement of the read path, and the bench does
not measure the read latency. The monitor counts from the group pipeline
register that holds the tagged read's address to the next register of the
same pipeline, and both load in every cycle, so the figure is 1 by
construction: a further register between the macro and the data register
would leave it at 1. The one-cycle read rests on the RTL structure (the
address registers drive the macro pins, and the macro's output word passes
the bank select and pixel alignment into the data register at the next edge)
and on the sign-off timing of that path as an ordinary single-cycle ``clk``
path with no exception.

Memories
--------

=====================  ===================  =====  ============================================
store                  macro                count  organisation
=====================  ===================  =====  ============================================
new-pass tile buffer   fakeram7_128x64      16     2 copies x 4 banks x 2 macros
reference tile buffer  fakeram7_128x64      16     2 copies x 4 banks x 2 macros
chip store             fakeram7_128x64      2      reference chips and surfaces; new-pass chips
warp grid              fakeram7_128x64      2      256 knots of 64 bits
line store, products   fakeregfile_128x64   4      80 words of 256 bits
line store, sums       fakeregfile_128x64   5      16 words of 320 bits
=====================  ===================  =====  ============================================

A tile buffer word is two pixels (64 bits, the lower pixel in the low half).
Word ``w`` of line ``y`` lies in bank ``(y mod 2, w mod 2)`` at address
``{y / 2 (5 bits), w / 2 (3 bits)}``; address bit 7 selects the upper or the
lower macro of the bank. A beat writes two banks of one copy at one address. A
resampler read takes one word from each of the four banks of the new-pass
copy; a reference read takes one bank. While ``scan_en`` is high every macro's
chip enable is held low in its wrapper.

A tile buffer read is one cycle from address flop to data flop, bank select
included. The address comes straight from a register and is sampled by the
macro at the end of cycle 0. The macros' outputs pass the bank-select
multiplexer, driven by a registered copy of address bit 7 and the copy
select, and the pixel alignment into the data register at the end of cycle 1.
No register sits between the macro and that multiplexer.

The products line store keeps a five-line ring of 16 group words: address
``16 (r mod 5) + g``. Slot ``r`` writes ``p(r)`` at ``16 (r mod 5) + g`` and
reads ``p(max(r - 5, 0))`` at ``16 (max(r - 5, 0) mod 5) + g``. The column
sum store holds one word per group (address ``g``), read, updated and written
back in a loop of three cycles at most; the same address returns 16 cycles
later, so the loop needs no bypass.

Clocks, resets and modes
------------------------

=========  ========  ========  =======  =============================================
clock      port      func      shift    domain
=========  ========  ========  =======  =============================================
``clk``    ``clk``   709 ps    10 ns    everything but the APB slave
``pclk``   ``pclk``  5 ns      10 ns    APB slave, configuration staging, status mirror
=========  ========  ========  =======  =============================================

``clk`` and ``pclk`` are asynchronous. Crossings use only ``ccd_sync`` (two
flops) with toggle request and acknowledge handshakes and level status bits.
No register has an asynchronous reset other than the two reset synchronizers,
because ASAP7 has no scan flop with one.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously into its own ``ccd_reset_sync`` and released
through it. The synchronizer's output then passes two ordinary flops of its
domain before any synchronous reset uses it, so that the asynchronous
assertion never reaches the data input of a flop inside its setup window.
``test_mode`` routes each reset pin around its synchronizer and those two
flops.

Reset behaviour:

* ``rst_n`` alone discards every tile in flight, empties the output FIFO,
  clears the event flags and returns the tile position to row 0, column 0 and
  the core configuration to its defaults. The sources must restart both
  streams at a tile start. APB accesses that need the core end with
  ``PSLVERR`` while the core is in reset and until STATUS[0] reads 0, up to
  three ``pclk`` cycles after the core has left reset.
* ``presetn`` alone returns the APB registers to their defaults but commits
  nothing, so the core keeps running with its configuration and traffic is
  not disturbed.
* Either reset returns the control of every handshake between the domains to
  idle at both ends. Words that one domain samples from the other (the commit
  transfer registers and the core's read holding register) are held in
  registers that no reset clears, so a reset never changes a word that the
  other domain is sampling.
* No stream port is ready while the logic behind it is in reset.

Minimum reset lengths. A reset must be held until its own domain has applied
it (two synchronizer flops, two further flops and the synchronous reset: 5
edges) and the other domain has seen it through a two-flop synchronizer and
returned its side of each handshake to idle (3 edges of the other clock).
With ``clk`` at 709 ps and ``pclk`` at 5 ns:

===========  ======================================  ==========
reset        longest path to clear                   minimum
===========  ======================================  ==========
``rst_n``    5 clk edges + 3 pclk edges, one period  25 ns
             of margin each
``presetn``  5 pclk edges + 3 clk edges, one period  35 ns
             of margin each
===========  ======================================  ==========

A configuration is written into ``pclk`` registers and sent to the core only
when software commits it. The commit copies the fields into transfer
registers that no reset clears and toggles a request. The core acts on a
request only when the crossed ``presetn`` state has been inactive in the two
clk cycles after it sees the toggle, so a ``presetn`` that clears the request
toggle can never be taken as a commit. The core takes a committed set for
the first tile whose first beat it takes from either stream's port register
after it has acknowledged the commit, and ``TILES_PER_ROW`` only at a swath
start. The port may have accepted that tile's first two beats before the
commit, while the previous tile's correlation finished.

The modes are ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift``
(``scan_en = 1``, ``test_mode = 1``). Scan is full, with 16 chains: chains 0
to 14 in ``clk`` and chain 15 in ``pclk``. No chain crosses clocks. Only the
flops of the two reset synchronizers and the unused spare flops (section
Spare cells) stay out of the chains. Clock gates are
ASAP7 ICG cells behind ``ccd_clock_gate`` with the test enable on
``scan_en``.

Floorplan
---------

The die is a rectangle W by H with W = 1.3 H, less a keep-out in the
northeast corner of W/4 by H/3 that holds no cells, macros or rows, and no
wiring or power below M5. Utilization is the synthesized cell area (scan flops
included) plus the macro area, over the core area less the keep-out, and
starts at 62%.

The outline was derived once, from the netlist of the RTL freeze. Its
12,966 um2 of cells (scan flops counted) and 15,530 um2 of macros need
45,959 um2 of core less the keep-out at 62%, which on the row and site grid
gives a die of 257.634 by 198.180 um, 51,058 um2 (floorplan stage of run
r13). The SoC floorplan holds the block to that outline, so it is now a fixed
setting of the floorplan and no longer follows the netlist.

===========================  ==========================================
item                         value (um)
===========================  ==========================================
die                          257.634 by 198.180
core                         1.080 inside each edge
keep-out                     x from 193.212, y from 132.066, to the
                             northeast corner
===========================  ==========================================

The floorplan reports the utilization that the current netlist gives in this
outline, and it must lie within 2 points of 62%. Outside that band the
outline is derived again together with the SoC floorplan. The netlist of run
r14 gives 61.51%.

===========================  ==========================================================
region                       contents
===========================  ==========================================================
west band, full height       input registers, skid buffers, amplitude extraction
west, north half             new-pass tile buffer: 16 macros in two facing column
                             pairs, pins toward a logic channel in each pair
west, south half             reference tile buffer, arranged the same way
centre, mid height           chip store, correlator, warp grid, warp unit, sequencer
north centre                 resampler, beside the new-pass buffer's channels
centre and south centre      products and the line store: 9 two-port macros
east, below the keep-out     box sums, normalizers, output FIFO and registers
south centre                 APB slave, synchronizers, clock and reset entry
===========================  ==========================================================

Macros keep the orientations N, FN, S and FS, stand on the placement grid and
leave channels of at least 10 um at their pin edges. The two macros of a bank
stand one M4 pitch (0.144 um) apart vertically and take a 2 um halo as a pair.
Abutted, the upper macro's lowest pin would lie 48 nm above the lower macro's
obstruction, inside the 72 nm wide-metal spacing, and could not be routed;
one pitch keeps the pins on their tracks. A column of two pairs is then
90.86 um high, and both buffers with the 10 um band between them need
195.7 um of the 196.0 um core height, so the columns stay four high. Rows, taps and the M1 to M4
rails stop at the keep-out. Signals and clocks stay on M1 to M7.

Spare cells
-----------

The layout holds a pool of spare cells, so that a later change of function
can be made in the metal layers alone. The pool is sized for a class of late
fixes: a change the size of the knot fallback count as release 1.3.1 built it
on spares (69 flops, 232 buffers and about 330 gates, most of them in the
middle of the logic), held by the middle logic region alone with about a
quarter to spare, each long net driven from its middle.

A cluster stands on each square of a 23 um grid over the core that holds at
least 700 placed logic cells, at the centre of those cells, so the clusters
follow the logic regions (centre, south centre, east below the keep-out, the
west band) and leave the macro columns and channels alone. A lightly filled
square gets a cluster too while some logic lies more than 24 um from every
cluster: the 25 um reach less 1 um for the moves of legalization, the clock
tree and repair after the pool is placed. The number of clusters therefore
follows the placement. No cluster stands in the keep-out or within a macro's halo plus
2.5 um, half a cluster's width. The 18 clusters nearest the point (177, 81)
um, the middle of the clusters whose spares release 1.3.1 used up, form the
middle logic region and take the larger mix; the others take the outer mix.

=====================  ==============================  ======  =====
kind                   cell                            middle  outer
=====================  ==============================  ======  =====
scan flop              ``SDFHx1_ASAP7_75t_R``          6       4
NAND2, NOR2            ``x2``, LVT                     4 each  3 each
AOI22, OAI22           ``x1``, LVT (no x2 in the kit)  2 each  2 each
XOR2, XNOR2            ``x2``, LVT                     2 each  2 each
AND2, OR2              ``x2``, LVT                     2 each  2 each
buffer                 ``BUFx4``, LVT                  6       2
inverter               ``INVx4``, LVT                  6       2
buffer, x8 class       ``BUFx8``, LVT                  4       2
tie                    ``TIELOx1``, ``TIEHIx1``        1 each  1 each
cells                                                  44      30
=====================  ==============================  ======  =====

The mix follows what release 1.3.1 measured. Its change took 69 flops, 232
buffers (154 of them in the 18 middle clusters, about 8.6 a cluster) and
about 330 gates, and release 1.3's cluster held one ``BUFx2``, one
``BUFx4``, one ``INVx2`` and one ``INVx4``, so x1 and x2 gates stood in for
buffers and drove nets of 123 to 263 um half-perimeter, which left 60 pins
over the slew limit. By region, on the layout of run r127:

==============  ========  =====  =======  =====  ====  =====
region          clusters  flops  drivers  gates  ties  cells
==============  ========  =====  =======  =====  ====  =====
middle          18        108    288      360    36    792
outer           50        200    300      900    100   1,500
pool            68        308    588      1,260  136   2,292
==============  ========  =====  =======  =====  ====  =====

The middle region alone then holds 108 flops, 288 drivers and 360 gates
against release 1.3.1's 69, 232 and about 330: 1.57, 1.24 and 1.09 times.
Every driver is x4 or more, and a quarter of the middle's are of the x8
class, so that a long net is driven from its middle: an x8 spare reaches
loads within about 130 um, and a longer net takes a two-level tree. Driven
from one end, a 260 um net has a wire slew of about 390 ps whatever the
driver, over the 320 ps limit. The flops are the design's own scan flop and
the gates and drivers LVT, never SLVT, so the pool leaves the 28% SLVT cap
alone.

The middle region is the same on every layout; the number of outer
clusters follows the placement. On the layout of run r127 the pool has 68
clusters and 2,292 cells, 2.5% of the 90,101 placed logic and spare cells,
taps, fill and tie-offs aside. Every logic cell lies within 23.44 um of a
cluster on the routed layout, and release 1.3's class of 32 flops and 200
gates lies within 43.4 um of the median logic cell (52 um in release 1.3).
``scripts/check_spares.py`` checks the pool on the placed and the routed
DEF: each cluster's cells against its region's mix, the 18 middle clusters
as the nearest to the region's centre, flops, drivers by drive strength and
gates by region against the table above, the reach, the class radius, no
spare in the keep-out or a halo, every unused spare input on its cluster's
tie net and no unused spare output loaded. A copy of the routed DEF with
one x8 buffer taken out of a middle cluster must fail it.

The pool is placed by a flow stage after the first global placement and the
scan stitch, before legalization, so the detailed placer places the other
cells around it. Every spare is named ``spare_c<cluster>_<kind>_<index>``
and marked ``dont_touch``, so repair and resizing leave it. Every spare
input is tied to its own cluster's ``TIELO`` or ``TIEHI`` cell, flop clock,
scan enable, scan input and data pins to ``TIELO``, so the tree builder and
the scan stitch never take them. Outputs are left unconnected. A spare
put to use by a metal-only change is clocked from an ungated ``clk`` leaf,
at most two added sinks a leaf, takes the scan-enable net of the base scan
flop nearest it (a branch of ``scan_en``'s buffer tree, two added flops a
net at most), and is stitched in metal into the ``clk`` chain link whose
first flop lies nearest it.

Power grid
----------

The grid uses M1 and M2 rails under the rows, straps on every layer from M5
to M9, and supply pins on M9. Over each macro, M5 straps at a 2.16 um pitch
cross its M4 supply pins.

=====  ==========  ==========  ============================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  ============================
M1     0.018       0.54        rails, stop at the keep-out
M2     0.018       0.54        rails, stop at the keep-out
M5     0.12        5.4         straps, 2.16 over the macros
M6     0.544       5.4         straps
M7     0.544       10.8        straps
M8     1.6         10.8        mesh
M9     1.6         10.8        mesh and supply pins
=====  ==========  ==========  ============================

The pitches follow from the current. At the 352 mW of release 1.1 the block
drew 0.5 A at 0.7 V on 0.051 mm2, about 10 uA/um2, and the macros draw
three to five times the density of the logic. A strap layer's share of the
drop grows with the square of the distance that current runs along it to
the layer above, so the first grid, with every pitch from M5 up twice as
wide, dropped 7.5% on VDD and 9.4% on VSS against the 3% limit. Halving the
pitches brings the drop to about 1.1%, which leaves most of the limit to the
SoC's own grid, since the drops add. The 5.4 um M5 pitch also reaches the
short row pieces between the macro columns, which a 10.8 um pitch missed.
The straps take about 6% of the M5 tracks, 22% of M6 and 11% of M7, layers
of which the signals use about 10%, 15% and 7%.

The IR-drop analysis is an estimate, because the macros have no power
model. The specification takes 1.5 mW for each macro. The sign-off's power
analysis adds that figure to the power in the macros' Liberty views (about
4.7 mW for a single-port and 7.6 mW for a two-port macro at the workload's
activity), so it counts about 6.2 mW a macro, and the grid is sized to that
larger figure.

The clock enters at the south centre. Each two-port SRAM clock pin gets a
leaf buffer of its own and each single-port macro its clock gate (section
Power), fed from the net one level above a nearby register leaf. The macro
clock pins and the registers at the ports lie within 30 ps of the mean
register arrival at SS and FF, and the slew at a macro clock pin stays
inside the 9 to 227 ps over which the macro view is characterised.

Power
-----

The sign-off's power figure is taken on the bench's workload run (10,012
``clk`` cycles), with the specification's 1.5 mW a macro added to each
macro's Liberty power. It is an estimate, because the macros have only
their abstracts. The macro views charge 1.345 pJ on each clock edge whatever
the chip enable, so a macro whose clock runs every cycle draws
2 x 1.345 pJ x 1.41 GHz = 3.79 mW. In release 1.1 every macro clock ran
every cycle, and the macros took 278.5 mW of the 352.2 mW.

Every single-port macro is therefore clocked through a gate of its own,
``ccd_macro_clock_gate``, enabled by the macro's chip enable for the coming
edge. The gate is an ICGx8DC, since it alone drives the 25 fF clock pin, and
``scan_en`` opens it in shift mode, where the chip enable is held low, so the
macro sees a clock and no access. The enable is decoded from registered
requests in a few gates, and its path to the gate is timed as a
clock-gating check at every corner. The
two-port line-store macros are read and written in 84% of the cycles and
stay clocked.

Register groups of at least 8 bits that are loaded in under half the cycles
are clocked through ``ccd_clock_gate``. A group with a reset has its gate
opened by the reset too, because every reset but the synchronizers' is
synchronous and a closed gate would miss it. The pass pipelines carry a
valid group in almost every cycle and stay ungated.

The enable duty of every gate is counted in the RTL workload run by
``make duty_count``, and the expected power is the release 1.1 figure less
3.79 mW times the idle share of each single-port macro, and less the idle
share of each gated group's sequential power (2.17 uW a flop in release
1.1). The count gave 237.8 mW against the target of 270 mW (run r27):

=====================  ======  ==============  ===========
store                  macros  enabled share   saving (mW)
=====================  ======  ==============  ===========
new-pass tile buffer   16      0.262           44.8
reference tile buffer  16      0.104           54.4
chip store             2       0.170           6.3
warp grid              2       0.004           7.6
line store             9       0.844           none
=====================  ======  ==============  ===========

=================================  =====  =============  ===========
register group                     flops  enabled share  saving (mW)
=================================  =====  =============  ===========
stream skid registers, each        161    0.001          0.35
write line registers, each stream  141    0.409          0.18
APB staged configuration (pclk)    32     0.013          0.01
APB transfer registers (pclk)      45     0.025          0.01
APB holding register               32     0.004          0.07
tile snapshots                     58     0.001          0.13
core configuration                 26     0.009          0.06
knot fallback count (release 1.4)  32     0.009          0.07
=================================  =====  =============  ===========

In release 1.4 the workload run is 10,062 cycles long, since the bench
holds the count's cases, and the count gives 237.6 mW with the fallback
count's gate (run r103). The correlator's 25 score-bank gates date from
release 1.0, so release 1.1's power already holds their saving; the count
shows their mean enabled share (0.025) and leaves them out of the saving.

The sign-off measured 237.1 mW on the layout of run r33, 115.1 mW below
release 1.1, of which 113.0 mW in the single-port macros, 2.0 mW in the
clock network and the registers and 0.1 mW in the logic.

The skid register's enable leaves out ``s_tvalid``, which arrives late from
the port. A beat that it takes without ``s_tvalid`` is never read, since
``hold_valid`` stays clear. The write line registers hold their value
between taken beats, and only a taken beat writes the tile buffer.

Sizing
------

``LANES = 2`` is the plan. ``LANES = 3`` cannot scale the tile rate, since the
16-MAC correlator bounds a tile at about 930 cycles against 733, and it would
need three word banks and a new beat packing. ``LANES = 1`` would need two
pipeline stages fewer to meet the window latency. The first synthesized count
decides between the plan and one lane, as recorded in the run records.
