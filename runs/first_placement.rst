###################################
Run P1: first placement of the block
###################################

``make place`` took the netlist of run T1 through floorplan, scan
replacement, power grid, global placement, chain stitching, repair of slew
and capacitance, and detailed placement, with 8 threads, in about 4.5
minutes. The floorplan script derived the core from the cell area at 50%
utilization.

==========================  ==========================
Figure                      Value
==========================  ==========================
Die                         3317.76 x 1481.76 um
Core                        3298.56 x 1466.64 um
Aspect                      2.25 to 1
Cell area with scan         1,888,389 um2
Utilization (plan's rule)   49.86%
Scan flip-flops             16,257 in 8 chains
Placed cells                127,958
WNS, TNS (slow, func)       -12.614 ns, -8,625.9 ns
==========================  ==========================

Because the cell area is three times the estimate, the height follows the
utilization and the aspect is 2.25 to 1, not about 4 to 1, as the
specification allows when the two disagree. The worst path runs from the
ingest event register to a product register of the channel estimate::

    Startpoint: detect.ingest.m3_carrier[0]$_DFF_P_
    Endpoint: msg3.channel_estimate.product[177]$_DFF_P_
      1.457 ^ fanout10423/X (sg13g2_buf_1)
      ...
     20.325 ^ _134261_/Y (sg13g2_nand2_1)

About 7 ns of it is the fanout tree of the carrier select that picks the
per-carrier pilot phase, and the rest is the unpipelined first product
stage. The next worst units are the payload sequencer (-2.4 ns), the
combiner (-2.1 ns), refinement (-1.9 ns) and ingest (-1.8 ns). The fix is
in the RTL: register the per-carrier select ahead of the product and split
the product over two stages. The unit checks before integration, with
buffering, had put this stage at 5.2 ns. Setup repair is left to the
clock-tree stage and was not run.

Nothing after placement was run. Hold, the fast corner, congestion and
routing are not measured.

Run P2 is the same flow from a clean checkout of commit 94a8496 under CI,
with an empty home folder, which took 12.3 minutes for the whole CI. The
floorplan is unchanged. Placement gave 127,900 cells, 1,989,974 um2, WNS
-10.451 ns and TNS -8,116.5 ns. The worst path has the same cause. The
difference from P1 comes from the flow's settings at the time of each run,
since the RTL is the same.
