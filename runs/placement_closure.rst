###############################################
Runs P3 and P4: placement of the integrated RTL
###############################################

After run P2 the long paths were fixed in the RTL unit by unit: the
per-carrier select of the channel estimate registered ahead of its products,
the pilot factor folded with the DMRS sign so that no operand is negated,
ingest decoding TUSER at the port, the report queue as a fall-through queue,
three real multipliers per complex product in the derotator and combiner, and
one-hot selects in the combiner queue. The flow gained a placement repair
stage (``make resize``): one tie cell for each load, port buffers,
``repair_design`` and setup repair with the slow-corner views, ahead of the
clock tree.

Run P3 placed commit bd3628f with 4 threads. Run P4 placed commit
FIGURE_COMMIT, the RTL at freeze, with 6 threads. Both used the same floorplan
rules as P2, so the core height follows the smaller cell area at 50%
utilization.

========================================  ===================  ===================
Figure (slow corner, func)                P3                   P4
========================================  ===================  ===================
Synthesized cells                         91,890               91,712
Die (um)                                  3317.76 x 1296.54    3317.76 x 1296.54
Utilization (plan's rule)                 49.87%               49.91%
WNS, TNS after global placement (ns)      -1.821, -1,780       -1.737, -570
WNS, TNS after placement repair (ns)      -0.500, -11.1        -0.215, -0.82
Cells after placement repair              116,953              116,779
========================================  ===================  ===================

Run P4 meets the target of -0.42 ns at placement. Its worst path is inside the
arctangent's CORDIC, from one iteration's y register to the next x register::

    Startpoint: msg3.arctangent.cordic_y[1][37]$_DFF_P_
    Endpoint: msg3.arctangent.cordic_x[2][17]$_DFF_P_
                                         8.079   data arrival time
                                         7.864   data required time
                                        -0.215   slack (VIOLATED)

Before repair, P4's worst paths ran from the combiner's queue state to its
slot select, and paths from ``scan_en`` into about 14,000 scan-enable pins
read -1.4 ns until ``repair_design`` built their tree. Those figures depend on
the placement: the same RTL placed twice moved single paths by up to 1 ns,
mostly through the fanout trees of ``sg13g2_buf_1`` that the first repair
builds.

Hold is not judged before the clock tree (-0.709 ns with ideal clocks). The
clock tree, routing and sign-off of this RTL were not run yet; run R1 did that
for P3's commit.
