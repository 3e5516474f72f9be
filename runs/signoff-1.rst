Whole sign-off run 1
====================

The first whole sign-off run, ``signoff run signoff/pam.toml`` with the
layout files of commit d9885f7 (routed, filled and streamed by the flow
of that commit), took 47 minutes on six cores. The testbench was the
version then in the work tree, committed as 7d14330. The verdict was
SIGNOFF FAIL, with 26 checks passed and four failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 553 crossings with no [[crossing]] entry
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _065791_/Y 303.2 fF (at most 300)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2828 s
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pam

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.225 ns
   * - hold slack, func, fast corner
     - +0.064 ns
   * - setup slack, shift, slow corner
     - +26.38 ns
   * - clock skew (clk), latency
     - 0.58 ns, 1.92 ns
   * - port skew
     - 0.20 ns
   * - router and deck violations
     - 0 and 0
   * - static IR drop, worst rail
     - 0.043% (0.52 mV)
   * - power, workload run
     - 54.0 mW
   * - coverage, lines and branches
     - 99.5% and 98.3%
   * - mutants caught, all and control
     - 86.7% and 85.0%
   * - utilization after routing
     - 57.0%
   * - tile interval, workload run
     - 3,592 cycles (bound 3,800)

By class, the failures were structure (one unread input), crossings
(none listed yet), electrical (one net over Liberty's capacitance limit)
and the run record (none written yet). Setup, hold, port budgets, clocks,
antennas, grid, IR drop, DRC, LVS, equivalence and function passed.

The unread input ``ahb_htrans[0]`` is real: a subordinate treats SEQ like
NONSEQ and BUSY like IDLE, so only bit 1 matters. It is now listed under
``[[allow]]`` with that reason. The 553 crossings fall into the four
handshake and flag synchronizers, the clk reset synchronizer, and the
held request and response words, which are now listed by scheme; a run
of the structure and crossing checks alone then passed on the same
layout. The capacitance miss is a repair buffer's output on a long net
and goes to the back end's repair after routing. The record needs a run
with ``--record``.

The IR-drop figure feeds every TopMetal1 supply strap of the block as an
ideal source, as a chip's TopMetal2 grid joining the straps from above
would. The drop of the chip's own grid comes on top. Four mutants of all
modules and three of the control logic survived (an SRAM enable stuck
on, the refit's term of the idle flag, one divider bit, one pyramid sum
bit, two sorter controls and a lane's offset end); the bars were met,
and better tests for them are open.
