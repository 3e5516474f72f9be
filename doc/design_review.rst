Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it for ordinary operation, for limits, errors and mode changes,
and for the budgets. A second review of the plan, by reading alone,
brought four more cases (R-1 to R-4). Every case up to R-4 held for the
plan as it then stood, and the plan was corrected. A further reading of
the parts that those fixes changed (the clk reset sequencing, the AHB
front end's reset and busy flag, and the refit's one-sided fit) brought
R-5 to R-9, and each was worked through the RTL. R-10 and R-11 concern
release 1.0 and are fixed in release 1.1. R-12 concerns release 1.2 and
is fixed in release 1.3 by a metal ECO on its spare cells. R-13 to R-16
concern release 1.4 and are fixed in release 1.5. The last column names the
test or run that covers each case, and its state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At four lanes all 18 offsets of a coarse block finish in its last
       template row, the normalizer drains one a cycle, and the next
       block rewrites the first accumulator slots at once, so at least
       two sums of every block are lost.
     - serious
     - A block's totals leave through a drain array before the next
       block writes its slots, one offset a cycle into the normalizer.
     - RTL assertion that no drain entry is overwritten before it is
       read; every record compared with the model at three to six lanes
   * - DR-2
     - With a registered ``res_ready`` the output registers reload before
       the ready arrives, so a record held high is shown and taken twice.
     - serious
     - ``res_valid`` and ``res_data`` come from registers, and the live
       ``res_ready`` drives their load enable and the buffer's pop.
     - testbench run ``stalls``: back-to-back records with ``res_ready``
       held high and random, each record counted once
   * - DR-3
     - True position (17.3, 16.0). The winner 17 sits on the edge of its
       own window, and its neighbour 16, scored by the other window, is
       not used, so the offset loses its fraction.
     - serious
     - The refit takes each neighbour from whichever window scored it,
       and sets the edge flag only when neither did.
     - testbench run ``subpixel`` at odd and even shifts on both axes;
       edge-flag share printed by ``workload``
   * - DR-4
     - At five lanes per-row rounding gives 2,272 cycles against a bound
       of 2,360, and block starts that fetch one row at a time cost
       about 15 cycles each.
     - serious
     - At five lanes two 3x3 windows form one block (both at full
       resolution), and the window prefetches the next block's first
       rows into a second set of row buffers.
     - ``FIGURE tile_cycles`` of the workload run at three, four, five
       and six lanes
   * - DR-5
     - ``res_ready`` held low fills the output buffer, and nothing holds
       the search, so the next full-resolution phase overwrites the
       scores that a later refit needs.
     - serious
     - A tile's search starts only when the refit and the output buffer
       have room for the previous tile's record. Otherwise the tile
       buffers stay owned and ``pix_ready`` falls.
     - testbench run ``long_stall``: every record once and in order
   * - DR-6
     - Tiles are framed by counting beats, so a clk reset after beat 500
       with a source that does not restart shifts every later tile.
     - serious
     - The first beat accepted after a clk reset is pixel 0 of a tile,
       and the source restarts its tile with the same reset.
     - testbench run ``clk_reset``: mid-tile reset with the source
       restarting, later records compared with the model
   * - DR-7
     - A 3 ns ``rst_n`` pulse during a crossing access: the clk side
       waits for the request to fall and the hclk side for an
       acknowledge, so ``ahb_hreadyout`` stays low for ever.
     - serious
     - In its first cycle out of reset the clk side answers a request
       that is already high with an error acknowledge.
     - testbench run ``ahb_reset``: short ``rst_n`` pulse during a
       crossing, watchdog on ``ahb_hreadyout``, ERROR checked
   * - DR-8
     - A read acknowledged just before a clk reset returns OKAY with a
       cleared value, and a template write done just before it returns
       ERROR although the word was written.
     - minor
     - The request and response holding registers have no reset, and
       an access acknowledged before a clk reset completes with OKAY.
     - testbench run ``ahb_reset``: reset one cycle after an acknowledge,
       for a read and for a template write
   * - R-1
     - The host is loading templates and ``rst_n`` falls just before a
       clk edge while a write is at the template memory. Its address and
       enable flip-flops clear at once, each with its own delay, so the
       macro can latch a changing address with the write on and damage
       another word. Recovery and removal checks cover only the release.
     - serious
     - The clk reset is sequenced. Its assertion drops the port handshake
       flip-flops at once, a flip-flop without reset blocks every SRAM
       enable at the next clk edge, and the rest of the clk logic is
       reset one edge later, so the reset's arrival is timed like data.
     - RTL assertion in the reset synchronizer that the core reset
       follows the memory block, with its unit bench; testbench run
       ``clk_reset`` resets during template loading and reads every
       template word back. RTL simulation cannot show the original
       hazard, which lies in the delays
   * - R-2
     - ``hresetn`` is released after hclk edge 0 and passes a two-stage
       synchronizer, so the front end leaves reset only after edge 2,
       while the manager's first address phase ends at edge 2. The
       transfer is lost and the manager sees OKAY.
     - serious
     - ``hresetn`` resets the front end directly, since AHB-Lite
       releases it synchronously to hclk, and its recovery and removal
       are timed.
     - testbench run ``hclk_reset``: a CTRL write in the first cycle
       after the release, read back; recovery and removal in sign-off
       timing
   * - R-3
     - True position (17.0, 17.4). The middle level's best two give full
       windows that cover y 17 to 19 only, the winner is (17, 17), and
       its neighbour at y = 16 was never scored. The plan returned a
       zero fraction with the edge flag, six sixteenths off, and the
       model followed the same rule.
     - serious
     - When one neighbour was scored by neither window, the parabola
       goes through the winner and the next two offsets on the other
       side, which its own window holds, and the result is limited to
       eight sixteenths either way. The edge flag marks such a fit.
     - model self-test and testbench run ``subpixel`` with the case
       (17.0, 17.4)
   * - R-4
     - A template read waits for the search, and ``hresetn`` pulses for
       5 ns just after the clk side took it. The front end restarts and
       raises a new request before the old acknowledge rises, then takes
       that acknowledge as its own and returns OKAY, and the new write
       is never performed.
     - serious
     - After an hclk reset the front end holds back its first request
       until a synchronized clk-side busy flag, which covers request
       seen to acknowledge withdrawn, reads low. Its synchronizer resets
       to busy.
     - host unit bench, which fails with the busy synchronizer reset to
       0; testbench run ``hclk_reset`` sweeps short ``hresetn`` pulses
       over a crossing and passes, but template reads of this RTL wait
       too little for the sweep alone to show the hazard
   * - R-5
     - A template read is acknowledged at clk edge C0 and ``rst_n``
       pulses for 2 ns. If the core reset cleared the acknowledge at C3
       while the front end was still dropping its request, the clk side
       would find the request high out of reset and answer it with an
       error, which the idle front end would take for its next transfer.
       A template write taken at C1 and acknowledged for only 14 ns could
       likewise be missed by hclk and answered ERROR although written.
     - serious as the specification read
     - No RTL change. The acknowledge, its error flag, the read data and
       the request synchronizer have no reset, and a template write is
       issued only in a cycle in which the memories are not blocked and
       acknowledged in the cycle it is written, so no reset timing gives
       OKAY unwritten or ERROR written. The interface specification now
       describes the handshake through a clk reset as built and states
       that OKAY means performed, ERROR nothing performed, and every
       transfer is answered once.
     - testbench run ``clk_reset_sweep``: ``rst_n`` pulses of several
       widths over every clk phase of a template write, a template read
       and a register access, back-to-back transfers, each response
       checked against the memory contents; host unit bench for a short
       pulse during a pending write and a reset one cycle after an
       acknowledge
   * - R-6
     - ``rst_n`` is held low for 1 ms. The specification answered a
       transfer only in the first clk cycle out of reset, so
       ``ahb_hreadyout`` would stay low for 1 ms, and for ever if
       ``rst_n`` came from a register on the same bus.
     - serious as the specification read
     - No RTL change. The front end synchronizes the clk domain's up flag
       and answers ERROR itself. The interface specification gives the
       figures from the RTL: a data phase of exactly 10 hclk cycles once
       the reset is under way, and a bound for a transfer that meets the
       fall of ``rst_n``.
     - testbench run ``clk_reset_long``: ``rst_n`` low for many tile
       times, every transfer answered ERROR with the stated data phase
   * - R-7
     - The specification bypassed only the synchronizer in scan mode, so
       the core reset would still come from the sequencing flip-flops,
       which are on the chains, and a shifted 0 would reset the core in
       mid-shift.
     - serious as the specification read
     - No RTL change. ``scan_mode`` multiplexers sit on the port, memory
       block and core reset outputs, and the port release flip-flop is
       cleared from ``rst_n``. The specification now says so.
     - scan shift simulation through every chain, which also reports
       that each sequencing flip-flop (``entry_q``, ``block_q``,
       ``core_q``, ``port_q``) and both synchronizer stages held 0 and 1
       while shifting, and fails if one did not
   * - R-8
     - The winner is at wx = 0 with s- unscored, so g = +1, and s0 =
       40,000, s1 = s2 = 20,000. D = 20,000 > 0 and
       f = trunc(8 x 60,000 / 20,000) = 24, limited to +8, half a pixel
       toward offsets that score half as much. The result also jumps
       from -8 to 0 to +8 as s2 passes the value that makes D = 0.
     - serious
     - Replaced by the fix of R-10 in release 1.1, and the tests below
       now hold that rule. A one-sided fit with D >= 0 gave -8 g when
       s1 < s0, 0 when s0 = s1 = s2 and +8 g otherwise, the limit of
       the fits with D < 0. Changed in the specification, the model and the refit RTL,
       with the refit's cycle count unchanged. Seven expected records of
       the existing tiles change (``edge_x32`` and ``low_contrast`` with
       template set 1, ``periodic``, ``noise1`` and ``eighth1`` with set
       0, ``middle_rounding`` with both).
     - model self-test, including the case above and a sweep of s2
       through D = 0 on both signs of g; refit unit vectors with D > 0,
       D = 0, D = -1 and the limit's edges on both axes and both signs
       of g; testbench run ``refit_convex``
   * - R-9
     - After an hclk reset withdraws a request at time t, the clk side
       can still see it until about t + 7 ns. The hold-back of R-4 is
       safe only if busy is set within one clk edge of the request being
       seen, and the specification did not say so.
     - minor
     - The specification states the rule and its timing. RTL assertions
       in the register block (``busy_when_seen``, ``busy_while_open``)
       hold it.
     - the assertions in every RTL run; the host unit bench fails them
       when busy is taken one edge later or drops the pending access
   * - R-10
     - True position (17.0, 17.2). The middle level's best two are
       (8, 9) and (9, 9), so both full windows cover y 17 to 19, and
       the winner (17, 17) has y = 16 unscored, g = +1. With r² falling
       as a Gaussian of 1 px, s0 = 64,237, s1 = 47,587 and s2 = 12,970,
       so D = -17,967, 3 s0 - 4 s1 + s2 = 15,333 and
       f = trunc(8 x 15,333 / -17,967) = -6. The y field is 10
       sixteenths against a true 19.2. The integer winner alone is 3.2
       off, and the refit is 9.2 off and on the wrong side. A peak on
       the winner itself with a narrower fall-off (s0 = 65,535,
       s1 = 30,003, s2 = 2,880, D > 0) gets the -8 g of R-8, half a
       pixel off. The specification, the model and the RTL agree with
       each other, so the tests that compare records with the model
       cannot show it.
     - serious
     - A one-sided fit keeps to the scored side. f = 0 when D >= 0, and
       otherwise f = g · min(max(trunc(8 (3 s0 - 4 s1 + s2) / D), 0), 8).
       Away from the ends of the search range an unscored neighbour
       arises only when the winner's window is centred at wx + g, so
       the peak, as the middle level placed it, lies between wx and
       wx + g/2. At the ends (wx or
       wy = 0 or 32) the same rule holds, and a peak beyond an end reads
       as that end with the edge flag set. Changed in the
       specification, the model and the refit RTL, with the refit's
       cycle count unchanged. It replaces the fix of R-8. 23 of the 78
       expected records change, each on an axis with its edge flag set.
       In 19 an offset that lay beyond the end of the search range (257
       to 264 sixteenths from the centre) now reads the end, and six
       fields of ``noise1``, ``low_contrast``, ``eighth1`` and
       ``middle_rounding`` lose a fit of 8 sixteenths toward the
       unscored side.
     - testbench run ``refit_accuracy`` (``+test=refit_accuracy``),
       which judges records against the true sub-pixel positions and
       fails on release 1.0; model self-test with both cases above and
       fits on either side, on the limit and without a peak for both
       signs of g; refit unit vectors with D > 0, D = 0, D < 0 on either
       side and under, on and over the limit, 3 s0 - 4 s1 + s2 = 0 and
       the range's ends, which the refit of release 1.0 fails
   * - R-11
     - ``rst_n`` is held low, ``hresetn`` is released at hclk edge H and
       a transfer is taken at H + 20 ns. The synchronizers of the up
       flag and the busy flag leave reset at 1, so the front end waits
       one more edge before it counts, and the data phase ends at
       H + 240 ns. That is 11 hclk cycles, with ``ahb_hreadyout`` low
       for 10, where the interface specification gave 10.
     - minor
     - No RTL change. The interface specification states the case: a
       transfer taken at the first hclk edge after an hclk reset, while
       the clk domain is in reset, has a data phase of 11 hclk cycles
       with ``ahb_hreadyout`` low in the first 10, and later transfers
       have 10.
     - testbench run ``clk_reset_long``, which checks exactly 11 cycles
       for that transfer
   * - R-12
     - ENABLE is cleared after the last tile, and the host polls STATUS
       until IDLE is 1 and then writes a template word. In the cycle in
       which the sequencer's registered ``refit_start`` is high,
       ``winner_held`` has just fallen, ``tiles_open`` is 0 and the
       refit is still in IDLE, so both busy terms are 0 and
       ``engine_idle`` is loaded with 1. STATUS.IDLE reads 1 for that one
       clk cycle while the refit still has a record to finish, and the
       template write that follows a read of it is answered ERROR, with
       STATUS.ERROR and the error interrupt set. The refit probe stepped
       its reads over 24 clk cycles, and at 7 ns against 20 ns a read
       only meets 7 fixed clk cycles in every 20 after a clk-side event,
       so it never sampled the cycle.
     - serious
     - ``refit_start`` joins the sequencer's ``busy`` (``eco/idle.patch``
       against release 1.2's RTL). In the layout, one spare mux2 with
       ``refit_start`` on its select and A1 input and the old next state
       on A0 gives the OR, so no cell is added. The other paths into
       ``engine_idle`` were read, and the clk reset and the clearing of
       ENABLE in the ``refit_start`` cycle were also run, and none has
       the gap. The first pixel of a tile reaches STATUS.IDLE one clk cycle
       late, because ``tile_receiving`` is a register. That can only
       happen while ENABLE is 1, when template writes are refused
       anyway, and the interface specification states it.
     - assertion ``busy_never_idle`` in the top level; testbench run
       ``refit_idle``, whose 32 tiles move the hand-over one clk cycle a
       tile against hclk-aligned STATUS reads. Both fail on release
       1.2's sequencer in the cycle after ``refit_start``
       (``make idle-release-1.2``, in CI) and pass on release 1.3.
   * - R-13
     - Templates are loaded, ENABLE is 1, and the source offers a tile's
       beats only at every second clk edge, lowering ``pix_valid`` in
       between. Once 1,023 beats are in, the ingest cannot tell from its
       registered copy of ``pix_valid`` whether the last beat was taken,
       so it raises ``pix_ready`` in every other cycle, in the phase
       opposite to the source's. Beat 1,024 is never taken and the tile
       hangs, for sources offering every 4 or 6 cycles as well. The skid
       buffer's last free slot gave the same pattern while the builder
       stalled.
     - serious
     - The ``pix_ready`` register works out both outcomes of the edge and
       selects with ``pix_valid`` itself, so ``pix_ready`` falls only
       when a beat is taken or for the tile's own reasons.
     - ``make pacing``: 29 tiles from 13 source patterns at three and
       five lanes, every record compared; it fails on release 1.4's
       ingest with 1,023 of 1,024 beats taken
       (``make pacing-release-1.4``, in CI)
   * - R-14
     - A clk reset of three to seven clk cycles comes while the
       normalizer holds scores. Its ``fixed_latency`` assertion compares
       ``out_valid`` with ``in_valid`` ten edges back from the first edge
       out of reset, and so sees inputs from before the reset, which the
       reset has cleared from the stages. The records stay correct.
     - minor
     - The assertion holds only once ``rst_n`` was high at each of the
       ten edges before.
     - unit bench ``pam_normalizer_reset``, 48 resets of 1 to 12 cycles;
       it fails on release 1.4's normalizer
       (``make normalizer-reset-release-1.4``, in CI); the smoke bench in
       the four-state simulator
   * - R-15
     - After an hclk reset the front end sampled busy once, at the first
       hclk edge after the release. A request withdrawn by the reset can
       raise busy 14 ns after the withdrawal reaches the clk side, so the
       ``hresetn`` tree, the reset-to-Q and wire of ``host_req``, the
       clock-to-Q and wire of busy, setup and skew had to stay below
       6 ns, which no constraint held. Otherwise the old template read
       completes the next CTRL write with OKAY and stale data.
     - serious
     - The front end needs busy low at two samples, which gives 26 ns,
       and the request, busy and acknowledge crossings are bounded to
       4 ns each. The specification counts the delays (20.7 ns).
     - unit bench ``pam_hold_back``, delay sums of 0 to 26 ns at 84
       clock and reset phases each; it fails on release 1.4's front end
       from 7 ns (``make hold-back-release-1.4``, in CI); sign-off's
       timing of the three bounds
   * - R-16
     - In the case of R-15 with more than about 6 ns of ``hresetn`` tree,
       the clk side takes up the withdrawn request after the front end
       has loaded the next transfer's address and control into the
       request's registers, and performs a write that the manager never
       issued.
     - serious
     - The address phase goes into registers of its own, and the
       request's registers copy it only as the request rises.
     - unit bench ``pam_hold_back`` with 10 ns of tree; with the old
       loading (``tests/faults/request_registers.patch``) it finds 56
       stray writes (``make hold-back-fault``, in CI)

Checked and found sound
-----------------------

Memory word counts and the template window, the schedule figures at
three, four and six lanes, image and template bandwidth per block, the
builder's write rate against the shared memory ports, the bit widths of
the lane sums, the normalizer and the record, the outline arithmetic
(macros 659,061 um², core about 2,040 x 1,275 um), the macro rows and
bands, pins per edge, SRAM read and setup timing with the capture
register at the macro, the port budgets after uncertainty and derates,
the normalizer's fit in its stages, scan shift timing, and static IR drop
with the supply pins on TopMetal1.

The fixes for R-1 to R-4 changed the plan's reset scheme and refit, and
R-5 to R-9 come from a reading of those parts. R-10 replaces the rule
that R-8 gave the one-sided refit.

Clock gating, release 1.4
-------------------------

The change plan of release 1.4 (``runs/power-1.4.rst``, sections 1 and
2) was reviewed before its RTL was written, by a reviewer who had no
part in it and had the requirements, the plan and release 1.3's RTL. The
review traced each case by hand through the RTL, the SRAM model and the
clock gate's cell model, and ran no simulation. Its findings CG-1 to
CG-5 were serious and each changed the RTL as written. The shadow run
(``make shadow``) compares every output of the gated RTL with release
1.3's RTL at every change in all twelve testbench runs, and covers every
case below in addition to the tests named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - Pulse registers that a default assignment clears every cycle
       (``level_start``, ``search_release``, ``sort_clear``,
       ``tmpl_valid``) are merged into the gated group whose condition
       sets them. The gate stays shut the cycle after, so the pulse
       sticks at 1. A stuck ``level_start`` resets the window's loads at
       every edge and the first tile hangs, and a stuck ``sort_clear``
       leaves only the last insert in the sorter.
     - serious
     - A register with a default assignment loads every cycle and stays
       on the ungated clk. Every gated register keeps its own condition
       inside the gated block.
     - assertions ``start_pulse``, ``release_pulse`` and ``clear_pulse``
       in the sequencer, each seen to fail on the stuck pulse; every
       testbench run
   * - CG-2
     - ``drain_wait`` loads at a block's last row and also counts down
       while it is not zero. Gated on the last-row condition alone, it
       never reaches zero, no block is drained and the tile hangs.
     - serious
     - ``drain_wait``, ``drain_pending`` and ``drain_sums_missing`` stay
       ungated. Only the drain's level, type and block are gated.
     - assertions ``drain_countdown`` and ``drain_taken`` in the
       sequencer, each seen to fail on the narrowed enable
   * - CG-3
     - The refit's ``axis`` is cleared in READ and set in RESULT. Gated
       on RESULT, it is never cleared, and from the second tile on the
       record is offered after one axis with the first tile's x fraction.
     - serious
     - The refit's gate is open whenever the refit is not idle, and
       every register keeps its own condition.
     - testbench runs ``refit_accuracy`` and ``subpixel`` (consecutive
       tiles with different fractions); a gate without READ was seen to
       fail the comparison with release 1.3's RTL
   * - CG-4
     - The window's transport registers load one edge after the SRAM
       wrapper's read-data register. Gated by the wrapper's
       ``read_pending``, they load one edge too early, so a host
       template read returns the previous word and the last word of
       each template row is lost.
     - serious
     - The template transport stays ungated. The image transport is
       gated by the read tag one edge behind ``read_pending``
       (``tag_valid[1]`` outside the full level), at which its word is
       always loaded.
     - shadow run, all twelve runs; the wrapper gate opened one edge
       early was seen to fail the bench (0 of 16 records)
   * - CG-5
     - The ingest's port registers load every cycle and have no load
       condition. Gated on ``pix_valid``, ``port_valid`` never falls and
       one beat is written several times. The enable would also come
       from an input port with 2.2 ns left.
     - serious
     - The west-edge port registers and the beat registers stay
       ungated.
     - every testbench run, ``stalls`` and ``long_stall`` with the
       port held and released
   * - CG-6
     - The middle and coarse macros already idle with ``A_REN`` low, so
       the plan's SRAM idle saving is about 0.25 mW, not 0.34 mW.
     - minor
     - The estimate is corrected. The pin encoding is kept as in release
       1.3 for the reason given in ``runs/power-1.4.rst``.
     - none (power figure)
   * - CG-7
     - About 250 flip-flops load every cycle and cannot be gated, and
       the refit's read counters are cleared in every idle cycle. The
       plan's bound of 10.9 mW counts them.
     - minor
     - The saving is taken from the gates' measured enable duty and the
       power estimate (``runs/power-1.4.rst``, section 3).
     - power estimate at placement and the clock tree; sign-off's power
       check
   * - CG-8
     - In the registers unit, dropping the ``if (start)`` of the
       template and read-data registers because the gate carries
       ``start`` could hide the qualified crossing from the crossing
       check.
     - minor
     - Each register keeps its ``if``.
     - sign-off's ``crossings`` check on release 1.4
   * - CG-9
     - The cell model passes an X enable as a clock edge, so a gated
       register without its own condition loads where release 1.3's
       held.
     - minor
     - Every gated register keeps its own condition.
     - four-state run ``make xcheck`` (RTL and netlist)
   * - CG-10
     - The result buffer's gate takes ``res_ready`` from the port
       through the pop condition, about 3.2 ns before the gate's setup.
     - minor
     - none needed if the slow corner meets it
     - sign-off's ``slack`` check at the slow corner
   * - CG-11
     - ``read_pending`` on the port reset would clear before the
       memories are blocked, so a read at the edge after ``rst_n`` falls
       would miss its load.
     - minor
     - ``read_pending`` takes the core reset.
     - shadow run of ``clk_reset``, ``clk_reset_sweep`` and
       ``clk_reset_long``

Found in the work that followed: an asynchronously reset register behind
a gate is not reset in simulation when its reset is low from time zero
with no falling edge and the gate stays shut. The sorter's unit bench
starts that way and reads ``list_valid`` as X after reset where release
1.3 read 0. Its check treats X as a match, so it passes. In the top
level the core reset falls from X at the synchronizer, and silicon
resets on the level.

Coarse memory enables, release 1.4
----------------------------------

Release 1.4 leaves the coarse memory disabled for the twelve reads of a
tile whose row no lane selects (``runs/power-1.4.rst``, section 3). The
cases below were traced by hand through the window's row loader, the
sequencer's lane items, the tile buffers and the SRAM wrapper when the
change was made, and no other reviewer read them. The shadow run
compares every output with release 1.3's RTL at every change in all
twelve testbench runs, and covers every case below in addition to the
tests named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - CE-1
     - A disabled read leaves the wrapper's read-data register with the
       previous word, and the window loads that word under the read's
       tag. Were the row one that a lane selects, a record would change.
       The coarse lanes select window rows 0 and 1 of a pair block and
       row 1 of the last block; the disabled reads fill row 2 at a
       block's last template row, which only a next template row would
       use, and row 0 at the last block's first row.
     - serious if the rows were wrong
     - The window flags only those two kinds of read as unused.
     - shadow run, all twelve runs; lanes run at four to six lanes
       (``make lanes``), whose lane items differ; the edge-centre tile
       (``make centre``)
   * - CE-2
     - Were the disabled read's cycle handed to the pyramid builder, its
       coarse writes would move, and with them the ingest's stalls and
       the tile's cycle count.
     - minor
     - The tile buffers keep the write held back in that cycle
       (``coarse_wr_ready`` and the address select still follow the
       read request); only the memory enable drops.
     - testbench figure ``tile_cycles`` (3,592) and every record
       unchanged; shadow run
   * - CE-3
     - A flag taken from the wrong row state would disable used reads,
       or leave unused ones enabled.
     - serious
     - none needed
     - ``make coarse-reads`` counts 1,408 enabled reads of 1,600
       requests in the workload run, 88 a tile, and
       ``make coarse-reads-fault``, with every request enabled, reads
       1,600 and fails
   * - CE-4
     - The first read after a clk reset or an abort could be a disabled
       one and leave the read-data register unknown.
     - minor
     - none needed: a level starts at block 0's first row, whose reads
       are used, so a used read always comes first.
     - four-state run ``make xcheck`` (RTL and netlist); shadow run of
       ``clk_reset``, ``clk_reset_sweep`` and ``clk_reset_long``
   * - CE-5
     - In scan mode the macro enable is already blocked in the wrapper,
       so the flag adds no path from the scan inputs to the array.
     - minor
     - none needed
     - none: the wrapper, which blocks the enable in scan mode, is
       unchanged, and no run drives scan mode with a search under way
