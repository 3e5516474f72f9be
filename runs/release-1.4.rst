Release 1.4
===========

Release 1.4 is commit 656790b, built by whole sign-off run 14 below; the
figures that run 14 recorded equal those that the commit holds, and the
records of run 14 and the release run are committed after it. It is a new layout
from the clock-gated RTL of ``runs/power-1.4.rst``, with the coarse memory
left disabled for the twelve reads of a tile that no lane uses, at
release 1.3's function, cycle counts, clocks, outline, pins and pin
order, and at 40.05 mW at the workload against release 1.3's 53.38 mW.

The first candidate of this release, commit 42f68fa (run 11), issued
those twelve reads. It is superseded and stays buildable from its own
commit; its runs are kept below.

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 12) ran from
   a fresh clone of 77a461f, the coarse-read change alone. Its layout
   was built; it was stopped in sign-off once the landing checks' floorplan
   rules had failed on the same placement (equal DEF by hash): the
   placer had put the reset synchronizer's six registers at the core's
   south edge, with three full spare modules within 150 um where four are
   wanted (``spare cover``). The spare stage now moves such a small unit's
   registers to the middle of its four nearest modules (3c15197; by
   (-22.5, 0.7) um here).

2. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 13) ran from
   a fresh clone of 3c15197 into an empty build folder, in 52 minutes. It
   built the layout from the RTL, rebuilt release 1.2 and release 1.3
   (``make start`` and ``make eco``) for the ``frozen`` comparison, and
   ran sign-off and every own check. Every own check passed. Sign-off was
   open on TopMetal2 density alone and failed on ``rebuilt`` alone, since
   the committed views were still run 11's; its routing check passed 6 of
   6 and reported the Metal1 row of the pending list as unused. The clone
   lay outside the project's parent folder, so its ``lock`` check had no
   lock to compare (N/A). Commit 656790b brings in run 13's views,
   recorded figures and layout picture, and drops the routing row. Run
   13's layout equals run 14's: the DEF and the routed netlist by hash,
   the GDS in every record but its date stamps. The slow-corner power
   (``signoff run signoff/pam_slow_power.toml --only power``), the fed
   IR drop (``make ir-feed``), the gates' slack (``make gate-slack``)
   and the fill's effect (``make fill-timing``) were taken on run 13's
   build.

3. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 14) ran from
   a fresh clone of 656790b beside the locked limits into an empty build
   folder:

   .. code-block:: text

      PASS  lock         3 of 3 items passed, 0 s
      PASS  rebuilt      7 of 7 items passed, 1 s
      PASS  equiv        6 of 6 items passed, 143 s
      PASS  slack        42 of 42 items passed, 258 s
      PASS  frozen       4 of 4 items passed, 347 s
      PASS  power        4 of 4 items passed, 576 s
      PASS  mutants      2 of 2 items passed, 635 s
      PASS  rtl          7 of 7 items passed, 783 s
      PASS  lvs          12 of 12 items passed, 886 s
      PASS  ir           2 of 2 items passed, 926 s
      PASS  routing      6 of 6 items passed, 1053 s
      OPEN  drc          3 of 4 items passed, 2448 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
      PASS  goals        3 of 3 items passed, 0 s
      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF OPEN pam (not signed off): 30 passed; open: drc; not applicable: levels, faults, record

   It took 58 minutes, and every own check passed (``scan-sim``,
   ``xcheck``, ``balance-check``, ``check``, ``check-lef``,
   ``check-lef-release``, ``check-liberty``, ``check-slack``,
   ``check-spef``). The figures that it recorded equal those committed
   from run 13, so ``runs/signoff.csv`` did not change, and every figure
   of its report equals run 13's but the testbench's run time (46 s
   against 34 s).

4. ``signoff run signoff/pam.toml --release`` on run 14's build, from
   run 14's own checkout of 656790b, whose recorded figures run 14 left
   unchanged:

   .. code-block:: text

      PASS  lock         3 of 3 items passed, 1 s
      PASS  rebuilt      7 of 7 items passed, 1 s
      PASS  frozen       4 of 4 items passed, 282 s
      PASS  power        4 of 4 items passed, 495 s
      PASS  routing      6 of 6 items passed, 947 s
      FAIL  drc          3 of 4 items passed, 972 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       10 of 10 items passed, 318 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 32 passed; failed: drc; not applicable: levels

   It took 22 minutes. It failed on the one listed item alone, since a
   release allows nothing open, caught all 10 planted faults and found
   all 21 recorded figures equal. Every other check passed, among them
   ``equiv``, ``slack``, ``mutants``, ``rtl``, ``lvs`` and ``ir``.

5. ``.ci/run`` on a clean clone of the release commit with an empty home
   folder: 28 steps passed and none failed, in 14 minutes, beside run
   14. On a clean clone of 408dd51, which records these runs, 28 steps
   passed and none failed, in 11 minutes; the commit after it only
   records that run.

The first candidate, commit 42f68fa
-----------------------------------

1. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 11) ran from
   a fresh clone of commit 42f68fa into an empty build folder, in
   110 minutes. It built the layout from the RTL, rebuilt release
   1.2 and release 1.3 (``make start`` and ``make eco``, both equal to
   their signed-off builds by hash) for the ``frozen`` comparison, and ran
   sign-off and every own check:

   .. code-block:: text

      PASS  frozen       4 of 4 items passed, 665 s
      PASS  slack        42 of 42 items passed, 474 s
      PASS  power        4 of 4 items passed, 1279 s
      PASS  mutants      2 of 2 items passed, 1514 s
      PASS  rtl          7 of 7 items passed, 1608 s
      PASS  ir           2 of 2 items passed, 1890 s
      PASS  lvs          12 of 12 items passed, 1922 s
      OPEN  routing      5 of 6 items passed, 2525 s
              fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_window.g_window[0].active[1][125] at 548.918 1068.900 um [open: tool: ...]
      OPEN  drc          3 of 4 items passed, 4971 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
      PASS  goals        3 of 3 items passed, 0 s
              note: workload_energy_nj = 18484, with no bound
      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF OPEN pam (not signed off): 29 passed; open: routing, drc; not applicable: levels, faults, record

2. ``signoff run signoff/pam.toml --release`` on run 11's build, from a
   checkout of the commit that records run 11's figures:

   .. code-block:: text

      PASS  lock         3 of 3 items passed, 1 s
      PASS  rebuilt      7 of 7 items passed, 1 s
      PASS  frozen       4 of 4 items passed, 569 s
      PASS  power        4 of 4 items passed, 1117 s
      FAIL  drc          3 of 4 items passed, 2310 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      FAIL  routing      5 of 6 items passed, 2628 s
              fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_window.g_window[0].active[1][125] at 548.918 1068.900 um [open: tool: ...]
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       10 of 10 items passed, 491 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 31 passed; failed: routing, drc; not applicable: levels

   It ran from a checkout of 38cb2c2 in 52 minutes. It failed on the two
   listed items alone, since a release allows nothing open, caught all 10
   planted faults and found all 21 recorded figures equal. The power tables
   of ``runs/power-1.4.rst`` equal those written from this run's
   ``power/instances.tsv``.

3. ``.ci/run`` on a clean clone of the final commit: 24 steps passed and none failed on a clean
   clone of 038813a in 26 minutes, beside the release run; the commits
   after it change only records in ``runs/``. After release, with the
   tests of mutant 107 added (``make centre``, ``make centre-fault``), 26
   steps passed and none failed on a clean clone of e3bb3f6 with an empty
   home folder, in 10 minutes.

Run 10, the same command at commit 3563dbf, was stopped in its DRC once
the working build's routing check (below) had failed; its layout is
byte for byte run 11's, since the commits between them change only a
report script and the pending list.

Before run 10, the same layout (equal DEF by hash) was checked piece by
piece in the working build: sign-off's power check (40.07 mW), slack,
electrical, clocks, sdc, constrained, exceptions, structure, crossings,
equiv, placement, macros, grid, frozen, parasitics, antenna, routing, DRC
and LVS, the slow-corner power and the fed IR drop, and every own
check. There the own slack check failed on a fault of the check itself
(it dropped the setup uncertainty at the SRAM pins; fixed in 1b94357
before run 10), and sign-off's routing check failed on the one marker
described under Open items, which became a tool item in 42f68fa.

Against release 1.3
-------------------

Release 1.4's figures are run 14's (the power by kind from run 13's
instance table, whose totals equal run 14's), the first candidate's run
11's.
The clock gates' enables come from ``make gate-slack``, the normalizer
balance from ``make balance-check`` and the decap from the layout's decap
report, each on the run's build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 9)
     - first candidate (run 11)
     - release 1.4 (run 14)
   * - power at the workload, typical
     - 53.38 mW
     - 40.07 mW
     - 40.05 mW
   * - workload energy
     - 24,623 nJ
     - 18,484 nJ
     - 18,477 nJ
   * - power at the workload, slow corner
     - 44.43 mW (release 1.2's layout)
     - 33.87 mW
     - 33.84 mW
   * - flip-flops, clock tree, SRAMs, logic and buffers
     - 28.60, 10.16, 5.86, 8.53 mW
     - 18.91, 6.21, 5.86, 8.77 mW
     - 18.90, 6.39, 5.84, 8.59 mW
   * - flip-flops on the ungated clk
     - 2,404 of 10,104
     - 414 of 10,112
     - 414 of 10,112
   * - clock gates (clones)
     - 65 (0)
     - 94 (6)
     - 94 (10)
   * - setup, slow corner
     - +0.378 ns
     - +0.333 ns
     - +0.436 ns
   * - hold and removal, fast corner
     - +0.078 and +0.078 ns
     - +0.080 and +0.082 ns
     - +0.072 (shift mode; +0.074 in function) and +0.079 ns
   * - clock gates' enables, setup (slow) and hold (fast)
     -
     - +0.196 and +0.332 ns
     - +0.525 and +0.369 ns
   * - IR drop
     - 0.051%
     - 0.071%
     - 0.035%
   * - normalizer balance
     - 86.7% to 97.6%
     - 87.5% to 94.1% of the period
     - 87.1% to 92.1% of the period
   * - synthesized cells, placed cells
     - 49,124, 67,869
     - 48,997, 67,000
     - 49,156, 67,377
   * - cell area, utilization
     - 1,196,896 um², 59.1%
     - 1,191,261 um², 58.9%
     - 1,199,226 um², 59.2%
   * - enabled coarse-memory reads a tile
     - 100
     - 100
     - 88
   * - tile cycles, search cycles (workload)
     - 3,592, 3,632
     - 3,592, 3,632
     - 3,592, 3,632
   * - decap
     - 51,687 cells, 1,650 pF
     - 51,688 cells, 1,651 pF
     - 51,631 cells, 1,651 pF
   * - spare cells
     - 166 modules, 7,636 cells
     - 166 modules, 7,636 cells
     - 166 modules, 7,636 cells

Open items
----------

* The kit's TopMetal2 density minimum (TM2.c, 25% over the block) is not
  met: TopMetal2 stays with the chip, so the block draws none (0.00%).
  It stands in ``signoff/pending``, so the verdict is SIGNOFF OPEN and not
  SIGNOFF PASS, and ``--release``, which allows nothing open, fails on
  it. The chip's TopMetal2 grid and fill over the block meet the rule
  (integration notes, section Spare cells, decap and fill).
* The first candidate's routing item is closed. On run 11's layout
  sign-off's ``routing`` check reported one Metal1 spacing marker on net
  ``u_window.g_window[0].active[1][125]``, on patches that the layout tool
  drew beside a flip-flop's Q pin, and OpenROAD's router check gave or
  withheld it by the gcell grid alone, so it stood in ``signoff/pending``
  as a tool item; a retry with sign-off 1.6d on run 11's build gave the
  same marker. Release 1.4's new layout has no such marker: its routing
  check passed 6 of 6 in runs 13 and 14 and named the row as unused, and
  the row was removed.
* Release 1.3's tool item on sign-off's extraction of the spare tie net
  ``spare_x11_y06_low_5`` is closed for release 1.4: its ``parasitics``
  check passes, with no net in pieces. ``make extract-order`` still shows
  the split on release 1.3's layout.
* The power check weighs each of an SRAM's power states by the product of
  its pins' shares of high time. Had ``A_REN`` followed the macro enable,
  the figure would have fallen by about 4.8 mW that the macros still draw
  (``runs/power-1.4.rst``, section 3), so the pins keep release 1.3's
  encoding, and the SRAMs read 5.86 mW in release 1.3 and 5.84 mW in
  release 1.4, whose coarse memory skips its unused reads.
* The power is the workload's, without glitches, from a simulation
  without cell delays, and the IR drop is static.
* The fill takes setup slack that sign-off's extraction does not see
  (``make fill-timing`` on run 13's build): in the flow timer at the slow
  corner the fill as drawn takes 0.267 ns of setup (+0.366 to +0.099 ns),
  and the fill tied to VSS 0.415 ns (to -0.049 ns, 0.088 ns of total
  negative slack). Sign-off's +0.436 ns, without the fill, covers the
  fill as drawn by 0.169 ns and the tied case by only 0.021 ns. The fill
  is drawn floating, as the kit's fill is; the tied case bounds the
  coupling. In run 11's layout the two figures were 0.128 and 0.186 ns.
  The larger figure here was not traced to its nets.
* The Liberty views state the setup of a few inputs and the hold of the
  AHB inputs larger than flat timing; both only ask the chip for more
  margin, and the Liberty check lists them.
* The cell count is about 1.5 times the plan's 32,000. The flip-flops that
  the architecture asks for make up most of it (``runs/sizing.rst``).
* Sign-off's RTL comparison rests on random cycles for the lanes', the
  normalizer's, the window's, the pyramid's and the refit's products.
* Sign-off's mutant draw on release 1.4's RTL met its bars (90.0% and
  95%), and the same four mutants as on the first candidate survived it
  (run 13):

  - 17, the reset sequencer's port release without ``entry_q``, is
    release 1.3's mutant 16, settled by its proof (``make formal``);
  - 0, ``u_sequencer.winner_held`` without its reset, passes the
    testbench because its two-state start gave the register 0. The
    four-state run from X rejects it (``make winner-reset-fault``, in CI);
  - 3, the coarse memory's ``read_pending`` stuck at 1, opens the
    read-data register's gate every cycle, which changes no output. The
    SRAM unit bench now checks that the read-data clock runs only after a
    read and rejects it (``make sram-gate-fault``, in CI);
  - 107, which sign-off names as the value after the first ``for`` of the
    sequencer's centre loading stuck at 1, also passes the workload,
    corners and subpixel runs on sign-off's own mutated build. Its
    ``mutated.v`` forces to 1 the enable of ``centre_x[1]`` in the level-1
    branch, so that register loads the second list entry's centre,
    clamped at 31, at every edge of ``gclk_list``. The edge at which the
    middle level's centres are taken (``centres_taken``) comes while the
    list still holds the coarse candidates, so the second middle window
    loses its clamp at 15. That changes a record only where the second
    coarse candidate lies at x = 8, whose middle centre must
    be 15 and not 16, which no tile of the bench's data has. The other
    edges of that clock were not traced one by one.
    ``tests/centre/gen_case.py`` searches noise seeds for such a tile
    (seed 5099) and sends it as case 34 of the lanes run from a copy of
    the bench's data; ``make centre`` passes with this RTL, and
    ``make centre-fault``, the RTL with ``tests/faults/centre_load.patch``
    (a load of that register at every edge, written after both level
    branches of the RTL), fails on record 12 as it must.
    Both run in CI.

  The proof of mutant 112 of an earlier draw was not rerun on the gated
  RTL in full: its search task reached step 269 of 300 under a 400 s limit
  on the sequencer's gated RTL and was stopped, and it was not timed on
  release 1.3's RTL.
* The finer gating inside the lanes and the pyramid builder was not done,
  since their groups change exactly as often as their gates open.
* Every template, middle and full-tile read is used, counted in six runs
  (8,832 template words issued and loaded in the workload run). Twelve of
  each tile's hundred coarse-memory reads are not, two words each of six
  rows. A coarse block k (k = 0 to 3) holds the offset rows 2k and
  2k + 1, whose eight template rows need image rows 2k to 2k + 8, and
  the row loader reads rows 2k to 2k + 9; block 4 holds offset row 8
  alone, and its loader starts at row 7 (``block_origin`` in the
  sequencer), so rows 7 and 16 (read as 15) are not needed. That is 192
  reads in the workload run, about 20 uW, scaled from the 17 uW that the
  release notes first gave for the ten reads of the last rows alone.
  The count of twelve was found after release by two trial copies of the
  RTL, not kept, whose coarse address was inverted for one kind of those
  reads each: every testbench run beside release 1.3's RTL (the shadow
  run) kept all outputs equal in both, which shows the reads unused in
  those runs and proves nothing beyond them. The first notes of this
  release said ten and missed block 4's first row.

  The first candidate (42f68fa) issued these reads. Release 1.4 leaves
  the coarse memory disabled for them and keeps the arbitration: the
  window flags a coarse read as unused from its row loader (the last
  template row of a block, or block 4's first row), and the tile buffers
  drop the memory enable for it while still holding the pyramid builder's
  writes back in that cycle, so the ingest's timing and the tile's 3,592
  cycles stay. Which rows no lane selects follows from the sequencer's
  lane items: a pair block's lanes select window rows 0 and 1, the last
  block's lanes row 1 alone (design review, CE-1). ``make coarse-reads``
  counts 1,408 enabled coarse reads of 1,600 requests in the workload
  run, 88 a tile; with every request enabled
  (``tests/faults/coarse_used.patch``) it reads 1,600 and fails. The
  SRAMs' figure fell from 5.86 to 5.84 mW.
* The transport register of the template memory stays ungated: its exact
  enable would need the clk reset in it, because a template read cut off
  by a clk reset still reaches the memory's read-data register.
* An asynchronously reset register behind a gate is not reset in
  simulation when its reset is low from time zero with no falling edge.
  The sorter's unit bench starts that way and reads X where release 1.3
  read 0; its check takes X as a match (design review, section Clock
  gating).
* STATUS.IDLE falls one clk cycle after the first pixel of a tile is
  taken, because ``tile_receiving`` is a register. The interface
  specification states it.
* The one-sided refit rule errs by up to 4.8 sixteenths (0.3 px) on a
  peak of 1 px, and 0.675 px where the middle level places the peak on
  the wrong side of the winner.
* The top-level testbench's runs took 46 s in run 14, against the 40 s
  that ``design.json`` gives (34 s in run 13 on the same machine and
  build, 82 s in run 11), which slows sign-off's gate simulation and
  mutants.
* The reset synchronizer's unit bench passes in Verilator, which CI runs,
  and fails in the four-state simulator, whose power-up reset without a
  falling edge leaves the synchronizer unknown for three cycles. The smoke
  bench's normalizer assertion ``fixed_latency`` fires six times early in
  a four-state run, on release 1.3's RTL as well.
* In scan mode an AHB template write is blocked and never answered. This
  lies outside functional operation.
* Review cases CG-1 to CG-11 come from one reviewer's reading of the plan
  and were traced by hand; the shadow run and the tests named in the
  design review cover them. Cases CE-1 to CE-5, on the coarse memory's
  enable, were traced by hand when the change was made and were read by
  no other reviewer; CE-5 (scan mode) has no test.
* The spare stage moves the registers of a small unit that has fewer
  than four full spare modules within 150 um to the middle of its four
  nearest modules. In release 1.4 that moved the reset synchronizer's six
  registers by (-22.5, 0.7) um; its recovery and removal paths pass
  sign-off's ``slack`` check at every corner.

Not checked
-----------

* The shadow run compares ports only, at one seed and at 7.0 ns, at three
  lanes; internal state and the scan path are not compared, and bits that
  the bench never varies go unseen.
* The SRAM read-data registers keep a value shifted into them in scan
  until the next read, where release 1.3's followed the macro; no test
  shows it, and every consumer takes the data only under a read tag.
* The kit's extra DRC rules are left out of the release run, as sign-off
  does at a release of this size.
