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

3. Changes
----------

The RTL follows the plan as the review corrected it (design review,
cases CG-1 to CG-11). 29 new gates put about 2,000 more flip-flops behind
a gate, and 414 of 10,112 flip-flops stay on the ungated clk against
2,404 in release 1.3. Registers that load every cycle, one-cycle pulses
that a default assignment clears, counters that also move on their own,
the port registers and the synchronizers stay ungated. Each gated
register keeps its own load condition inside the gated block, so a gate
that opens more often than its registers load changes nothing.

Each new group, with the duty of its gate's enable in the RTL run of the
workload (``make power-duty``) and the power of its flip-flops and gate
from sign-off's ``power/instances.tsv`` of run 9 (release 1.3) and of the
release 1.4 layout (``scripts/power_compare.py``, which wrote the figures
below from the two tables and the synthesized netlist):

.. list-table::
   :header-rows: 1

   * - gate
     - flip-flops
     - enable duty
     - release 1.3, mW
     - release 1.4, mW
   * - ``u_refit.u_gate_busy``
     - 269
     - 0.0087
     - 1.390
     - 0.020
   * - ``u_sorter.u_gate_list``
     - 232
     - 0.0388
     - 1.147
     - 0.062
   * - ``u_result.u_gate_buffer``
     - 194
     - 0.0005
     - 1.135
     - 0.005
   * - ``u_sequencer.u_gate_drain``
     - 118
     - 0.0452
     - 0.621
     - 0.053
   * - ``u_sequencer.u_gate_list``
     - 118
     - 0.0017
     - 0.613
     - 0.008
   * - ``u_sequencer.u_gate_template``
     - 47
     - 0.0015
     - 0.244
     - 0.003
   * - ``u_sequencer.u_gate_take``
     - 33
     - 0.0002
     - 0.169
     - 0.003
   * - ``u_sequencer.u_gate_score``
     - 27
     - 0.0415
     - 0.146
     - 0.014
   * - ``u_sequencer.u_gate_issue``
     - 21
     - 0.0571
     - 0.108
     - 0.014
   * - ``u_tilebuf.u_gate_owner``
     - 9
     - 0.0010
     - 0.045
     - 0.003
   * - ``u_regs.u_gate_access``
     - 77
     - 0.0112
     - 0.457
     - 0.009
   * - ``u_regs.u_gate_count``
     - 48
     - 0.0005
     - 0.288
     - 0.004
   * - ``u_ingest.u_gate_skid``
     - 64
     - 0.1110
     - 0.337
     - 0.059
   * - ``u_ingest.u_gate_left``
     - 32
     - 0.1243
     - 0.181
     - 0.051
   * - ``u_ingest.u_gate_count``
     - 10
     - 0.2486
     - 0.060
     - 0.026
   * - ``u_ingest.u_gate_address``
     - 9
     - 0.1243
     - 0.049
     - 0.018
   * - ``u_window.u_gate_align``
     - 74
     - 0.2675
     - 0.440
     - 0.185
   * - ``u_window.u_gate_image``
     - 64
     - 0.1349
     - 0.372
     - 0.096
   * - ``u_window.u_gate_sums``
     - 45
     - 0.0823
     - 0.237
     - 0.039
   * - ``u_window.u_gate_load``
     - 19
     - 0.2208
     - 0.106
     - 0.031
   * - ``u_window.u_gate_tload``
     - 12
     - 0.1347
     - 0.065
     - 0.015
   * - ``u_full_mem0`` to ``u_full_mem3``, ``u_gate_rdata``
     - 4 x 64
     - 0.016 to 0.027
     - 1.360
     - 0.100
   * - ``u_mid_mem.u_gate_rdata``
     - 64
     - 0.1106
     - 0.343
     - 0.075
   * - ``u_tmpl_mem.u_gate_rdata``
     - 64
     - 0.1340
     - 0.357
     - 0.096
   * - ``u_coarse_mem.u_gate_rdata``
     - 64
     - 0.0243
     - 0.329
     - 0.023
   * - ``u_cand_mem.u_gate_rdata``
     - 28
     - 0.0044
     - 0.137
     - 0.003
   * - all new groups
     - 1,998
     -
     - 10.74
     - 1.02
   * - left on clk (with the eight ``read_pending`` flags)
     - 414
     -
     - 2.64
     - 2.69

A gate's enable duty is close to its group's change duty in every case
but the refit's, whose gate is open while the refit runs (0.0087 against
at most 0.005), so nothing larger was left in the groups. The finer gating
inside the lanes and the pyramid builder was not done, because their
groups change exactly as often as their gates open (section 1).

Every template, middle and full-tile read is used: template words issued
and loaded were counted equal in six runs, and each image read is carried
by its read tag to the window. Twelve of each tile's hundred coarse reads
are not used: the row of a block's last template row, which only a next
template row would need, and the last block's first row, which its lanes
never select. The first candidate of this release (42f68fa, run 11)
issued them; they were found after it (``runs/release-1.4.rst``, section
Open items). Release 1.4 leaves the coarse memory disabled for them. The
window flags the read as unused from its row loader, and the tile
buffers drop the memory enable but still hold the pyramid builder's
writes back in that cycle, so no cycle count moves. At the workload that
is 192 fewer reads (1,408 of 1,600, ``make coarse-reads``), and the
macros' figure fell from 5.86 to 5.84 mW between runs 11 and 14, close to
the 20 uW expected from the reads' share.

The SRAMs' pins keep release 1.3's encoding (``A_WEN`` from ``write``,
``A_REN`` from its inverse). With ``A_REN`` following the macro enable,
as the plan had it, the estimate at placement fell from 6.08 mW to
1.27 mW for the eight macros. The real saving is the idle charge of about
0.25 mW. The power check weighs each of the macro's power states by the
product of its pins' shares of high time, and with ``A_REN`` tied to
``A_MEN`` that product is far below the share of cycles that read, so the
figure would have hidden some 4.8 mW of read power. The encoding stays as
it was, and the SRAMs read 5.86 mW in release 1.3 and 5.84 mW in release
1.4.

4. Judged at placement and after the tree
-----------------------------------------

``make power-place`` and ``make power-cts`` run the workload on the
placed netlist in the simulator, dump two tiles of it (150.0 to 201.4 us
of the run), and report power at the typical corner in OpenROAD, which
sign-off's power check also uses. On release 1.3's routed layout, with
sign-off's typical parasitics, the estimate reads 57.84 mW where
sign-off's power check, over the whole run, reads 53.38 mW, a ratio of
0.923. The window is busier than the run as a whole, whose first 49 us
hold no tile.

.. list-table::
   :header-rows: 1

   * - layout
     - flip-flops
     - gates
     - clock tree
     - SRAMs
     - logic
     - total, mW
   * - release 1.2's, placed
     - 30.76
     - 0.93
     -
     - 6.08
     - 9.76
     - 47.53
   * - release 1.4's, placed
     - 21.35
     - 1.18
     -
     - 6.08
     - 9.99
     - 38.60
   * - release 1.2's, after the tree
     - 31.01
     - 0.21
     - 11.43
     - 6.08
     - 9.89
     - 58.62
   * - release 1.4's, after the tree, 500 um clone span (96 clones)
     - 21.22
     - 0.55
     - 7.01
     - 6.08
     - 10.08
     - 44.94
   * - release 1.4's, after the tree, sides only (5 clones)
     - 21.20
     - 0.30
     - 7.22
     - 6.08
     - 10.19
     - 44.99
   * - release 1.4's, after the tree, 1,200 um clone span (6 clones)
     - 21.21
     - 0.31
     - 7.28
     - 6.08
     - 10.15
     - 45.03

Before the tree the clock is ideal, so the gates carry the clock pins'
load and the tree is missing. The tree's estimate fell from 11.43 to
7.28 mW, because its leaves under the new gates switch only when the
gates open. Cloning by distance as well as by side of the SRAM rows gave
no less power, and the tree's setup slack was 0.476 ns with the 96
clones of a 500 um span against 0.608 ns with the 5 clones by side alone
(both built at four threads). Gates are therefore cloned only where their
flip-flops lie on both sides or spread over more than 1,200 um, which adds
one clone of the pyramid builder's gate; that tree, built at the flow's
eight threads, reads 0.482 ns, and the routed layout meets setup with
the margin given below. Scaled by 0.923, the estimate after the tree
foretold about 41.6 mW.

5. On the routed layout
-----------------------

Sign-off's power check of whole sign-off run 14 (``runs/release-1.4.rst``)
reads 40.05 mW at the typical corner for release 1.4, 13.33 mW or 25.0%
under release 1.3's 53.38 mW, against the goal of 45.4 mW; the workload
run takes 18,477 nJ against 24,623 nJ. The first candidate (run 11,
commit 42f68fa, the same RTL but for the coarse reads) read 40.07 mW and
18,484 nJ. The estimate after the tree, scaled by 0.923, had foretold
41.6 mW for the first candidate.

By kind, from sign-off's ``power/instances.tsv`` of run 9, run 11 and
run 13 (``scripts/power_compare.py``); run 13's power figures equal run
14's in every digit, on the same layout. Run 14's clock tree reads 0.18 mW
more and its other logic 0.18 mW less than run 11's, a new layout's
spread that was not traced:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3 (run 9), mW
     - first candidate (run 11), mW
     - release 1.4 (run 14), mW
   * - flip-flops
     - 28.60
     - 18.91
     - 18.90
   * - clock tree buffers
     - 10.16
     - 6.21
     - 6.39
   * - clock gates
     - 0.20
     - 0.29
     - 0.30
   * - SRAMs
     - 5.86
     - 5.86
     - 5.84
   * - logic and other buffers
     - 8.53
     - 8.77
     - 8.59
   * - fill and decap
     - 0.04
     - 0.04
     - 0.04
   * - total
     - 53.38
     - 40.07
     - 40.05

Flip-flops and clock gates by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3, mW
     - first candidate, mW
     - release 1.4, mW
   * - sequencer
     - 2.16
     - 0.35
     - 0.35
   * - refit
     - 1.48
     - 0.11
     - 0.11
   * - sorter
     - 1.15
     - 0.06
     - 0.06
   * - result buffer
     - 1.14
     - 0.01
     - 0.01
   * - registers
     - 0.82
     - 0.09
     - 0.09
   * - ingest
     - 1.24
     - 0.77
     - 0.77
   * - window
     - 3.55
     - 2.72
     - 2.75
   * - SRAM wrappers (eight)
     - 2.53
     - 0.33
     - 0.34
   * - lanes (three)
     - 9.78
     - 9.83
     - 9.80
   * - pyramid builder
     - 4.22
     - 4.22
     - 4.22
   * - normalizer
     - 0.44
     - 0.44
     - 0.44

The lanes, the pyramid builder and the normalizer were gated already and
did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 9)
     - first candidate (run 11)
     - release 1.4 (run 14)
   * - power, slow corner (``signoff/pam_slow_power.toml``)
     - 44.43 mW (release 1.2's layout)
     - 33.87 mW, of which SRAMs 4.72 mW and clock network 5.27 mW
     - 33.84 mW, of which SRAMs 4.70 mW and clock network 5.40 mW
   * - sign-off's clock network power, typical
     - 10.36 mW
     - 6.52 mW
     - 6.70 mW
   * - IR drop, every strap fed
     - 0.051%
     - 0.071%
     - 0.035%
   * - IR drop, fed at a 75.6 um TopMetal2 pitch (``make ir-feed``)
     - 0.051% (release 1.2)
     - 0.071%
     - 0.036%
   * - setup, slow corner with OCV
     - +0.378 ns
     - +0.333 ns
     - +0.436 ns
   * - hold, fast corner
     - +0.078 ns
     - +0.080 ns
     - +0.072 ns (shift mode), +0.074 ns (function)
   * - clock gates' enables (``make gate-slack``)
     -
     - +0.196 ns setup (slow), +0.332 ns hold (fast); +2.833 ns setup (fast), +0.966 ns hold (slow)
     - +0.525 ns setup (slow), +0.369 ns hold (fast); +2.574 ns setup (fast), +1.040 ns hold (slow)
   * - synthesized cells, registers, clock gates
     - 49,124, 10,104, 65
     - 48,997, 10,112, 94 (and 6 clones in the layout)
     - 49,156, 10,112, 94 (and 10 clones in the layout)
   * - cell area, utilization
     - 1,196,896 um², 59.1%
     - 1,191,261 um², 58.9%
     - 1,199,226 um², 59.2%

The worst gate enable at the slow corner is an existing queue gate of the
window; the result buffer's gate, whose enable comes from ``res_ready``
(design review, CG-10), keeps 2.57 ns at the fast corner and more at the
slow one. The IR drop with every strap fed fell from 0.071% to 0.035%
between runs 11 and 14 with the power nearly equal; the cause was not
traced, and both figures stay far under the 3% limit.

6. Not checked
--------------

* The estimate covers two tiles of the workload, not the whole run, and
  the factor between them was taken from release 1.3's layout alone.
* Glitch power is left out by the estimate and by sign-off's power check
  alike, since both run without cell delays.
* The enables' duty was measured at 7.0 ns with the workload's one seed.
