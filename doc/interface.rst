Pyramid anchor matcher interface
================================

This document specifies what is seen at the ports and registers of
``pam``, fully enough to verify the block from it. The arithmetic behind
the result record is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 7.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - clk domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - clk
     - west
     - pixel beat valid
   * - ``pix_ready``
     - out
     - 1
     - clk
     - west
     - pixel beat accepted when high with ``pix_valid``
   * - ``pix_data``
     - in
     - 32
     - clk
     - west
     - four pixels, leftmost in bits 7:0
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - result record valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - record taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - clk
     - east
     - result record
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB-Lite clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - AHB-Lite reset, active low, released synchronously to hclk
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - south
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - south
     - interrupt, active high level
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - test controls, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - south
     - scan chains. In functional operation ``scan_in`` is ignored and
       ``scan_out`` has no meaning

Pixel stream
------------

A beat is transferred at a rising clk edge when ``pix_valid`` and
``pix_ready`` are both high. The source may lower ``pix_valid``, or
change ``pix_data``, before its beat is taken. ``pix_data`` and
``pix_valid`` enter registers at the west edge, ``pix_valid`` also
selects the next value of the ``pix_ready`` register, and ``pix_ready``
comes straight from that register, so the source sees no combinational
path. A tile is 1,024 beats, row by row
from the top, 16 beats a row, pixel 0 of a beat in bits 7:0 and leftmost.
Tiles are framed by counting beats. The first beat accepted after a clk
reset is pixel 0 of a tile, so the source must restart its tile with the
same reset.

``pix_ready`` may fall at any beat. It is low while ``CTRL.ENABLE`` is 0
and no tile is partly received, while both tile buffers are owned by the
search, and during a clk reset.

Result stream
-------------

A record is transferred at a rising clk edge when ``res_valid`` and
``res_ready`` are both high. ``res_valid`` and ``res_data`` come straight
from registers, and ``res_data`` holds its value while ``res_valid`` is
high and ``res_ready`` low. Records leave in tile order, each exactly
once. The output buffer holds three records, the output registers
included. When it is full the next tile's search waits, and
when tiles keep arriving ``pix_ready`` falls, so a long stall on the
result stream loses and repeats nothing.

Record layout (see the specification for the fields' arithmetic):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - winner score, Q0.16
   * - 47:36
     - x offset, signed sixteenths of a pixel from (16, 16)
   * - 35:24
     - y offset, signed sixteenths of a pixel from (16, 16)
   * - 23:16
     - tile sequence number, modulo 256
   * - 15
     - x edge flag
   * - 14
     - y edge flag
   * - 13
     - zero score
   * - 12:0
     - zero

AHB-Lite
--------

The block is an AHB-Lite subordinate selected by ``ahb_hsel``. A
transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at an hclk edge. IDLE and BUSY transfers get a zero-wait OKAY.
Every other transfer crosses to clk over a four-phase request and
acknowledge handshake, during which ``ahb_hreadyout`` is low and the
address, the write data and the control are held in registers. Once it sees
the clk domain in reset, the front end answers without the handshake,
as described under Resets. The response is OKAY, or ERROR with the usual
two cycles. Read data is valid in the last cycle of an OKAY read. OKAY
means that the transfer was performed and ERROR that nothing was
performed, and every transfer is answered exactly once, whatever the
timing and length of a clk reset.

A transfer crosses one hclk cycle after its address phase when the
front end is free, up to two cycles after it one idle cycle after
another transfer, and up to three directly after another transfer or as
the first transfer after an hclk reset. That reset adds one cycle when
it withdrew a transfer and two when it withdrew a template read that a
search was holding. The clk side answers a register access at once and
a template access when the template memory is free, and the acknowledge
returns through a two-stage synchronizer.
The data phase of a transfer that crosses is therefore at most:

.. list-table::
   :header-rows: 1

   * - case
     - hclk cycles
   * - engine idle
     - 9
   * - a search holds the template memory, for at most four clk cycles
       at a time
     - 10
   * - first transfer after an hclk reset
     - 10, or 12 when the reset withdrew a template read that a search
       was holding

Resets gives the figures for a transfer that meets a clk reset.

Only aligned word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0)
are supported. These get ERROR and change nothing:

* a transfer of another size, or a misaligned one,
* an address outside the register map,
* a template write while ``CTRL.ENABLE`` is 1 or ``STATUS.IDLE`` is 0,
* any transfer while the clk domain is in reset.

Every ERROR response that the clk side gives sets ``STATUS.ERROR``. An
ERROR given because the clk domain is in reset cannot set it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5041_xxxx
     - bits 31:16 0x5041, bits 15:8 ``LANES``, bits 7:0 normalizer
       latency in cycles (10)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, bit 1 DONE_IE, bit 2 ERROR_IE
   * - 0x008
     - STATUS
     - RO, W1C
     - 1
     - bit 0 IDLE (read only), bit 1 ERROR, bit 2 DONE (each sticky,
       written 1 to clear)
   * - 0x00C
     - TILES
     - RO
     - 0
     - records taken on the result stream since the clk reset
   * - 0x010
     - CYCLES
     - RO
     - 0
     - clk cycles from the start of the last completed search to its
       last full-resolution score
   * - 0x800 to 0xD3F
     - template window
     - RW
     - kept
     - 336 words, coarse template first

Bits that the table does not name read as zero and ignore writes. Writes
to the read-only registers are ignored and get OKAY.

CYCLES counts clk cycles from the cycle in which the sequencer starts a
tile's coarse level to the cycle in which the tile's last
full-resolution score leaves the normalizer. It varies with the content,
because a block whose window starts in the last column of a memory word
reads one word more a row, and with the hand-over, because a tile taken
right after another waits for that tile's last full-resolution row. A
middle window starts there when it is centred on column 8, and a full
window when it is centred on column 8, 16 or 24. The table holds for any
content. Its low end is reached when no window starts in the last column
of a word, and its high end when every window of the middle and full
levels does, whatever the tile before held. A tile taken a few cycles later than right after another
reads between the two columns.

.. list-table::
   :header-rows: 1

   * - lanes
     - tile alone
     - tile after a tile
   * - 3
     - 3,622 to 3,626
     - 3,632 to 3,636
   * - 4
     - 2,751 to 2,755
     - 2,755 to 2,759
   * - 5
     - 2,344 to 2,363
     - 2,350 to 2,369
   * - 6
     - 1,917 to 1,921
     - 1,917 to 1,921

A search can start up to 44, 38, 49 and 32 cycles at three to six lanes
before the last score of the search before it leaves the normalizer,
whatever the content. So with ``res_ready`` high, the interval between a
record and the one before is at least the later tile's CYCLES less that
figure. It is exactly that when the tile is already held for search as
the last full-resolution row of the search before it starts.

STATUS.IDLE is 1 when no tile is partly received, held for search or
being searched and the refit has no record to finish. Records may still
wait in the output buffer. IDLE is a clk register, so it falls one clk
cycle after the first pixel of a tile is taken. A tile can only start
while ENABLE is 1, when template writes are refused anyway. STATUS.DONE is set when a record is taken on
the result stream. When a set and a write-1-to-clear meet in one cycle,
the set wins. ``irq`` is (ERROR and ERROR_IE) or (DONE and DONE_IE),
passed to hclk through a synchronizer and a register.

The template window holds the coarse template's 16 words (rows 0 to 7,
two words a row), then the middle template's 64 words from 0x840 (16
rows, four words a row) and the full template's 256 words from 0x940 (32
rows, eight words a row). Each word holds four pixels, the leftmost in
bits 7:0. Template memory word w >> 1 holds window words w and w + 1 of
an even w, in bits 31:0 and 63:32.

Enable and tile boundaries
--------------------------

``pix_ready`` rises in the clk cycle after the CTRL write that sets
ENABLE is performed, before the write's response ends, when a tile
buffer is free.
Clearing ENABLE takes effect at the next tile boundary. The tile being
received is completed, every received tile is searched and its record
delivered, and ``pix_ready`` then stays low until ENABLE is set again.
ENABLE set again before the boundary is reached cancels the stop. The
search does not depend on ENABLE, so a tile already received is always
searched.

Resets
------

A clk reset (``rst_n`` low) clears every tile in flight, including
records in the output buffer, and the registers CTRL, STATUS, TILES and
CYCLES. ``pix_ready`` and ``res_valid`` fall at once when ``rst_n`` falls
and stay low until the reset has been released through the synchronizer.
The contents of all memories, templates included, are kept. ``rst_n``
may be asserted at any time. It must stay low for at least three clk
cycles, with both clocks running, so that the reset reaches the whole
domain. hclk may stop between AHB transfers. The engine does not need
it, and ``irq`` is updated once hclk runs again.

An hclk reset (``hresetn`` low) alone abandons the AHB transfer in
progress, with no response, and leaves the engine running and the
registers as they were. The abandoned transfer may or may not have been
performed. While ``hresetn`` is low the front end ignores the bus and
drives ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``irq`` low.
``hresetn`` must be released synchronously to hclk, as AHB-Lite
requires, and the transfer whose address phase ends at the first hclk
edge after the release is taken. The first transfer after an hclk reset
waits until the clk side has finished any handshake that was under way
before the reset, so an acknowledge from before the reset can never
complete a later transfer.

The front end passes the clk domain's up flag through a synchronizer. A
transfer that finds the domain down waits in the front end for up to
eight hclk cycles, without a request to the clk side. If the up flag
returns within the wait, the transfer is passed on and answered after
the release as at any other time. Otherwise the front end answers ERROR
itself and nothing is performed. A transfer whose
address phase begins 40 ns or more after ``rst_n`` fell, with ``rst_n``
low until its response, has a data phase of exactly 10 hclk cycles:
``ahb_hreadyout`` is low in the first 9 and ``ahb_hresp`` is ERROR in
the last 2. A transfer taken at the first hclk edge after an hclk reset
is released takes one cycle more, because the synchronizer of the up
flag leaves reset showing the domain up. Its data phase is 11 hclk
cycles, with ``ahb_hreadyout`` low in the first 10, and later
transfers take 10 again. A transfer that is under way when ``rst_n``
falls, or begins less than 40 ns after, ends no later than 16 hclk
cycles after its address phase or 13 hclk cycles after the first hclk
edge that follows the fall, whichever is later. For a transfer answered
ERROR because of the reset the first figure is 10 in place of 16. For
any other first transfer after an hclk reset it is 17 when that reset
withdrew a transfer, and 18 when it withdrew a template read that a
search was holding. One passed on after the wait has a data phase of at
most 14 hclk cycles on its own, 15 one idle cycle after another
transfer, and 16 directly after another transfer or as the first
transfer after an hclk reset (17 and 18 when that reset withdrew a
transfer, as above). A search never holds the template memory then, because the reset clears
every tile. A transfer whose address phase is sampled 15 ns or more
after ``rst_n`` rises is never refused because of the reset, 8 ns when
every synchronizer resolves at its first edge. No clk reset can hold
the bus, however long it lasts, so ``rst_n`` may come from a register on
the same bus.

The clk side's acknowledge, its error flag, its read data and its
request synchronizer have no reset. A clk reset therefore never
withdraws an acknowledge that was given, however briefly, and never
loses sight of a request. A transfer that the clk side acknowledged
before the reset completes with OKAY and the data it was acknowledged
with. While the domain is in reset, and in its first clk cycle after the
release, the clk side answers a request that it has not acknowledged
with an error acknowledge and performs nothing. A template write is
written in the clk cycle in which it is acknowledged, and never in a
cycle in which the reset has blocked the memories, so a template write
that the reset catches before it is written gets ERROR and leaves the
template unchanged. A register write acknowledged before the reset is
performed, and the reset then clears the register.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - template write against search reads
     - cannot meet. A template write is refused with ERROR unless
       ENABLE is 0 and IDLE is 1
   * - template read against search reads
     - search reads first. The AHB read waits for a free cycle of the
       template memory and returns the stored word
   * - builder writes against search reads, middle and coarse memories
     - search reads first. They belong to different tiles, so the order
       changes no data
   * - score writes against refit reads, candidate memory
     - score writes first and never wait. The refit reads another
       tile's addresses in the free cycles
   * - ENABLE cleared or set mid-tile
     - takes effect at the next tile boundary, as above
   * - STATUS set and write-1-to-clear in one cycle
     - the set wins
   * - TILES read in the cycle a record is taken
     - the order is free. The read returns the count before or after
       that record
   * - AHB transfer while the clk domain is in reset
     - ERROR, nothing performed, in exactly 10 hclk cycles once the
       reset is under way (11 at the first hclk edge after an hclk
       reset), as in Resets
   * - AHB transfer while ``hresetn`` is low
     - ignored, as AHB-Lite defines
   * - transfer acknowledged just before a clk reset
     - completes with OKAY and its data. A template write was written
   * - clk reset during a pending transfer, before its acknowledge
     - ERROR with nothing performed, or, if the domain is up again
       within the front end's wait, passed on and answered after the
       release as at any other time, within the bounds given in Resets
