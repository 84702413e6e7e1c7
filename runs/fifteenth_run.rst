###########################################################################
Run R15: whole make signoff of the port-defect repairs, base not signed off
###########################################################################

Run R15 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of commit
d2582c7, started at 17:14 on 2026-12-27 on run R14's build folder. Commit
d2582c7 is R14's commit 575d5dc with the two fixes of record "Run R14: whole
make signoff of the port-defect repairs, stopped": the base's eco rounds
buffer and time the nets that they change on scaled estimates, and the final
revision's patch seeds a cell whose nets all exceed 40 pins. Every stage up
to the route kept R14's results, since its inputs were unchanged, and the
eco stage and everything after it ran again. The clone lay in the project's
workspace, so the sign-off compared the lock. Beside it ran CI on two other
clones at reduced priority (17:23 to 17:33 and 18:29 to 18:42), and a trial
of the new patch on R14's base database on 2 threads, stopped unfinished at
18:28.

1. Base revision
================

Stage times on 14 threads::

    extract_route 105 s, clock_slack 154 s, clock_balance 89 s,
    eco_round1 2,818 s, extract_round1 93 s, eco_round2 1,729 s,
    final 199 s, extract_final 211 s, report 102 s, gds 12 s

The GDS was written at 18:45. The eco rounds' figures are given in the
following table, with R14's for comparison.

=================  ============  ============  ============  ============
Point              R14 setup     R14 hold      R15 setup     R15 hold
=================  ============  ============  ============  ============
Round 1 start      -1.384        +0.025        -1.384        +0.025
Round 2 start      -0.729        +0.009        +0.053        +0.064
Final report       -0.968        +0.061        +0.068        +0.062
=================  ============  ============  ============  ============

Figures are in ns at the slow corner for setup and the fast corner for hold,
in the func mode with ``scan_en`` at 0. R15's first round put 280 design
repair buffers into 230 nets and 55 timing buffers in, took 23 chained
repair buffers out, and routed 5,427 nets again with no violation and no net
open at a pin. Its second round put 19 buffers into 16 nets and routed 719
nets. The final report reads 131,572 cells and 2,097,396 um2.

The routed base is shown below, drawn from R15's GDS by
``scripts/layout_picture.py`` with the kit's layer colours.

.. image:: ../doc/images/routed_r15_base.png
   :width: 800

The base's sign-off started at 18:47 on 4 jobs, beside the final
revision's layout on 10 threads and the base's own checks. Its lines up to
20:23, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  placement    3 of 3 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 182 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  crossings    8 of 8 items passed, 266 s
    PASS  macros       7 of 7 items passed, 769 s
    PASS  electrical   19 of 19 items passed, 917 s
    PASS  bench        16 of 16 items passed, 922 s
    PASS  parasitics   3 of 3 items passed, 922 s
    PASS  corners      12 of 12 items passed, 925 s
    PASS  slack        36 of 36 items passed, 926 s
    PASS  lvs          10 of 10 items passed, 1237 s
    PASS  exceptions   3 of 3 items passed, 1498 s
    PASS  clocks       16 of 16 items passed, 1499 s
    PASS  constrained  19 of 19 items passed, 1499 s
    PASS  sdc          21 of 21 items passed, 1499 s
    PASS  coverage     3 of 3 items passed, 1637 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  power        4 of 4 items passed, 2257 s
    PASS  ir           2 of 2 items passed, 4446 s
    PASS  gatesim      24 of 24 items passed, 5266 s
    FAIL  rtl          5 of 6 items passed, 5532 s
        fail registers: 902 of 15433 registers' next states differ from the RTL:
        msg3.decoding.active_row[1], msg3.decoding.active_row[2], ...
    PASS  mutants      2 of 2 items passed, 5751 s

The DRC had not ended when this record was written, so the run's verdict
and its figures in ``runs/signoff.csv`` are not known here. The RTL check's
list of points counts 12 registers that differ, all in ``msg3.decoding``
(``active_row``, ``coming_load``, ``coming_term``, ``high_read``,
``high_select``, ``coming_row``, ``position``, ``tone_final``), 890 RTL
registers without a match (the pass queue of ``corr_ctrl``, the addend FIFO
of ``tone_ingest`` and others), 161 registers only in the final netlist
(``detect.control.hush`` among them) and 25 undecided (``detect.ingest.group_sum``
bits). Equivalence of the final netlist with the synthesized one and the
bench on the final netlist pass, and the layout is of the same commit as the
RTL, so the difference lies between the RTL and its synthesis as the check
reads them. It was not traced in this run and stands as the pending row
``rach:rtl``.

In the shift mode the sign-off's worst hold is +0.079 ns at the fast corner,
so the hold of ``scan_en`` into chain 0 on ``clk_ring``, which the shift
constraints now time, is met. A timing of the final database outside the
flow (shift constraints, fast corner, the flow's extraction) reads
+0.493 ns from ``scan_en`` into ``ring_registers.committed_config[3]`` and
+0.294 ns for its worst path into ``clk_core`` registers.

The own checks: scan flush of 8 chains, 2,226 shift cycles, passed; control
outputs known 200 cycles after reset; utilization 54.12% against 50%,
failed; the clock check passes skew (0.272 ns slow, 0.157 ns fast), the
``clk_ring`` tree and every SRAM clock lead at both corners (1.082 to
1.212 ns slow, 0.470 to 0.520 ns fast), and fails the insertion delay,
2.536 ns against 2.5 ns (mean 2.359 ns, earliest 2.264 ns).

2. Final revision
=================

The final revision's layout started at 18:47 on 10 threads. Its patch
seeded the cell that stopped R14 (``eco_171982_``, an sg13g2_inv_8, on 276
pins) and wrote the following report::

    registers added                   755
    registers removed                 183
    cells copied                     8759
    leaf buffers added                221
    cells removed                    6397
    cells after                    137417
    nets changed                    16755
    chained buffers taken out         335

The patched database reads -0.883 ns of setup and -0.613 ns of hold on
estimates (137,116 cells, 2,196,741 um2, against R13's final revision at
2,043,392 um2). Its first eco round started at 19:05 from -0.861 ns of
setup and -0.646 ns of hold and ended at 20:47 after 6,144 s, having routed
3,095 nets again with no violation and taken 67 chained repair buffers out.
Its routed result, the second round's start, reads -3.456 ns of setup
(TNS -130.3 ns) and -0.016 ns of hold, 137,388 cells and 2,200,818 um2, far
from R13's -0.337 ns at the same point. The second round was running when
this record was written.

3. Not run
==========

The base's DRC had not ended, and the final revision's second and third eco rounds, GDS,
sign-off and own checks had not run, when this record was written. No
release check ran.
