Release 1.1 ECO: the one-sided refit on release 1.0's routed layout
===================================================================

Review case R-10 found that release 1.0's one-sided refit points away
from the peak in ordinary tiles. Every refit test compared the RTL with
the model, which shared the rule, so none could see it. The fix was
delivered as a functional ECO on the routed layout of release 1.0, with
its outline, pins, placement and clock tree kept.

Test first
----------

The refit accuracy run (``+test=refit_accuracy``, tiles from
``tests/cases/gen_accuracy.py``) judges each record against the true
sub-pixel position, limited to the search range, with the bounds of the
specification, section Refit accuracy: 3 sixteenths for a two-sided fit
and 6 for a one-sided one. On release 1.0's refit (``make
accuracy-release-1.0``) 10 of its 38 fits fail:

.. code-block:: text

   accuracy r10              y one-sided true  17.20 record    10 ( 16.62) error  -9.20, over 6
   accuracy x_low_edge       x one-sided true  17.20 record    10 ( 16.62) error  -9.20, over 6
   accuracy x_high_edge      x one-sided true  12.80 record   -41 ( 13.44) error  10.20, over 6
   accuracy y_high_edge      y one-sided true  12.80 record   -42 ( 13.38) error   9.20, over 6
   accuracy peak_on_winner   x one-sided true  15.00 record   -24 ( 14.50) error  -8.00, over 6
   accuracy x0_in_y0_out     y one-sided true  -0.50 (0.00 in range) record  -264 ( -0.50) error  -8.00, over 6
   accuracy x0_out_y32_in    x one-sided true  -0.50 (0.00 in range) record  -264 ( -0.50) error  -8.00, over 6
   accuracy x32_in_y32_out   y one-sided true  32.50 (32.00 in range) record   264 ( 32.50) error   8.00, over 6
   accuracy x32_out_y0_in    x one-sided true  32.50 (32.00 in range) record   264 ( 32.50) error   8.00, over 6
   accuracy x0_on_end        x one-sided true   0.00 record  -264 ( -0.50) error  -8.00, over 6
   BENCH FAIL 10 of 38 fits off the true position by more than the bound or with the wrong edge flag

Case r10 is R-10's tile, true position (17.0, 17.2): release 1.0 reads
y = 10 sixteenths against a true 19.2. The first four fail because the
fit points to the unscored side, ``peak_on_winner`` because a convex fall-off
took R-8's limit of -8 g, and the five range-end cases because the record
left the searched range. Release 1.1 passes all 38 fits, with largest
errors of 1.4 sixteenths two-sided and 4.8 one-sided (``make accuracy``).
With the edge flag of the refit forced to 0 in a copy of the RTL, 22 of
the 38 fits fail, so the run's flag check works too.

Sign-off's mutant draw then left a new survivor, number 19: bit 14 of
the refit's stored score at x - 2 stuck at 1. The one-sided cases of
1 px spots have that score near 20,000, whose bit 14 is set already, or
give 0 whatever it holds. Two tiles of 1.75 px spots, one-sided on both
axes with the peak 0.45 px from the winner, have every far score between
40,000 and 44,000 with bit 14 clear; they read within 1.2 sixteenths, and
7.2 with that bit set. With bit 14 forced in each of the refit's eight
stored scores in turn, in copies of the RTL, the run fails every time,
and sign-off's draw now leaves only survivor 16, which a proof covers.

The rule and the RTL
--------------------

A one-sided fit now gives 0 when D >= 0 or when the parabola's vertex lies
on the unscored side, and otherwise moves toward the scored side by at
most 8 sixteenths, at the ends of the search range as well (specification,
section Refit). The model, the refit unit vectors and the expected
records followed; 23 of the 78 expected records changed, all on an axis
with its edge flag set.

The RTL change (``eco/refit.patch``) keeps the refit's cycles and touches
three registers' next state. The test for a vertex on the unscored side
uses the sign of the numerator already held in a register at the divide,
not the one-sided sum before it, so the changed registers' cones stay
small: a first version that folded the test into ``no_peak`` from the
one-sided sums had cones of 526 cells, this one 80. The register
``falling``, which held the direction of release 1.0's convex limit, is
no longer needed and goes.

The patch
---------

``make start`` rebuilt release 1.0 from commit ecb2e3a in an empty
folder. Its ``7_final.odb``, ``pam.def`` and ``pam.v`` had the SHA-256 of
the build that release 1.0 signed off, and its LEF, Liberty, SDC and
balance views were equal to the ones committed with it.

The comparison of the two RTL versions' netlists, register by register,
found 11 registers whose data input differs (``u_refit.flat`` and the ten
bits of ``u_refit.fraction``) and one without a partner
(``u_refit.falling``). ``u_refit.negative`` reads ``falling`` in release
1.0 and joins the list, so 12 cones were copied. From the patch report
and sign-off's ``frozen`` check:

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells added
     - 80 (18 sg13g2_inv_1, 7 each of o21ai, nor2 and nand2b, and 41 others)
   * - cells removed
     - 69 (68 gates of the old cones and ``u_refit.falling``)
   * - cells resized, cells moved
     - 0, 0
   * - nets whose pins changed, routed again by the patch
     - 199
   * - nets rerouted, as sign-off counts them
     - 296 (the router also moved wires of neighbouring nets)
   * - scan chain 1
     - joined around ``u_refit.falling`` at ``u_refit.flip``, 1,429 flip-flops

The new cells sit where the refit's registers are, between x = 1,714 and
2,116 um and y = 180 and 326 um, in free sites that the fill gave up;
none lies in an SRAM's halo, which the patch stage checks. The flow's
repair stage found no failing check on the patched layout and changed
nothing. Detailed routing of the changed nets ended with 0 violations
after one optimization pass.

.. image:: pam_patch.png
   :width: 600

Before and after
----------------

Release 1.0's figures are from its release run (``release-1.0.rst``),
release 1.1's from run 5 (``signoff-5.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, slow corner
     - +0.584 ns
     - +0.583 ns
   * - setup slack, func, fast corner
     - +1.833 ns
     - +1.833 ns
   * - hold slack, func, slow corner
     - +0.299 ns
     - +0.299 ns
   * - hold slack, func, fast corner
     - +0.0987 ns
     - +0.0987 ns
   * - worst hold slack, every mode and corner
     - +0.09714 ns
     - +0.09715 ns
   * - power at the workload, typical
     - 52.73 mW
     - 52.73 mW
   * - static IR drop, VDD and VSS
     - 0.04125%, 0.02808%
     - 0.04117%, 0.02808%
   * - normalizer balance
     - 87.9% to 93.0%
     - 87.9% to 93.0%
   * - cells in the synthesized netlist
     - 49,240
     - 49,035
   * - placed cells
     - 60,434
     - 60,445
   * - cell area, utilization
     - 1,110,351 um², 56.33%
     - 1,110,326 um², 56.33%
   * - wire length
     - 3,926,018 um
     - 3,930,775 um

The worst setup path, the template memory's read into its capture
register, is the same in both, with 1.3 ps less slack in release 1.1.

Not checked
-----------

The chip's own timing with the renewed Liberty views was not run. The
patched region was not drawn at the metal level. The faults of the own
checks were planted again in the release run, not in a separate one.
