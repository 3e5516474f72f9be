Search length for any tile content
==================================

The interface specification gave the range of CYCLES, and the
specification the latency of a lone tile, as ranges seen over the
testbench's 97 tiles. Those tiles stop short of the worst case, so at
five lanes the design goes past both figures. The documents now give bounds that hold for any
content. The RTL is unchanged. Its commit c2f0369 has the same RTL as
release 1.5 (3df4aa5).

Cause
-----

Content changes the search's length only through the window rows' reads.
A window row reads three words at the middle level and five at full
resolution, and one more when the window starts in the last column of a
word (middle centre 8, full centre 8, 16 or 24). The extra word delays
the next read by one cycle. Its own row is complete no later, because the
alignment then needs no final shift cycle. So the extra word costs
cycles only where rows are read back to back while a row waits for
them. That happens at the first block of the middle and full levels
(three rows a window) and, at five lanes, at each middle block start
(one row of the first window and three of the second). The reads never
make a later row start earlier, so the search is shortest with no window
in the last column and longest with every window there.

Cycles in which a row was due but its window rows were not loaded, from
the sequencer's state in the two extreme tiles below:

.. list-table::
   :header-rows: 1

   * - lanes
     - middle level, first block
     - middle block starts 1 to 7
     - full level, first block
     - difference
   * - 3
     - 14 / 16
     - 0 / 0
     - 19 / 21
     - 4
   * - 4
     - 14 / 16
     - 0 / 0
     - 19 / 21
     - 4
   * - 5
     - 23 / 28
     - 2 / 5 each (blocks 1 to 3)
     - 34 / 39
     - 19
   * - 6
     - 16 / 18
     - 4 / 4 each
     - 19 / 21
     - 4

The first figure is with no window in the last column, the second with
every window there. The other waits for rows (the coarse level's, and the
full level's second block at three, four and six lanes) and every other
part of the search (the work-list cycles, the waits for the next level's
centres and the end of the search) were equal in the two tiles. Within
the coarse level, the last block's start waited 1, 2, 3 and 11 cycles at
three to six lanes, and blocks 1 to 3 waited 2 cycles each at six lanes.
That 11 is the longest wait at a block start within a level that the
specification gives.

Runs
----

The runs used a measurement bench written for this and not kept. It
writes the templates over AHB, sets ENABLE, sends each tile with
``pix_valid`` high throughout and keeps ``res_ready`` high, and prints
CYCLES, the clk cycles from the last beat to ``res_valid`` and the
interval between records. The RTL simulator built the block at three to
six lanes.

The high end is the tile of the specification's worst case. Each column
is constant, with a random value a column, and the templates are cut from
the tile's own pyramid at full-level offset (16, 16). The coarse list then
holds (4, 0) to (4, 7), every middle window is centred on column 8 and
both full windows on column 16. The low end is the same tile moved four
columns right with the same templates. Its middle windows are centred on
column 10 and its full windows on column 20, so no window starts in the
last column of a word. The model gave both tiles' lists.

.. list-table:: CYCLES and the lone tile's latency
   :header-rows: 1

   * - lanes
     - tile alone
     - tile after a tile
     - lone tile, last beat to record
     - documents before
   * - 3
     - 3,622 to 3,626
     - 3,632 to 3,636
     - 3,679
     - the same
   * - 4
     - 2,751 to 2,755
     - 2,755 to 2,759
     - 2,808
     - the same
   * - 5
     - 2,344 to 2,363
     - 2,350 to 2,369
     - 2,416
     - 2,344 to 2,353, 2,350 to 2,359, 2,406
   * - 6
     - 1,917 to 1,921
     - 1,917 to 1,921
     - 1,974
     - the same

At five lanes, eight worst-case tiles back to back print::

   CYCLES 2363 at 8239
   RECORD 0 cycle 8278 data ffff000f00004000 latency 2417 interval 0
   CYCLES 2369 at 10559
   RECORD 1 cycle 10598 data ffff000f00014000 latency 3137 interval 2320
   ...
   CYCLES 2369 at 24479
   RECORD 7 cycle 24518 data ffff000f00074000 latency 3137 interval 2320

The bench counts the latency from the edge that takes the last beat to
the first edge that samples ``res_valid`` high, one more than the
documents' count of 14 + CYCLES + 39.

The other checks made:

* The tile after a tile does not depend on the tile before. A worst-case
  tile after a low-end tile reads the same as after a worst-case tile,
  and the reverse also holds, at every lane count.
* Forty tiles back to back at each lane count (20 noise tiles and 20
  shifted copies of the templates' source tile, with 0 to 3 windows in the
  last column) all read within the table. So did the same tiles each
  sent alone.
* The second tile of a pair was held back by 0 to 2,800 cycles at three
  and five lanes and 0 to 2,000 at four and six. Every CYCLES lay between
  the two columns. At three lanes a tile taken 1 to 9 cycles later than
  right after read 3,627 to 3,635.
* CYCLES less the interval between a record and the one before was 44,
  38, 49 and 32 cycles at three to six lanes for every tile taken right
  after another, in all of these runs. The interface specification now
  states this as a bound on the interval, which holds with ``res_ready``
  high. The largest interval, 2,320 cycles at five lanes and 3,592 at
  three, is within the specification's 200 + 10,800 / LANES.
* Every lone tile measured (the two extremes at every lane count and the
  forty tiles at three and five lanes) gave its record 14 + CYCLES + 39
  cycles after its last beat, counted as in the documents.

Not checked
-----------

* The bounds rest on the argument above and on the two extreme tiles.
  Mixtures of windows in and out of the last column were met only in the
  forty tiles, which have at most 3 of 10 such windows.
* The testbench still checks CYCLES only against the work-list cycles
  plus the normalizer's latency and the bound per tile, not against the
  table.
* The figures come from the RTL alone. No gate-level run was made.
