AHB transfers passed on after the front end's wait
==================================================

The interface specification's Resets section said that a transfer passed
on after the front end's wait for the clk domain is answered OKAY, and it
bounded only two cases of such a transfer: 14 hclk cycles on its own and
16 directly after another transfer. Two kinds of transfer went past
those figures:

* A transfer refused for its own size or address is passed on like any
  other once the up flag returns. The clk side then answers it ERROR
  through the same handshake as an access it performs. So it could end
  after the bound that the section gave for every ERROR (10 hclk cycles
  after the address phase or 13 after the first hclk edge after the
  fall), and it was not answered OKAY.
* The first transfer after an hclk reset starts its wait late. The up
  flag's synchronizer leaves that reset showing the domain up, and busy
  must read low twice before a crossing. An hclk reset that withdraws a
  transfer delays it further.

The interface specification now gives the figures below. Its AHB-Lite
section also gives the crossing one idle cycle after another transfer,
and the cycles that a withdrawn transfer adds. The RTL is unchanged: commit
db9d748 has the same RTL as release 1.5 (3df4aa5).

Derivation
----------

Delays are ideal and every synchronizer resolves at its first edge. E0 is
the hclk edge that takes the transfer, and E\ *k* is *k* edges later.

* Before E\ *k* the front end's up flag shows ``clk_up`` as sampled at
  E\ *k*\-2. After an hclk reset it shows the domain up before E1.
* In the wait, the front end answers ERROR at the eighth successive edge
  that sees the flag low. It passes the transfer on at the first edge
  that sees the flag high with the crossing free. If E\ *s* is the first
  edge that sees the flag low, the transfer is passed on by E\ *s*\+7.
* *s* is 1 on its own, since the crossing is free at E1. One idle cycle
  after another transfer, the earlier acknowledge can still be seen at
  E1, so *s* is at most 2. Directly after another transfer *s* is at most 3.
* For the first transfer after an hclk reset, the flag shows the domain
  up before E1, and busy must be seen low at two edges. The crossing is
  free from E3 at the earliest, so *s* is at most 3.
* While the domain is still up, busy from a withdrawn transfer at E0 or
  at E1 delays that crossing by one edge each. Busy at E1 needs a
  template read that a search was holding. So *s* is at most 4 after a
  reset that withdrew a transfer and 5 after one that withdrew such a
  read. The clk reset clears busy, so a sample taken once the domain is
  down adds nothing.
* The rest of the transfer runs from the edge that passes it on to the
  end of its data phase. A search holds nothing then, because the reset
  clears every tile. This rest is:

  - 4 or 5 cycles for a register access;
  - 5 for a template write;
  - 6 for a template read;
  - 5 or 6 for an ERROR given for the transfer's size or address.

  The ERROR takes one cycle more than a register access. The clk side
  answers both in the same clk cycle, and the ERROR response lasts two
  hclk cycles against DONE's one.
* The data phase is therefore at most *s* + 13 hclk cycles:

  - 14 on its own;
  - 15 one idle cycle after another transfer;
  - 16 directly after another transfer or as the first after an hclk
    reset;
  - 17 after an hclk reset that withdrew a transfer;
  - 18 after one that withdrew a held template read.

  Directly after another transfer, an ERROR for size or address reached
  only 15. A crossing at E10 there needs the earlier acknowledge to fall
  just after E0, and that fixes the clk phase at E10 against the sixth
  cycle.
* Without a clk reset, the same counts give the crossing:

  - one cycle after the address phase on its own;
  - up to two one idle cycle after another transfer;
  - up to three directly after another transfer or as the first transfer
    after an hclk reset;
  - four or five after an hclk reset that withdrew a transfer, as above.

The bound of 16 hclk cycles after the address phase, or 13 after the
first hclk edge after the fall, therefore holds for every transfer that
meets a clk reset except the first after an hclk reset that withdrew a
transfer. That transfer takes 17, or 18 after a held template read. A
transfer answered ERROR because of the reset keeps the first figure of
10.

Runs
----

The runs used a measurement bench written for this and not kept. It
builds the whole block at three lanes in the RTL simulator, with clk at
7.0 ns and hclk at 20.0 ns. For each transfer it records:

* the data phase;
* whether the transfer waited with the up flag low and was then passed on;
* which side gave an ERROR, and why;
* STATUS after the domain is up again;
* the template word before and after.

The transfers are ID and STATUS reads, a template read, a template write,
a CTRL write, a read and a write outside the register map (0x0B8), a
halfword read of ID, and a misaligned read.

The contexts are:

* alone;
* directly after, or 1 to 3 idle cycles after, a transfer of seven kinds;
* first after a two-cycle hclk reset, with or without a transfer
  abandoned by it;
* first after an hclk reset of one to two cycles that withdrew a
  transfer in its handshake;
* the same with the withdrawn template read held off for 1 to 4 clk
  cycles. The bench forces the template memory's host issue low to stand
  in for a search, since it runs none.

``rst_n`` fell from 90 ns before E0 to 60 ns after it, and was low for
21.5 to 261.5 ns. The clk phase took 20 offsets, 0.05 + 0.35 *k* ns.
Moving E0 by 0 to 6 hclk cycles turns these into 140 phases 0.05 ns
apart. The focused runs used 14 offsets, 0.05 + 0.5 *k* ns.

.. list-table:: Longest data phase, in hclk cycles, of a transfer passed on after the wait
   :header-rows: 1

   * - context
     - transfers passed on (performed, refused for size or address)
     - longest, performed
     - longest, refused
     - documents now
   * - alone
     - 16,277, 12,744
     - 14
     - 14
     - 14
   * - one idle cycle after another transfer
     - 17,380, 9,123
     - 15
     - 14
     - 15
   * - two or three idle cycles after
     - 17,637, 9,404
     - 14
     - 14
     - 14
   * - directly after another transfer
     - 29,527, 23,603
     - 16
     - 15
     - 16
   * - first after a two-cycle hclk reset, with or without an abandoned
       transfer
     - 34,944, 27,968
     - 16
     - 16
     - 16
   * - first after an hclk reset that withdrew a transfer
     - 17,613, 14,193
     - 17
     - 17
     - 17
   * - the same, with the withdrawn template read held 1 to 4 clk cycles
     - 14,318, 11,416
     - 18
     - 18
     - 18

The runs made 890,000 transfers with a clk reset near their address
phase, in 48 simulations. Besides the table:

* Every transfer passed on after the wait was answered as at any other
  time. The legal ones got OKAY, ID read right and a template write was
  written. The refused ones got ERROR and set ``STATUS.ERROR``. None was
  answered as in reset.
* Every transfer answered ERROR because of the reset ended within
  10 hclk cycles after its address phase or 13 after the first hclk edge
  after the fall, whichever is later. The front end's ERROR met that
  bound exactly in some runs and never went past it.
* Every other transfer that met the reset ended within the bound of
  16 hclk cycles, except those after an hclk reset that withdrew a
  transfer. 391 of those took 17 or 18.
* 29,495 transfers were sampled 8 ns or more after ``rst_n`` rose. None
  was refused because of the reset, and the latest refused was sampled
  7.3 ns after the rise.
* 252,000 transfers without a clk reset crossed as the derivation gives:

  - 1 cycle alone and two or more idle cycles after another transfer;
  - up to 2 one idle cycle after;
  - up to 3 directly after;
  - 3 after a two-cycle hclk reset;
  - up to 4 after one that withdrew a transfer;
  - up to 5 after one that withdrew a held template read.

  Their longest data phases were 9, 10 and 11 hclk cycles in the last
  three cases. The AHB-Lite section's 12 also counts the transfer's own
  wait for a search, which the bench does not make.

Two cases at the edge of the old figures, over the 140 phases:

* **A read outside the register map.** It is the first transfer after an
  hclk reset, with ``rst_n`` falling 42 ns before E0 and low for 133 ns.
  It ended at E14 or E15 with ERROR, and ``STATUS.ERROR`` read 1. The old
  bound was E11. With ``rst_n`` falling 11 ns before E0 and low for
  112 ns, it ended at E14 or E15 against the old E13.
* **Legal accesses, in the second of those two timings.** ID and STATUS
  reads and a CTRL write took 13 or 14 hclk cycles, and a template write
  14 or 15. A template read took 15 or 16, which is over the old figure
  of 14 for a transfer that does not follow another.

Not checked
-----------

* The figures assume ideal delays and that every synchronizer resolves at
  its first edge. The bench has neither wire delays nor metastability.
* No search ran. The held template read was made by forcing the host
  issue low for 1 to 4 clk cycles, the longest that the specification
  allows a search to hold the template memory.
* The hclk resets that withdrew a transfer fell 2 ns after E-3 to 3 ns
  before E-1, and were released 1 ns after E-1. Shorter hclk resets were
  not run.
* The testbench checks a transfer that meets a clk reset against a first
  figure of 10 for every transfer. It does so on pulses of at most
  29.3 ns, and on two transfers that meet the fall of a long reset.
  With those pulses the domain is down for at most about
  57 ns, so no transfer there waits long enough to reach the figures
  above. They come from these runs and the derivation alone.
* The runs were at three lanes only; the front end and the registers do
  not depend on the lane count. No gate-level run was made.
