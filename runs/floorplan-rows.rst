Macro rows: template and middle memories facing band A
======================================================

The template, middle and coarse memories face band B while their read
data is used in band A, and run 2's global route found 1,086 gcell edges
over the adjusted capacity at the west ends of rows R2 and R3 and in the
east margin. One other arrangement was tried: the template and middle
memories in R2 facing up into band A, and the second pair of
full-resolution memories in R3 facing down into band B. Everything else
was equal. Both runs started from the synthesized netlist of commit
3b336e6, with the fixed outline and the flow of commit 57ab320 (the
clock-tree script was first made to find the middle rows whatever their
order), 4 threads, and stopped at global route. Figures come from each
run's global-route log, its timing report and ``make measure``'s script
(``flow/broadcast.tcl``) on the global routes.

.. list-table::
   :header-rows: 1

   * - figure, at global route
     - rows as built (R2 full 2 and 3, R3 middle and template)
     - tried (R2 middle and template, R3 full 2 and 3)
   * - gcell edges over the adjusted capacity
     - 1,220 edges, 1,355 tracks
     - 1,272 edges, 1,770 tracks
   * - total wire length
     - 5.09 m
     - 5.79 m
   * - worst setup slack, slow corner
     - +0.585 ns
     - -0.705 ns (full 3 read data into its wrapper register)
   * - worst hold slack, fast corner
     - +0.061 ns
     - +0.060 ns
   * - template read data, macro to wrapper register
     - longest net 216 um, slack 0.861 ns
     - longest net 173 um, slack 0.810 ns
   * - template data, wrapper to the window's transport register
     - longest net 729 um, total 14,057 um, slack 5.599 ns
     - longest net 122 um, total 4,061 um, slack 5.918 ns
   * - template row to the farthest lane's weight registers
     - slack 4.213 ns (lane 1), longest net 432 um
     - slack 4.434 ns (lane 1), longest net 432 um
   * - middle read data, wrapper to the window
     - longest net 310 um, slack 4.024 ns
     - longest net 331 um, slack 5.520 ns
   * - coarse read data, wrapper to the window
     - longest net 1,044 um, slack 3.756 ns
     - longest net 2,729 um, slack 3.460 ns
   * - power at the slow corner, inputs at 0.1 activity
     - 84.7 mW
     - 119.0 mW

The power row uses a uniform input activity, not the workload's, since
both layouts hold one netlist; it compares the wires and the repair
buffers only.

The arrangement as built is kept. Moving the template memory shortens its
data by two thirds, but that path has over 4 ns of slack either way, so
the template and lane-control broadcast is not what limits the block.
What binds is each memory's read data into its wrapper register, since
the SRAM's access takes 5.5 ns of the 7.0 ns period at the slow corner.
With the full-resolution pair facing band B, those registers were pulled
across the west column toward the window, so their read data ran up to
1.7 ns of slew and missed setup by 0.7 ns. The full-resolution data that
then crossed between the bands added 14% of wire length, 415 more
overflowing tracks and 40% more power at the same activity. So the
full-resolution memories stay next to band A, where the window reads
them, and the template and middle memories face band B.
