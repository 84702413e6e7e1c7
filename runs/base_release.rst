#####################################################
Run RL1: release check of the base revision
#####################################################

Run RL1 is ``signoff run signoff/rach.toml --release -j 6`` on run R10's
build of the base revision, from commit 61838cf, whose RTL, constraints and
sign-off configuration equal R10's. Its bench is the one with the phase
runner, whose runs print the same lines as before. The build folder held a
copy of R10's, with the stage hashes checked against the commit's files. The
run compares its figures with R10's record in ``runs/signoff.csv``, since a
release can't record.

1. Verdict
==========

The run took 24.7 minutes beside the final revision's layout on 8 threads::

    PASS  drc          3 of 3 items passed, 1310 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rach: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock comparison did not apply in that checkout's location, and the base
revision freezes nothing, lists no committed view and has no fault of
its own. The sign-off's figures equal R10's (setup +0.029 ns, hold +0.078 ns,
100.29 mW).

2. Notes
========

- The release's DRC leaves out the kit's extra rules for a design of over
  10,000 cells, and took 1,310 s against the 5,711 s of R10's ordinary
  sign-off, which ran them and passed. Both runs left density unchecked.
- The project's own pending row, the ``clk_core`` insertion delay of
  2.506 ns, is not a row of the sign-off's checks and does not stop the
  release. It stays open in the README.
- The release of the design as a whole still needs the final revision's
  sign-off and a whole ``make signoff`` of both revisions.
