Release 1.3
===========

Release 1.3 is commit 512b578, built by run 9 below; the figures that
run 9 recorded are committed after it, in 0a64063. It is release 1.2's
routed layout with the metal-only ECO of ``runs/eco-1.3.rst``, which
fixes STATUS.IDLE in the cycle of ``refit_start`` (design review, R-12).

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 9) ran from a
   fresh clone of commit 512b578 into an empty build folder, in 116
   minutes. It rebuilt release 1.2 from commit a9c74e2 and passed ``make
   start`` (hashes of the database, DEF, netlist and Liberty views, and
   the committed LEF, balance report and SDC), chose and wired the spare
   mux2 as in the working folder (byte-equal DEF), and ran sign-off.
   Sign-off ended SIGNOFF OPEN, with only release 1.2's two listed items
   open, and every own check passed:

   .. code-block:: text

      PASS  equiv        6 of 6 items passed, 290 s
      OPEN  parasitics   0 of 3 items passed, 386 s
              fail slow_1p08V_125C: 1 of 62461 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y06_low_5 [open: tool: ...]
      PASS  slack        42 of 42 items passed, 439 s
      PASS  frozen       14 of 14 items passed, 578 s
      PASS  rtl          7 of 7 items passed, 1362 s
      PASS  ir           2 of 2 items passed, 1554 s
      PASS  lvs          12 of 12 items passed, 1679 s
      PASS  routing      6 of 6 items passed, 2460 s
      OPEN  drc          3 of 4 items passed, 5246 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
      PASS  goals        7 of 7 items passed, 0 s
      SIGNOFF OPEN pam (not signed off): 29 passed; open: drc, parasitics; not applicable: levels, faults, record

   The ``equiv`` check proved the patched netlist equal to this commit's
   RTL synthesized again, and ``rtl`` matched it to the RTL. The
   ``frozen`` check compared the patched DEF with release 1.2's:

   .. code-block:: text

      base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
      outline 0 changes, clock_tree 0 changes, layer/Metal4 0 changes, layer/Via3 0 changes,
      layer/Metal5 0 changes, layer/Via4 0 changes, layer/TopMetal1 0 changes,
      layer/TopVia1 0 changes, layer/TopMetal2 0 changes, layer/TopVia2 0 changes
      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5

   The five rerouted nets are the patch's four and the changed fill, the
   bound stated beforehand in the integration notes and in
   ``signoff/pam.toml``. The spare tie net of the tool item,
   ``spare_x11_y06_low_5``, lies in module x11_y06, which the patch did
   not touch, and sign-off's extraction splits it as at release 1.2.

2. ``signoff run signoff/pam.toml --release`` ran on run 9's build from a
   checkout of commit 0a64063, which adds run 9's recorded figures to
   512b578, in 46 minutes. Every planted fault was caught, every recorded
   figure was equal, and the run failed on the two listed items alone,
   since a release allows nothing open:

   .. code-block:: text

      FAIL  parasitics   0 of 3 items passed, 417 s
              fail slow_1p08V_125C: 1 of 62461 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y06_low_5 [open: tool: ...]
      FAIL  drc          3 of 4 items passed, 2194 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        7 of 7 items passed, 0 s
      PASS  faults       11 of 11 items passed, 392 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 31 passed; failed: drc, parasitics; not applicable: levels

   The new fault ``used_spare_unlisted`` takes the used mux out of the
   patch report, and ``make check-spares`` then fails on it as a spare
   that drives logic.

Figures
-------

Every figure of run 9 equals run 8's at release 1.2 but these: the RTL
of this commit synthesizes to 49,124 cells (49,035 at release 1.2), which
only sign-off's equivalence check reads, power at the workload is
53.376 mW (53.375 mW) and the wire length is 3,976,820 um (3,976,150 um).
Setup slack is +0.378 ns at the slow corner with OCV, hold +0.098 ns and
removal +0.078 ns at the fast corner, scan shift setup +27.225 ns, IR drop
0.049% on VDD and 0.051% on VSS, and the normalizer's stages take 86.7%
to 97.6% of the period. Coverage is 99.5% of lines and 98.7% of branches,
and the mutants are 96.7% and 100% caught. The before-and-after table of
the ECO is in ``runs/eco-1.3.rst``.

Not checked
-----------

* The release run leaves out the kit's extra DRC rules, as sign-off does
  at a release of this size; run 9 ran them.
* The two open items stand as at release 1.2: TopMetal2's density is the
  chip's (integration notes, section Spare cells, decap and fill), and
  the tool item on ``spare_x11_y06_low_5`` was tried again at the same
  sign-off version (1.6d) and gave the same split, with ``make
  check-spef`` standing in.
