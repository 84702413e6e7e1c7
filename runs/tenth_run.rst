##############################################
Runs B1 and R10: clock balance on the routes
##############################################

Run R10 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of commit a5b6f82 with an empty build folder and an empty HOME. While its
detailed routing ran, the clone was moved to commit 1153a81 with ``git pull``.
That commit changes only ``flow/clock_balance.tcl`` and the specification,
which no stage before the eco stage reads, so make ran every stage from
synthesis to routing on a5b6f82's inputs and the eco stage onwards on
1153a81's. The stages up to global routing gave R9's figures exactly (the
global-route summaries are identical), so R9 and R10 differ only from the
clock balance on.

1. Cause
========

R9 missed the own clock check's skew target by 5 ps (0.305 ns against
0.30 ns) and its insertion target by 2 ps (2.502 ns against 2.5 ns). The tree
is balanced at the cts stage on placement estimates, by whole sg13g2_buf_4
trim buffers in front of each group of registers (the registers behind one
clock gate copy, or below one buffer that leads to registers only). On R9's
routed extraction the groups no longer lined up:

==============================================  =========  =========  =======  =====
Group (input pin)                               Mean (ns)  Latest     Regs     Trims
==============================================  =========  =========  =======  =====
msg3.channel_estimate gate_cell_6               2.489      2.502      158      1
detect.estimate gate_cell                       2.490      2.499      152      1
msg3.channel_estimate gate_cell_8               2.487      2.497      134      1
free registers (clock_trim_0)                   2.278      2.478      5,932    3
msg3.channel_estimate gate_cell                 2.271      2.279      100      1
==============================================  =========  =========  =======  =====

The group means spread over 0.22 ns, and the free registers alone over
0.28 ns (2.197 to 2.478 ns). The late end of the window was set by gated
groups that carried a trim buffer they no longer needed, and its early end by
a few leaves of the free tree (``clkbuf_leaf_23`` and its neighbours in
``detect.bank``, 2.197 to 2.215 ns).

2. Fix
======

A new stage, ``flow/clock_balance.tcl``, balances the tree once more on the
routed extraction, ahead of the first eco round. Two sessions write the hold
slack of every register at the fast corner, one in each mode; a third times
the func mode at the slow corner and moves buffers:

- A group whose latest register lies within 0.03 ns of the insertion target
  loses the trim buffer in front of its input.
- A leaf net whose earliest register lies outside the skew window, counted
  from the latest register with 0.03 ns to spare, gets a buffer in front of
  its driver.

Each move is made only where it needs no repair. The registers must have the
setup slack of the move plus 0.05 ns on the side that loses time, the hold
slack of the move at the fast corner plus 0.03 ns in both modes on the other
side, and the SRAMs that they feed must keep their clock lead within the
window less 0.03 ns, moving by at most 0.05 ns. The moved buffers stand on
their drivers' spots, and the first eco round legalizes them and routes the
nets that the stage lists (``ECO_NETS``) together with its own.

3. Trial B1
===========

Trial B1 ran the stage of commit a5b6f82 on a copy of R9's routed database,
then R9's first eco round on 4 threads, beside R10's placement and routing.
It delayed leaves by a sg13g2_buf_4. Its report projected the skew from
0.319 ns to 0.275 ns, but after the eco round the own clock check read::

    FAIL   clk_core skew 0.314 ns over 13820 registers (target 0.30)
    FAIL   clk_core insertion delay 2.505 ns, mean 2.335, earliest 2.191 (target 2.50)

The delayed leaves moved as planned, but their neighbours came earlier. The
leaf ``clkbuf_leaf_27`` went from 2.239 ns to 2.191 ns, because a sg13g2_buf_4
in front of a sibling loads the parent net less than the sg13g2_buf_16 leaf
buffer that it replaces there. Commit 1153a81 delays a leaf by a buffer of the
leaf buffers' own type, with the median leaf buffer's delay as the move
(0.141 ns slow, 0.059 ns fast). B1 was stopped after its first round, since
R10 would run the same stage on the same routes.

4. Run R10
==========

R10's balance removed six trim buffers and added 58 leaf buffers::

    before: latest 2.523 ns, earliest 2.204 ns, skew 0.319 ns over 13820 registers
    removed clock_trim_56    133 registers, latest 2.523 ns, -0.189 ns
    kept    clock_trim_63    158 registers, latest 2.511 ns: msg3.channel_estimate.operand_c\[9\]$_DFF_P_ setup_in -0.575 ns, needs 0.211
    after:  latest 2.511 ns, earliest 2.236 ns, skew 0.275 ns (expected, before repair and routing)
    trims removed 6, leaf delays added 58

Two late groups kept their trim buffer, both in ``msg3.channel_estimate``,
because their operand registers are the ends of the block's worst setup paths.
The free registers' group kept its three, since its earliest register would
have left the window. Six early leaves were left as they were, because they
clock input registers of ``pay_buf0`` and ``pay_buf2``, whose leads
(1.285 ns) lie near the window's top.

The own clock check on R10's final extraction, run by ``make signoff``::

    pass   clk_core skew 0.281 ns over 13820 registers (target 0.30)
    FAIL   clk_core insertion delay 2.506 ns, mean 2.337, earliest 2.226 (target 2.50)
    pass   pay_buf2.macro clock 1.271 ns ahead of its 76 input registers (window 0.70 to 1.30)
    pass   pre_buf0.macro clock 0.950 ns ahead of its 76 input registers (window 0.70 to 1.30)
    clock checks passed on build/rach/final.odb at the fast corner

The latest register is ``msg3.channel_estimate.product_k3[59]`` behind
``gate_cell_6``, whose trim stayed, at 2.506 ns. The earliest is
``msg3.payload_port.write_data[21]`` (2.226 ns), on a leaf beside
``pay_buf2``'s input registers that was left alone.

The first eco round needed no more repair than R9's, and neither did the
second:

==================================  ===============  ===============
Figure                              R9               R10
==================================  ===============  ===============
Round 1: setup endpoints repaired   107              106
Round 1: hold buffers               1                3
Round 1: nets routed again          1,164            2,356
Round 2: nets routed again          118              132
Flow final report, scan_en free     -0.240 ns        -0.250 ns
clk_core skew, slow                 0.305 ns         0.281 ns
clk_core insertion, slow            2.502 ns         2.506 ns
clk_core earliest register, slow    2.197 ns         2.226 ns
SRAM leads, slow                    0.947-1.272 ns   0.950-1.271 ns
SRAM leads, fast                    0.411-0.550 ns   0.413-0.550 ns
==================================  ===============  ===============

5. Stages
=========

The stages and their run times are listed in the following table. Run F2 of
the final revision and a mutant check ran beside R10 on the same machine, so
detailed routing took longer than R9's 3,415 s.

==================  ==========  ===============================================================
Stage               Run time    Result
==================  ==========  ===============================================================
synth to grt        1,176 s     as R9 (90,325 cells; grt WNS +0.035 ns, hold +0.097 ns)
route               4,451 s     0 violations
extract_route       90 s        slow and fast
clock_slack         157 s       func and shift, fast corner
clock_balance       88 s        6 trims removed, 58 leaf buffers added
eco_round1          2,078 s     26 overloaded nets split, 2,356 nets routed again
extract_round1      87 s
eco_round2          2,189 s     1 net split, 132 nets routed again, 0 antenna nets
final to gds        303 s       121,252 cells, 1,941,234 um2
views               241 s       four sessions, one corner or mode each
==================  ==========  ===============================================================

6. Sign-off
===========

The sign-off ran inside ``make signoff`` beside the views and the own checks,
and took 5,721 s, of which DRC took most (it ended at 5,711 s)::

    PASS  slack        36 of 36 items passed, 1432 s
    PASS  electrical   19 of 19 items passed, 1430 s
    PASS  rtl          7 of 7 items passed, 3488 s
    PASS  mutants      2 of 2 items passed, 3623 s
    PASS  drc          3 of 3 items passed, 5711 s
            note: density was not checked
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rach: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone that has no locked limits beside
it; ``signoff run --only lock`` passes in the project's own checkout. The
sign-off's timing (timing/MODE/CORNER/sta.tsv) read the following worst
slacks, against R9's:

==============================  ==================  ==================
Mode and check                  R9 (S9)             R10
==============================  ==================  ==================
func setup, slow                +0.143 ns           +0.029 ns
func hold, fast                 +0.078 ns           +0.078 ns
shift setup, slow               +18.731 ns          +18.730 ns
shift hold, fast                +0.078 ns           +0.078 ns
==============================  ==================  ==================

R10's worst setup path runs from ``detect.ingest.m3_addr[3]`` to
``msg3.loop_filter.stamp[1][5]``. Both ends' clock arrivals lie within 4 ps of
R9's (2.338 and 2.299 ns against 2.334 and 2.295 ns), so the 0.114 ns that
the margin lost lies in the data path as the eco rounds left it. Its cause was
not traced. The IR drop was 1.37 mV on VDD (0.11%) and
1.23 mV on VSS (0.10%), as in R9, and the power 100.3 mW from the workload's
activity. runs/signoff.csv is R10's.

The own checks ran beside the sign-off. Scan flush (8 chains, 2,105 shift
cycles), reset, utilization (50.00%), the SRAM leads and the skew passed, and
each check failed on its bad input. ``make signoff`` ended with an error,
because the own clock check failed the insertion delay. The whole run took
16,345 s (4.5 hours): 10,619 s of flow to GDS and 5,721 s of sign-off.

7. Not closed
=============

The insertion delay stays 6 ps over its target. The gated group that sets it
could only come earlier by its trim buffer, 0.19 ns, and its registers are
the ends of the paths whose setup the eco rounds close. A finer step than a
whole trim buffer was not tried.
