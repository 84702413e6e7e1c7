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

``signoff run signoff/rach.toml -j 6`` ran on R1's database, GDS and
netlists. The machine was shared with other runs, and the run was stopped
after 77 minutes so that the session could end, before drc, goals, record
and mutants had ended. No verdict line and no report.json were written, so the run is not a
sign-off run, and nothing is recorded in runs/signoff.csv. The checks that
ended are listed in the following table. Those marked "pass" failed only on
a pending row written before the run, which then had nothing under it.

===========  ======================  ===============================================================
Check        Result                  Tool's line or figure
===========  ======================  ===============================================================
design       pass                    14 of 14 items
bench        pass                    14 of 14 items
coverage     pass                    3 of 3 items
size         fail                    91876 cells (at most 91500), buffers and ties aside
structure    fail                    1 unread input: tone_tuser[11] (the reserved bit, now allowed)
antenna      fail                    net10202 on Metal3 at fanout10185/A (ratio 280.46, at most 200.00)
equiv        pass                    compared only with scan_en = 0
placement    pass
grid         pass
lvs          pass                    the SRAMs are black boxes, not checked inside
crossings    pass
power        pass                    activity from a run without cell delays
ir           error                   power.sources ... lies on no wire of VDD
macros       pass
parasitics   pass
corners      pass
electrical   fail                    49 slew and 95 capacitance pins over at slow, 59 SRAM outputs over 64 fF at typical
slack        fail                    setup -1.636 ns at slow, hold -0.004087 ns at fast on tone_tdata[1]
exceptions   pass                    3 of 3 items
constrained  pass                    19 of 19 items
clocks       fail                    slew 247.43 ps (at most 150) at typical, pay_buf1.rdata[37] clock pin
sdc          pass                    21 of 21 items
routing      pass                    the router's checker skips some LEF58_ENCLOSURE rules
gatesim      pass
rtl          fail                    644 of 14364 registers' next states differ from the RTL
===========  ======================  ===============================================================

The slack check's worst setup path is the same channel-estimate path as the
flow's, 0.37 ns worse with sign-off's own extraction::

    fail setup/func/slow_1p08V_125C: -1.636 ns (at least 0),
      msg3.channel_estimate.product_k1[17]$_DFF_P_/Q to
      msg3.channel_estimate.operand_a[10]$_DFF_P_/D; 953 of 42734 endpoints miss

The rtl check compared only with ``scan_en`` at 0 and left 14 RTL registers
and 104 netlist registers without a partner (``detect.reports.entry`` among
them), while equiv and gatesim passed on the same netlists. The 644 registers
that it reports are not diagnosed yet.

The IR check could not run, because the feed points had been written for the
earlier outline with a 1,466.64 um core. They are regenerated for the frozen
outline. The electrical misses come from the absence of repair after global
routing in the flow of bd3628f; the flow now repairs slew, capacitance and
hold on global-route parasitics, which a routed run of the frozen RTL has yet
to show. An earlier full run of the first-placement RTL reached DRC and did
not finish it in over two hours, and its partial results showed M1.b and well
markers where rows abut the SRAM side edges. The floorplan now stops the rows
1.92 um short of each SRAM.

Not run: the routed flow and sign-off on the frozen RTL (commit c3639ea),
an ECO stage on the routed database, and the power and IR figures.
