Runs
====

One row for each run that decided something. Slacks are the sign-off
command's, at the slow corner for setup and the worst corner for hold,
unless the row says otherwise. Area is the standard-cell area of the
placed or routed layout, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
     - record
   * - first synthesis, 4 and 3 lanes
     - 9258775
     - synthesis
     - -0.90, -0.77 (estimate)
     -
     -
     -
     -
     - 931,728, 862,993
     - ``sizing.rst``
   * - first placement at 3 lanes
     - ebf2b9f
     - placement
     - +0.22 (func)
     - 0
     - -0.68 (before the tree)
     - 113% peak, estimate
     -
     - 1,006,694 after the scan swap
     - ``placement-1.rst``
   * - whole sign-off 1
     - d9885f7
     - GDS, whole sign-off
     - +0.225
     - 0
     - +0.064 (fast)
     - 0 edges short of tracks
     - 0 (router and deck)
     - 1,135,571
     - ``signoff-1.rst``
   * - whole sign-off 2
     - 3b336e6
     - GDS, whole sign-off, own checks
     - +0.267
     - 0
     - +0.094
     - 0 edges short of tracks
     - 0 (router and deck)
     - 1,121,320
     - ``signoff-2.rst``
   * - whole sign-off 3
     - 3b336e6 (layout), 6b75d3b (configuration)
     - SIGNOFF PASS
     - +0.267
     - 0
     - +0.094
     - 0 edges short of tracks
     - 0 (router and deck)
     - 1,121,317
     - ``signoff-3.rst``
   * - macro rows, as built and with template and middle memories in R2
     - 57ab320 flow, 3b336e6 netlist
     - global route
     - +0.585 (flow), -0.705 (flow)
     - 0, -1.891
     - +0.061, +0.060 (flow)
     - 1,355 and 1,770 tracks over the adjusted capacity
     -
     -
     - ``floorplan-rows.rst``
   * - lane sums as a carry-save tree, with and without a wire limit
     - 6d5abff flow
     - GDS
     - +0.084, +0.012 (flow)
     - 0
     - +0.048, +0.061 (flow)
     - 0 edges short of tracks
     - 0 (router)
     -
     - ``lane-sums.rst``
   * - whole sign-off 4, make signoff from a clean checkout
     - 4a6880a
     - SIGNOFF PASS, every own check passed
     - +0.584
     - 0
     - +0.097
     - 0 edges short of tracks
     - 0 (router and deck)
     - 1,110,351
     - ``signoff-4.rst``
   * - release 1.0, signoff run --release on run 4's build
     - ecb2e3a
     - SIGNOFF PASS with planted faults
     - +0.584
     - 0
     - +0.097
     -
     - 0 (router and deck)
     - 1,110,351
     - ``release-1.0.rst``
   * - refit accuracy run on release 1.0's refit (``make accuracy-release-1.0``)
     - 324bbae
     - testbench run, fails as it must
     - 10 of 38 fits over the bound, by 8 to 10.2 sixteenths
     -
     -
     -
     -
     -
     - ``eco-1.1.rst``
   * - whole sign-off 5, release 1.1 through the ECO, make signoff from a clean checkout
     - 324bbae
     - SIGNOFF PASS, every own check passed
     - +0.583
     - 0
     - +0.097
     -
     - 0 (router and deck)
     - 1,110,326
     - ``signoff-5.rst``, ``eco-1.1.rst``
   * - whole sign-off 6, make signoff from a clean checkout
     - cd6166f
     - SIGNOFF PASS, every own check passed
     - +0.583
     - 0
     - +0.097
     -
     - 0 (router and deck)
     - 1,110,326
     - ``release-1.1.rst``
   * - release 1.1, signoff run --release on run 6's build
     - cd6166f
     - SIGNOFF PASS with planted faults
     - +0.583
     - 0
     - +0.097
     -
     - 0 (router and deck)
     - 1,110,326
     - ``release-1.1.rst``
   * - release 1.2 trial A: spares, tool-placed decap, sparse fill
     - uncommitted work, before 606e658
     - GDS, sign-off's logic, layout, timing and decks groups
     - +0.368
     - 0
     - +0.078
     -
     - density rules only (M2.j to M5.j, M2Fil.h, M3Fil.h, TM2.c)
     - -
     - ``release-1.2.rst``
   * - release 1.2 trial B: decap shared by power, four fills
     - uncommitted work, before 606e658
     - GDS, fill measured on the GDS
     - -
     -
     -
     -
     - Metal2 at 26.3% to 37.8% by fill
     - -
     - ``release-1.2.rst``
   * - release 1.2 trial C: the released settings
     - uncommitted work, before 606e658
     - GDS, the kit's density deck, fill timing
     - +0.008 (flow's timing, fill drawn)
     -
     -
     -
     - density: TM2.c only
     - -
     - ``release-1.2.rst``
   * - whole sign-off 7, make signoff from a clean checkout
     - 90d3bb1
     - SIGNOFF FAIL: parasitics on one spare tie net; TopMetal2 density open
     - +0.378
     - 0
     - +0.078
     -
     - TM2.c only (density)
     - 1,196,896
     - ``release-1.2.rst``
   * - whole sign-off 8, make signoff from a clean checkout
     - a9c74e2
     - SIGNOFF OPEN (TopMetal2 density; tool item on one net's extraction), every own check passed
     - +0.378
     - 0
     - +0.078
     -
     - TM2.c only (density)
     - 1,196,896
     - ``release-1.2.rst``
   * - release 1.2, signoff run --release on run 8's build
     - a9c74e2, a83b3ea
     - SIGNOFF FAIL on the two open items; 9 of 10 faults, then 10 of 10 after the fault's text was mended
     - +0.378
     - 0
     - +0.078
     -
     - TM2.c only (density)
     - 1,196,896
     - ``release-1.2.rst``
   * - parasitics alone, signoff run --only parasitics on run 8's build, then make extract-order
     - a83b3ea
     - SIGNOFF PARTIAL: the tool item as before (same sign-off version); OpenROAD splits the net as the DEF orders it and joins it reversed
     -
     -
     -
     -
     -
     -
     - ``release-1.2.rst``
   * - whole sign-off 9, make signoff from a clean checkout (release 1.2 rebuilt, metal ECO)
     - 512b578
     - SIGNOFF OPEN (TopMetal2 density; tool item on one net's extraction), frozen 14 of 14, every own check passed
     - +0.378
     - 0
     - +0.078
     -
     - TM2.c only (density)
     - 1,196,896
     - ``release-1.3.rst``, ``eco-1.3.rst``
   * - release 1.3, signoff run --release on run 9's build
     - 512b578, 0a64063
     - SIGNOFF FAIL on the two open items; 11 of 11 faults, 21 of 21 recorded figures
     - +0.378
     - 0
     - +0.078
     -
     - TM2.c only (density)
     - 1,196,896
     - ``release-1.3.rst``
   * - power estimates at placement and after the tree, release 1.2's layout and the gated RTL (500 um, sides only, 1,200 um clone spans)
     - 6a488cd
     - placement, clock tree
     - +0.476, +0.608, +0.482 at the tree (flow)
     -
     -
     -
     -
     -
     - ``power-1.4.rst``
   * - checks piece by piece on the working build of the gated RTL (power, slack, equiv, crossings, frozen, parasitics, routing, antenna, LVS, DRC)
     - aed970d to 5725eca
     - sign-off, partial: 40.07 mW; routing failed on one router-check marker, later a tool item
     - +0.333
     - 0
     - +0.080
     -
     - TM2.c only (density); one router-check marker
     - 1,191,261
     - ``release-1.4.rst``
   * - whole sign-off 10, make signoff from a clean checkout, stopped in DRC
     - 3563dbf
     - stopped after its routing check failed as on the working build
     - +0.333
     - 0
     - +0.080
     -
     -
     - 1,191,261
     - ``release-1.4.rst``
   * - whole sign-off 11, make signoff from a clean checkout (release 1.3 rebuilt for the comparison)
     - 42f68fa
     - SIGNOFF OPEN (TopMetal2 density; tool item on one router-check marker), 29 passed, frozen 4 of 4, every own check passed
     - +0.333
     - 0
     - +0.080
     -
     - TM2.c only (density)
     - 1,191,261
     - ``release-1.4.rst``, ``power-1.4.rst``
   * - first candidate of release 1.4, signoff run --release on run 11's build
     - 42f68fa, 38cb2c2
     - SIGNOFF FAIL on the two listed items; 10 of 10 faults, 21 of 21 recorded figures
     - +0.333
     - 0
     - +0.080
     -
     - TM2.c only (density)
     - 1,191,261
     - ``release-1.4.rst``
   * - whole sign-off 12, make signoff from a clean checkout, coarse memory disabled for unused reads
     - 77a461f
     - stopped in sign-off: the same placement failed the floorplan rules' spare cover (reset synchronizer, three modules in reach)
     -
     -
     -
     -
     -
     -
     - ``release-1.4.rst``
   * - whole sign-off 13, make signoff from a clean checkout, spare stage moving a small unit's registers
     - 3c15197
     - sign-off open on TM2.c, failed only on the committed views (still run 11's); routing 6 of 6; every own check passed
     - +0.436
     - 0
     - +0.072
     -
     - TM2.c only (density)
     - 1,199,226
     - ``release-1.4.rst``, ``power-1.4.rst``
   * - whole sign-off 14, make signoff from a clean checkout beside the locked limits
     - 656790b
     - SIGNOFF OPEN (TopMetal2 density), 30 passed, lock 3 of 3, rebuilt 7 of 7, frozen 4 of 4, routing 6 of 6, every own check passed
     - +0.436
     - 0
     - +0.072
     -
     - TM2.c only (density)
     - 1,199,226
     - ``release-1.4.rst``, ``power-1.4.rst``
   * - release 1.4, signoff run --release on run 14's build
     - 656790b
     - SIGNOFF FAIL on the one listed item (TopMetal2 density); 10 of 10 faults, 21 of 21 recorded figures
     - +0.436
     - 0
     - +0.072
     -
     - TM2.c only (density)
     - 1,199,226
     - ``release-1.4.rst``
   * - whole sign-off 15, make signoff from a clean checkout, three repairs before the request's registers
     - e2d06d6
     - stopped in DRC after the RTL changed again; normalizer stage 4 at 100.5% and two SRAM input slews over
     -
     -
     -
     -
     -
     -
     - ``release-1.5.rst``
   * - layout and views, make synth gds views from a clean checkout
     - 2e08780
     - views committed as 8ab28dd; electrical, slack and clocks passed on its build
     -
     -
     -
     -
     -
     -
     - ``release-1.5.rst``
   * - whole sign-off 16, make signoff from a clean checkout beside the locked limits
     - 8ab28dd
     - SIGNOFF FAIL on record alone (the three new crossing bounds, then recorded) and open on TopMetal2 density, 30 passed, every own check passed
     - +0.375
     - 0
     - +0.079
     -
     - TM2.c only (density)
     - 1,192,119
     - ``release-1.5.rst``
   * - release 1.5, signoff run --release on run 16's build
     - 3df4aa5
     - SIGNOFF FAIL on the one listed item (TopMetal2 density); 32 passed, 10 of 10 faults, 21 of 21 recorded figures
     - +0.375
     - 0
     - +0.079
     -
     - TM2.c only (density)
     - 1,192,119
     - ``release-1.5.rst``
   * - search length at three to six lanes, RTL simulation of the worst-case and low-end tiles
     - c2f0369
     - CYCLES and the lone tile's latency bounded for any content; five lanes' figures raised to 2,363, 2,369 and 2,416
     -
     -
     -
     -
     -
     -
     - ``search-cycles.rst``
   * - AHB transfers passed on after the front end's wait, RTL simulation of 890,000 transfers against clk resets
     - db9d748
     - figures for a transfer refused for its size or address and for the first after an hclk reset; 15 one idle cycle after a transfer, 17 and 18 after an hclk reset that withdrew one
     -
     -
     -
     -
     -
     -
     - ``ahb-reset-waits.rst``
