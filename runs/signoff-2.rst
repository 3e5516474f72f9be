Whole sign-off run 2
====================

The second whole sign-off run took the layout that ``make gds views``
built from commit 3b336e6, which holds the frozen RTL with the fix to
the idle flag and the back end's final scripts: the clk trunk up the west
column, repair that keeps a tenth of the slew and capacitance limits in
hand, and the split of clock nets over the fanout limit. It ran with
``--record`` and took 53 minutes on eight cores.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 597 s
           fail pending/*: nothing fails under the pending row pam:electrical: remove the row
   PASS  slack        42 of 42 items passed, 599 s
   PASS  drc          3 of 3 items passed, 2865 s
   PASS  lvs          12 of 12 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1313 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pam:record: remove the row
   SIGNOFF FAIL pam (not signed off): 28 passed; failed: electrical, record

Both failures were the pending list itself. The capacitance miss of run 1
had gone, and this run wrote ``runs/signoff.csv``, so the two rows stood
over nothing and were removed. Everything else passed, including the
eleventh bench run ``refit_idle``, which had shown the idle flag high for
two cycles before the fix.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 1 (d9885f7)
     - run 2 (3b336e6)
   * - setup slack, slow corner
     - +0.225 ns
     - +0.267 ns
   * - hold slack, worst corner
     - +0.064 ns
     - +0.094 ns
   * - worst net capacitance against its limit
     - 303.2 of 300 fF
     - within
   * - standard-cell area
     - 1,135,571 um²
     - 1,121,320 um²
   * - synthesized cells
     - 49,239
     - 48,985
   * - power, workload run
     - 54.0 mW
     - 53.7 mW
   * - checks failed
     - structure, crossings, electrical, record
     - only the two stale pending rows

The project's own checks ran on the same layout and all passed: the
scan shift simulation (chains 0 to 6 of 1,429 or 1,430 flip-flops and
chain 7 of 96, each shifting with exactly its traced length), the
four-state reset simulation of the RTL and of the routed netlist, the
normalizer balance report (stages at 89.0% to 99.3% of the period) and
the floorplan and scan rules.

Global routing left no gcell edge short of real tracks. Against the
capacity that the layer adjustments keep back (0.65 on Metal2, 0.5 on
Metal3, 0.15 above), 1,086 edges were over by 1,396 tracks in all, in
band A, at the west end of rows R2 and R3 and in the east die margin
beside them, where the read data of the middle, coarse and template
memories runs to band A. Detailed routing then converged with no
violation. The longest of those nets, into ``u_window.image_transport``,
carried the capacitance miss of run 1.
