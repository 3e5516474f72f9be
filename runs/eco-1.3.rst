Release 1.3 ECO: STATUS.IDLE on release 1.2's spare cells
=========================================================

Review case R-12 found that STATUS.IDLE reads 1 for one clk cycle as a
tile's winner passes from the sequencer to the refit. In the cycle in
which the registered ``refit_start`` is high, ``winner_held`` has just
fallen, ``tiles_open`` is 0 and the refit is still in IDLE, so
``engine_idle`` loads 1 while the refit has a record to finish. A host
that polls IDLE after clearing ENABLE and then writes a template word is
answered ERROR about once in 25 loops. Release 1.2 is the tape-out base,
so the fix is a metal-only ECO on its routed layout, made from its spare
cells.

Test first
----------

Two checks were added and run on release 1.2's sequencer
(``a9c74e2:rtl/pam_sequencer.sv``) with the rest of the RTL and the
bench of this release (``make idle-release-1.2``, which CI runs and which
passes only if both fail):

* The assertion ``busy_never_idle`` in the top level: ``engine_idle`` is
  0 whenever a buffer is owned, the sequencer or the refit is busy,
  ``refit_start`` is high, or ``tile_receiving`` was high the cycle
  before. It failed 13 times in the ``refit_idle`` run, first at
  83,891.5 ns, clk cycle 11,984, the cycle after ``refit_start``
  (cycle 11,983), and at every later refit that the run reached.
* The refit probe of ``refit_idle``. It stepped its STATUS reads by one
  clk cycle a tile over 24 tiles, and still passed on release 1.2 at 32
  tiles: at 7 ns against 20 ns a read meets only 7 fixed clk cycles of
  every 20 after a clk-side event, so delaying the reads by whole clk
  cycles never reached the cycle after ``refit_start``. The probe now
  starts each tile k clk cycles after an hclk edge and reads a fixed time
  after that edge, so the hand-over moves one clk cycle a tile against
  the reads, and 20 tiles meet every offset. On release 1.2 its
  thirteenth tile read IDLE = 1 in cycle 72,472, the cycle after
  ``refit_start``:

.. code-block:: text

   busy_never_idle failed 13 times, first:
          Time: 83891500  Scope: pam_tb.dut.busy_never_idle
   ERROR at 507373.3 ns (clk cycle 72482): STATUS.IDLE 1 before the record of tile 14 reached the result port
   BENCH FAIL STATUS.IDLE 1 before the record of tile 14 reached the result port

The cycle numbers relative to ``refit_start`` were read from a debug copy
of the bench, not from the committed one. With the fix both pass, the
probe's 32 tiles in about 3 s in the simulator (``make idle``), and
sign-off's bench group passed 16 of 16 runs in Verilator.

The other ways into ``engine_idle`` and STATUS were checked as follows.

.. list-table::
   :header-rows: 1

   * - case
     - how
     - result
   * - last score to the sorter
     - read, and met by the probe's reads
     - ``tiles_open`` counts down and ``winner_held`` rises at the same
       edge, so no cycle is uncovered
   * - refit to the result buffer
     - read, and met by the probe's reads
     - the refit leaves OFFER at the edge where the buffer takes the
       record, and IDLE rises with ``res_valid``, as the interface
       specification allows (records may wait in the buffer)
   * - tile taken in the ``refit_start`` cycle
     - read, not run
     - a tile is taken only from an owned buffer, so ``owned_any`` holds
       ``engine_idle`` at 0 in that cycle, on release 1.2 too
   * - ENABLE cleared in the ``refit_start`` cycle
     - read, and a directed run in the debug copy
     - ENABLE reaches only the pixel port and the template-write refusal;
       release 1.2 failed the assertion at ``refit_start`` + 1, release
       1.3 passed
   * - clk reset in the ``refit_start`` cycle
     - read, and a directed run in the debug copy
     - the internal reset follows the pin by a few clk edges, so the gap
       still showed on release 1.2; release 1.3 passed, and after the
       release STATUS read 0x00000001 and a template write got OKAY
   * - first pixel of a tile
     - read, and counted in every run
     - IDLE falls one clk cycle after the first pixel is taken, because
       ``tile_receiving`` is a register. This happens only while ENABLE
       is 1, when template writes are refused anyway; no STATUS read of
       any run sampled such a cycle (the nearest was 7 clk cycles away).
       The interface specification now states it, the RTL is unchanged,
       and the assertion checks reception from its second cycle

The fix in the RTL
------------------

``refit_start`` joins the sequencer's ``busy`` (``eco/idle.patch``
against release 1.2's RTL, with the assertion; ``make eco-source`` checks
that the patch gives this commit's RTL). It adds no state. In the
netlist, ``engine_idle`` resets to 1 on a flip-flop that resets to 0, so
the register holds the complement and its new next state is the old one
OR ``refit_start``. A spare ``sg13g2_mux2_1`` with ``refit_start`` on its
select and A1 inputs and the old next state on A0 is that OR.

The start
---------

``make start`` rebuilt release 1.2 from commit a9c74e2 in an empty
folder in 6 minutes. Its ``7_final.odb``, ``pam.def`` and ``pam.v``, and
its two Liberty views, had the SHA-256 of run 8's build, which release
1.2 signed off (``eco/release-1.2.sha256``), and its LEF, balance report
and SDC were equal to the ones committed with release 1.2. The Liberty
views committed with release 1.2 came from an earlier build of the same
layout and differ from run 8's in the fifth digit (sign-off's rebuilt
check allows 1%), so they are checked by hash against run 8's instead.

The patch
---------

``flow/eco_choose.tcl`` ranks the mux2 cells of every full module by the
sum of their Manhattan distances to ``engine_idle$_DFF_PP1_`` and
``u_sequencer.refit_start$_DFF_PP0_``, which stand 661 um apart in the
same rows, so six modules in one row tie at 680 to 688 um. Each cell
within 10 um of the nearest is wired in on a copy of the netlist and
timed with placement estimates, and ranked by the smaller of the setup
slack at ``engine_idle``'s D pin and at ``refit_start``'s Q pin
(``build/eco/choice.rpt``):

.. code-block:: text

   rank module mux distance_um slack_ns
   1 x09_y01 spare_x09_y01_mux2_1_0 680.3 3.277
   2 x09_y01 spare_x09_y01_mux2_1_1 680.3 3.255
   3 x08_y01 spare_x08_y01_mux2_1_1 680.3 3.210
   4 x08_y01 spare_x08_y01_mux2_1_0 680.3 3.205
   ...
   12 x12_y01 spare_x12_y01_mux2_1_1 687.9 1.945

``flow/eco_spare.tcl`` then takes the candidates in that order, each on a
fresh copy of the start. The first two could not be routed without
moving another net: the router left a Metal2 spacing marker with
``_010271_`` at (1255.10, 205.10) beside the first and a Metal1 spacing
marker at (1262.55, 205.69) beside the second, where other nets' fixed
wires pass over the mux's pins. The third, ``spare_x08_y01_mux2_1_1``,
routed clean and is used. Its three inputs leave the tie net
``spare_x08_y01_low_7``. The old next-state net ``_031630_`` now ends on
A0, a new net ``eco_engine_idle_next`` runs from X to the register's D
pin, and ``u_sequencer.refit_start`` keeps every wire it had and gains a
branch from its load ``_043557_/A`` to S and A1, routed as a net of its
own and then appended to it. Only these four nets are routed, with every
other net's wires fixed and the router's layers set to Metal1 to Metal3.

Fill within a layer's fill-to-wire spacing of the four nets was removed:
two 1 x 5 um shapes on Metal2 and eight 5 x 1 um shapes on Metal3 (55 um²).
Those ten windows were filled again with the rules of ``flow/fill.json``
for Metal1 to Metal3 alone, and no new shape fitted, since each window is
1 um wide and now holds a wire. The router's checker found no marker and
no antenna violation on the patched layout.

``scripts/def_changes.py`` compares the patched DEF with the start
(``build/eco/changes.rpt``):

.. code-block:: text

   net _031630_ (connections changed): Metal1 -1 +1, Metal2 -5 +9, Metal3 -11 +6, Via1 -1 +1, Via2 -2 +4
   net eco_engine_idle_next (connections changed): Metal1 -0 +2, Metal2 -0 +18, Metal3 -0 +19, Via1 -0 +2, Via2 -0 +10
   net spare_x08_y01_low_7 (connections changed): Metal1 -3 +0, Metal2 -14 +3, Metal3 -4 +5, Via1 -3 +0, Via2 -1 +1
   net u_sequencer.refit_start (connections changed): Metal1 -0 +3, Metal2 -0 +28, Metal3 -0 +50, Via1 -0 +3, Via2 -0 +16
   fill Metal2: -2 +0 of 53626
   fill Metal3: -8 +0 of 48725
   nets changed 4
   layers changed Metal1, Metal2, Metal3, Via1, Via2

No cell, pin, special net or clock net changed. The GDS of the start and
of the patch, flattened and compared layer by layer (``make eco-masks``,
``scripts/gds_layers_changed.py``, 20 minutes), differ on these layers
alone; every other layer of the 38 in the files, Activ, GatPoly, Cont,
Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 among them, has no
difference:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - area that differs (um²)
   * - Metal1
     - 8/0
     - 0.002
   * - Via1
     - 19/0
     - 0.196
   * - Metal2
     - 10/0
     - 12.581
   * - Metal2 fill
     - 10/22
     - 10.000
   * - Via2
     - 29/0
     - 1.227
   * - Metal3
     - 30/0
     - 172.943
   * - Metal3 fill
     - 30/22
     - 45.000

The masks that change are therefore Metal1, Via1, Metal2, Via2 and
Metal3. On Metal1 the new and removed stubs lie almost wholly over the
cells' own pin shapes, so only 0.002 um² differs, but the mask changes. Two builds of the patch, in
the working folder and in run 9's clean checkout, gave byte-equal DEF.

.. image:: pam_patch_1.3.png
   :width: 900

The picture (``make picture-eco`` at commit 0a64063, drawn from the
patched layout, byte-equal to run 9's) shows the patched region, about
740 x 100 um along the south rows. ``refit_start`` (yellow) runs from its
register and loads at the east end, its old wires and the new branch
alike, to the mux (red). The new next state runs from the mux to
``engine_idle``'s register at the west end, beside the old next state
and the tie net (green).

Sign-off against the start
--------------------------

``signoff/pam.toml`` names release 1.2's DEF as the ``[frozen]`` start,
keeps the base layers, ports, pins, pin order, outline and clock tree,
and holds every metal and via layer above the patch's (Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2). It lists no
``except``. Its goals were set before the patch was routed: no cell
added, removed, moved or resized, and at most five rerouted nets, the
four that the patch touches and the changed fill. Run 9 gave:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 578 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5
   PASS  goals        7 of 7 items passed, 0 s

The ``equiv`` check proved the patched netlist equal to this commit's RTL
synthesized again (the used mux is logic there), and ``rtl`` matched it
to the RTL. The floorplan and scan rules on the patched layout
(``make check-spares``, ``make scan-sim``) count the used mux as logic,
because ``build/eco/patch.rpt`` names it, and the 7,635 other spares as
spares: 165 full modules and one used, every register within 129.1 um
of a full module. Both fail when the report names no used cell (fault
``used_spare_unlisted``).

Before and after
----------------

Sign-off figures of run 8 (release 1.2, commit a9c74e2) and run 9
(release 1.3, commit 512b578); density from ``scripts/window_density.py``
and ``make eco-masks`` on the two GDS files.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, slow corner, func
     - +0.378 ns
     - +0.378 ns
   * - hold, slow corner, func
     - +0.320 ns
     - +0.320 ns
   * - setup, fast corner, func
     - +1.670 ns
     - +1.670 ns
   * - hold, fast corner, func
     - +0.098 ns (removal +0.078 ns)
     - +0.098 ns (removal +0.078 ns)
   * - paths through the mux, flow's timer
     - (none)
     - setup +3.491 ns slow, hold +0.406 ns fast
   * - power at the workload
     - 53.375 mW
     - 53.376 mW
   * - static IR drop
     - 0.049% VDD, 0.051% VSS
     - 0.049% VDD, 0.051% VSS
   * - normalizer balance
     - 86.7% to 97.6%
     - 86.7% to 97.6%
   * - Metal1 density, global
     - 45.10%
     - 45.10% (0.002 um² differs)
   * - Metal2 density, global (lowest window)
     - 37.66% (25.82%)
     - 37.66% (25.82%); wires +6.1 um², fill -10.0 um²
   * - Metal3 density, global (lowest window)
     - 39.55% (28.56%)
     - 39.55% (28.56%); wires +131.0 um², fill -45.0 um²

The worst paths did not move, since no path through the patch comes
near them. The hold slack at the slow corner differs by 0.02 ps.

Not checked
-----------

* The patched netlist ran the whole bench, ``refit_idle`` included, in
  sign-off's gate simulation from three random starts and from all ones
  (24 of 24 passed in run 9). The assertion ``busy_never_idle`` is part
  of the RTL and not of the netlist, so it ran in the RTL runs alone.
* The tile taken in the ``refit_start`` cycle was read, not run.
* Crosstalk on the long ``refit_start`` branch, which runs about 520 um
  on Metal3, was not analysed; no check of the project's asks for it.
* The GDS comparison flattens each layer and compares areas; it does not
  check the mask data preparation that a foundry would run.
