Release 1.5
===========

Release 1.5 is commit 3df4aa5, which brings in the figures of whole
sign-off run 16, which ``make signoff`` ran from a clean checkout of
commit 8ab28dd. The records of the release run and of CI are committed
after it. The commits between them change documents, tests and the
recorded constraint figures, not the layout's inputs. It repairs three
faults of release 1.4 at the pixel port, in the normalizer's latency
assertion and in the AHB front end's hold-back after an hclk reset, and
a fourth that the hold-back's unit bench found. It is a new layout from
the RTL, at release 1.4's cycle counts, outline, pins and pin order.

Repairs
-------

Pixel port
~~~~~~~~~~

The ingest worked out ``pix_ready`` for the next edge from its registered
copy of ``pix_valid``, so it could not tell whether the beat offered at
the current edge was taken. With one beat left in the tile, or one free
slot in the skid buffer while the builder stalled, it raised
``pix_ready`` in every other cycle. A source that lowers ``pix_valid``
between offers in the opposite phase, every 2, 4 or 6 cycles, never had
beat 1,024 taken, and the tile hung. The ``pix_ready`` register now
works out both outcomes of the edge and selects between them with
``pix_valid`` itself, one multiplexer ahead of the register, so
``pix_ready`` falls only when a beat is taken or for the tile's own
reasons. ``pix_valid`` and ``pix_data`` are still captured at the west
edge.

.. list-table:: ``make pacing``, 29 tiles from 13 source patterns
   :header-rows: 1

   * - ingest
     - three lanes
     - five lanes
   * - release 1.4
     - 12 of 12 periodic patterns hang on tile 0 with 1,023 of 1,024 beats
       taken; the random pattern passes
     - the same
   * - release 1.5
     - 29 of 29 records equal to the model's
     - 29 of 29

Normalizer assertion
~~~~~~~~~~~~~~~~~~~~

``fixed_latency`` compared ``out_valid`` with ``$past(in_valid, 10)``
from the first edge out of reset, so after a clk reset of three to seven
cycles it saw inputs from before the reset, which the reset had cleared
from the stages. The four-state run of the smoke bench fired it six
times after power-up for the same reason. The assertion now holds only
when ``rst_n`` was high at each of the ten edges before. The pipeline is
unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - release 1.5
   * - ``pam_normalizer_reset``, 48 resets of 1 to 12 cycles
     - 142 failures of ``fixed_latency`` after resets of 1 to 9 cycles
     - passes
   * - smoke bench, four-state simulator
     - 6 failures of ``fixed_latency`` after power-up
     - passes

Hold-back after an hclk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 crossed on the first sample of busy after an hclk reset, so
the ``hresetn`` tree, the withdrawn request's reset-to-Q and wire, busy's
clock-to-Q and wire, setup and skew had to add up to less than about
6 ns, and nothing bounded them. The front end now needs busy low at two
samples, one hclk period apart, which allows 26 ns, and the constraints
bound the request, busy and acknowledge crossings to 4 ns each, so the
delays add up to at most 20.7 ns (specification, Clocks, resets and
modes). The first transfer after an hclk reset takes one hclk cycle more.

The unit bench written for this found a second fault of the same kind.
With more than about 6 ns of ``hresetn`` tree the clk side can take up
the withdrawn request after the front end has loaded the next transfer's
address and control into the request's registers, and it then performs
a write that the manager never issued. The address phase now goes into
registers of its own, which the request's registers copy as the request
rises.

.. list-table:: ``pam_hold_back``, delay sums of 0 to 26 ns at 84 points each, hresetn tree up to 10 ns
   :header-rows: 1

   * - front end
     - result
   * - release 1.4
     - fails from 7 ns: 876 points, 56 of them stray writes
   * - two busy samples, request's registers loaded in the address phase
       (``tests/faults/request_registers.patch``)
     - fails from 7 ns: 56 stray writes
   * - release 1.5
     - passes to 26 ns

Runs
----

1. Whole sign-off run 15 ran from a clean checkout of e2d06d6, before the
   request's registers were changed. Its layout passed every own check but
   two: the normalizer's stage 4 held 100.5% of the period in the balance
   report (slack -0.033 ns), and sign-off's ``electrical`` check found two
   SRAM input slews over the limit at the slow corner
   (``u_tmpl_mem.u_macro/A_DIN[46]`` 0.676 ns against 0.595 ns). It was
   stopped in DRC once the RTL had changed again. The layout of 2e08780
   had neither fault (stages 87.9% to 95.3%; ``electrical``, ``slack``
   and ``clocks`` passed on it), so no layout script was changed.

2. ``make synth gds views`` from a clean checkout of 2e08780, then
   ``make update-views``, gave the committed views of 8ab28dd. The LEF
   differs from release 1.4's in antenna figures alone.

3. ``make signoff`` (whole sign-off run 16) ran from a clean checkout of
   8ab28dd beside the locked limits. ``make previous`` rebuilt release 1.4
   from 656790b in 12 minutes with every committed view equal. Sign-off
   ended as follows::

      PASS  lock         3 of 3 items passed, 1 s
      PASS  rebuilt      7 of 7 items passed, 1 s
      PASS  bench        16 of 16 items passed, 260 s
      PASS  electrical   19 of 19 items passed, 330 s
      PASS  slack        42 of 42 items passed, 352 s
      PASS  frozen       4 of 4 items passed, 466 s
      PASS  power        4 of 4 items passed, 790 s
      PASS  mutants      2 of 2 items passed, 949 s
      PASS  lvs          12 of 12 items passed, 1396 s
      PASS  routing      6 of 6 items passed, 1706 s
      OPEN  drc          3 of 4 items passed, 4264 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
      FAIL  record       18 of 21 items passed, 0 s
              fail excepted_endpoints: 1572, recorded as 1566 (within 0.02)
              fail exceptions: 15, recorded as 12 (within 0.02)
              fail max_delays_ns: 51, recorded as 47 (within 0.94)
      SIGNOFF FAIL pam (not signed off): 30 passed; failed: record; open: drc; not applicable: levels, faults

   The three figures that moved are the three new 4 ns crossing bounds.
   ``signoff run signoff/pam.toml --only exceptions,constrained --record``
   on the same build renewed them (and ``timed_endpoints``, 42,555 to
   42,623) in ``runs/signoff.csv``, which the release commit holds. Every
   own check passed (``scan-sim``, ``xcheck``, ``balance-check``,
   ``check``, ``check-lef``, ``check-lef-release``, ``check-liberty``,
   ``check-slack``, ``check-spef``). The DRC took 71 minutes, against 41
   in run 14, because CI ran beside it. On the same build,
   ``make gate-slack`` gave the clock gates' enables +0.714 ns of setup
   (slow) and +0.332 ns of hold (fast) over 103 enables, and
   ``signoff run signoff/pam_slow_power.toml --only power`` gave 34.07 mW
   at the slow corner (33.84 mW in release 1.4).

4. ``signoff run signoff/pam.toml --release`` ran from a clean checkout
   of 3df4aa5 on run 16's build, in 49 minutes beside CI::

      FAIL  drc          3 of 4 items passed, 2330 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
      PASS  faults       10 of 10 items passed, 572 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL pam (not signed off): 32 passed; failed: drc; not applicable: levels

   It failed on the listed TopMetal2 item alone, which a release allows
   no more than any other open item.

5. CI (``.ci/run`` with an empty HOME) on a clean checkout of 3df4aa5
   passed 34 of 34 steps in 30 minutes, beside the release run. On
   d08caf2 it had failed one step, ``shadow_fault``, whose planted result
   fault no longer showed in the ``stalls`` run; the target now uses
   ``long_stall`` (the commit before 3df4aa5).

.. list-table:: Against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4 (run 14)
     - release 1.5 (run 16)
   * - setup, slow corner
     - +0.436 ns
     - +0.375 ns
   * - hold, removal, fast corner
     - +0.072 ns, +0.079 ns
     - +0.079 ns, +0.116 ns
   * - power at the workload, typical
     - 40.05 mW (18,477 nJ)
     - 40.33 mW (18,606 nJ)
   * - SRAMs
     - 5.84 mW
     - 5.84 mW
   * - IR drop
     - 0.035%
     - 0.040%
   * - cells placed, synthesized
     - 67,377, 49,156
     - 66,980, 49,140
   * - cell area, utilization
     - 1,199,226 um², 59.2%
     - 1,192,119 um², 58.9%
   * - normalizer stages
     - 87.1% to 92.1%
     - 87.9% to 95.3%
   * - tile cycles, search cycles (workload)
     - 3,592, 3,632
     - 3,592, 3,632
   * - mutants, all and control
     - 90.0%, 95%
     - 90.0%, 95%; the same four survivors (0, 3, 17, 107)
   * - testbench run time
     - 46 s
     - 56 s

Timing of the changed paths
---------------------------

``pix_valid`` now reaches the ``pix_ready`` register through one
multiplexer. In run 16 it is the worst setup path at the typical and
fast corners (+1.465 ns and +1.742 ns) and is not the worst at the slow
corner. The three handshake crossings meet their 4 ns bound in every mode
and corner; the worst is busy's, +3.21 ns in shift at the slow corner,
which is also the worst setup path of shift mode. On run 15's clock-tree
netlist without parasitics each crossing took about 0.35 ns.

The fill as drawn takes 0.212 ns of setup in the flow's timer at the slow
corner (+0.158 ns without fill to -0.054 ns), and the fill as grounded
wires 0.342 ns (to -0.184 ns, 0.391 ns total negative slack)
(``make fill-timing``). Sign-off's +0.375 ns, without fill, covers the
grounded bound by 0.033 ns.

Interface figures
-----------------

The figures that the interface and design specifications now give for
CYCLES, the lone tile's latency, the AHB data phases and transfers that
meet a short clk reset come from simulations of the RTL of 2e08780 at
three to six lanes: every case tile with both template sets and the
accuracy tiles, alone (97 tiles) and back to back (291), and AHB sweeps
over the seven integer offsets of hclk against clk and over reset times
(13,800 transfers a phase against clk resets, 2,810 a phase after
releases). Their benches were written for the measurement and are not
kept. Each figure was also derived cycle by cycle from the RTL. Two
earlier figures did not reproduce: the idle AHB data phase is 9 hclk
cycles, not 8 (a template read right after another transfer with the
clk edge more than 6 ns late), and the lone tile's latency is 3,679 clk
cycles at three lanes, not 3,676, and 2,406 at five, not 2,398. The
figures assume that every synchronizer resolves at its first edge, except
the 15 ns after the release of ``rst_n``, which allows one clk period for
it.

Open items
----------

* TopMetal2 density (TM2.c) is pending, as in release 1.4: the block
  draws no TopMetal2, which belongs to the chip. The verdict is SIGNOFF
  OPEN at best, and ``--release`` fails on it.
* The hold-back after an hclk reset is bounded by the constraints with
  5.3 ns to spare (specification, Clocks, resets and modes). Two of its
  terms are not timed as paths: the reset-to-Q arc of ``host_req``, taken
  at the largest value of the slow Liberty table, and the ``hresetn`` tree,
  held by the front end's recovery timing. The unit bench models the
  delays as ideal transport delays, without setup, skew or metastability.
* ``make pacing``'s random pattern does not catch release 1.4's hang; the
  periodic patterns do. At periods 4 and 6 the engine is busy more often
  than the port is stalled.
* The planted result fault of the shadow comparison now shows in the
  ``long_stall`` run alone; the ``stalls`` run no longer meets it.
* The testbench's runs took 56 s in run 16 against the 40 s of
  ``design.json``.
* The reset synchronizer's unit bench still fails in the four-state
  simulator and passes in Verilator; the smoke bench now passes there.
* The refit accuracy bounds hold for the stated Gaussian and wider
  fall-offs only, as the specification now says.
* The other items of release 1.4's record, section Open items, stand.

Not checked
-----------

* The shadow run compares ports only, at one seed and at 7.0 ns, at
  three lanes, against release 1.3's RTL with ``tests/shadow/mends.patch``,
  which carries the pixel port's ready and the two busy samples but not
  the request's registers, since those change no port in a simulation
  without delays.
* No gate-level or timing simulation covers the hold-back with real
  delays.
