Whole sign-off run 4: make signoff from a clean checkout
========================================================

``make signoff SIGNOFF_ARGS=--record`` ran once, as one command, in a
fresh clone of commit 4a6880a with ``build/`` an empty folder, at the
pinned thread counts (4 for the stages, 8 from the clock trees on). It
built synthesis to GDS and the views, ran the whole sign-off and then the
own checks, in 53.5 minutes on a machine shared with other work. The
layout is the one that the same commit builds in any folder: a second
build from synthesis gave equal LEF and Liberty views byte for byte, and
sign-off's ``rebuilt`` check found the committed views equal to the ones
built. The clone lay outside the project's parent folder, so ``lock``
had nothing to compare (N/A); the release run below compares it.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  rtl          7 of 7 items passed, 698 s
           note: not a full proof: 283 of 32510 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2576 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pam: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS layout
   PASS signoff
   PASS scan-sim
   PASS xcheck
   PASS balance-check
   PASS check
   PASS check-lef
   PASS check-liberty
   PASS check-slack

Figures, against run 3
----------------------

Run 3 read the layout of commit 3b336e6, with an outline computed from
its netlist and parasitics scaled from one nominal extraction in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup slack, slow corner (func)
     - +0.267 ns
     - +0.584 ns
   * - hold slack, fast corner
     - +0.094 ns
     - +0.097 ns
   * - shift setup, slow corner
     - +26.85 ns
     - +27.22 ns
   * - clock latency, port skew
     - 1.73 ns, 0.10 ns
     - 1.55 ns, 0.05 ns
   * - cells after synthesis
     - 48,985
     - 49,240 (two refit flip-flops of R-8 and their logic)
   * - cell area, utilization after routing
     - 1,121,317 um², 56.7%
     - 1,110,351 um², 56.3%
   * - die
     - 2,272.32 x 1,417.50 um
     - the same, now fixed
   * - wire length
     - 3.86 m
     - 3.93 m
   * - power at the workload, typical
     - 53.7 mW
     - 52.7 mW
   * - static IR drop
     - 0.036%
     - 0.041%
   * - coverage, lines and branches
     - 99.5%, 98.7%
     - 99.5%, 98.7%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - compare points resting on random cycles
     - 295 of 32,504
     - 283 of 32,510

The flow's timing against sign-off's
------------------------------------

Both extract with the kit's calibrated rules and scale the capacitance to
the slow and fast corners in the same way. The flow's final timing, one
corner a session, against sign-off's on the same layout:

.. list-table::
   :header-rows: 1

   * - slack
     - flow
     - sign-off
     - gap
   * - setup, slow corner
     - +0.398 ns
     - +0.584 ns
     - flow 0.186 ns lower
   * - hold, slow corner
     - +0.237 ns
     - +0.299 ns
     - flow 0.062 ns lower
   * - setup, fast corner
     - +1.765 ns
     - +1.828 ns
     - flow 0.063 ns lower
   * - hold, fast corner
     - +0.061 ns
     - +0.097 ns
     - flow 0.036 ns lower

The flow is pessimistic at every corner. Its worst setup path (a lane's
``select_column`` to ``pixel1``) comes out 0.16 to 0.22 ns worse than in
sign-off's timer, where the template memory's read data into its wrapper
register binds at +0.584 ns (the flow gives that path +0.570 ns). On a
path that both called worst on an earlier layout of the same flow (commit
57ab320, the sequencer's ``state`` to a window clock gate), every stage of
the data path was 2 to 3% slower in the flow's timer, with equal wire
capacitance, so the gap comes from the two timers' delay calculation at
high slew and not from any net. The fresh timer session of the slack
check, which reads the hand-off netlist and SPEF, agrees with the flow
within 0.1 ps at the slow corner and 52 ps on setup at the fast one.
The kit's own min, nom and max rule sets were tried on run 3's layout
and gave 2.8 times the wire capacitance of the calibrated rules (1,597 pF
against 573 pF at nominal) and -7.1 ns of setup slack, so the flow does
not use them.

Where the worst paths are
-------------------------

``make paths`` on this layout (both corners in one session, slack in ns,
wire share of the data path's delay):

.. code-block:: text

   func_slow 0.398 0.4% lanes      -> lanes        u_lane_gen[0].u_lane.select_column[2] -> pixel1[27]
   func_slow 0.431 0.3% sequencer  -> sequencer    u_sequencer.drain_lane[0] -> norm_sum_it[23]
   func_slow 0.442 0.3% sequencer  -> sequencer    u_sequencer.drain_lane[0] -> norm_sum_it[25]
   func_slow 0.456 0.4% lanes      -> lanes        u_lane_gen[1].u_lane.select_group[1] -> pixel1[2]
   func_slow 0.462 4.9% window     -> window       u_window.load_word[2] -> load_row_block[3]
   func_slow 0.466 0.4% lanes      -> lanes        u_lane_gen[1].u_lane.select_group[1] -> pixel1[8]
   func_slow 0.486 0.2% lanes      -> lanes        u_lane_gen[2].u_lane.pixel1[22] -> sum_it2[13]
   func_slow 0.489 0.2% sequencer  -> normalizer   u_sequencer.norm_sum_i[2] -> stage1_product_it[28]
   func_slow 0.493 0.3% sequencer  -> sequencer    u_sequencer.drain_lane[0] -> norm_sum_it[19]
   func_slow 0.495 3.3% window     -> SRAM wrapper u_window.load_row_block[1] -> u_full_mem3.u_macro/A_MEN
   func_fast 0.070 1.0% port       -> ingest       pix_data[15] -> u_ingest.port_data[15]
   func_fast 0.070 1.2% port       -> ingest       pix_data[10] -> u_ingest.port_data[10]
   func_fast 0.075 1.1% port       -> ingest       pix_data[28] -> u_ingest.port_data[28]
   func_fast 0.075 0.5% ingest     -> SRAM wrapper u_ingest.full_wr_en -> u_full_mem2.u_macro/A_MEN
   func_fast 0.081 1.7% port       -> ingest       pix_data[8] -> u_ingest.port_data[8]

Setup is held by the lanes' selection of pixel columns and their square
sums, by the sequencer's drain of the lane totals into the normalizer and
by the window's row loads into the full-resolution memories. The
lane-control broadcast (the selection registers that steer each lane's
pixels) is critical, as the requirements expect. The normalizer's first
stage (its products and squares) comes in at +0.489 ns, and its divide
stages keep 0.55 ns or more. The template broadcast is not critical: its row reaches the
farthest lane with +4.0 ns. Wire delay is under 5% of every listed path,
so the limits come from logic depth and loaded gates. Hold binds at the
pixel port and the SRAM enables at the fast corner.

The read data of the memories that face band B (``make measure``, after
the length count was corrected to count drawn wires once):

.. list-table::
   :header-rows: 1

   * - memory
     - macro to wrapper register
     - wrapper register to the window
   * - template
     - longest net 186 um, slack +0.570 ns
     - longest net 1,124 um, slack +4.729 ns
   * - middle
     - longest net 89 um, slack +1.084 ns
     - longest net 202 um, slack +3.898 ns
   * - coarse
     - longest net 201 um, slack +0.678 ns
     - longest net 614 um, slack +3.485 ns
   * - template row to the farthest lane
     - longest net 318 um
     - slack +3.997 ns (lane 2)

Normalizer balance on this layout, stage by stage (``views/pam_balance.rpt``):
93.0, 91.6, 92.1, 91.9, 91.2, 90.5, 89.8, 89.9, 87.9 and 87.9% of the
period, all within 55% to 100%.

Not checked in this run
-----------------------

The planted faults of the own checks run only with ``--release`` (see
``release-1.0.rst``). DRC and LVS read the SRAMs as the kit's black boxes.
The RTL comparison rests on random cycles for 283 points
(``lane-sums.rst``). The survivor of the mutant draw is 16, whose proof
is separate from this run. The report of ``make measure`` in this run
counted each routed net twice in its totals; the figures above come from
the corrected script on the same layout.
