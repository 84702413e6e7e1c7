###################################################################
Run R14: whole make signoff of the port-defect repairs, stopped
###################################################################

Run R14 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of commit
575d5dc on a clean clone with an empty build folder, started at 14:59 on
2026-12-27. It was the first whole run of the RTL that carries the repairs of
the defects found at the ports, and it was stopped at 17:10, after the base's
GDS, once the base's final report and the final revision's patch showed that
neither revision could sign off. Run R15 took the two fixes below.

1. Base revision
================

Up to global routing the run gave run G1's figures again (setup +0.045 ns,
hold +0.095 ns, overflow 0, 131,198 cells). Stage times on 14 threads, with
CI on another clone at reduced priority beside the first eco round::

    synth 149 s, place 209 s, resize 78 s, cts 265 s, repair 182 s,
    grt 329 s, route 2,032 s, clock_slack 140 s, clock_balance 84 s,
    eco_round1 2,102 s, eco_round2 1,276 s, final 147 s, report 80 s

The two eco rounds then lost what the route had left, as the following
table shows.

=================  ==================  ==============  =================  ==============
Point              Setup (ns)          TNS (ns)        Hold (ns)          Cells
=================  ==================  ==============  =================  ==============
Round 1 start      -1.384              -65.4           +0.025             131,225
Round 1 repair     -0.198 (its view)   -21.8           +0.052             n/a
Round 2 start      -0.729              -26.2           +0.009             131,442
Round 2 repair     +0.056 (its view)   -17.3           +0.061             n/a
Final report       -0.968              -27.5           +0.061             131,465
=================  ==================  ==============  =================  ==============

The first round's design repair put 144 buffers into 231 nets, and the
second's 18 buffers into 93 nets. The base's rounds then took neither
estimates nor buffering, so the new nets had no wires and were timed on
their pin loads alone, as the final revision's first round had been in run
F7. The worst path of the final report runs from
``msg3.sequencer.request_carrier[1]`` into ``first_tone[2][53]``::

     8    0.321    2.023    1.444    5.451 ^ fanout28355/X (sg13g2_buf_1)
     ...
                                    -0.968   slack (VIOLATED)

``fanout28355`` is a buffer of the second round's repair, which its repair
timed without wire and the router loaded with 0.321 pF. Both rounds routed
every port's net again whole (299 nets), and neither left a routing
violation or a net open at a pin, so the change of run G3 holds.

Fix. Both base rounds now set ``ECO_ESTIMATE``, ``ECO_BUFFERING``,
``ECO_MACRO_BLOCKAGE`` and ``ECO_OPEN_CHECK``, the settings of the final
revision's first two rounds, and the eco stage hashes ``flow/opens.tcl``,
which it then reads.

The base's sign-off ran for 9 minutes before the run was stopped and
passed lock, design, size, structure, equiv, crossings, antenna, grid and
placement. The rest did not run.

2. Final revision
=================

The final revision's patch stopped at once::

    Error: patch.tcl, 355 patch: 1 new cells without a placed neighbour

A new cell (``eco_171982_``, an sg13g2_inv_8) drives only nets of more than
40 pins, which the patch's seeding leaves out. Such a cell now takes the mean
of the placed pins on its wider nets, and the patch names it. A trial of the
new patch on R14's base database, outside the flow on 2 threads, seeded
that cell on 276 pins and went on to its setup repair.

3. Not run
==========

The base's sign-off past placement, its own checks, the final revision's
layout and sign-off, and the release checks did not run.
