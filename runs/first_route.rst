#####################################
Run R1: first routed run and sign-off
#####################################

``make signoff`` took commit bd3628f (the integrated RTL of run P3 with the
flow of that time) from synthesis to GDS and the hand-off views with 4
threads, then ran the project's own checks and ``signoff run`` in both modes.
The machine was shared with other work, so the run times are long.

==========  ==========  ============================================================
Stage       Run time    Result
==========  ==========  ============================================================
synth       85 s        91,890 cells
place       289 s       WNS -1.821 ns
resize      67 s        WNS -0.500 ns, TNS -11.1 ns, 116,953 cells
cts         47 s        two trees, seven SRAM taps
repair      167 s       WNS -0.308 ns, TNS -14.4 ns, hold +0.047 ns, 655 hold buffers
grt         184 s       overflow 0, WNS -1.508 ns, hold -0.139 ns on route estimates
route       4,827 s     0 violations after detailed routing and antenna repair
final       261 s       fill, extraction, WNS -1.267 ns, TNS -165.2 ns, hold -0.047 ns
gds         10 s        build/rach/final.gds
==========  ==========  ============================================================

The flow's own reports at the slow corner give the figures in the following
table.

========================  ==========  ==========  ==========  ==========
Figure                    repair      grt         final       target
========================  ==========  ==========  ==========  ==========
Setup WNS (ns)            -0.308      -1.508      -1.267      0
Setup TNS (ns)            -14.4       -441.7      -165.2      0
Hold WNS (ns)             +0.047      -0.139      -0.047      0
Cells                     120,813     120,813     120,813
Cell area (um2)           1,916,984   1,916,984   1,916,984
========================  ==========  ==========  ==========  ==========

Routing ended clean in the router's own count::

    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The worst routed path runs inside the channel estimate, from a product
register to the operand register of the residual product::

    Startpoint: msg3.channel_estimate.product_k1[35]$_DFF_P_
    Endpoint: msg3.channel_estimate.operand_a[10]$_DFF_P_
                                        -1.267   slack (VIOLATED)

It read -0.308 ns after the clock tree and lost about 1 ns to the wires that
routing gave it, because no timing repair runs after global routing in this
flow. The next step is repair on the routed database as an ECO stage, and a
register between the products and the operand select in the RTL if that is not
enough.

1. Clock trees
==============

Each SRAM clock pin is driven from its own buffer, taken from the register
tree about 1 ns ahead of the mean arrival at its input registers (finding
R10). The project's clock script measured, at the slow corner on the final
database::

    FAIL   clk_core skew 0.613 ns over 13757 registers (target 0.30)
    FAIL   clk_core insertion delay 3.202 ns, mean 2.859, earliest 2.590 (target 2.50)
    pass   clk_ring skew 0.025 ns over 308 registers (target 0.30)
    pass   pay_buf1.macro clock 0.974 ns ahead of its 47 input registers (window 0.70 to 1.30)
    pass   pre_buf1.macro clock 1.182 ns ahead of its 74 input registers (window 0.70 to 1.30)

The other five SRAMs lie between 1.007 and 1.176 ns. Hold repair inserted 655
buffers, 19 of them at SRAM pins, against the thousand that the review
expected with a balanced macro clock. The core tree misses its skew and
insertion targets. Its 13,757 registers include 2,080 behind the combiner's
gate and 574 behind the sequencer's, and the gated branches are balanced only
coarsely.

2. Own checks
=============

The scan flush through the eight chains, the four-state reset simulation and
the utilization check passed on the final netlist and database::

    PASS scan flush of 8 chains, 2096 shift cycles
    PASS control outputs known in 200 core cycles after reset
    utilization                         49.87 % (target 50.0, within 1.0)

Each own check also failed on its bad input (a broken chain, registers
without reset, a shrunk core and a late SRAM clock).

3. Sign-off
===========

SIGNOFF_SECTION
