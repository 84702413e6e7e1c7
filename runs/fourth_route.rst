##########################################################################
Run R6: eco rounds that route their own nets, func mode with scan_en at 0
##########################################################################

Run R6 took commit 696c054 to GDS and through ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. Its synthesis, floorplan, placement, tree, repair,
global and detailed routing are R5's databases: the inputs of every stage up
to detailed routing were equal in content, so make started at the eco stage.
Against R4 it has the word-by-word memory mapping, the ``[[retimed]]`` list,
the func mode's case analysis of ``scan_en``, and an eco stage that routes the
nets that each round creates.

1. Eco rounds
=============

In R4 each eco round left the nets that its repair created without wires,
because the global router's marks start after the repair and the router only
knows the nets of its last full run. R6 runs a second full global route after
the repair, so the new nets get guides, and the stage stops if any signal net
is left without wires.

==============  ==========  ================================================================
Stage           Run time    Result
==============  ==========  ================================================================
eco_round1      2,435 s     96 buffers and 29 sizings for slew and capacitance, 36 sizings
                            and 8 pin swaps for setup; 1,328 nets routed again; 0 nets
                            without wires; two antenna rounds, 0 nets left
eco_round2      1,498 s     23 buffers, 15 sizings, 7 pin swaps, 3 hold buffers; 526 nets
                            routed again; 0 nets without wires
final           121 s       filler, supply connections, grid and antenna checks (0 nets)
report          75 s        WNS -0.399 ns, TNS -5.34 ns, hold +0.054 ns (``scan_en`` free)
==============  ==========  ================================================================

A timing session on the final database with ``scan_en`` at 0 read WNS
-0.028 ns on one endpoint (``msg3.contexts.rq_data[53]``), behind a
``sg13g2_nand2_2`` that drives 273 fF. Both rounds still time their own new
nets on wire-load models (EST-0027).

Each round lists what its repair leaves over a slew or capacitance limit.
After the first round 14 SRAM data inputs were over their 0.595 ns limit,
and after the final stage 12::

    acc_bank0.macro/A_DIN[57]               0.60    0.71   -0.11 (VIOLATED)
    acc_bank1.macro/A_DIN[20]               0.60    0.70   -0.11 (VIOLATED)

Their nets run from ``sg13g2_sdfrbpq_1`` flops 200 to 450 um away (264 um
for ``acc_bank0`` A_DIN[62]), detouring round the macros. The repair estimates
such nets from Steiner trees and does not buffer them. The resize stage now
puts a buffer at each SRAM input whose driver lies over 150 um away (200
inputs), which R6 does not have.

2. Own checks
=============

The own checks of ``make signoff`` gave::

    PASS scan flush of 8 chains, 2105 shift cycles
    PASS control outputs known in 200 core cycles after reset
    utilization                         50.05 % (target 50.0, within 1.0)
    FAIL   clk_core skew 0.436 ns over 13820 registers (target 0.30)
    FAIL   clk_core insertion delay 2.845 ns, mean 2.665, earliest 2.409 (target 2.50)
    pass   clk_ring skew 0.025 ns over 308 registers (target 0.30)

The seven SRAMs lead their input registers by 1.169 to 1.269 ns at the slow
corner and 0.522 to 0.575 ns at the fast corner, all within their windows. At
the fast corner the skew is 0.192 ns and the insertion delay 1.235 ns. Each
own check failed again on its bad input. The tree of this synthesis is worse
than R4's (0.302 and 2.658 ns); run C1 (record "Run C1: balancing of the clk_core tree") reworks its
balancing.

3. Sign-off
===========

``signoff run signoff/rach.toml -j 8 --out build/signoff/rach --record`` ended
after 5,747 s of drc with::

    SIGNOFF FAIL rach (not signed off): 24 passed; failed: rtl, routing, lvs,
    parasitics; open: electrical; not applicable: frozen, rebuilt, levels,
    faults, record

===========  ======================  ===============================================================
Check        Result                  Tool's line or figure
===========  ======================  ===============================================================
lock         pass                    2 of 2 items
design       pass                    14 of 14 items
bench        pass                    14 of 14 items
coverage     pass                    3 of 3 items
mutants      pass                    27 of 30, 16 of 20 in control logic
gatesim      pass                    20 of 20 items
size         pass                    90,532 cells (at most 91,500), buffers and ties aside
structure    pass                    7 of 7 items
equiv        pass                    6 of 6 items, compared with scan_en = 0
crossings    pass                    6 of 6 items
placement    pass                    3 of 3 items
macros       pass                    7 of 7 items
grid         pass                    7 of 7 items
routing      fail (stale row)        6 of 7 items; only R4's pending row fails
antenna      pass                    1 of 1 items
lvs          fail (stale row)        10 of 11 items; only R4's pending row fails
parasitics   fail (stale row)        3 of 4 items; only R4's pending row fails
corners      pass                    12 of 12 items
power        pass                    98.74 mW on the workload (clock 46.2, SRAMs 7.5)
ir           pass                    1.17 mV on VDD (0.097%), 1.20 mV on VSS (0.100%)
electrical   open                    12 SRAM data inputs over 0.5952 ns, worst acc_bank0 A_DIN[57] 0.7068 ns
slack        pass                    36 of 36 items; setup +0.136 ns, hold +0.081 ns
clocks       pass                    16 of 16 items
sdc          pass                    21 of 21 items
constrained  pass                    19 of 19 items
exceptions   pass                    3 of 3 items
rtl          fail                    523 of 14,475 next states differ
drc          pass                    862 rules, no marker; density not checked
goals        pass                    2 of 2 items
===========  ======================  ===============================================================

The RTL check's lines::

    fail registers: 523 of 14475 registers' next states differ from the RTL:
    msg3.loop_filter.end_code, msg3.loop_filter.end_pending,
    msg3.loop_filter.loop_pending, detect.bank[0].update.command_addr[7],
    detect.bank[0].update.command_addr[8] and 518 more
    note: 12 registers of the final netlist have no partner:
    msg3.loop_filter.end_code[0], msg3.loop_filter.end_code[1], ...

Its list of points holds 3 register groups that differ, 520 unmatched and 38
undecided registers, and 91 registers with no partner. The equivalence check
of the same run proved the final netlist equal to the synthesized one.

The RTL check was then run alone (``signoff run ... --only rtl``, 3 to 6
jobs), with the configuration of this commit and ``files.odb`` set in turn to
R6's scan, repair, route, eco_round1, eco and final databases. Every one of
them passed, the final database too::

    PASS  rtl          7 of 7 items passed, 545 s
        note: not a full proof: 72 of 45076 compare points rest on 20000
        random cycles (detect.bank[0].update.command_addr[7], ...)

The same command gave two verdicts on the same database, netlist and RTL,
failing only inside the whole run, so the row in signoff/pending is a tool
row and the check is to be tried again in the next whole run. No own check
stands in for it, since one would copy the command's RTL check; the command's
equivalence check and its gate-level simulation of the bench passed on the
same netlist.

Not run: a whole run of the reworked tree, the SRAM input buffers and the new
bench run, which came after R6.
