Whole sign-off run 3
====================

The third whole sign-off run read the same layout as run 2 (built from
commit 3b336e6), with the two cleared rows gone from the pending list
and the record of run 2 committed. It took 47 minutes on ten cores and
gave the block's first sign-off.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed, 829 s
           note: survivor 16 (all): rtl/pam_reset_sync.sv:43: u_reset_sync.entry_q stuck at 0 in '~entry_q', in the logic of u_reset_sync.port_q
   PASS  lvs          12 of 12 items passed, 858 s
   PASS  drc          3 of 3 items passed, 2777 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pam: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of run 3
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.267 ns
   * - hold slack, func, fast corner (worst)
     - +0.094 ns
   * - setup slack, shift, slow corner
     - +26.85 ns
   * - clock skew and latency (clk)
     - 0.22 ns and 1.73 ns
   * - port skew
     - 0.10 ns
   * - clock slew at registers, typical corner
     - 60 ps
   * - static IR drop, worst rail
     - 0.036% (0.43 mV)
   * - power, workload run
     - 53.7 mW
   * - router and deck violations
     - 0 and 0
   * - coverage, lines and branches
     - 99.5% and 98.7%
   * - mutants caught, all and control
     - 96.7% and 100%
   * - synthesized cells, logic cells
     - 48,985 and 46,980
   * - placed cells, standard-cell area
     - 60,619 and 1,121,317 um²
   * - utilization after routing
     - 56.7%
   * - die and core
     - 2272.3 x 1417.5 um and 2252.2 x 1394.8 um
   * - tile interval, workload run
     - 3,592 cycles (bound 3,800)

What the run leaves out is in its notes: the SRAMs are the kit's black
boxes in DRC and LVS, density was not checked, the RTL comparison rests
on random cycles for 295 of 32,504 points (lane square sums), and the
IR drop feeds every TopMetal1 strap ideally. Survivor 16 (the reset
sequencer's ``entry_q`` term in the port release) is argued equivalent,
since ``entry_q`` can be 1 only while the port flip-flop is cleared or
``block_q`` is already 1; the proof did not finish within the command's
time, and no test was written for it.
