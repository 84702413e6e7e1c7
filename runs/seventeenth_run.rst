############################################################################
Run R17: whole make signoff of the hold queue's repairs, base short of setup
############################################################################

1. Run
======

R17 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean clone of
commit 78f72a6 with an empty build folder, started at 01:22 on 2026-12-28.
Its RTL holds the payload hold queue, the sequencer's turn by slot and the
symbol 0 run out of turn. The run was stopped at the end of a session in the
base's first eco round, and taken up at 04:33 from the same build folder on
a clean clone of 45753f4, whose flow and RTL equal 78f72a6's. The stages up
to the route kept their results. The resumed run repeated the extractions,
the clock slack and the clock balance before the first eco round, and went
on from there. From 05:48 it ran at reduced priority beside runs R18 and
R19 and CI.

2. Base revision
================

Stage times on 14 threads, shortened::

    place 396 s, resize 235 s, cts 329 s, repair 287 s, grt 559 s,
    route 4,069 s, eco_round1 2,658 s, eco_round2 2,053 s, final 256 s,
    report 154 s, gds 19 s

Detailed routing ended with no violation. The figures of the eco rounds are
given in the following table, in ns, setup at the slow corner and hold at
the fast corner, in the func mode with ``scan_en`` at 0.

=================  ==========  ==========  ==========
Point              Setup WNS   Setup TNS   Hold WNS
=================  ==========  ==========  ==========
Global route       -0.275      -0.841      +0.056
Round 1 start      -2.008      -253.286    +0.041
Round 2 start      -0.565      -2.614      +0.058
Final report       -0.318      -3.691      +0.058
=================  ==========  ==========  ==========

At the first round's start the worst path began at
``detect.ingest.m3_addr[6]``, which drove 0.604 pF at a slew of 1.9 ns into
``msg3.channel_estimate``. The first round put 280 buffers into 266 nets for
slew and capacitance and 184 for timing, took 133 chained buffers out and
routed 12,872 nets again. At the second round's start the worst paths were
the 16-bit tick counter of ``msg3.contexts`` (-0.565 ns, a ripple of small
cells with 0.29 ns of clock skew against it) and the sequencer's request
registers. The second round put 21 buffers into 19 nets and routed 1,415
nets again. The final report reads 142,726 cells and 2,299,186 um2, and its
five failing endpoints all lie on paths from the hold queue's head pointer::

    msg3.payload_port.hold_out[0] -> msg3.sequencer.request_held    -0.318
    msg3.payload_port.hold_out[0] -> msg3.sequencer.request_last    -0.257
    msg3.payload_port.hold_out[0] -> msg3.sequencer.request_rejoin  -0.245
    msg3.payload_port.hold_out[0] -> msg3.sequencer.request_select[10]  -0.237

The head select decoded the head entry's buffer through a 12-way OR, the
grant and the run start's choice followed in the same cycle, and no repair
of the eco rounds shortened the chain of about 45 logic levels. Commit
7339429 registers the head buffer and the pending flags, and run R18 showed
the next link of the chain (record "Runs R18 and R19: whole make signoff of
the stall repairs").

The routed base is shown below, drawn from R17's GDS by
``scripts/layout_picture.py`` with the kit's layer colours.

.. image:: ../doc/images/routed_r17_base.png
   :width: 800

3. Sign-off
===========

The base's sign-off started at 06:13 on 4 jobs, beside the final revision's
layout and the base's own checks, all at reduced priority beside run R19,
run R18's end, CI and the patch trials D6 and D7. Its lines, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 161 s
    PASS  placement    3 of 3 items passed, 182 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  crossings    8 of 8 items passed, 595 s
    PASS  antenna      1 of 1 items passed, 824 s
    PASS  power        4 of 4 items passed, 1747 s
    PASS  macros       7 of 7 items passed, 4303 s
    PASS  electrical   19 of 19 items passed, 4657 s
    PASS  parasitics   3 of 3 items passed, 4661 s
    FAIL  slack        35 of 36 items passed, 4665 s
        fail setup/func/slow_1p08V_125C: -0.026124 ns (at least 0),
        msg3.payload_port.hold_out[0]$_DFFE_PN1P_/Q to
        msg3.sequencer.request_held$_SDFF_PP1_/D; 1 of 33887 endpoints miss
    PASS  corners      12 of 12 items passed, 4666 s
    PASS  lvs          10 of 10 items passed, 5021 s
    PASS  bench        16 of 16 items passed, 5541 s
    PASS  routing      6 of 6 items passed, 5692 s
    PASS  coverage     3 of 3 items passed, 5710 s
    PASS  ir           2 of 2 items passed, 6108 s
    PASS  exceptions   3 of 3 items passed, 6192 s
    PASS  clocks       16 of 16 items passed, 6194 s
    PASS  constrained  19 of 19 items passed, 6196 s
    PASS  sdc          21 of 21 items passed, 6196 s
    PASS  gatesim      24 of 24 items passed, 6461 s
    PASS  rtl          7 of 7 items passed, 6824 s
    PASS  mutants      2 of 2 items passed, 6978 s
    PASS  drc          3 of 3 items passed, 9343 s
    SIGNOFF FAIL rach (not signed off): 28 passed; failed: slack

The sign-off's extraction reads the flow's worst path 0.29 ns better, so
only one endpoint misses. The RTL check passes on the routed database of
main's RTL, with the merged registers of run R15 kept once in the RTL
(commit 34af11e). The mutants' survivors are 7 (the hold queue's full
fallback), 92 and 106. The DRC passed after 2 h 36 min on 4 jobs at
reduced priority, so the slack item is the base's only failure.

The final revision's layout started beside the sign-off. Its patch stopped
in the global placement of the new cells with GPL-0305, after 2,540
iterations in which the overflow stayed near 0.17 against the stop of 0.15
(record "Runs D6 and D7: the final revision's patch on run R17's base"), so
no later stage of the final revision ran.

The base's own checks: the scan flush of 8 chains in 2,443 shift cycles
passed; control outputs were known 200 cycles after reset; utilization
read 58.78% against 50% and failed (pending ``base_utilization``); the
clock check passed the skew (0.268 ns slow, 0.155 ns fast), the
``clk_ring`` tree and every SRAM clock lead at both corners (0.978 to
1.285 ns slow, 0.454 to 0.587 ns fast), and failed the ``clk_core``
insertion delay, 2.528 ns against 2.5 ns (mean 2.349 ns, earliest
2.260 ns; pending ``clock_insertion``). Each check also failed on its bad
input, as it must.

4. What was not run
===================

The final revision's layout after the patch, its own checks and its
sign-off did not run, and ``make signoff`` ended with status 2 after 4 h
16 min from its resumption. R17's record line in ``runs/signoff.csv`` lies
only in the run's own clone and was not taken into the repository, since the
base was not signed off.
