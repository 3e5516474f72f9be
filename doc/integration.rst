Integration notes
=================

``pam`` is delivered as a flat hard macro for IHP SG13G2. ``make views``
builds every view from the routed layout into ``build/views``. The small
text views are also committed in ``views/``, and sign-off checks that they
equal the ones built from the layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``pam.gds``
     - no, built
   * - abstract
     - ``pam.lef``
     - yes
   * - timing, slow corner (1.08 V, 125 C)
     - ``pam_slow.lib``
     - yes
   * - timing, fast corner (1.32 V, -40 C)
     - ``pam_fast.lib``
     - yes
   * - routed netlist with supply connections, for the chip's LVS
     - ``pam.v``
     - no, built
   * - parasitics, slow and fast corners
     - ``pam_slow.spef``, ``pam_fast.spef``
     - no, built
   * - constraints by mode
     - ``sdc/func.sdc``, ``sdc/shift.sdc`` (with ``common.sdc``)
     - yes
   * - normalizer balance report
     - ``pam_balance.rpt``
     - yes

Each Liberty view is written in a session with only its own corner
loaded, from constraints without driving cells, so the fast view carries
the fast clock-to-output delays. The SPEF files come from one extraction
with the kit's calibrated rules. Each file states its corner in its
capacitance unit (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast), as
sign-off defines the corners, and a reader applies it as written.

Three checks of the project compare the views with the layout
(``make check-views``). The LEF must match the DEF in size, origin and
every pin's name, direction, layer and shape, carry the supply pins on
TopMetal1 and obstruct every layer that the block uses. Each Liberty view,
timed as the chip would time it, must give every port's setup, hold and
clock-to-output delay within 5 ps of flat timing on the routed netlist
and SPEF. Two exceptions are listed there, and both only ask the chip
for more margin: hold constraints on the AHB inputs that the view states
up to 40 ps larger than flat timing (the view's writer takes delay off a
gate whose inputs switch together in min analysis), and setup
constraints that it states up to 10 ps larger. The hand-off netlist,
SPEF and SDC, read into a fresh timer session, must give the flow's worst
setup and hold slack at each corner within 5 ps or 0.1% of the period.

Releases
--------

Release 1.5 repairs the pixel port, which never took a tile's last beat
from a source that lowers ``pix_valid`` between offers in step with the
port's own pattern, the normalizer's latency assertion, which failed
after a short clk reset, and the AHB front end's hold-back after an hclk
reset (design review, R-13 to R-16). The first transfer after an hclk
reset takes one hclk cycle more, and the cycle counts of the engine are
unchanged. The flow placed and routed the RTL again, so every mask
changes. The chip takes a new GDS, netlist, SPEF, Liberty views and
constraints, whose three handshake crossings carry a 4 ns bound, and
keeps its floorplan: sign-off judges the layout against release 1.4's
DEF and finds the outline, ports, pins and pin order unchanged, and the
LEF differs from release 1.4's only in the pins' antenna figures.

Release 1.4 recovers power by clock gating, and by leaving the coarse
memory disabled for the reads that no lane uses: the same function,
cycle counts, clocks, outline, pins and pin order as release 1.3, at
40.05 mW at the workload against 53.38 mW (typical corner). It
supersedes the first candidate of release 1.4 (commit 42f68fa), which a
chip should not take. The RTL changed, so
the flow placed and routed it again, and every mask changes. The chip
takes a new GDS (all layers), netlist, SPEF and Liberty views, and keeps
its floorplan: sign-off judges the layout against release 1.3's DEF and
finds the outline, ports, pins and pin order unchanged, and the LEF
differs from release 1.1's (and so from release 1.3's) only in the pins'
antenna figures (``make check-lef-release``). Release 1.4 is the new base
for any later metal fix, with spare modules placed by the same rule as
in release 1.2.

Release 1.3 fixes STATUS.IDLE, which read 1 for one clk cycle as a
tile's winner passed to the refit (design review, R-12), by a metal-only
ECO on release 1.2's routed layout. One spare ``sg13g2_mux2_1`` is wired
in as an OR gate ahead of the ``engine_idle`` register. No cell is added,
removed, moved or resized, and four nets change: the register's old next
state, ``u_sequencer.refit_start``, which keeps its wires and gains a
branch, the new next state, and the mux's tie net. Sign-off judges the
result against release 1.2 with at most five changed nets, changed fill
counted as one. The changed masks are Metal1, Via1, Metal2, Via2 and
Metal3, and every base layer and every layer from Via3 up is release
1.2's. The chip takes those five masks, and a new GDS, netlist, SPEF and
Liberty views. The LEF, the outline, the pins and the scan chains are
release 1.2's.

Release 1.2 is the tape-out base. It is placed and routed again from
release 1.1's RTL, with spare cells, decap and metal fill designed in,
and keeps release 1.1's outline, pins, pin order and LEF, so the chip
keeps its floorplan and takes a new GDS, Liberty views, netlist and SPEF.
The LEF differs from release 1.1's only in the pins' antenna figures,
since the wires inside the block are new; ``make check-lef-release``
compares every other statement of the two files and lists the pins whose
antenna figures changed. Release 1.1 was a functional ECO on the routed
layout of release 1.0, which changed the refit's one-sided rule
(specification, section Refit).

Each release is built from its own commit with ``make signoff`` in a
clean checkout. Release 1.5 is built by the flow (``make gds views``);
its ``make signoff`` also rebuilds release 1.4 from that release's commit
(``make previous``, every committed view compared) for the comparison.
Release 1.4 is built by the flow as well; its ``make signoff`` also
rebuilds release 1.3 (``make start`` and ``make eco``, each checked by
hash) for the comparison. Release 1.3 is built by ``make eco``, which rebuilds
release 1.2 from that release's commit (``make start``, checked by hash)
and then applies the metal ECO, with ``signoff/pam.toml``. Release 1.2
is built by the flow (``make gds views``) at its commit. Release 1.1 is
built at its commit, where ``make signoff`` first rebuilds release 1.0
from that release's commit and then applies the ECO.

Spare cells, decap and fill
---------------------------

Spare cells stand in 166 modules of 46 cells, one on each 130 um tile of
the core that holds rows (specification, section Spare cells). Each
module has inverters, nand2, nor2, o21ai, a21oi, mux2 and xor2 gates, two
``sg13g2_buf_4`` and two scan flip-flops, every input tied low through
``sg13g2_tielo`` cells and every output open. Their instance names start
with ``spare_`` and the tile, such as ``spare_x03_y02_nand2_1_4``, so a
metal-only fix finds them by that prefix. The spare flip-flops are held
in reset with the clock tied low, on no clock tree and no chain. Every
functional register has a full module within 150 um.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, instance names
``decap_N``) stand beside the cells that draw the most power, 1.65 nF in
all at the typical corner, placed before detailed routing. The gaps left
at the finish hold plain filler cells.

The block draws its own fill on Metal1 to Metal5 and TopMetal1, as
shapes in the layout's database and on each layer's fill datatype (22)
in the GDS, at least 2 um inside the outline on Metal1 to Metal5 and
5 um on TopMetal1. The chip must not add fill on those layers inside the
outline, since the block's fill already meets the kit's density rules
there and the block's timing allows for it. It may add TopMetal2 fill
over the block, and must: the block draws no TopMetal2, so the kit's
TopMetal2 density minimum (25%) over the block's area is the chip's to
meet, with its grid straps and fill. The block needs no Activ or GatPoly
fill; the cells' own diffusion and poly, decap included, bring both over
the kit's minimums (Activ 35.99% against 35%, GatPoly 22.93% against 15%). The densities
that the kit's rules measure on the block's GDS alone are in the
release record.

Placement and pins
------------------

The macro is 2,272.32 x 1,417.50 um, with its origin at the lower left
corner, and this outline is fixed. The pixel stream enters on
the west edge and the result stream leaves on the east edge. AHB-Lite,
``irq``, both clocks, both resets and the scan ports are on the south
edge, with ``clk`` below the west column. Neighbours should be placed to
match: the upstream flat-field stage to the west and the alignment unit
to the east.

Signals are routed on Metal1 to Metal5 inside the macro. The supply grid
uses horizontal Metal5 and vertical TopMetal1 straps, and the supply pins
``VDD`` and ``VSS`` are TopMetal1 straps that run the full height of the
block. TopMetal2 is left to the chip, which joins the straps from above.

The pins, generated from the LEF and DEF (``make pin-table``), with the
clock that each is timed against in the constraints:

.. include:: pins.rst

Timing
------

The port budgets are those of the specification, counted from the mean
arrival of the clock at the registers. ``pix_data`` and ``pix_valid`` are
captured by registers at the west edge, ``pix_valid`` also selects the
next value of ``pix_ready`` through one multiplexer, and ``pix_ready``
comes from a register, so the upstream stage has 65% of the period both
ways. ``res_valid`` and
``res_data`` come from registers, and ``res_ready`` drives the load enable
of the output registers, with 3.15 ns outside the block in each
direction. The AHB-Lite ports have 10 ns of the 20 ns hclk period
outside the block.

``hresetn`` must be released synchronously to hclk, as AHB-Lite requires.
Its recovery and removal are timed against hclk. ``rst_n`` may be
asserted at any time and must stay low for at least three clk cycles, with both
clocks running. Its assertion
drops the port handshake flip-flops at once and blocks the SRAMs two clk
edges later, one edge before the core reset. Its release passes a two-stage
synchronizer, and the ports follow the core by one edge. While ``rst_n``
is low, an AHB transfer that reaches the clk domain is answered ERROR,
with a data phase of 10 hclk cycles once the reset is under way (11 for
a transfer taken at the first hclk edge after an hclk reset), as the
interface specification gives. The first pixel beat taken after a clk
reset is pixel 0 of a tile, so the source restarts its tile with the
same reset.

The normalizer's latency is fixed at 10 clk cycles.

The design is one flat level, so its sign-off timing is already flat.
There are no hardened blocks inside it. At the chip level the block's
Liberty views give its port timing.

Test
----

``scan_mode`` and ``scan_en`` are both 0 in functional operation. In shift
mode both are 1 and both clocks run at 40 ns. There are eight chains from
``scan_in[k]`` to ``scan_out[k]``, stitched by location after placement.
Chains 0 to 6 hold 1,430 or 1,431 clk flip-flops each and chain 7 holds
the 96 hclk flip-flops, so each chain is clocked by one clock and needs
no lockup latch. ``scan_out`` carries no meaning in functional operation.
In ``scan_mode`` the clk reset comes straight from ``rst_n`` to the port
and core flip-flops, past the synchronizer and the sequencing flip-flops,
and SRAM writes are blocked.

Power
-----

The block's supply pins are its TopMetal1 straps, 37 for ``VDD`` and 38
for ``VSS``, each running the full height. The static IR-drop limit is 3%
of the supply on each rail, and the block's own grid takes a small share
of it. Sign-off feeds every strap along its whole length, as a chip grid
that joins the straps from above would, and gave 0.035% (0.43 mV) in
whole sign-off run 14 of release 1.4. Fed only where TopMetal2 straps of a
chip grid cross the block's straps, at the kit's stock TopMetal2 pitch of
75.6 um (one strap of each net every 75.6 um, the first ``VDD`` strap
13.6 um above the block's lower edge, ``VSS`` half a pitch above it), the
drop was 0.036% (0.43 mV; layout of release 1.4, ``make ir-feed``). A chip
grid of that pitch or closer therefore keeps the block well within its
share, and the chip's own drop comes on top.

Power at the workload, from sign-off's power check: the testbench's
workload run on the routed netlist, with activity from a simulation
without cell delays, so glitches are left out.

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - internal and switching
     - leakage
     - source
   * - typical (1.20 V, 25 C)
     - 40.05 mW
     - 29.43 mW and 10.57 mW
     - 0.053 mW
     - whole sign-off run 14 of release 1.4
   * - slow (1.08 V, 125 C)
     - 33.84 mW
     - 24.93 mW and 8.83 mW
     - 0.085 mW
     - ``signoff run signoff/pam_slow_power.toml --only power``, layout
       of release 1.4

The SRAM macros take 4.70 mW of the slow figure and the clock network
5.40 mW. Releases 1.2 and 1.3 drew 53.38 mW at the typical corner and 44.43 mW at
the slow one; the clock gates of release 1.4 take the difference off the
flip-flops' clock pins and the clock tree's leaves.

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

What the views leave out or estimate
------------------------------------

* The Liberty views hold port arcs at the slow and fast corners only; no
  typical view is written. Their arcs are compared with flat timing at
  the constraints' ideal edges and loads only, not over the tables'
  other slews and loads. Pin capacitance, transition limits, pulse width
  and minimum period come from the view's writer and were not compared.
* The hold constraints of the AHB inputs in the views are up to 40 ps
  larger than flat timing, which is pessimistic.
* The LEF's obstructions cover each routing layer over the block's whole
  extent, so the chip can route nothing across the block below
  TopMetal2. Via layers and antenna figures in the LEF were not checked
  against the layout; the antenna figures of 160 pins differ from
  release 1.1's.
* The SPEF files scale one nominal extraction to the slow and fast corners
  through their capacitance unit. Wire resistance is nominal at both. The
  extraction reads the metal fill as the layout holds it, so the files
  carry its capacitance; sign-off's own extraction leaves the fill out
  (specification, section Metal fill).
* The Liberty views state the setup of a few inputs up to 10 ps larger
  than flat timing (``ahb_hready``, ``ahb_htrans[1]`` and ``scan_in[4]`` at
  release 1.2), which only asks the chip for more setup.
* The GDS holds the SRAMs as the kit ships them, which sign-off's DRC and
  LVS read as black boxes.
* Power is the workload's, without glitches, and the IR drop is static.

