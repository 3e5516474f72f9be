Release 1.4
===========

Release 1.4 is commit 42f68fa, built by run 11 below; the figures that
run 11 recorded are committed after it. It is a new layout from the
clock-gated RTL of ``runs/power-1.4.rst``, at release 1.3's function,
cycle counts, clocks, outline, pins and pin order, and at 40.07 mW at
the workload against release 1.3's 53.38 mW.

Runs
----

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

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 9)
     - release 1.4 (run 11)
   * - power at the workload, typical
     - 53.38 mW
     - 40.07 mW
   * - workload energy
     - 24,623 nJ
     - 18,484 nJ
   * - power at the workload, slow corner
     - 44.43 mW (release 1.2's layout)
     - 33.87 mW
   * - flip-flops, clock tree, SRAMs, logic and buffers
     - 28.60, 10.16, 5.86, 8.53 mW
     - 18.91, 6.21, 5.86, 8.77 mW
   * - flip-flops on the ungated clk
     - 2,404 of 10,104
     - 414 of 10,112
   * - clock gates (clones)
     - 65 (0)
     - 94 (6)
   * - setup, slow corner
     - +0.378 ns
     - +0.333 ns
   * - hold and removal, fast corner
     - +0.078 and +0.078 ns
     - +0.080 and +0.082 ns
   * - clock gates' enables, setup (slow) and hold (fast)
     -
     - +0.196 and +0.332 ns
   * - IR drop
     - 0.051%
     - 0.071%
   * - normalizer balance
     - 86.7% to 97.6%
     - 87.5% to 94.1% of the period (make balance-check)
   * - synthesized cells, placed cells
     - 49,124, 67,869
     - 48,997, 67,000
   * - cell area, utilization
     - 1,196,896 um², 59.1%
     - 1,191,261 um², 58.9%
   * - tile cycles, search cycles (workload)
     - 3,592, 3,632
     - 3,592, 3,632
   * - decap
     - 51,687 cells, 1,650 pF
     - 51,688 cells, 1,651 pF
   * - spare cells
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
* Sign-off's ``routing`` check, OpenROAD's router check in tiles, reports
  one Metal1 spacing marker on net ``u_window.g_window[0].active[1][125]``
  at (548.92, 1068.90) um, on three small Metal1 patches that the layout
  tool drew between the wire and the flip-flop's Q pin. OpenROAD's router
  check of the same DEF over a 40 x 30 um region around it reports the
  marker with a gcell grid of 5.285 um and none with 4.142 um, 6.571 um
  or the DEF's own 7.2 um; over the whole die at the DEF's grid it
  reports 20 other markers of the same kind (one net each, Metal1 and
  Metal2, 598 s) and not this one. On release 1.3's layout, whose routing sign-off passed in run 9, the
  same whole-die check reports 29 markers of that kind. Rerouting the net alone in
  the layout tool draws the same patches. The verdict follows the grid
  and not the shapes, so the item stands in ``signoff/pending`` as a
  tool item, and the layout tool's router check of the finished
  database, which the finish stage requires to be clean, stands in for
  it. The row was tried again after release with the same sign-off
  version (1.6d): ``signoff run signoff/pam.toml --only routing`` on run
  11's build, with its own output folder, took 1,691 s and reported the
  same one marker at the same place, so the row stays.
  The kit's metal rules, which sign-off's ``drc`` check runs on the GDS,
  find no marker there or anywhere else.
* Release 1.3's tool item on sign-off's extraction of the spare tie net
  ``spare_x11_y06_low_5`` is closed for release 1.4: its ``parasitics``
  check passes, with no net in pieces. ``make extract-order`` still shows
  the split on release 1.3's layout.
* The power check weighs each of an SRAM's power states by the product of
  its pins' shares of high time. Had ``A_REN`` followed the macro enable,
  the figure would have fallen by about 4.8 mW that the macros still draw
  (``runs/power-1.4.rst``, section 3), so the pins keep release 1.3's
  encoding, and the SRAMs read 5.86 mW in both releases.
* The power is the workload's, without glitches, from a simulation
  without cell delays, and the IR drop is static.
* The fill takes setup slack that sign-off's extraction does not see
  (``make fill-timing``): in the flow timer the fill as drawn takes 0.128 ns of setup at the slow corner (+0.170 to +0.042 ns), and the fill tied to VSS 0.186 ns (to -0.016 ns); sign-off's +0.333 ns, without the fill, covers either by 0.147 ns or more.
* The Liberty views state the setup of a few inputs and the hold of the
  AHB inputs larger than flat timing; both only ask the chip for more
  margin, and the Liberty check lists them.
* The cell count is about 1.5 times the plan's 32,000. The flip-flops that
  the architecture asks for make up most of it (``runs/sizing.rst``).
* Sign-off's RTL comparison rests on random cycles for the lanes', the
  normalizer's, the window's, the pyramid's and the refit's products.
* Sign-off's mutant draw on the gated RTL met its bars, and four mutants
  survived it:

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

  Release 1.4 issues these reads. The reason given at release, that a
  dropped read hands its cycle to the pyramid builder's coarse writes
  and can move the ingest's timing, holds only if the read's cycle is
  given away. A fix that keeps the arbitration was designed and not
  built: the window flags a coarse read as unused from its row loader
  (the last template row of a block, or block 4's first row), and the
  tile buffers drop the memory enable for it while still holding the
  builder's writes back in that cycle. It changes the RTL, so it needs
  a new layout, a whole sign-off and a release run.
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
* The top-level testbench's runs took 82 s in run 11, against the
  40 s that ``design.json`` gives, which slows sign-off's gate simulation
  and mutants.
* The reset synchronizer's unit bench passes in Verilator, which CI runs,
  and fails in the four-state simulator, whose power-up reset without a
  falling edge leaves the synchronizer unknown for three cycles. The smoke
  bench's normalizer assertion ``fixed_latency`` fires six times early in
  a four-state run, on release 1.3's RTL as well.
* In scan mode an AHB template write is blocked and never answered. This
  lies outside functional operation.
* Review cases CG-1 to CG-11 come from one reviewer's reading of the plan
  and were traced by hand; the shadow run and the tests named in the
  design review cover them.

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
