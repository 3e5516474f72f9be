First synthesis and the lane count
==================================

The whole block was synthesized with the project's synthesis script
(slow corner, registers kept under their RTL names, clock gates kept) at
four lanes and at three, from the RTL of commit 9258775. The counts come
from ``scripts/count_cells.py`` on the netlists.

.. list-table::
   :header-rows: 1

   * - LANES
     - all cells
     - logic cells (no buffers or ties)
     - registers
     - clock gates
     - cell area (um²)
     - worst slack, synthesis estimate
   * - 4
     - 54,754
     - 52,316
     - 10,529
     - 71
     - 931,728
     - -0.90 ns
   * - 3
     - 49,196
     - 47,084
     - 10,098
     - 65
     - 862,993
     - -0.77 ns

Cell area is the netlist's area without the eight macros (659,061 um²).
Both slacks are the synthesis tool's own estimate with ideal clocks and
fan-out wires, worst in the lanes' product and accumulate paths.

A lane costs about 5,500 cells. Three lanes give the count nearest the
planned 32,000, so ``LANES`` is set to 3, where the bound on the interval
between records is 3,800 cycles. The count is still 47,084 logic cells,
about 1.5 times the plan. The plan's estimate did not carry the
flip-flops that the architecture asks for: the window's row buffers and
their second set for the next block (about 2,500 flip-flops), the
pyramid builder's partial sums (about 1,800), each lane's working and
drain banks (about 850 a lane) and the normalizer's ten stages (about
800). Nothing was added to reach a size and no function was cut. The
count stays under the limit of 64,000 cells.

Later runs at every lane count (the engine's own smoke test, 29 tiles
back to back) gave these largest intervals between records:

.. list-table::
   :header-rows: 1

   * - LANES
     - interval (cycles)
     - bound
   * - 3
     - 3,592
     - 3,800
   * - 4
     - 2,721
     - 2,900
   * - 5
     - 2,310
     - 2,360
   * - 6
     - 1,888
     - 2,000
