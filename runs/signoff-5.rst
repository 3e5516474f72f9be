Whole sign-off run 5: release 1.1 through the ECO, from a clean checkout
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran once, as one command, in a
fresh clone of commit 324bbae beside the project's other folders, with
``build/`` an empty folder, at the pinned thread counts. It rebuilt
release 1.0 from commit ecb2e3a and checked it against the signed-off
hashes and views (``make start``), applied the ECO (``make eco``), built
the views, ran the whole sign-off with ``signoff/pam_eco.toml`` and then
the own checks, in 61 minutes (DRC 48 of them). The committed views were
equal to the ones built, and the lock was compared.

.. code-block:: text

   PASS start: release 1.0 rebuilt from ecb2e3a5de3be37c737bf3e430c49d653b1d3f0c
   PASS eco-source: release 1.0's RTL with eco/refit.patch is this commit's RTL
   cells added 80, cells removed 69, nets rerouted 199
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  frozen       7 of 7 items passed, 326 s
           note: placement: frozen.except allows 69 changes
   PASS  mutants      2 of 2 items passed, 675 s
           note: survivor 16 (all): rtl/pam_reset_sync.sv:43: u_reset_sync.entry_q stuck at 0 in '~entry_q', ...
   PASS  rtl          7 of 7 items passed, 837 s
           note: not a full proof: 284 of 32507 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 2874 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pam_eco: 31 passed; not applicable: levels, faults, record
   PASS layout
   PASS signoff
   PASS scan-sim
   PASS xcheck
   PASS balance-check
   PASS check
   PASS check-lef
   PASS check-liberty
   PASS check-slack

The figures written to ``runs/signoff.csv`` under ``pam_eco`` include
setup slack +0.583 ns, hold slack +0.097 ns, 52.73 mW at the workload,
49,035 cells in the synthesized netlist and 3,930,775 um of wire. The
goals passed: cells moved 0 (at most 0), cells added 80 (at most 600),
nets rerouted 296 (at most 610), the die area and the tile-cycle headroom.
``runs/eco-1.1.rst`` compares them with release 1.0. The planted faults
run only with ``--release`` (``runs/release-1.1.rst``).
