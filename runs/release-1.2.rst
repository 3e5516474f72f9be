Release 1.2
===========

Release 1.2 is commit a9c74e2, built by run 8 below; the figures that
run 8 recorded are committed after it. It is the flow's own layout of
release 1.1's RTL, placed and routed again with spare cells, decap and metal fill
(specification, sections Spare cells, Decoupling capacitance and Metal
fill), at release 1.1's outline, pins and pin order.

Runs
----

1. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 7) ran from a
   fresh clone of commit 90d3bb1 into an empty build folder. The flow
   built the layout in seven minutes; sign-off passed every check but
   two. Its ``parasitics`` check failed on one net, and ``drc`` was open
   on TopMetal2's density alone (``signoff/pending``):

   .. code-block:: text

      FAIL  parasitics   0 of 3 items passed, 719 s
              fail slow_1p08V_125C: 1 of 62460 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y06_low_5
      OPEN  drc          3 of 4 items passed, 5891 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
      SIGNOFF FAIL pam (not signed off): 28 passed; failed: parasitics; open: drc; not applicable: frozen, levels, faults, record

   The net is a spare tie net. Its wires join: sign-off's ``routing``
   check found none of the 62,465 signal nets open, and its ``lvs`` check
   put every pin on its net. The flow's extraction of the same database
   gives it whole (``make check-spef`` on the hand-off SPEF: 0 of 62,461
   nets in pieces). OpenROAD's extraction of the flow's DEF, with the
   same rules as sign-off's (``make check-spef-def``, run on this
   layout after the run), gives it in the same two pieces (the tie
   cell's output with two wire nodes, apart from its eight loads):

   .. code-block:: text

      PASS spef 0 of 62461 nets in pieces, in build/views/pam_slow.spef
        spare_x11_y06_low_5: 9 pins in 2 pieces
      FAIL spef 1 of 62460 nets in pieces, in build/signoff/pam/parasitics/slow_1p08V_125C.spef
        spare_x11_y06_low_5: 9 pins in 2 pieces
      FAIL spef 1 of 62460 nets in pieces, in build/own/spef-def/pam.spef

   The item went into ``signoff/pending`` as a tool item, with ``make
   check-spef`` standing in. Commit 90d3bb1 had also moved the routed
   layout's extraction for the repair after the routing stage's save
   (extraction drops the router's patch shapes from the database); that
   changed nothing in this net.

2. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 8) ran from a
   fresh clone of commit a9c74e2 into an empty build folder, in 118
   minutes, beside the end of run 7. Its layout equals run 7's. Sign-off
   ended SIGNOFF OPEN, with only the two listed items open, and every own
   check passed:

   .. code-block:: text

      OPEN  parasitics   0 of 3 items passed, 564 s
              fail slow_1p08V_125C: 1 of 62460 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y06_low_5 [open: tool: ...]
      PASS  slack        42 of 42 items passed, 573 s
      PASS  power        4 of 4 items passed, 1247 s
      PASS  lvs          12 of 12 items passed, 1931 s
      PASS  ir           2 of 2 items passed, 1936 s
      PASS  routing      6 of 6 items passed, 2744 s
      OPEN  drc          3 of 4 items passed, 5528 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.16, 708.75) in pam [open: ...]
      PASS  goals        2 of 2 items passed, 0 s
      SIGNOFF OPEN pam (not signed off): 28 passed; open: drc, parasitics; not applicable: frozen, levels, faults, record
      PASS layout
      PASS signoff
      PASS scan-sim
      PASS xcheck
      PASS balance-check
      PASS check
      PASS check-lef
      PASS check-lef-release
      PASS check-liberty
      PASS check-slack
      PASS check-spef

   DRC ran the kit's main and extra rules with density; the density
   table found only TM2.c, and the other tables nothing that sign-off
   counts. The 98 figures of its report equal run 7's but for the RTL
   simulation time. It wrote ``runs/signoff.csv``, which is committed
   after it; no input of the build changed in that commit.

3. ``signoff run signoff/pam.toml --release`` ran on run 8's build from
   the same checkout, with run 8's recorded figures, in 55 minutes:

   .. code-block:: text

      OPEN  parasitics   (as in run 8; a release allows nothing open)
      FAIL  drc          3 of 4 items passed, 2500 s
              fail rule/TM2.c: ... [open: TopMetal2 density 0.00% ...]
      PASS  routing      6 of 6 items passed, 2728 s
      ERROR faults       9 of 10 items passed, 525 s
              error spare_named_flop: the command prints 'spare-named cells drive logic' without the fault too
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 29 passed; failed: drc, parasitics, faults; not applicable: frozen, levels

   The two open items fail a release by its rule. Nine of the ten planted
   faults were caught. The tenth, a spare-named flip-flop whose output
   drives logic, named as its expected text a phrase that the check's
   PASS line holds too, so sign-off could not tell the faulted copy from
   a clean one. Commit a83b3ea makes it expect the FAIL line (``FAIL spare
   cells``) and changes nothing else.

4. The same release run on run 8's build, from a checkout of commit
   a83b3ea, in 55 minutes: every planted fault caught, every recorded
   figure equal, and only the two open items failed, as a release
   allows nothing open:

   .. code-block:: text

      OPEN  parasitics   (as in run 8)
      FAIL  drc          3 of 4 items passed, 2476 s
              fail rule/TM2.c: ... [open: TopMetal2 density 0.00% ...]
      PASS  routing      6 of 6 items passed, 2776 s
      PASS  goals        2 of 2 items passed, 0 s
      PASS  faults       10 of 10 items passed, 516 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 30 passed; failed: drc, parasitics; not applicable: frozen, levels

   Its DRC left out the kit's extra rules, as sign-off does at a release
   of this size; runs 7 and 8 ran them. Release 1.2 is therefore built
   and checked, but not signed off: TopMetal2's density waits for the
   chip, and sign-off's extraction of one spare tie net for a sign-off
   that joins it.

5. ``signoff run signoff/pam.toml --only parasitics`` on run 8's build,
   from a checkout of commit a83b3ea, with the same sign-off version
   (1.6d), to try the tool item again: the same net, in the same two
   pieces, at all three corners (225 s):

   .. code-block:: text

      OPEN  parasitics   0 of 3 items passed, 225 s
              fail slow_1p08V_125C: 1 of 62460 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y06_low_5 [open: tool: ...]
      SIGNOFF PARTIAL pam (not signed off): 0 passed; open: parasitics; not run: ...

   ``make extract-order`` then cut the net out of run 8's DEF alone and
   extracted it twice, once in the order that the layout tool writes its
   paths and vias and once in the opposite order, with OpenROAD (whose
   extraction sign-off runs) and with the layout tool (section
   Extraction and the order of the DEF).


Extraction and the order of the DEF
-----------------------------------

``make extract-order`` (``scripts/def_one_net.py``,
``scripts/def_extract.tcl``) writes two copies of the finished DEF in
which ``spare_x11_y06_low_5`` is the only routed signal net, with its
shapes as drawn: in the first its twelve paths and ten vias stand in the
order written, in the second in the opposite order. The kit's calibrated
rules extract each copy in OpenROAD and in the layout tool. On run 8's
layout (2026-12-21, 26 s):

.. code-block:: text

   written.openroad: FAIL spef 1 of 1 nets in pieces, in build/own/extract-order/written.openroad.spef
   reversed.openroad: PASS spef 0 of 1 nets in pieces, in build/own/extract-order/reversed.openroad.spef
   written.layout: PASS spef 0 of 210 nets in pieces, in build/own/extract-order/written.layout.spef
   reversed.layout: PASS spef 0 of 210 nets in pieces, in build/own/extract-order/reversed.layout.spef
   PASS extract-order: OpenROAD's extraction of spare_x11_y06_low_5 depends on the order of its paths in the DEF

OpenROAD's split copy has the same two pieces as sign-off's SPEF. By
the resistor values, the tie cell's side runs up Metal2, along Metal3
and down the Metal2 path to the T at (1502.88, 856.38) um (46.2 and
23.8 ohm; the reversed copy has 46.0 and 23.7 ohm to the same T), and
ends there in a node of its own, while the three other Metal2 paths and
the Via1 that meet at that T form a second node that joins the eight
loads. The net's shapes are the same in both
copies, so the split follows the order of the statements in the file,
not the layout. The layout tool joins the net in both copies. Run with
``ORDER_NET=spare_x11_y06_low_6``, a net that OpenROAD joins in both
orders, the target prints ``FAIL extract-order: the finding is not
seen`` and fails, as it should. The tool item in ``signoff/pending``
quotes this finding; the DEF is left as the layout tool writes it.


Trial builds
------------

Each trial was a flow build of release 1.1's RTL from uncommitted work,
at the pinned thread counts.

Trial A had spare modules of 41 cells on a 150 um grid (116 modules),
1.60 nF of decap placed by the layout tool's own decap insertion, guided
by the drop along the rails with every TopMetal1 strap fed, and fill 5 um
wide, 2 um apart and 1 um from other shapes. Sign-off's logic, layout and
timing groups passed on it (setup +0.368 ns, hold +0.078 ns, 52.95 mW,
IR drop 0.059%), and so did LVS. DRC failed on density alone:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M3.j, rule/M3Fil.h (5 windows), rule/M4.j, rule/M5.j, rule/TM2.c

Metal2 to Metal5 stood at 26.3% to 33.9%. The decap followed the drop
more than the current: over 150 um tiles, the quarter that draws 0.7% of
the cells' power held 22% of it. Two units had fewer than four full
spare modules within reach of their registers (the result unit 2 and the
reset synchronizer 3).

Trial B shared the decap out over 50 um tiles by the cells' power: the
quarter of the tiles that draws 76.6% of the power holds 36.0% of the
decap, and is full; the next quarter (17.8% of the power) holds 37.2%,
and the last (0.3%) 1.8%. Four fills were tried on its routed layout,
measured on the GDS over the die:

.. list-table::
   :header-rows: 1

   * - fill on Metal1 to Metal5
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - trial A's: 2 um apart, 1 um from other shapes
     - 38.8%
     - 26.3%
     - 28.7%
     - 33.8%
     - 32.9%
   * - 0.6 um apart and from other shapes
     - 40.9%
     - 33.7%
     - 36.2%
     - 44.6%
     - 50.5%
   * - 1 um apart, 0.6 um from other shapes, 10 um long squares
     - 43.7%
     - 33.1%
     - 35.8%
     - 43.1%
     - 48.7%
   * - 0.42 um on Metal1 to Metal3, 1 um and 0.6 um on Metal4 and Metal5
     - 45.0%
     - 37.8%
     - 39.7%
     - 42.4%
     - 49.0%

Metal2, which the cells' pins and the vertical wires crowd, binds; only
the last fill, at the kit's minimum spacings on Metal1 to Metal3, brings
it over 35%. Turning the narrow shapes along or across the layer's
direction changed nothing.

Trial C had the released settings (modules of 46 cells on a 130 um
grid, 1.65 nF of decap by power, the last fill). The kit's density deck
on its GDS passed every rule but TopMetal2's, windows included. Its
Liberty views stated three inputs' setup 5.3 to 8.1 ps larger than flat
timing (``ahb_hready``, ``ahb_htrans[1]``, ``scan_in[4]``), against the
Liberty check's 5 ps; the check now lists pessimistic setup up to 10 ps
as it lists pessimistic hold, and its planted 20 ps fault still fails it.

Fill and extraction
-------------------

On trial C's finished layout the flow's extraction gave 657.8 pF of
wire capacitance with the fill and 620.8 pF with the fill shapes removed,
so it reads the database's fill. OpenROAD's extraction with the same
rules, as sign-off runs it on the DEF, gave 599.8 pF both ways, so it
leaves the fill out. The fill came after a repair that kept 0.1 ns in
hand and took it from +0.133 ns to +0.008 ns of setup slack in the
flow's timing; made grounded wires of ``VSS``, it took it to -0.078 ns.
The repair now keeps 0.15 ns in hand.

Decap placed after routing
--------------------------

Releases 1.0 and 1.1 placed plain filler cells at the finish because
sign-off's notes on the kit say that decap placed after routing can break
the Metal1 spacing rule M1.b. No such marker was seen in any run of this
project. ``make decap-after-route`` tried it on the repaired routed
database of run 7's first build (commit 90d3bb1, the same layout as the
release): 35,874 decap cells went into every gap of four sites or more
after routing, beside the 51,687 placed before it. The router's checker
found no marker, and the kit's Metal1 rules over the whole die found none
in that GDS and none in the released one:

.. code-block:: text

   decap after routing: 51687 placed before routing, 35874 added after it, 0 router markers
   build/decap-after-route/metal1_decap-after-route/pam_pam_metal1.lyrdb: 0 markers
   build/decap-after-route/metal1_fault/pam_pam_metal1.lyrdb: 1 markers
     M1.b: 1
       edge-pair: (2.1,0;2.1,1)|(2,1;2,0)
   build/decap-after-route/metal1_flow/pam_pam_metal1.lyrdb: 0 markers

The same Metal1 run on the target's bad input, a GDS with two Metal1
shapes 0.10 um apart, gave one M1.b marker, so the run does see the
rule. A decap cell's plates
could break M1.b only against Metal1 that the router drew across an empty
gap, and on this layout the checks found none. The cause of the markers that the
notes describe was therefore not found here; the flow keeps decap ahead
of detailed routing, where the router sees the plates, and plain filler
at the finish.

Figures of the released layout
------------------------------

The layout of runs 7 and 8 is the same: the flow repeats exactly at the
pinned thread counts, and the DEF and SPEF of the two builds are equal
byte for byte. Figures are run 8's unless a line names another source.

Spare cells (``make check`` in the own checks, and the placement log):

.. code-block:: text

   spares: 166 modules of 46 cells on a 130 um grid, 7636 cells in all
   PASS spare cells 7636 spare cells, 332 of them flip-flops, left out of the scan rules; 0 spare-named cells drive logic or a port
   PASS spare modules 166 full modules, 0 incomplete
   PASS spare reach 129.0 um from u_pyramid.mid_column\[3\]\[1\]\[5\]$_DFF_P_ to the nearest full module, bound 150 um, 10104 registers
   PASS spare cover full modules within the reach of each unit's registers, 4 wanted: ... u_reset_sync 4, u_result 5, ... u_window 158

A module takes 504 um² of cells, so the spares take 83,664 um², 2.7% of
the core. Over the bound of 150 um, Metal2 to Metal5 wire adds 0.25 ns
to a ``nand2_1`` at the slow corner (specification, section Spare cells).

Decap (``make decap-report``):

.. code-block:: text

   decap: 51687 cells, 1650 pF in all
   tiles of quarter 1 by power: 259 tiles, 76.3% of the cells' power, 34.2% of the decap (564 pF)
   tiles of quarter 2 by power: 259 tiles, 17.9% of the cells' power, 36.0% of the decap (594 pF)
   tiles of quarter 3 by power: 259 tiles, 5.5% of the cells' power, 27.5% of the decap (454 pF)
   tiles of quarter 4 by power: 258 tiles, 0.3% of the cells' power, 2.3% of the decap (38 pF)
   net capacitance: 1166 pF on data nets, 85 pF on clock nets, 1251 pF in all

The net capacitance is the flow's extraction, with the fill. Sign-off's
extraction, without it, gives 599.9 pF of wire at the typical corner.

Fill, as drawn by the finish (``7_final.log``): Metal1 350,400 um²,
Metal2 749,835, Metal3 720,650, Metal4 855,910, Metal5 1,114,930 and
TopMetal1 826,200 um², 279,204 shapes. Density, global from sign-off's
density deck (``drc/density.log``) and by window from
``scripts/window_density.py`` on the same GDS (800 um windows stepped by
400 um, with a last row and column flush with the edges, as the deck
places them; the deck's window rules found no marker):

.. list-table::
   :header-rows: 1

   * - layer
     - global
     - lowest window
     - highest window
     - release 1.1, global
     - kit's bounds, global and window
   * - Activ
     - 35.99%
     - 34.65%
     - 39.50%
     - 33.07%
     - 35% to 55%; 25% to 65%
   * - GatPoly
     - 22.93%
     - 19.83%
     - 26.16%
     - 22.75%
     - 15% or more
   * - Metal1
     - 45.10%
     - 40.63%
     - 48.07%
     - 27.38%
     - 35% to 60%; 25% to 75%
   * - Metal2
     - 37.66%
     - 25.82%
     - 42.76%
     - 14.33%
     - 35% to 60%; 25% to 75%
   * - Metal3
     - 39.55%
     - 28.56%
     - 44.67%
     - 16.99%
     - 35% to 60%; 25% to 75%
   * - Metal4
     - 42.25%
     - 31.14%
     - 47.00%
     - 15.52%
     - 35% to 60%; 25% to 75%
   * - Metal5
     - 48.68%
     - 39.01%
     - 53.99%
     - 13.81%
     - 35% to 60%; 25% to 75%
   * - TopMetal1
     - 42.15%
     - 41.76%
     - 42.64%
     - 16.50%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0%
     - 25% to 70% (open: the chip's)

Activ and GatPoly meet their rules without front-end fill, so the block
draws none; the cells' own diffusion and poly, decap and spares
included, bring Activ over 35%. The lowest Metal2 window, 25.82% against
25%, takes in part of the SRAMs of band B.

Fill and timing (``make fill-timing``, the flow's extraction and timer on
the finished database):

.. code-block:: text

   fill as drawn, 279204 shapes, 657.9 pF of wire
   func_slow   setup   0.012 ns  tns     0.000 ns  hold   0.278 ns  tns     0.000 ns
   func_fast   setup   1.616 ns  tns     0.000 ns  hold   0.073 ns  tns     0.000 ns
   no fill, 620.9 pF of wire
   func_slow   setup   0.151 ns  tns     0.000 ns  hold   0.276 ns  tns     0.000 ns
   func_fast   setup   1.652 ns  tns     0.000 ns  hold   0.072 ns  tns     0.000 ns
   fill as grounded wires, 676.4 pF of wire
   func_slow   setup  -0.076 ns  tns    -0.456 ns  hold   0.277 ns  tns     0.000 ns
   func_fast   setup   1.590 ns  tns     0.000 ns  hold   0.073 ns  tns     0.000 ns

The fill as drawn, floating, takes 0.139 ns of setup slack at the slow
corner and 0.036 ns at the fast one; tied to ``VSS`` it would take 0.227
and 0.062 ns. Hold moves by 2 ps at most. The flow's timer reads setup
0.23 ns slower than sign-off's on the same layout without fill (+0.151
against +0.378 ns), so its negative figure with grounded fill is not
sign-off's; sign-off's +0.378 ns, which leaves the fill out, covers the
larger effect by 0.151 ns.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from run 5 (``eco-1.1.rst``), release 1.2's from
run 8. Hold figures are sign-off's worst hold or removal slack of the
mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, func, slow corner
     - +0.583 ns
     - +0.378 ns
   * - setup slack, func, fast corner
     - +1.833 ns
     - +1.670 ns
   * - hold slack, func, slow corner
     - +0.299 ns
     - +0.289 ns
   * - hold slack, func, fast corner
     - +0.0987 ns
     - +0.0780 ns (removal; hold +0.0982 ns)
   * - worst hold slack, every mode and corner
     - +0.09715 ns
     - +0.0780 ns
   * - power at the workload, typical
     - 52.73 mW
     - 53.38 mW
   * - static IR drop, VDD and VSS
     - 0.04117%, 0.02808%
     - 0.04867%, 0.05058%
   * - normalizer balance
     - 87.9% to 93.0%
     - 86.7% to 97.6%
   * - cells in the synthesized netlist
     - 49,035
     - 49,035
   * - placed cells
     - 60,445
     - 67,869
   * - cell area, utilization
     - 1,110,326 um², 56.33%
     - 1,196,896 um², 59.08%
   * - wire length
     - 3,930,775 um
     - 3,976,146 um

Setup lost 0.205 ns at the slow corner: release 1.2 is a new layout, whose
repair kept 0.15 ns in hand for the fill in the flow's timing, and its
worst path is the sequencer's level register into an SRAM's enable.
The power rose by 0.65 mW: internal power by 0.99 mW (40.56 against
39.57), leakage by 0.038 mW (0.053 against 0.015), and switching power
fell by 0.39 mW (12.76 against 13.15); it was not broken down further.
The worst hold figure is now the AHB reset's removal at the fast corner.

Not checked
-----------

* The chip's TopMetal2 fill over the block, and so TM2.c, which stays
  open; the chip's own density windows that take in the block's edge.
* Fill's effect on timing in sign-off's own timer, which leaves the fill
  out; the effect comes from the flow's timer alone.
* A metal-only fix made from the spares: no ECO was drawn on this base.
* Current density on the supply and signal wires.
* The kit's ``NW.b1`` markers of the wells table inside the SRAMs' own
  layout (1,032, as in release 1.1), which sign-off does not count.
* The release run's DRC left out the kit's extra rules, as sign-off does
  at a release of this size; runs 7 and 8 ran them.

