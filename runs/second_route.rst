####################################################
Run R2: frozen RTL routed, ECO stage and sign-off
####################################################

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` took commit 8f20eeb (the
frozen RTL of commit c3639ea with the flow of that commit) from synthesis to
GDS and the hand-off views, then ran the own checks and ``signoff run`` in both
modes. The stages up to GDS ran with 8 threads.

==========  ==========  ================================================================
Stage       Run time    Result
==========  ==========  ================================================================
synth       81 s        91,127 cells, as in T2
place       178 s       as in P4
resize      --          WNS -0.336 ns, TNS -10.8 ns (same database as P4)
cts         47 s        two trees, seven SRAM taps
repair      211 s       WNS -0.156 ns, hold +0.100 ns, 1,181 hold buffers (79 at SRAMs)
grt         547 s       overflow 0, WNS -0.271 ns, TNS -14.6 ns, hold +0.020 ns
route       4,246 s     0 violations, three antenna rounds (19, 6, 1 nets), 0 left
eco         1,240 s     extraction, sizing of 40 cells and 14 pin swaps, 199 nets routed again
final       103 s       filler, grid and antenna checks (0 nets)
extraction  102 s       slow, fast and typical parasitics, one session each
report      60 s        WNS -0.975 ns, TNS -44.2 ns, hold +0.056 ns
gds         9 s         build/rach/final.gds
==========  ==========  ================================================================

1. Global route
===============

Setup repair now runs on global-route parasitics. In its first form the hold
repair after it was allowed to cost setup, and it put a 0.64 ns delay cell
ahead of the whole fanout tree of ``msg3.arctangent.select_refine`` to mend a
scan input at the tree's end::

    1    0.004    0.065    0.638    4.375 v hold26740/X (sg13g2_dlygate4sd3_1)
                                    -0.949   slack (VIOLATED)

Setup at global route went from -0.28 ns to -0.95 ns. That run was stopped
before routing, and hold repair now keeps setup. The stage then ended at
-0.271 ns, all of it on ``scan_en`` to scan-enable pins. A separate timing
session on the same database with ``scan_en`` and ``test_mode`` held at 0 read
+0.084 ns, so every functional path met its timing on global-route estimates.

2. ECO on the routed database
=============================

The eco stage extracts the routed database at both corners and repairs on
those parasitics. The routed database read -1.127 ns at the slow corner (469
endpoints), with the worst path again in the channel estimate. One
``sg13g2_o21ai_1`` drives 136 fF on it::

    2    0.133    1.988    1.564    8.197 ^ _102801_/Y (sg13g2_o21ai_1)
                                    -1.127   slack (VIOLATED)

The repair ran inside the global router's incremental marks, where it
estimates every net that it touches from global routes. It reported +0.055 ns
after sizing 40 cells. The extraction of its result read -0.975 ns, and the
136 fF stage was unchanged, so the repair had been judging its work against
estimates far shorter than the routed wires.

The same routed database was then repaired in a scratch session with the
router started on every net but outside its marks, so that every net is
timed on the extracted parasitics. The repair's own view went from -1.127 to
-0.035 ns, the 289 nets that changed were routed again incrementally with no
violation and no antenna net, and the extraction of that result read
-0.155 ns at the slow corner with 19 failing endpoints and +0.057 ns of hold
at the fast corner. That form of the stage, in two rounds, is in the flow
after this run, but was not part of it.

Each of the first two attempts at the stage stopped in the tool. Repair from
stored routes stopped with RSZ-0074 on nets that the antenna rounds had
changed, a pin swap without a started router stopped in the router's
callback, and buffer removal stopped the router with GRT-0013. The stage now
routes every net globally first and repairs by sizing and pin swaps only.

The extraction rules were also corrected during this run. The kit's magic rule
sets read -12.6 ns of setup on the routed database, because their coupling
capacitance at minimum spacing is about four times that of the kit's nominal
pattern rules. The flow now scales the nominal rules by 1.12 (slow) and 0.88
(fast), the spread of the kit's maximum and minimum sets about their nominal
one.

3. Own checks
=============

The own checks of ``make signoff`` gave the following lines on the final
netlist and database::

    PASS scan flush of 8 chains, 2076 shift cycles
    PASS control outputs known in 200 core cycles after reset
    utilization                         49.85 % (target 50.0, within 1.0)
    FAIL   clk_core skew 0.514 ns over 13616 registers (target 0.30)
    FAIL   clk_core insertion delay 3.174 ns, mean 2.939, earliest 2.660 (target 2.50)
    pass   clk_ring skew 0.024 ns over 308 registers (target 0.30)

The seven SRAM clock pins lead their input registers by 1.026 to 1.156 ns at
the slow corner (window 0.70 to 1.30). Each own check failed again on its bad
input (``make check-cases``).

4. Sign-off
===========

``signoff run signoff/rach.toml -j 10 --out build/signoff/rach --record``
ran on R2's database, GDS and netlists in 4,723 s, most of it in drc, and
ended with this verdict::

    SIGNOFF FAIL rach (not signed off): 22 passed; failed: antenna, clocks,
    record; open: rtl, ir, drc, slack, electrical; not applicable: frozen,
    rebuilt, levels, faults

The three failed checks failed only on pending rows written before the run,
under which nothing failed any more: antenna found no violation, clocks passed
its clock-slew item, and record wrote its 18 figures to runs/signoff.csv. Those
rows are removed, so the same results read as SIGNOFF OPEN. The checks are
listed in the following table.

===========  ======================  ===============================================================
Check        Result                  Tool's line or figure
===========  ======================  ===============================================================
lock         pass                    2 of 2 items
design       pass                    14 of 14 items
bench        pass                    14 of 14 items
coverage     pass                    99.7% of lines, 99.0% of branches
mutants      pass                    27 of 30, 16 of 20 in control logic
gatesim      pass                    20 of 20 items
size         pass                    91,127 cells (at most 91,500)
structure    pass                    7 of 7 items
equiv        pass                    6 of 6 items, compared with scan_en = 0
crossings    pass                    6 of 6 items, 476 crossings
placement    pass                    121,086 cells, 1,920,056 um2
macros       pass                    7 of 7 items
grid         pass                    7 of 7 items
routing      pass                    0 router violations, 5,312,822 um of wire
antenna      fail (stale row)        no violation
lvs          pass                    the SRAMs are black boxes, not checked inside
parasitics   pass                    3 of 3 items
corners      pass                    12 of 12 items
power        pass                    96.0 mW on the workload (clock 44.0 mW, SRAMs 7.5 mW)
ir           open                    power.sources ['TopMetal1', 2502.8, 307.56] lies on no wire of VDD
electrical   open                    44 slew and 68 capacitance pins over at slow, 42 SRAM outputs over 64 fF at typical
slack        open                    setup -0.760 ns at slow (73 of 42,307 endpoints), hold +0.081 ns at fast
clocks       fail (stale row)        clock slew 104.6 ps, port skew 0.266 ns
sdc          pass                    21 of 21 items
constrained  pass                    19 of 19 items
exceptions   pass                    3 of 3 items
rtl          open                    644 of 14,253 registers' next states differ from the RTL
drc          open                    133 NW.b1 markers where rows end beside the SRAMs
goals        pass                    rep_cycles x lanes 384, loop 21 cycles
record       fail (stale row)        18 figures written
===========  ======================  ===============================================================

The worst setup path is the one that the eco stage left, 0.21 ns better with
the sign-off's extraction than with the flow's::

    fail setup/func/slow_1p08V_125C: -0.76044 ns (at least 0),
      msg3.channel_estimate.product_k1[51]$_DFF_P_/Q to
      msg3.channel_estimate.operand_b[9]$_DFF_P_/D; 73 of 42307 endpoints miss

DRC found only NW.b1, 1.8 um of PWell between NWells of different nets, at
the SRAM side edges (x = 832.56 to 834.24, 1697.04 to 1698.72, 1778.88 and
2521.68 to 2523.36 um). A row's last cell carries its NWell 0.24 um past the
row end, so the 1.92 um side keep-out leaves 1.68 um. The rows now stop
2.40 um short, which no routed run has shown yet.

The IR feed point at x = 2502.8 um came from a short TopMetal1 piece beside an
SRAM, which the generator had extended to every chip strap height. Feed points
now come from each strap segment's own extent. The rtl check pairs registers
by name, and the flow's synthesis names the registers built from unpacked
arrays differently from the RTL reading (``detect.reports.entry`` has
``entry[0][0]`` to ``entry[0][255]`` and ``entry[1][...]`` for eight 64-bit
entries, and ``msg3.arctangent.cordic_x`` and ``msg3.channel_estimate.factor_store``
likewise). equiv and gatesim pass on the same netlists. This is a reading of
the check's lists, not a proof that nothing else differs.

Not run in R2: the two-round ECO, the slew and capacitance repair on extracted
parasitics, the new clock tree and the channel-estimate RTL changes, which came
after this run.
