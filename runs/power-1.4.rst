Power recovery, release 1.4
===========================

Release 1.4 recovers power at the workload by clock gating, at release
1.3's function, clock, outline, pins and targets. This record holds the
analysis that came before any RTL was written, the change plan, each
change with its group's power before and after, and the runs.

1. Where the power goes
-----------------------

Sources: sign-off's power check of run 9 (release 1.3, typical corner,
the workload run), ``power/instances.tsv``; release 1.3's synthesized
netlist (``build/flow/synth.v`` of run 9), for each flip-flop's register
and the clock gate that drives it; and an RTL run of the top-level
testbench's ``workload`` run (65,902 rising clk edges) with every signal
dumped (``make power-duty``, ``scripts/power_duty.py``).

By kind, summed from ``power/instances.tsv`` of run 9 (53.38 mW in all):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
   * - flip-flops (``sg13g2_sdfrbpq``)
     - 10,436
     - 28.60
   * - buffers (clock tree, repair and port buffers)
     - 8,853
     - 11.93
   * - SRAM macros
     - 8
     - 5.86
   * - other logic
     -
     - 6.78
   * - clock gates (``sg13g2_slgcp_1``)
     - 65
     - 0.20

A flip-flop on the ungated clk costs 4.7 to 7.9 uW at the workload, of
which the clock pin's internal power is most (5.1 uW on average where
its data input is quiet). A flip-flop behind a gate costs about its
gate's duty times that, plus what its data input's switching costs.

Duty of each register group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register group is one register of the RTL (all bits of a vector or
array). Its *change duty* is the share of rising clk edges at which any
of its bits takes a new value in the workload run. A gate opened by the
group's load condition is open at least that often, so the group's power
times (1 - change duty) bounds what gating can save on its clock pins;
the load condition's own duty is measured on the gated RTL (section 3).
Per unit, for the flip-flops on the ungated clk (``make power-duty``
prints every register):

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - mW now
     - bound of the saving, mW
     - groups below 0.5 change duty
   * - sequencer
     - 404
     - 2.16
     - 2.00
     - all but ``now`` (1.00) and ``row_remaining`` (0.85)
   * - SRAM read-data registers (8 wrappers)
     - 476
     - 2.53
     - 2.40
     - all; duty 0.004 (candidates) to 0.134 (templates)
   * - window, ungated part
     - 359
     - 2.08
     - 1.80
     - all; transports and previous word 0.13 to 0.22
   * - refit
     - 283
     - 1.48
     - 1.47
     - all, at most 0.005
   * - ingest
     - 200
     - 1.24
     - 0.92
     - all; port and beat data 0.45, skid data 0.11
   * - sorter
     - 232
     - 1.15
     - 1.13
     - all, at most 0.013
   * - result buffer
     - 195
     - 1.14
     - 1.14
     - all, at most 0.0005
   * - registers
     - 137
     - 0.82
     - 0.81
     - all, at most 0.012
   * - lanes, ungated part (three)
     - 93
     - 0.66
     - 0.44
     - 69; ``select_count`` and ``select_group`` at 0.85
   * - tile buffers, pyramid remainder, resets, idle
     - 25
     - 0.14
     - 0.14
     - all

Groups that are gated already: the lanes' groups (2,880 flip-flops,
9.0 mW) change at their gates' duty (0.85 for the product and select
stages, 0.27 and 0.016 for the accumulator slots, 0.001 to 0.004 for the
finished sums), and the pyramid builder's column shift registers (1,488
flip-flops, 3.5 mW) change at 0.250 against their gate's 0.250. A finer
gate there would open as often as the present one, so no finer gating
inside the lanes and the pyramid builder is planned; their flip-flops
cost 1.9 to 3.6 uW each at duties of 0.001 to 0.27 because their data
inputs switch, which gating does not change.

SRAMs
~~~~~

The macros' typical view charges 49.6 pJ a read and 63.4 pJ a write of
the 256x64 macro, 0.31 pJ a cycle with ``A_MEN`` low and ``A_REN`` high,
and nothing with both low. Enable duty in the workload run: full-tile
memories 0.047 each, middle 0.142, templates 0.139. The read-data
registers change at nearly the enable duty (0.134 of 0.139 for the
templates), so almost every read brings new data; whether each read is
also consumed is checked in the window's change (section 3). The sure
saving is the idle cycles' charge, ``A_REN`` held high while the macro
is off: about 0.04 mW a macro, 0.34 mW for the eight.

Expected total
~~~~~~~~~~~~~~

- Flip-flops: the bound over the groups planned for gating is 10.9 mW;
  taking 85% of it for the data inputs' share that stays, 9.2 mW.
- Clock tree: the leaf buffers under the ungated roots take about
  3.4 mW; with most of their sinks behind gates of duty below 0.15,
  about 2.5 mW of that goes.
- SRAMs' idle charge: 0.34 mW.
- New gates and enable logic: about 0.2 mW more.

Expected: about 11.8 mW less, 41.5 mW at the workload, against the
target of 45.4 mW.

2. Change plan
--------------

Rules for every unit:

- A group is the registers that share a load condition. It is clocked by
  ``pam_clock_gate`` with ``enable`` the group's existing load condition
  (the OR of its registers' conditions where a group merges several) and
  ``scan_en`` on the gate's test enable. Its registers move to the gated
  clock; a register keeps its own condition inside the gated block where
  the group's enable is wider than it.
- The enable is formed from the same signals as the load condition, in
  the cycle before the edge that loads. No new state, except one flag a
  memory for its read data (below).
- A register with an asynchronous reset keeps it; a synchronous clear
  (such as a clear at a level's start) is part of its enable.
- Groups whose change duty is 0.5 or more stay on the ungated clk
  (``u_sequencer.now``, ``row_remaining``, the lanes' ``select_count``
  and ``select_group``). Groups under eight flip-flops are gated only
  when they share a condition with a larger group; otherwise a gate
  (about 3 uW) costs about what it saves.
- Synchronizers, the reset synchronizer and ``engine_idle`` stay
  ungated.
- SRAM wrappers: ``A_WEN = enable & write``, ``A_REN = enable & ~write``;
  a flag ``read_pending`` (reset to 0) records that the macro read at
  this edge, and the read-data register is clocked through a gate opened
  by it. The macro's output changes only at a read, so the register
  holds the same value cycle by cycle as before.
- Every new gate has ``scan_en`` as its test enable, so that shift
  clocks every flip-flop; every flip-flop stays on a scan chain.
- Function and cycle counts do not change. The locked testbench, every
  unit bench, the model's records, coverage and mutants, and sign-off's
  ``equiv`` and ``rtl`` checks must pass, and a shadow run compares
  release 1.3's RTL with the new RTL output by output every clk cycle
  of every testbench run.

Units: sequencer and tile buffers; refit, sorter and result buffer;
registers, ingest, the SRAM wrappers and the top level; the window's
ungated part.

Layout: each gate is placed at its sinks after global placement, and a
gate whose sinks spread wider than one clock-tree region is cloned, one
clone a region (``flow/place.tcl``). The tree is built below the gates
with the same cluster and skew settings.
