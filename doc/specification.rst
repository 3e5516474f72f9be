Pyramid anchor matcher specification
====================================

The pyramid anchor matcher (``pam``) locks a 64x64 care-area tile to its
die's anchor. It takes the tile's 8-bit pixels on a stream, builds a
three-level image pyramid, correlates the anchor's templates with each
level, and returns one 64-bit result record per tile that gives the best
match to a sixteenth of a pixel. It is a flat hard macro in IHP SG13G2
with eight single-port SRAM macros, clocked at 7.0 ns. Templates and
registers are written over AHB-Lite.

The ports, registers and everything that can be observed at them are
specified in the interface specification. This document defines the
arithmetic, the search and the structure that produce the records. The
bit-exact reference model (``model/pam_model.py``) follows it.

Levels and data
---------------

.. list-table::
   :header-rows: 1

   * - level
     - image
     - template
     - offsets per axis
     - template pixels N
     - n = log2 N
   * - coarse
     - 16 x 16
     - 8 x 8
     - 0 to 8
     - 64
     - 6
   * - middle
     - 32 x 32
     - 16 x 16
     - 0 to 16
     - 256
     - 8
   * - full
     - 64 x 64
     - 32 x 32
     - 0 to 32
     - 1,024
     - 10

Pixels are unsigned 8-bit values. A pixel is addressed as (x, y), with x
the column counted from the left and y the row counted from the top. An
offset (dx, dy) places the template's top left pixel on image pixel
(dx, dy), so template pixel T(u, v) meets image pixel I(dx + u, dy + v).
The centred position is (4, 4) at the coarse level, (8, 8) at the middle
level and (16, 16) at full resolution.

Pyramid
-------

The middle level is built from the full-resolution tile and the coarse
level from the rounded middle level, with the same filter. For an input
level ``P`` of size S x S the output level ``Q`` has size S/2 x S/2 and

.. math::

   Q(i, j) = \left\lfloor \frac{\sum_{u=-2}^{2}\sum_{v=-2}^{2}
             w_u w_v\, P(c(2i+u), c(2j+v)) + 128}{256} \right\rfloor

with weights w = (1, 4, 6, 4, 1) and c(k) = min(max(k, 0), S - 1), which
replicates the edge pixel. Output (i, j) is centred on input (2i, 2j).
The sum is exact (at most 65,280), so its order does not matter and the
hardware may add horizontally first. Each level is rounded exactly once,
half up.

Correlation sums
----------------

For each offset the lanes accumulate, over the N template pixels,

* S_I, the sum of the image pixels under the template (18 bits),
* S_II, the sum of their squares (26 bits),
* S_IT, the sum of image-template products (26 bits).

The template sums S_T (18 bits) and S_TT (26 bits) are accumulated once
per level. All sums are exact.

Normalizer
----------

The score of an offset is r squared, the squared normalized correlation,
as unsigned Q0.16. It is computed exactly as follows, with every value an
integer and every shift a truncation toward minus infinity.

1. cov = N S_IT - S_I S_T, var_I = N S_II - S_I², var_T = N S_TT - S_T².
   These are exact (N is a power of two, so N S is a shift by n). cov is
   signed and at most 37 bits with its sign. var_I and var_T are never
   negative.
2. If cov <= 0, var_I = 0 or var_T = 0, the score is 0.
3. Each of cov, var_I and var_T is normalized to a 16-bit mantissa. For a
   positive x let b = bitlength(x) and e = b - 16. Then m = x >> e when
   e >= 0 and m = x << -e when e < 0, so 2^15 <= m < 2^16 and the
   mantissa is exact whenever x < 2^16. This gives (a, e_a) for cov,
   (b, e_b) for var_I and (t, e_t) for var_T.
4. The products a·a and b·t are formed exactly (32 bits, each in
   [2^30, 2^32)) and normalized again in the same way to (p, e_p') and
   (d, e_d'). The exponents are e_p = 2 e_a + e_p' and
   e_d = e_b + e_t + e_d'.
5. With sh = e_p - e_d the quotient q = floor(p · 2^17 / d) is formed
   (18 bits, since p / d < 2). The score is

   * 65,535 when sh >= 2,
   * q >> (1 - sh) when sh <= 1, which is 0 when 1 - sh >= 18,
   * then limited to 65,535.

The result equals floor(65,536 · p 2^e_p / (d 2^e_d)) limited to 65,535.
Exact r squared never exceeds 1, but the truncations can lift a perfect
match to 65,536 or slightly above, hence the limit.

The normalizer accepts one offset a cycle and has a fixed latency of 10
cycles from the lane sums at its input to the score at its output. Its
stage registers are named ``stage<k>_*`` with k = 1 to 10, the number of
the stage whose logic ends in them. The latency is reported in the ID
register, and the sequencer relies on it to write scores and insert them
into the sorter with no handshake.

Search
------

Every level is searched in blocks. A block is a set of offsets that share
image rows. For each template row of a block the sequencer runs one work
list, and every lane gets the same number of cycles in it.

Blocks
~~~~~~

* Coarse: all 81 offsets, in five blocks. Block k (k = 0 to 3) holds the
  offset rows dy = 2k and 2k + 1, and block 4 holds dy = 8.
* Middle: a 3x3 window around each of the coarse level's best eight
  offsets, in rank order. Coarse offset (cx, cy) gives the window centre
  (min(max(2cx, 1), 15), min(max(2cy, 1), 15)), so the window always
  holds nine valid offsets. Each window is one block, except at five
  lanes, where windows 2j and 2j + 1 form block j.
* Full: a 3x3 window around each of the middle level's best two offsets,
  in rank order, with centres clamped to 1 to 31 in the same way. Each
  window is one block, except at five lanes, where both form one block.

Within a block the offsets are ordered window by window, and in each
window (or coarse offset row pair) row by row from the top and left to
right. This order is the order in which scores leave the normalizer and
enter the sorter and the candidate memory. It does not depend on the
number of lanes.

Work lists
~~~~~~~~~~

A template row of width W pixels is split into P = W / 4 column groups
of four pixels (P = 2, 4 and 8). For a block of K offsets, the work items
of one template row are numbered k = 0 to KP - 1, item k being offset
k div P of the block and column group k mod P. A row takes
C = ceil(KP / L) cycles, where L = ``LANES``, and lane l takes the items
lC to lC + C - 1 that exist, one a cycle in that order. Each lane
therefore works through a run of neighbouring offsets, and an offset is
split between two lanes at most, since C >= P at every lane count. The
two partial sums of a split offset are added before the normalizer.

Each lane forms four image-template products, four squares and the sum
of four pixels in a cycle and adds them into its accumulator. The
sequencer rounds up to whole cycles once per template row of a block.

.. list-table:: Search cycles per tile (work list cycles only)
   :header-rows: 1

   * - LANES
     - coarse
     - middle
     - full
     - total
     - bound per tile
   * - 3
     - 432
     - 1,536
     - 1,536
     - 3,504
     - 3,800
   * - 4
     - 328
     - 1,152
     - 1,152
     - 2,632
     - 2,900
   * - 5
     - 288
     - 960
     - 928
     - 2,176
     - 2,360
   * - 6
     - 216
     - 768
     - 768
     - 1,752
     - 2,000

At four lanes a coarse block takes 8 rows x ceil(36 / 4) = 72 cycles and
the last one 8 x ceil(18 / 4) = 40, so the level takes 4 x 72 + 40 = 328
cycles. A middle block takes 16 x ceil(36 / 4) = 144 cycles and a full
block 32 x ceil(72 / 4) = 576. The bound is 200 + 10,800 / LANES cycles
between consecutive records in sustained operation. The difference from
the schedule, at least 184 cycles, covers the two level changes (the last
block's drain, the normalizer's latency, the sorter and the first rows of
the next level, about 45 cycles each) and the start of the next tile.

A tile that arrives with the engine idle and the output buffer empty
gives its record on ``res_valid`` at most 3,679, 2,808, 2,416 and 1,974
clk cycles after its last beat at three to six lanes. That is 14 cycles
from the last beat to the start of the search, the search itself (at
most the largest CYCLES of a tile alone in the interface specification)
and 39 cycles from the last score through the refit to the output
registers.

Block overlap
~~~~~~~~~~~~~

The window unit keeps a second set of row buffers and loads the next
block's first rows while the current block works on its last template
rows. A block start within a level can still wait for its first rows,
for at most 11 cycles. A block's sums leave the accumulators through a
second bank before the next block writes them, one offset a cycle into
the normalizer, so no sum is overwritten before it is drained. At a level change the next level's blocks can only start
once the sorter holds the last score of the level before.

The window rows are read one memory word a cycle. A row of a window takes
three words at the middle level and five at full resolution, and one more
when the window starts in the last column of a word. The extra word delays
the read that follows it by one cycle, but its own row is complete no
later, because the alignment then needs no final shift cycle. The first
block of the middle and full levels waits for the three first rows of
each of its windows, read back to back, so windows in the last column add
2 cycles a level with one window a block and 5 with two. At five lanes a
middle block start also waits for one row of the block's first window and
three of its second, so windows in the last column add 3 cycles at each
of the three. At the other lane counts a block start waits at most for one
row a window, which is complete no later with the extra word. The content
changes the search's length in no other way, and a longer read never
makes a later row start earlier. So CYCLES (interface specification,
Registers) lies in a range of 4 cycles at three, four and six lanes and
19 at five, whatever the content.

Sorter
------

The sorter is a systolic insertion list of eight entries, cleared at the
start of each level. An entry holds a score and its offset. An insert is
placed after every entry whose score is greater than or equal to its own,
so a later score that equals an earlier one ranks after it, and the last
entry falls off. An insert whose offset is already listed is dropped,
because neighbouring 3x3 windows overlap and score the same offset twice
with the same result.

The middle level is searched around entries 0 to 7 of the coarse list,
the full level around entries 0 and 1 of the middle list, and entry 0 of
the full list is the winner (wx, wy) with score s0.

Refit
-----

The refit fits a parabola along each axis through the winner's score and
its neighbours' scores, taking each neighbour from whichever full
resolution window scored it. For the x axis, s- and s+ are the scores at
(wx - 1, wy) and (wx + 1, wy), and likewise for y.

* When both neighbours were scored, with D = s- - 2 s0 + s+, the offset
  is f = trunc(8 (s- - s+) / D) sixteenths, and 0 when D = 0. The edge
  flag of the axis is clear.
* When one neighbour was scored by neither window, the two next offsets
  on the other side, at distance 1 and 2 in direction g (g = +1 when s-
  is missing, -1 when s+ is missing), are taken from the winner's own
  window, which always holds them. With s1 and s2 their scores and
  D = s0 - 2 s1 + s2, the offset is
  f = g · min(max(trunc(8 (3 s0 - 4 s1 + s2) / D), 0), 8) when D < 0,
  and 0 when D >= 0. The edge flag of the axis is set.

trunc rounds toward zero, and the two-sided result is limited to
-8 to +8. A window is three offsets wide and holds the winner, so at
least one neighbour is always scored.

The one-sided fit can only move the result toward the scored side. Away
from the ends of the search range, a neighbour goes unscored only when
the winner's own window is centred at wx + g, where the middle level
placed the peak. The winner scores at least as much as that centre, so
the peak, as the middle level placed it, lies between wx and wx + g/2.
A parabola without a maximum (D >= 0), or with its maximum on the
unscored side, therefore gives 0.

The same rule holds at the ends of the search range (wx or wy = 0 or
32), where the peak can lie beyond the end. No score beyond the end is
known, and a one-sided parabola through a peaked score does not
extrapolate, so a peak beyond an end reads as that end, with f = 0 and
the edge flag set. The x and y offsets of a record never leave the
searched range of -256 to +256 sixteenths.

The record's x offset is 16 (wx - 16) + f_x sixteenths of a pixel from the
centred position, and likewise for y, each a 12-bit two's complement
field.

Refit accuracy
~~~~~~~~~~~~~~

How close a record comes to the true sub-pixel position depends on how
the score falls off around the peak. The bounds below are derived for a
score that falls off as a Gaussian of 1 px, r² = exp(-d²/2) at a distance
of d pixels, and they hold only for that fall-off or wider ones. Other
fall-offs, such as those of spots that lie close together, can give
larger errors with the record still equal to the reference model's. An
error is the record's
offset less the true position limited to the search range, in
sixteenths of a pixel.

.. list-table:: Largest errors in sixteenths, Gaussian of 1 px
   :header-rows: 1

   * - fit
     - true position
     - vertex alone
     - record
     - rendered tiles
     - bound
   * - two-sided
     - within half a pixel of the winner
     - 0.76
     - 1.75
     - 1.80
     - 3
   * - one-sided
     - from the winner to half a pixel towards the scored side
     - 4.62
     - 4.92
     - 4.80
     - 6
   * - one-sided at an end of the range
     - up to 1.5 px beyond the end
     - 0
     - 0
     - 0
     - 6

The figures were computed from the fits' formulas, not measured on the
RTL, by the generator of the refit accuracy cases
(``python3 tests/cases/gen_accuracy.py``, which lists them in
``tests/cases/accuracy.txt``). For the Gaussian the scores are
floor(65,536 r²) and the true fraction runs in steps of 1/1,024 px. The
vertex alone is the parabola's vertex without the truncation to
sixteenths, and the record column includes it. The rendered tiles are
drawn from the same field of Gaussian spots of 1 px as the cases, whose
scores one and two pixels from a peak are 39,081 to 39,850 and 7,687 to
8,967 against 39,749 and 8,869 for the Gaussian. Their r² is computed in
floating point and the fraction runs in steps of 1/80 px around three
points.

In a two-sided fit the parabola through three samples of the Gaussian
puts its vertex nearer the winner than the peak, by at most 0.76
sixteenths at a fraction of 0.3 px. The truncation toward zero adds less
than one sixteenth in the same direction.

In a one-sided fit s1 and s2 lie near and beyond the Gaussian's
inflection point at 1 px, where it curves upward. The parabola through
s0, s1 and s2 therefore has its vertex on the unscored side until the
true fraction reaches about 0.3 px, and the fit gives 0. The error is
then the whole fraction, at most 4.92 sixteenths. From there the vertex
moves to the scored side and reaches +8 g at a fraction of 0.5 px. A peak
beyond an end of the search range gives D >= 0 or a vertex beyond the
end, so the record reads the end itself.

Each bound adds about one sixteenth to the largest computed error. The
normalizer's truncations move a score from floor(65,536 r²), by up to 3
units on the rendered tiles, and a truncated fit can then cross into the
next sixteenth. A Gaussian of 0.75 px gives largest errors of 2.31 and
5.89 sixteenths, still inside the bounds. Wider fall-offs give smaller
errors: 1.23 and 3.06 sixteenths for a Gaussian of 1.75 px, the width of
the accuracy cases with wider spots, and 1.19 and 2.70 for one of 2 px.

The one-sided bound assumes that the peak lies between wx and
wx + g/2, where the middle level places it when it centres the
winner's window on wx + g. A true peak on the unscored side, which the
middle level can leave when it places the peak close to wx, adds its
distance from the winner to the error. Release 1.0's one-sided rule
misses the same Gaussian by up to 11.02 sixteenths, and by 8 at an end
of the range.

Result record
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - winner score s0, Q0.16
   * - 47:36
     - x offset, signed sixteenths of a pixel from (16, 16)
   * - 35:24
     - y offset, signed sixteenths of a pixel from (16, 16)
   * - 23:16
     - tile sequence number, modulo 256, 0 for the first tile after a clk reset
   * - 15
     - x edge flag
   * - 14
     - y edge flag
   * - 13
     - zero score (s0 = 0)
   * - 12:0
     - zero

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents and layout
   * - ``u_full_mem0`` to ``u_full_mem3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - full-resolution tiles. Set 0 is memories 0 (rows 0 to 31) and 1
       (rows 32 to 63), set 1 is memories 2 and 3. Address
       (y mod 32) · 8 + x div 8
   * - ``u_mid_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - middle level, set s at 128 s + y · 4 + x div 8
   * - ``u_coarse_mem``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - coarse level, set s at 32 s + y · 2 + x div 8
   * - ``u_tmpl_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - templates, coarse at 0 (one word a row), middle at 8 (two), full
       at 40 (four); 168 words
   * - ``u_cand_mem``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - every score of a tile with its offset, in search order: coarse at
       0 to 80, middle at 81 to 152, full at 153 to 170. A word holds
       the score in bits 15:0, x in 21:16 and y in 27:22

A 64-bit word holds eight pixels, the leftmost in bits 7:0. Tiles use the
two sets in turn, set 0 first after a clk reset. Each wrapper registers
the macro's read data in the cycle after the macro gives it, so read data
is ready two cycles after the request. Read data of the middle, coarse
and template memories, whose pins face band B, passes one more transport
register on its way to band A. Each wrapper ties the BIST inputs low and
``A_DLY`` high, and blocks writes while ``scan_mode`` is 1 or the clk
reset is being entered.

Tile flow
---------

Ingest writes an arriving tile into the free set of memories, and the
pyramid builder writes that tile's middle and coarse levels into the same
set of the shared memories as their words complete. The tile is handed to
the search when its last beat and the builder's last word are written.
The search of a tile starts when the sequencer is free and the refit and
the output buffer have room for the record of the tile before it. It then
owns the set until its full-resolution phase ends, and ingest can fill
that set again only after that. While both sets are owned, ``pix_ready``
is low.

Search reads of the middle and coarse memories have priority over the
builder's writes, which wait in a small buffer that the free read cycles
of the schedule drain. Scores are written into the candidate memory in
the cycle they leave the normalizer and never wait. The refit reads the
full-resolution scores of the tile before, in cycles that the score
writes leave free, while the next tile's coarse phase runs. The two use
different addresses.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - drives
   * - clk
     - ``clk``
     - 7.0 ns
     - 40 ns
     - everything except the AHB front end
   * - hclk
     - ``hclk``
     - 20.0 ns
     - 40 ns
     - AHB-Lite front end and the interrupt output

The two clocks are asynchronous and cross only between the AHB front end
and the registers, through two-flop synchronizers. The request and
response handshake between them is specified in the interface
specification.

``rst_n`` resets the clk domain. Its assertion is caught at once by a
two-stage reset synchronizer, which drops ``pix_ready`` and ``res_valid``
immediately. Two flip-flops without reset carry the caught assertion to
the SRAM enables, which are blocked two clk edges later, and one edge
after that the rest of the clk logic is reset. The first of the two can
go metastable, since the assertion arrives at any time, and the second
resolves it. A write that is under way when ``rst_n`` falls therefore
completes with stable address and data, and memory contents survive.
The release passes the same synchronizer and then the same two
flip-flops, so the memories are unblocked one edge before the logic
leaves reset, and the port handshake flip-flops are released one edge
after it. A reset held low for the three clk cycles that the interface
specification requires is carried through the whole sequence. A template write from the host is issued only in a cycle
in which the memories are not blocked, and the registers acknowledge it
in the cycle it is written, so the reset never leaves one written but
refused or refused but written.

``hresetn`` resets the AHB front end directly, because AHB-Lite releases
it synchronously to hclk. The front end's flip-flops leave reset at the
hclk edge that the bus sees as the first one out of reset, so the first
address phase after the reset is taken.

After an hclk reset the front end holds back its first request until the
clk side's busy flag, passed through a synchronizer that resets to busy,
has read low at two successive hclk edges, so that no acknowledge or
pending template access from before the reset can complete a later
transfer. The clk side sets busy at the clk edge after its request
synchronizer first shows a request, and keeps it set while the
acknowledge is high or a template access is pending. That edge is what
makes the hold-back safe.

Let ``hresetn`` fall at time t. The request reaches its synchronizer
low after the ``hresetn`` tree, the reset-to-Q delay of ``host_req`` and
the wire between them. The synchronizer can still show the request for
the first time up to one clk period after that, so busy is set 14 ns
after it, and it reaches the front end's busy synchronizer after its own
clock-to-Q delay and wire. ``hresetn`` is released at an hclk edge, so
the front end's first sample of busy comes at least one hclk period
after t and its second at least 40 ns after t. The hold-back is safe
when these delays, with the setup time and the skew within the clk tree,
add up to less than 26 ns. They are bounded as follows:

.. list-table::
   :header-rows: 1

   * - delay
     - bound
     - held by
   * - ``hresetn`` tree, from the port to ``host_req``
     - 10 ns beyond the hclk latency
     - recovery timing of the front end at 10 ns input delay
   * - reset-to-Q of ``host_req``
     - 2.2 ns, the largest of the slow table
     - the cell's Liberty arc, which the timer does not time
   * - ``host_req`` to ``u_req_sync``, the wire with clock-to-Q
     - 4 ns
     - a bound of its own in the constraints
   * - ``host_busy`` and ``host_ack`` to their synchronizers
     - 4 ns
     - bounds of their own in the constraints
   * - setup and skew within the clk tree
     - 0.5 ns
     - clock tree and Liberty

The bounds add up to 20.7 ns, 5.3 ns inside the limit. With a single
sample of busy the limit would be 6 ns. RTL assertions in the register
block hold both rules of the clk side.

The clk side can take up a withdrawn request that it had not yet
started, reading its address and control two clk edges after its
synchronizer caught it, which is 30.7 ns after t by the same bounds. The
front end therefore keeps each address phase in registers of its own
and copies it into the request's registers only as it raises the
request, which for the first transfer after an hclk reset is at least
80 ns after t. A withdrawn request that is still performed is thus the
abandoned transfer itself, as the interface specification allows.

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``scan_mode`` = 1, ``scan_en`` = 1, both clocks at 40 ns). In
``scan_mode``, multiplexers at the three outputs of the clk reset
sequencing take ``rst_n`` straight to the port handshake flip-flops and
to the rest of the clk logic, and hold the SRAM enables blocked. The
port release flip-flop is cleared from ``rst_n`` as well. The
synchronizer and the sequencing flip-flops are on the scan chains, and
no value shifted through them reaches a reset. There are eight scan chains. Chain 7 holds
only hclk flip-flops and chains 0 to 6 hold the clk flip-flops, balanced
to within 10%, so no chain changes clock.

Clock gating
~~~~~~~~~~~~

Every clk register group that holds its value in some cycles is clocked
through a clock gate (``pam_clock_gate`` on ``sg13g2_slgcp_1``), whose
enable is the group's load condition and whose test enable is
``scan_en``, so shift clocks every flip-flop. Gates serve the lanes, the
window, the normalizer and the pyramid builder, and from release 1.4
also the sequencer, the tile buffers, the refit, the sorter, the result
buffer, the registers, the ingest and each SRAM's read-data register.

.. list-table::
   :header-rows: 1

   * - group
     - enable
   * - a unit's registers that share a load condition
     - the OR of their load conditions; each register keeps its own
       condition inside the gated block
   * - SRAM read-data register
     - ``read_pending``, set at the edge at which the macro reads and
       cleared by the core reset
   * - the window's image transport register
     - its read tag, one edge behind ``read_pending``, outside the full
       level

The macro's output changes only at a read, so the read-data register
holds the same value every cycle as an ungated one would. A register that
a default assignment sets every cycle (``level_start``, ``sort_clear``
and the other one-cycle pulses), a counter that also moves on its own,
the port registers, the synchronizers, the reset sequencing and
``engine_idle`` stay on the ungated clk: 414 of 10,112 flip-flops. The
enable must settle before the clock's rising edge less the gate's setup,
and sign-off times it as a setup and hold check at the gate's ``GATE``
pin.

Floorplan
---------

The block is a rectangle 1.6 wide by 1 tall. The core is sized for a
starting utilization of 53%, counting standard cells after the scan swap
and the eight macros over the core area:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.53}, \qquad
   W = \sqrt{1.6\, A_{core}}, \qquad H = W / 1.6

At three lanes the cells take 1,006,694 um² after the scan swap and the
macros 659,061 um², so the core is about 3.14 mm², 2,253 x 1,395 um once
snapped to rows and sites, inside a die of 2,273 x 1,418 um. These
figures come from the netlist at RTL freeze, and the outline is fixed at
them from then on, because the chip places the macro by it: die
2,272.32 x 1,417.50 um, core 2,252.16 x 1,394.82 um, inset 10.08 um at
the west and east edges and 11.34 um at the south and north edges. The
floorplan script reports the starting utilization that each netlist
gives inside this outline.

.. code-block:: text

    north  +---------------------------------------------------+
           |          | R1  full 0 | full 1      pins down     |
           |  west    |--------------------------------------- |
           |  column  |   band A: lanes, window, sequencer     |
    pixel  |  ingest  |--------------------------------------- |
    port ->|  pyramid | R2  full 2 | full 3      pins up       |
           |          | R3  mid    | tmpl        pins down     | <- result
           |          |--------------------------------------- |    port
           |          |   band B: normalizer, sorter, refit,   |
           |          |   registers, AHB front end             |
           |  AHB, clock, scan pins | R4 coarse | cand  pins up |
    south  +---------------------------------------------------+

The macros sit flush with the north, south and east core edges in four
rows, with every pin edge facing a logic band. The four full-resolution
memories face band A, where the window reads them, because each SRAM's
read data into its wrapper register is the tightest path of its kind
(the access takes 5.5 ns of the 7.0 ns period at the slow corner). The
template and middle memories face band B; their data has over 4 ns of
slack on the way to the lanes. R2 and R3 stand back to
back, so no channel runs between two macro rows. SRAM obstructions reach
Metal4 and Metal5 runs horizontally, so no signal crosses a macro row,
and traffic between the bands goes round the west end through the west
column. The west column is the core width less a row of two 256x64
macros (1,569 um). The two bands share the height left by the macro
rows in proportion to their logic, which gave band A 709.39 um and band
B 207.91 um at three lanes. These heights are fixed from release 1.2 on,
so the macros keep their places whatever a later netlist's share would
give. Each macro has a 20 um halo that the placer may not use.

The pins are those of release 1.1: each signal pin is placed where the
block's LEF has it, and the floorplan stops if a port has no pin there
or its pin lies outside the edge and range of its group. The groups are
the pixel port on the west edge, the result port on the east edge
between the heights of band B, ``clk`` on the south edge below the west
column, and the other ports on the south edge west of the coarse memory.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic fix be made in the metal layers alone.
They stand in modules, one in each 130 x 130 um tile of the core whose
rows cover at least a fifth of the tile, at the centre of those rows, and
every spare cell's name starts with ``spare_`` followed by its tile. A
module holds 46 cells on 504 um².

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 6, 2
     - inversions, and a stronger driver
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 7, 7
     - two-input logic, and any inversion with both inputs joined
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - 3, 3
     - and-or logic of three inputs
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 2, 2
     - selection and parity
   * - ``sg13g2_buf_4``
     - 2
     - a long wire or a high fanout
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a fix that adds state
   * - ``sg13g2_tielo``
     - 10
     - tie every input low, eight inputs at most each

The mix follows release 1.1's fix, whose 80 cells were 19 inverters,
21 nand2 and nor2 gates (plain and with one input inverted), 8 o21ai and
a21oi gates, 4 xor and xnor gates, 5 buffers and 23 wider gates (a21o,
and3, or2, or3, nor3, and4, nand3b, nand4, a22oi, a221oi). Built from the
module's kinds, each wider gate from two to four of them, that fix takes
about 133 gates, so four modules (136 gates) carry it. The grid is chosen
so that four full modules lie within the reach of the registers of every
unit, the refit's included. The reach is 150 um (Manhattan distance) from
any functional register to the nearest full module. At the slow corner
150 um of Metal2 to Metal5 wire (0.31 kOhm and 26 fF) adds 0.25 ns to a
path through a spare ``sg13g2_nand2_1`` against a short connection, of
which the wire's own delay is 4 ps, so a fix on a path with less slack
drives the wire from the module's ``sg13g2_buf_4``.

The modules are placed after global placement and the scan stitching,
and then legalized with the other cells. Every input is tied low and
every output is left open, so every spare gate holds a constant output.
The spare flip-flops are scan flip-flops with their clock, data, scan
data, scan enable and reset pins tied low, so they stay in reset, are no
clock sinks and are on no chain. The spare logic cells and their tie nets
are marked dont_touch so that no repair changes them; the flip-flops are
not, since the clock tree builder stops on a dont_touch flip-flop. A
metal-only fix that needs a flip-flop joins its clock pin to a clock-tree
leaf net of the same clock nearby that drives fewer than eight sinks (or
through the module's ``sg13g2_buf_4`` to one), its reset pin to that
domain's reset net, and its scan pins into the chain whose link passes
nearest: the flip-flop before it in the chain then drives the spare's
scan data pin, the spare's output drives the next flip-flop's scan data
pin, and the scan enable pin joins ``scan_en``. The chain's length in the
scan-shift test grows by one.

The scan and floorplan checks tell spares by a rule: a cell whose name
starts with ``spare_`` and whose outputs reach only other spare cells is
a spare and is left out of the scan rules. A cell with that prefix whose
output reaches any other cell or a port fails the check, unless a metal
fix names it as used. A used cell is logic, and its module counts as
used rather than full, so the reach and cover rules are measured over the
modules that remain full.

A metal-only fix is made on the routed layout of the release it fixes,
rebuilt from that release's commit and checked against it by hash. The
fix finds its cells by query. The module is the full one nearest to the
registers that the fix joins, by the sum of Manhattan distances from the
spare cell to each register. Modules within 10 um of the nearest count as
equal and their cells are ranked by the setup slack left on the changed
paths, taken from placement estimates with the cell trial-wired in. The
first cell in that order whose wiring routes without moving another net
is used. Its inputs leave their tie nets and join the logic, and only the
nets whose pins change are routed, on Metal1 to Metal3 with every other
net's wires fixed, so the masks above Via2 are unchanged. A net that only
gains a load keeps its wires, and a branch to its nearest load is added.
Fill on Metal1 to Metal3 that comes within a layer's fill-to-wire
spacing of a routed net is removed, and those windows are filled again
with the same rules. No cell is added, removed, moved or resized.

Power grid and clock trees
--------------------------

Cells get Metal1 rails. The core grid uses horizontal Metal5 straps and
vertical TopMetal1 straps, with the block's supply pins on TopMetal1.
Close Metal5 straps cross each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 is left to the chip. The static drop
limit is 3% of the supply on each rail.

The clk pin sits on the south edge below the west column. Its tree runs
up the west column and branches into both bands, with the SRAM clock
pins on the same tree as the flip-flops. The hclk tree serves only the
AHB front end in band B.

Each clock gate stands at the centre of its flip-flops, placed there
after global placement. A gate whose flip-flops lie on both sides of the
middle SRAM rows, which part the tree into a north and a south branch, or
spread over more than 1,200 um of half perimeter, is cloned, one clone
for each group, with the same enable. Release 1.4 has 94 gates and 6
clones. The tree is built below each gate with the same cluster size and
skew bound as below the root.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The workload draws 52.73 mW at the typical corner, 1.2 V and 143 MHz,
which is 307.6 pC a cycle, the charge of 256 pF switched from rail to
rail. Most of it is drawn in the first half of the cycle, behind the clock
edge. Taking the whole charge as drawn in that half, at twice the mean
current, the supply grid and the chip deliver the mean current and the
capacitance inside the block must deliver the rest, half the cycle's
charge or 153.8 pC.

The droop that this may cause is held to 5% of the supply (60 mV). The
slow corner is characterized at 1.08 V, 10% below the nominal supply; the
static drop may take 3% (36 mV), the block's own droop 5%, and 2% is left
to the chip's supply. The block therefore needs 153.8 pC / 60 mV =
2.56 nF between its rails.

Part of it is already there: the nets that keep their value in a cycle
hold their charge between the rails through the cells that drive them.
With every net toggling once a cycle, the power analysis of release
1.1's routed layout gave 1.18 nF of wire and pin capacitance on all
nets, 1.08 nF of it on data nets (``flow/decap_report.tcl``). Less the
0.26 nF switched in a cycle, about 0.92 nF stays idle. The decap cells
make up the remaining 1.65 nF.
The capacitance of the wells and of the SRAMs' own arrays is left out,
as margin.

Release 1.4's clock gates bring the workload's power to 40.07 mW, 233.7 pC
a cycle. By the same rule the block then needs 1.95 nF between its
rails, or about 1.03 nF of decap beside the idle capacitance. The block
keeps the 1.65 nF of decap, which holds the droop to about 46 mV (3.8%)
and leaves the rest of the 5% to spare, and the decap still follows the
power of each tile as the new layout draws it.

Each decap cell's capacitance comes from the kit's transistor netlist
with its device models, by a small-signal analysis between the supplies
(``scripts/decap_capacitance.py``):

.. list-table::
   :header-rows: 1

   * - cell
     - width
     - typical (1.2 V, 25 C)
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
     - leakage, typical
   * - ``sg13g2_decap_8``
     - 3.36 um
     - 35.47 fF
     - 33.77 fF
     - 36.87 fF
     - 0.67 nA
   * - ``sg13g2_decap_4``
     - 1.92 um
     - 17.92 fF
     - 17.07 fF
     - 18.62 fF
     - 0.33 nA

The 1.65 nF is therefore about 46,500 ``sg13g2_decap_8`` cells, 0.59 mm²,
about half of the free row area after placement. It goes where the
current is: the core is cut into 50 um tiles, each tile gets a share of
the target in proportion to the power of its cells at the slow corner,
and a tile whose free sites are full passes the rest on to the others in
proportion to their power. The lanes, the normalizer and the clock tree
buffers hold most of the power, so most of the decap stands beside them.
Decap is placed after global routing and before detailed routing, so the
router sees the cells' Metal1 plates, which reach from the rails to the
middle of the cell, and keeps its wires clear of them. Sign-off's notes
on the kit say that decap placed after routing can break the Metal1
spacing rule (M1.b), and the finish of releases 1.0 and 1.1 placed plain
filler cells for that reason; no such marker was seen in this project's
runs. On release 1.2's routed layout, 35,874 decap cells placed into the
gaps after routing gave no marker of the router's checker and none of
the kit's Metal1 rules over the whole die (record of release 1.2,
section Decap placed after routing). Their plates could break M1.b only
against Metal1 that the router drew across an empty gap, and the checks
found none. A repair after routing removes the decap under the cells
that it adds or resizes, so that legalizing moves no other cell, and the
gaps left at the finish take plain filler cells.

Metal fill
~~~~~~~~~~

The kit's density rules hold Metal1 to Metal5 between 35% and 60% of the
block's area, and each of them between 25% and 75% in every 800 um
window; TopMetal1 and TopMetal2 between 25% and 70%; Activ between 35%
and 55% (25% to 65% in a window); and GatPoly at 15% or more. The
routed layout of release 1.1 had Metal1 at 27.4%, Metal2 to Metal5 at
13.8% to 17.0%, TopMetal1 at 16.5%, Activ at 33.1% and GatPoly at 22.8%.

The block fills Metal1 to Metal5 and TopMetal1 itself, as the last step
of the flow, with shapes in the database that the GDS carries on each
layer's fill datatype. Metal fill squares are 5 um wide where they fit,
then strips 2 um and 1 um wide and 5 um long along the layer's
direction. On Metal1 to Metal3, which the cells' pins and most wires
crowd, they stand 0.42 um apart and 0.42 um from any other shape, the
kit's minimums (MFil.b, MFil.c); on Metal4 and Metal5 1 um apart and
0.6 um from other shapes. TopMetal1 fill is 10 um square where it fits,
else 5 um wide, 3 um apart and 4.9 um from the straps, as the kit's fill
rules (TM1Fil) ask. No fill comes within 2 um of the outline on
Metal1 to Metal5, or within 5 um on TopMetal1, so the chip's own shapes
outside the block keep their spacing. The decap cells bring Activ and
GatPoly over their minimums, so the block draws no front-end fill.
TopMetal2 stays with the chip, so the block cannot meet the TopMetal2
minimum alone; the chip's grid and fill over the block do.

The flow's extraction reads the fill shapes of the database, so the
flow's final timing and the SPEF files handed off include them; sign-off's
extraction leaves them out. ``make fill-timing`` times the finished layout
three ways: with the fill as drawn, without it, and with every fill
shape made a grounded wire of ``VSS``, an upper bound for floating fill.
On a trial layout with this fill, the fill added 6% to the wire
capacitance and took 0.125 ns of setup slack at the slow corner as
drawn and 0.211 ns as grounded wires, and left hold at the fast corner
within 2 ps. The fill comes after the last repair, so that repair keeps
0.15 ns of setup slack in hand at the slow corner for it. The release
record gives the figures of the released layout, and sign-off's setup
slack, measured without fill, must exceed the grounded bound.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside, after 0.21 ns uncertainty
     - consequence
   * - pixel inputs and ``pix_ready``
     - 4.55 ns
     - 2.24 ns
     - a register right at the west edge, both ways, and ``pix_valid``
       also selects the next ``pix_ready`` through one multiplexer
   * - ``res_ready``
     - 3.15 ns
     - 3.64 ns
     - drives only the output registers' load enable and the pop
   * - ``res_valid``, ``res_data``
     - 3.15 ns
     - 3.64 ns
     - straight from registers
   * - AHB-Lite, 20 ns hclk
     - 10 ns
     - 9.4 ns after 0.6 ns uncertainty
     - no constraint on the front end's logic depth
   * - SRAM read, 5.1 to 5.5 ns access
     -
     - about 1.2 ns
     - the capture register sits at the macro's pins, and reads from
       macros facing band B pass one transport register

The normalizer's ten stages each hold between 55% and 100% of the period
on the routed layout. Its work splits into the two 18-bit products, the
37-bit subtractions with the leading-one detection and normalizing
shifts, the 16-bit products with their one-bit renormalization, and the
17 steps of the quotient (three, then two a stage) with the final shift
and limit.
