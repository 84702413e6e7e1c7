##########################################################################
Runs R4 and R5: reworked tree and channel estimate, SRAM output buffers
##########################################################################

Run R4 took the merged design of commit 0ac683b from synthesis to GDS with 6
threads: the frozen RTL with the channel-estimate changes made after the
freeze (see the README), the reworked clock tree (clock gates copied for every
128 registers, SRAM taps on repeater chains of their own, balanced branches),
rows 2.40 um short of the SRAM sides, a buffer at each SRAM read-data pin, and
the two-round eco stage on extracted parasitics. ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` then ran the own checks and the sign-off on it.

Run R5 is the same flow on the synthesis of commit 94a36e3, which maps
memories to registers word by word so that the sign-off's RTL check can pair
them. It was stopped in its second eco round, so that R4's sign-off could end
within the session.

1. Stages of R4
===============

==============  ==========  ================================================================
Stage           Run time    Result
==============  ==========  ================================================================
synth           71 s        89,058 cells
place           132 s       global placement and scan stitching
resize          54 s        448 SRAM output buffers; WNS -0.327 ns, TNS -38.2 ns
cts             139 s       two trees, 66 clock-gate copies, seven SRAM taps
repair          143 s       WNS -0.203 ns, hold +0.100 ns, 1,130 hold buffers (83 at SRAMs)
grt             303 s       overflow 0, WNS -0.043 ns, TNS -0.060 ns, hold +0.086 ns
route           4,129 s     0 violations, 0 antenna nets left
eco_round1      1,713 s     read -1.760 ns; 86 buffers and 26 sizings for slew and
                            capacitance, 35 sizings and 9 pin swaps for setup, 18 hold
                            buffers; 1,226 nets routed again
eco_round2      2,780 s     read -0.086 ns, TNS -0.372 ns, hold +0.050 ns; one sizing, six
                            pin swaps, one hold buffer; 35 nets routed again
final           79 s        filler, supply connections, grid and antenna checks (0 nets)
extraction      88 s        slow, fast and typical parasitics, one session each
report          54 s        WNS -1.435 ns, TNS -624.9 ns, hold +0.053 ns (``scan_en`` free)
gds             7 s         build/rach/final.gds
==============  ==========  ================================================================

Every figure of the table is the flow's own report at the slow corner (hold at
the fast corner), with ``scan_en`` and ``test_mode`` left free as the flow's
constraints leave them. The final report's worst paths all start at
``scan_en``: its tree ends in a ``sg13g2_buf_1`` that eco round 1's slew, capacitance
and fanout repair inserted, and that drives 279 fF once routed::

     8    0.279    1.751    1.365   10.547 ^ fanout27143/X (sg13g2_buf_1)
                   1.759    0.100   10.648 ^ msg3.sequencer.gate.gate_cell_2/SCE (sg13g2_slgcp_1)
                                    -1.435   slack (VIOLATED)

A timing session of its own on the same database and parasitics, with
``scan_en`` and ``test_mode`` held at 0 as the ``func`` mode holds them, read
WNS -0.277 ns, TNS -1.84 ns and hold +0.053 ns; its worst endpoint is
``msg3.sequencer.request_select[0]``.

Both eco rounds warn ``EST-0027 no estimated parasitics. Using wire load
models``: a net that the repair creates is timed without wires until it is
routed, so buffers that the repair inserts are sized against almost no load.
That is how the 279 fF stage above came about, and why the final slack is
worse than the second round's reading. It is not mended in this run.

The first attempt at the final stage left the 896 supply pins of the 448 SRAM
output buffers on no net, because ``global_connect`` skips cells marked
dont-touch. The final stage now releases them for the connection and stops if
any supply pin is left loose; R4's final stage and everything after it were
run again with that change.

2. Stages of R5
===============

R5 synthesized to 90,546 cells (1,488 more than R4, from the word-by-word
memory mapping). Its flow reports read WNS -0.176 ns after repair, -0.110 ns
and hold +0.025 ns at global route, and -2.505 ns on the routed database, where
detailed routing had taken 5,059 s. Eco round 1 routed 1,328 nets again and
left -0.307 ns, TNS -1.41 ns and hold -0.012 ns for the second round, which
was stopped. The RTL check of the sign-off passed on R5's synthesized netlist
in a trial of its own (see the README).

3. Own checks of R4
===================

The own checks of ``make signoff`` gave these lines on R4's final netlist and
database::

    PASS scan flush of 8 chains, 2105 shift cycles
    PASS control outputs known in 200 core cycles after reset
    utilization                         49.95 % (target 50.0, within 1.0)
    FAIL   clk_core skew 0.302 ns over 13825 registers (target 0.30)
    FAIL   clk_core insertion delay 2.658 ns, mean 2.526, earliest 2.357 (target 2.50)
    pass   clk_ring skew 0.029 ns over 308 registers (target 0.30)
    FAIL   acc_bank1.macro clock 1.318 ns ahead of its 34 input registers (window 0.70 to 1.30)
    FAIL   pre_buf1.macro clock 1.319 ns ahead of its 61 input registers (window 0.70 to 1.30)

The other five SRAMs lead their input registers by 1.145 to 1.251 ns at the
slow corner, and all seven by 0.508 to 0.591 ns at the fast corner (window
0.30 to 0.70 ns). Against R2 the reworked tree took the skew of ``clk_core``
from 0.514 to 0.302 ns and its insertion delay from 3.174 to 2.658 ns. Each
own check failed again on its bad input (``make check-cases``).

4. Sign-off of R4
=================

``signoff run signoff/rach.toml -j 14 --out build/signoff/rach --record`` ran
on R4's database, GDS and netlists with the configuration of commit 0ac683b,
and ended after 5,020 s of drc with this verdict::

    SIGNOFF FAIL rach (not signed off): 22 passed; failed: routing, drc, lvs,
    parasitics; open: rtl, slack, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

drc failed only on its pending row from R2: the GDS has no marker. The
recorded figures are in runs/signoff.csv.

===========  ======================  ===============================================================
Check        Result                  Tool's line or figure
===========  ======================  ===============================================================
lock         pass                    2 of 2 items
design       pass                    14 of 14 items
bench        pass                    14 of 14 items
coverage     pass                    3 of 3 items
mutants      pass                    27 of 30, 16 of 20 in control logic
gatesim      pass                    20 of 20 items
size         pass                    89,051 cells (at most 91,500)
structure    pass                    7 of 7 items
equiv        pass                    6 of 6 items, compared with scan_en = 0
crossings    pass                    6 of 6 items
placement    pass                    3 of 3 items
macros       pass                    7 of 7 items
grid         pass                    7 of 7 items
routing      fail                    net27013 open: hold27166/X does not reach input24672/A
antenna      pass                    1 of 1 items
lvs          fail                    net27013 in 2 pieces
parasitics   fail                    net27013 without parasitics at all three corners
corners      pass                    12 of 12 items
power        pass                    98.9 mW on the workload (SRAMs 7.5 mW)
ir           pass                    worst drop 1.35 mV on VDD (0.11%), 1.06 mV on VSS (0.09%)
electrical   open                    5 SRAM data inputs over 0.5952 ns of slew at slow (worst 0.667 ns)
slack        open                    setup -1.388 ns at slow, scan_en to a clock gate's SCE, 1,340 of 43,056 endpoints; hold passes
clocks       pass                    16 of 16 items
sdc          pass                    21 of 21 items
constrained  pass                    19 of 19 items
exceptions   pass                    3 of 3 items
rtl          open                    644 of 14,555 next states differ, memory flops named by wider words
drc          fail (stale row)        no marker in any deck, NW.b1 included; density not checked
goals        pass                    2 of 2 items
===========  ======================  ===============================================================

The failures of routing, lvs and parasitics are all the one open net that
the second eco round left (section 1). Their rows are in signoff/pending
after this run. The setup miss is only on ``scan_en``: a separate run of the
slack check on the same database, with the func mode holding ``scan_en`` at 0
as the specification's mode table does (commit 48abe6e), passed::

    PASS  slack        36 of 36 items passed, 279 s
    figures: period_ns=8.474 setup_slack_ns=0.056996 hold_slack_ns=0.099799

With the new synthesis and its ``[[retimed]]`` list, the RTL check passed on
a synthesized netlist in a trial of its own; R4's netlist predates them, so
its failure stands for R4. The IR figures are the sign-off's own analysis
logs (ir/VDD.log and ir/VSS.log), with the 259 VDD and 266 VSS feed points of
signoff/rach.power.toml.

Not run on R4: a whole sign-off run with the func mode's case analysis and
the new synthesis, which came after it.
