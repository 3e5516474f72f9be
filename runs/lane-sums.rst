Lane square sums: a carry-save tree for the RTL comparison
==========================================================

Sign-off's ``rtl`` check of run 3 left 295 of 32,504 points undecided and
compared them over random cycles instead. 96 of them are the lane sums of
stage 2 (``sum_ii2`` and ``sum_it2``, 32 bits a lane); the other 199 are
the normalizer's products, squares, numerator and divisor, the window's
sums of four squares, the pyramid's ``h1`` and ``h3`` and the refit's
numerator and denominator.

The lane points stay open because both sides build the arithmetic in
their own way. Synthesis recodes the pixel operand in radix-4 digits and
merges the four products of each sum into one adder tree, while the
check's RTL reader builds AND partial products, a tree of full adders and
a final adder, so the two share no inner node. A lane-level replay of the
proof at 30,000 conflicts still left 28 of 46 lane-0 outputs open after
11.5 minutes. A synthesis option that builds provable arithmetic left the
lanes unchanged, and writing the products as AND rows alone proved 18 of
46, since synthesis still merged them into one tree.

Writing the sums as rows of partial products added by an explicit
carry-save tree of 3:2 compressors, with the pixel sum through the same
tree, let the check prove all 96 lane points (191 undecided, none in a
lane, 298 s). A comparison of the old and new stage-2 logic over 462,146
random vectors found no difference, and all top-level runs passed. The
layout cost decided against it:

.. list-table::
   :header-rows: 1

   * - run, from commit 6d5abff's flow
     - cells after synthesis
     - setup slack at global route
     - before the ECO
     - flow's final setup slack, slow corner
   * - RTL as built
     - 49,247
     - +0.387 ns
     - +0.398 ns
     - +0.398 ns
   * - carry-save lane sums
     - 50,600
     - +0.387 ns
     - -1.628 ns
     - +0.084 ns
   * - carry-save lane sums, wires of at most 600 um
     - 50,600
     - +0.347 ns
     - -0.077 ns
     - +0.012 ns
   * - RTL as built, wires of at most 600 um
     - 49,247
     - +0.466 ns
     - +0.261 ns
     - +0.265 ns

With the tree, a small gate of the coarse memory's read multiplexer in
band B drove 247 fF across to the window's transport register in band A,
and after detailed routing the slack fell to -1.6 ns, which the ECO
could only bring back to +0.08 ns. A limit on unbuffered wire length at
placement did not help either netlist. The lane sums stay as written,
so the RTL comparison still rests on random cycles for those points; the
README lists it as open.
