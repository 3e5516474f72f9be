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
