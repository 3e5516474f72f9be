First placement at three lanes
==============================

The first run of the flow through placement on the whole RTL at three
lanes (commit ebf2b9f) placed 48,887 cells in a core of 2253.1 x 1394.8
um at 53.0% starting utilization, 55.2% after placement. The bands were
sized from their logic: band A 709.6 um tall, band B 207.6 um, and the
west column 661.8 um wide.

Before setup repair the worst path was ``u_window.tload_word`` to
``u_window.tnext_state``, 1.08 ns short. Its cells were minimum size on
long wires across band A, not deep logic, so setup repair at placement
was added to the placement script, and the worst path became positive.
The worst func path was then ``res_ready`` into the 32-bit record counter
``u_regs.tiles`` at +0.22 ns, which had only the 3.85 ns that the result
port's budget leaves. The count and the DONE flag now follow
``res_ready`` one edge later (commit a7001dc).

.. list-table::
   :header-rows: 1

   * -
     - before setup repair
     - after
   * - func setup WNS (slow corner, derated, ideal clocks)
     - -1.08 ns
     - +0.22 ns
   * - func hold WNS
     - -0.68 ns
     - -0.68 ns
   * - shift setup WNS
     -
     - +26.4 ns

The hold misses are all at SRAM inputs (for example the builder's coarse
word into ``u_coarse_mem``) with ideal clocks. They were left to hold
repair after the clock tree. The peak congestion estimate was 113% at
the west end of the R2 and R3 rows, where traffic between the bands
turns the corner. Nothing was routed in this run.
