############################################################
Runs D6 and D7: the final revision's patch on run R17's base
############################################################

1. Purpose
==========

Run R17's final revision stopped in its patch stage. The global placement of
the new cells, at a density of 0.35 with a stop at an overflow of 0.15, held
the overflow near 0.17 for 2,500 iterations, its penalty grew to 1e31, and
the placer stopped::

    2530 |   0.1756 |  7.436884e+06 |   +0.02% |  1.45e+31 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

R17's base fills 58.8% of the core less the SRAMs, against 54.1% in run
R15, whose patch reached an overflow of about 0.12. D6 and D7 ran the patch
stage alone, ``flow/patch.tcl`` of commit f2c1ccd with one line changed each,
on R17's base database and R17's cones of the final revision, outside make
(``BUILD_DIR`` a scratch folder, ``BASE_DIR`` R17's base build, two threads,
about 22 minutes each, beside run R19's detailed routing).

2. Runs
=======

D6 raised the stop to an overflow of 0.20 at the flow's density of 0.35. D7
kept the stop at 0.15 and raised the density to 0.50, as run D4 did on R15's
base. Their figures are given in the following table, from the placer's log
and the patch's reports on estimates.

===========================  ============  ============
Figure                       D6            D7
===========================  ============  ============
Iterations                   374           387
Overflow at the end          0.199         0.149
HPWL of the placer           6.927e6 um    6.735e6 um
Setup WNS after repair       -1.287 ns     -1.309 ns
Setup TNS after repair       -223.0 ns     -88.3 ns
Setup WNS, patch summary     -1.866 ns     -2.468 ns
Setup TNS, patch summary     -177.3 ns     -240.6 ns
Hold WNS, patch summary      -0.381 ns     -0.387 ns
Cells after the patch        150,165       149,944
===========================  ============  ============

Both worst paths run from ``msg3.loop_filter.advance_carrier[1]`` to
``msg3.loop_filter.product``, and end in an xor2_1 that drives about
0.12 pF at a slew of 1.5 ns into the product register, a net that the eco
rounds buffer.

3. Result
=========

Both settings end the divergence. D6 keeps the flow's density and ends the
patch better on both setup figures, so commit 719647b moves the stop to an
overflow of 0.20. D7's shorter wiring did not show in the patch's own
figures, and no eco round was run on either database, so the choice rests
on estimates only.
