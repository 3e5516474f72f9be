Release 1.0
===========

Release 1.0 is commit ecb2e3a (ecb2e3a5de3be37c737bf3e430c49d653b1d3f0c).
It holds the layout of commit 4a6880a; the two commits between them
change only the tool list in ``tools/README.rst`` and the sign-off record
``runs/signoff.csv``, neither of which the build reads. Release 1.1
starts from this layout, which ``make start`` rebuilds from the commit.

1. ``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout
   of commit 4a6880a into an empty build folder, in 53.5 minutes: the
   layout from synthesis on, the whole sign-off (SIGNOFF PASS, 29 passed)
   and every own check (scan shift, four-state reset of the RTL and the
   routed netlist, normalizer balance, floorplan and scan rules, LEF,
   Liberty and slack checks of the views). The run is recorded in
   ``signoff-4.rst``.
2. ``signoff run signoff/pam.toml --release`` then ran from a checkout of
   commit ecb2e3a inside the project's parent folder, on the same build,
   in 22 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 876 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 438 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pam: 32 passed; not applicable: frozen, levels

Each of the seven planted faults turned its own check from pass to fail:
a cut scan chain (scan shift simulation), the result count without its
reset (four-state reset simulation), 0.3 pF on each of stage 5's divisor
nets (normalizer balance), a turned SRAM (floorplan rules), a moved LEF
pin (LEF check), a skewed Liberty arc (Liberty check) and a heavy net on
the worst path (slack check of the hand-off netlist).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, slow corner
     - +0.584 ns
   * - hold slack, fast corner
     - +0.097 ns
   * - cells after synthesis
     - 49,240
   * - die
     - 2,272.32 x 1,417.50 um, 3,221,014 um²
   * - utilization after routing
     - 56.3%
   * - power at the workload, typical
     - 52.7 mW
   * - static IR drop
     - 0.041%
   * - tile interval at three lanes
     - 3,592 cycles (bound 3,800)

Not checked
-----------

The release run's DRC left out the kit's extra rules, as its note says;
the sign-off run of ``make signoff`` ran them on the same GDS and passed.
Density was checked in neither. DRC and LVS read the SRAMs as the kit's black boxes. The RTL
comparison rests on random cycles for 283 of 32,510 points. What else is
open stands in the README.
