Integration notes
=================

``pam`` is delivered as a flat hard macro for IHP SG13G2 with these views,
built by ``make views`` into ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``pam.gds``
   * - abstract
     - ``pam.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``pam_slow.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``pam_fast.lib``
   * - routed netlist
     - ``pam.v``
   * - parasitics, slow and fast corners
     - ``pam_slow.spef``, ``pam_fast.spef``
   * - constraints by mode
     - ``sdc/func.sdc``, ``sdc/shift.sdc`` (with ``common.sdc``)
   * - normalizer balance report
     - ``pam_balance.rpt``

Each Liberty view is written in a session with only its own corner
loaded, from constraints without driving cells, so the fast view carries
the fast clock-to-output delays.

Placement and pins
------------------

The macro is a rectangle 1.6 wide by 1 tall. The pixel stream enters on
the west edge and the result stream leaves on the east edge. AHB-Lite,
``irq``, both clocks, both resets and the scan ports are on the south
edge, with ``clk`` below the west column. Neighbours should be placed to
match: the upstream flat-field stage to the west and the alignment unit
to the east.

Signals are routed on Metal1 to Metal5 inside the macro. The supply grid
uses horizontal Metal5 and vertical TopMetal1 straps, and the supply pins
``VDD`` and ``VSS`` are TopMetal1 straps that run the full height of the
block. TopMetal2 is left to the chip, which joins the straps from above.

Timing
------

The port budgets are those of the specification, counted from the mean
arrival of the clock at the registers. ``pix_data`` and ``pix_valid`` are
captured by registers at the west edge and ``pix_ready`` comes from one,
so the upstream stage has 65% of the period both ways. ``res_valid`` and
``res_data`` come from registers, and ``res_ready`` drives the load enable
of the output registers, with 3.15 ns outside the block in each
direction. The AHB-Lite ports have 10 ns of the 20 ns hclk period
outside the block.

``hresetn`` must be released synchronously to hclk, as AHB-Lite requires.
Its recovery and removal are timed against hclk. ``rst_n`` may change at
any time. Both clocks must run while ``rst_n`` is low.

The design is one flat level, so its sign-off timing is already flat.
There are no hardened blocks inside it. At the chip level the block's
Liberty views give its port timing.

Test
----

``scan_mode`` and ``scan_en`` are both 0 in functional operation. In shift
mode both are 1 and both clocks run at 40 ns. There are eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the hclk flip-flops and
chains 0 to 6 the clk flip-flops, so each chain is clocked by one clock
and needs no lockup latch. ``scan_out`` carries no meaning in functional
operation. SRAM writes are blocked while ``scan_mode`` is 1.

Power
-----

The static IR-drop limit of 3% per rail applies to the block's own grid,
fed at its TopMetal1 pins. The chip's grid above must keep its own drop
within what is left of the chip's budget, because the two drops add.

Timing exceptions
-----------------

Every exception stands in ``constraints/common.sdc`` or
``constraints/func.sdc`` with its reason beside it.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay`` of one clk period, with ``set_false_path -hold``,
       between hclk and clk both ways
     - func, shift
     - the AHB crossing. Request and acknowledge pass two-flop
       synchronizers, and the address, data and response words are held
       from before their flag rises until after it is seen, so only their
       skew matters and one clk period bounds it
   * - ``set_max_delay`` of one clk period from ``rst_n``, with
       ``set_false_path -hold``
     - func, shift
     - ``rst_n`` is asynchronous. It reaches the reset synchronizer and,
       in scan mode, the flip-flops' reset pins
   * - ``set_multicycle_path 2`` for setup (hold at the launching edge)
       from ``scan_in[0..6]`` and to ``scan_out[0..6]``
     - func
     - the specification's 10 ns port budget is longer than the 7 ns clk
       period. These ports carry scan data only in shift mode

The multicycle paths are proved harmless in func mode as follows. With
``scan_en`` held at 0 by case analysis, no scan flip-flop selects its
scan data input, so ``scan_in`` reaches no register's next state. The
equivalence proof of the placed netlist and sign-off's equivalence and
RTL checks of the final netlist compare the netlist, with ``scan_en`` at
0, against the RTL, in which ``scan_in`` is read by nothing, and they
pass, so no functional register depends on ``scan_in``. ``scan_out`` is
the last flip-flop of a chain and has no meaning in functional operation,
as the interface specification states, so no functional value is lost
when it is read a cycle later. In shift mode the paths are timed at the
full 40 ns with no exception.
