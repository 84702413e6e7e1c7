################################################
Runs R9, S9, R9b and R9c: whole run and closure
################################################

Run R9 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 9d7a57d with an empty build folder. It is the first whole run with the
narrowed flops of run T4, the eco rounds that hold ``scan_en`` at 0, the tree
builder that finds SRAM input registers through buffers, clock trunks on
Metal4 and Metal5 (run C3) and the eco rounds' split of overloaded nets.

1. Stages
=========

The flow's stages and their run times are listed in the following table.

==================  ==========  ===============================================================
Stage               Run time    Result
==================  ==========  ===============================================================
synth               86 s        90,325 cells, 2,421,282 um2 with the SRAMs
place               136 s       100,736 cells placed, worst slack -3.610 ns on estimates
resize              71 s        WNS -0.402 ns
cts                 157 s       2.208 ns insertion and 0.214 ns skew on estimates (own check)
repair              144 s       WNS -0.640 ns, hold +0.099 ns
grt                 286 s       overflow 0, WNS +0.035 ns, hold +0.097 ns
route               3,415 s     0 violations, 0 antenna nets
eco_round1          1,532 s     26 overloaded nets split, 1,164 nets routed again
eco_round2          1,344 s     none split, 118 nets routed again, 0 antenna nets
final and extract   203 s       121,194 cells, 1,938,617 um2
report, gds         62 s
views               240 s       four sessions, one corner or mode each
own checks          1,039 s     beside the sign-off (scan flush 207 s, reset 26 s,
                                clocks 134 s, bad inputs 425 s)
==================  ==========  ===============================================================

The flow took 7,595 s (2.1 hours) from synthesis to GDS, against 10,836 s in
run R8. Detailed routing took 3,415 s against 3,869 s, and the two eco rounds
2,876 s against 5,383 s.

2. Sign-off
===========

R9's sign-off process was stopped by the kernel's out-of-memory killer after
5,282 s, while its DRC decks ran and while run S9, run R9c and a layout of
the final revision ran beside it on the same machine. It had written no
verdict and no runs/signoff.csv. Every check that had ended passed its
figures. Slack, electrical and rtl report a failure only because their
pending rows from run R8 were still listed::

    FAIL  electrical   19 of 20 items passed, 2919 s
        fail pending/*: nothing fails under the pending row rach:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 2922 s
        fail pending/*: nothing fails under the pending row rach:slack: remove the row
    FAIL  rtl          7 of 8 items passed, 3567 s
        fail pending/*: nothing fails under the pending row rach:rtl: remove the row
        note: not a full proof: 16 of 45047 compare points rest on 20000 random cycles (detect.estimate.angle[0][0], detect.estimate.angle[1][0], detect.estimate.angle[2][0] and 13 more)

Design, size, structure, antenna, grid, crossings, lvs, equiv, macros,
placement, bench, parasitics, corners, power, constrained, clocks,
exceptions, sdc, coverage, routing, gatesim, ir and mutants passed. The
sign-off's timing read the following worst slacks (timing/MODE/CORNER/sta.tsv).

=========  ==========  ==============  ==============
Mode       Corner      Setup (ns)      Hold (ns)
=========  ==========  ==============  ==============
func       slow        +0.143          +0.301
func       typical     +1.769          +0.172
func       fast        +2.618          +0.078
shift      slow        +18.731         +0.301
shift      fast        +21.809         +0.078
=========  ==========  ==============  ==============

IR drop was 1.37 mV on VDD (0.11%) and 1.23 mV on VSS (0.10%), at 99.1 mW
from the workload's activity.

Run S9 is ``signoff run signoff/rach.toml -j 6 --record`` on R9's build
folder, from a clone of commit 9d7a57d whose pending list holds only the own
clock rows. It gives R9's layout a verdict with the three closed rows
removed.

S9 ran for 89 minutes and gave this verdict::

    PASS  drc          3 of 3 items passed, 5334 s
        note: density was not checked
    PASS  slack        36 of 36 items passed, 3253 s
    PASS  electrical   19 of 19 items passed, 3252 s
    PASS  rtl          7 of 7 items passed, 4244 s
    SIGNOFF PASS rach: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures went to runs/signoff.csv: 90,318 cells, 5.77 m of wire,
99.1 mW, setup +0.143 ns and hold +0.078 ns. The lock check is not
applicable in a clone that has no locked limits beside it.

3. Own checks
=============

Scan flush passed through all eight chains (2,105 shift cycles), the reset
check passed (control outputs known 200 cycles after reset), and utilization
was 50.00% (90,318 cells with scan). The clock check failed at the slow
corner and passed at the fast one::

    FAIL   clk_core skew 0.305 ns over 13820 registers (target 0.30)
    FAIL   clk_core insertion delay 2.502 ns, mean 2.335, earliest 2.197 (target 2.50)
    pass   clk_ring skew 0.030 ns over 308 registers (target 0.30)
    pass   clk_ring insertion delay 1.051 ns, mean 1.036, earliest 1.021 (target 2.50)

All seven SRAM clock leads were in their windows, 0.947 to 1.272 ns at the
slow corner and 0.411 to 0.550 ns at the fast one.

4. Clock tree
=============

Run C3 expected the clock range to take the routed insertion delay well below
R8's. The trunk wire did move, 93% of it to Metal4 and Metal5 (R8: 38%), but
the routed tree gained little. The following table gives the own clock check
on the three kinds of parasitics.

=====================================  ===========  ===========  ===========
``clk_core``, slow corner (ns)         Placement    Global       Extracted
=====================================  ===========  ===========  ===========
Insertion delay, R8                    2.159        3.035        2.510
Insertion delay, R9                    2.208        2.261        2.502
Skew, R8                               0.182        0.307        0.278
Skew, R9                               0.214        0.227        0.305
=====================================  ===========  ===========  ===========

The global router's own parasitics take Metal2 and Metal3 at three to four
times the resistance of Metal4 and Metal5, and the extraction does not, so C3
overrated the move. Extraction adds 0.24 ns over the global routes on R9's
tree, whose wires lie where the estimates put them. The cause of that offset
is not found. The earliest registers gained 0.035 ns and the latest 0.008 ns,
so the skew rose past its target.

5. Last violations
==================

The flow's own reading of R9's final database in the func mode was
-0.018 ns on two endpoints (the sign-off read +0.143 ns). Two ways to mend
such endpoints on the routed database were tried on copies of R9's build.

Run R9b (commit 368af62) added a third eco round as its own stage on the
second round's extraction. Its repair made seven pin swaps and inserted two
buffers, and left the endpoints, since it sized nothing. After its reroutes
the flow read -0.054 ns on one endpoint, whose last net (``_114844_`` to
``msg3.loop_filter.ref_atan_y[24]``, 0.227 pF) had moved. Its sign-off was not
run.

Run R9c ran the same third round with an added sizing step: sg13g2_buf_1,
buf_2, buf_4, inv_1 and inv_2 on the 50 worst paths under the margin are
sized up one at a time, and each size is kept only where its endpoint gains
and the worst slack does not lose. On R9's final extraction, before any
reroute, the step sized up seven cells and read +0.003 ns; sizing every weak
cell on those paths at once had read -0.137 ns. In the round itself it sized
two cells, and 37 nets were routed again.

After its reroutes the flow read -0.054 ns on the same endpoint as R9b, so
the sizing step gained nothing in the round. The third round and the sizing
step were both taken out, and the flow stays as R9 ran it, which the
sign-off passes.

6. Open points
==============

The skew and insertion delay of ``clk_core`` miss their targets by 5 ps and
2 ps. The final revision was not part of this run.
