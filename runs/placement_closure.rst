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

Run P3 placed commit bd3628f with 4 threads. Run P4 placed commit c3639ea,
the RTL at freeze, with 8 threads; its floorplan also stops the rows 1.92 um
short of each SRAM's side edge. Both derive the core height from the smaller
cell area at 50% utilization, as P2 did.

========================================  ===================  ===================
Figure (slow corner, func)                P3                   P4
========================================  ===================  ===================
Synthesized cells                         91,890               91,134
Die (um)                                  3317.76 x 1296.54    3317.76 x 1288.98
Core (um)                                 3298.56 x 1281.42    3298.56 x 1273.86
Utilization (plan's rule)                 49.87%               49.85%
WNS, TNS after global placement (ns)      -1.821, -1,780       -2.783, -1,940
WNS, TNS after placement repair (ns)      -0.500, -11.1        -0.336, -10.8
Cells after placement repair              116,953              115,934
========================================  ===================  ===================

Run P4 meets the target of -0.42 ns at placement. Its worst path runs inside
the channel estimate, from a product register to the operand register of the
residual product::

    Startpoint: msg3.channel_estimate.product_k1[114]$_DFF_P_
    Endpoint: msg3.channel_estimate.operand_b[28]$_DFF_P_
                                         8.059   data arrival time
                                         7.723   data required time
                                        -0.336   slack (VIOLATED)

The figures depend on synthesis and placement more than the margin allows.
Commit 014efaf, one trim of 578 cells earlier, gave -0.215 ns with the
arctangent's CORDIC as the worst path, and the same trim with one more change
gave -0.561 ns on this channel-estimate path although its RTL was untouched,
because ABC mapped the unit with 25 stages instead of 20. Paths from
``scan_en`` into about 14,000 scan-enable pins read -1.4 ns before repair,
until ``repair_design`` builds their tree. The channel estimate's path from the
products to the operand select needs a register in the RTL to hold the target
with margin.

Hold is not judged before the clock tree (-0.709 ns with ideal clocks). The
clock tree, routing and sign-off of this RTL were not run yet; run R1 did that
for P3's commit.

The placement picture in doc/images/placement.png is run P4's placed database,
drawn by ``make picture``: the SRAM rows in grey, standard cells in blue.
