Release 1.1
===========

Release 1.1 is commit cd6166f (cd6166fa4599d92757444ced9500f2aabb343388).
It is a functional ECO on the routed layout of release 1.0
(``eco-1.1.rst``).

1. ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off run 6) ran once
   from a fresh clone of commit cd6166f, beside the project's other
   folders, into an empty build folder, in 58 minutes. It rebuilt
   release 1.0 from its commit and checked it against the signed-off
   hashes and views, applied the ECO, built the views, ran the whole
   sign-off with ``signoff/pam_eco.toml`` (SIGNOFF PASS, 31 passed, lock
   compared) and then every own check. The figures that it recorded are
   those of run 5 (``signoff-5.rst``), which ran the same way on commit
   324bbae, and ``runs/signoff.csv`` was left unchanged.
2. ``signoff run signoff/pam_eco.toml --release`` ran on run 6's build
   from the same checkout, in 22 minutes: SIGNOFF PASS, 33 passed, with
   the lock compared, the seven planted faults of the own checks caught
   and the 21 recorded figures equal. Its DRC left out the kit's extra
   rules, as sign-off does at a release of this size; run 6's DRC ran
   them. Neither run checked density.

.. code-block:: text

   PASS start: release 1.0 rebuilt from ecb2e3a5de3be37c737bf3e430c49d653b1d3f0c
   PASS eco-source: release 1.0's RTL with eco/refit.patch is this commit's RTL
   cells added 80, cells removed 69, nets rerouted 199
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  drc          3 of 3 items passed, 2596 s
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

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  frozen       7 of 7 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  drc          3 of 3 items passed, 995 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 365 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pam_eco: 33 passed; not applicable: levels

Between runs 5 and 6 the project gave four planted faults the built
files that they read (``needs``): with release 1.0's build inside its own,
the project is past the size up to which sign-off copies every built
file, and a first release run on run 5's build failed those four faults
because their commands found no netlist or parasitics in the copy. The
other changes between the two commits are records, documents and a line
of output of ``make accuracy-release-1.0``.

Not part of either run: the refit accuracy run on release 1.0's refit,
which CI runs (``make accuracy-release-1.0``, 10 of 38 fits over the
bound), and the full flow from release 1.1's RTL, whose layout is not the
released one.
