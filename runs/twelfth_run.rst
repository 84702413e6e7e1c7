###################################################################
Run R12: whole make signoff, final revision on estimates
###################################################################

Run R12 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of commit
ad2af68 on a clean clone with an empty build folder, started at 08:49 on
2026-12-26. It is the first whole run whose final revision takes the flow of
runs F8 and F8b (record "Run F8: final revision, estimates for unrouted
nets"): eco rounds that time unwired and changed nets on scaled placement
estimates, route every port's net again whole, and a third round that only
sizes. The base's layout ran on 14 threads; then the base's sign-off on
4 jobs and its own checks beside the final revision's layout on 10 threads
(``FINAL_THREADS``, pinned since run R11 showed the eco rounds to depend on
the thread count); then the final revision's sign-off on 14 jobs and its own
checks. The clone lay in the project's workspace, so the sign-off compared
the lock (``PASS lock 2 of 2``). Beside it ran: single-thread timing reads
of F8b's and R11's databases (about 20 minutes, lowest priority); from 11:09
the patch, and from 11:35 the first eco round, of run F9 on 4 threads at the
lowest priority (section 4); from 12:12 the base's release check RL2 on
3 jobs; from 13:05 run S12, a second sign-off of the final revision on
6 jobs; and from 13:06 a CI run of commit b991bfe at reduced priority (13.6
minutes, passed).

1. Base revision
================

Every base stage gave R10's and R11's figures again: the netlist equals
R11's, and the final report reads the same lines (setup -0.250 ns with
``scan_en`` free, hold +0.050 ns, 121,252 cells, 1,941,234 um2). Stage
times::

    synth 85 s, floorplan 4 s, scan 3 s, pdn 5 s, place 153 s, resize 57 s,
    cts 142 s, repair 122 s, grt 208 s, route 2,010 s, extract_route 82 s,
    clock_slack 118 s, clock_balance 63 s, eco_round1 1,262 s,
    extract_round1 70 s, eco_round2 1,248 s, final 87 s, extract_final
    109 s, report 66 s, gds 9 s

The GDS was written at 10:27, 1 h 38 min after the start. The sign-off's
own lines, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  bench        16 of 16 items passed, 456 s
    PASS  electrical   19 of 19 items passed, 485 s
    PASS  slack        36 of 36 items passed, 501 s
    PASS  lvs          10 of 10 items passed, 1237 s
    PASS  routing      6 of 6 items passed, 1572 s
    PASS  coverage     3 of 3 items passed, 2852 s
    PASS  clocks       16 of 16 items passed, 2910 s
    PASS  ir           2 of 2 items passed, 2917 s
    PASS  rtl          7 of 7 items passed, 3905 s
    PASS  gatesim      24 of 24 items passed, 4021 s
    PASS  mutants      2 of 2 items passed, 4467 s
    PASS  drc          3 of 3 items passed, 6187 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=100.29 period_ns=8.474 setup_slack_ns=0.029488 hold_slack_ns=0.077675 ... outline_aspect=3.9647
    SIGNOFF PASS rach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        signoff done in 6199 s

The record written to ``runs/signoff.csv`` equals R10's and R11's (the file
did not change). The sign-off ended at 12:12, 3 h 23 min after the start.

The own checks beside it: views 231 s; scan flush of 8 chains, 2,105 shift
cycles, passed; control outputs known 200 cycles after reset; utilization
50.00%; the clock check passes skew (0.281 ns), the ``clk_ring`` tree and
every SRAM clock lead at both corners, and fails the insertion delay,
2.506 ns against 2.5 ns, as in R10 and R11 (the pending row
``clock_insertion``); the check cases fail on their bad inputs as they
should.

Run RL2 is ``signoff run signoff/rach.toml --release -j 3`` on R12's build
in the same clone, started when the base's sign-off had ended and run beside
the final revision's layout and sign-off. It compares its figures with the
record that R12 wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2023 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2636 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rach: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass on the base revision at commit ad2af68. The project's
own pending row ``clock_insertion`` is no row of the sign-off's checks and
stays open.


2. Final revision
=================

The final revision's layout started once the base's GDS was written, from
the base's final database. Stage times on 10 threads::

    synth 89 s, cones 37 s, patch 384 s, extract_patch 60 s, eco_round1
    3,359 s, extract_round1 88 s, eco_round2 2,551 s, extract_round2 86 s,
    eco_round3 1,076 s, final 118 s, extract_final 124 s, report 70 s,
    gds 12 s

Its GDS was written at 12:41, 3 h 53 min after the start. The patch's report
equals F8's line for line (755 registers added, 183 removed, 8,810 cells
copied, 6,338 removed, 191 leaf buffers, 17,642 nets changed; setup
-0.319 ns and hold -0.209 ns on the scaled estimates). The eco rounds,
with the figures that each read at its start and what it routed::

    round   start setup (ns)   start TNS (ns)   start hold (ns)   nets routed   router violations
    1       -0.337             -14.9            -0.214            3,477         0
    2       -0.656             -8.5             -0.047            2,760         0
    3       -0.208             -3.5             +0.041            778           0

F8's second round started at -1.651 ns (TNS -19.5 ns). No round left a net
without wires or open at a pin. The final report reads -0.920 ns of setup
with ``scan_en`` free (TNS -186.7 ns), hold +0.050 ns, 127,083 cells and
2,042,686 um2 (F8b: -0.887 ns, 127,131 cells, 2,043,357 um2).

The sign-off of the final revision started at 12:42 on 14 jobs. Its lines,
shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 499 s
    PASS  parasitics   3 of 3 items passed, 505 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  frozen       4 of 4 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 784 s
    PASS  clocks       16 of 16 items passed, 802 s
    PASS  power        4 of 4 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1046 s
    PASS  routing      6 of 6 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1279 s
    FAIL  lvs          10 of 11 items passed, 1381 s
            fail pending/*: nothing fails under the pending row rach_final:lvs: remove the row
    bash: line 13:  9433 Killed                  signoff run signoff/rach_final.toml -j 14 --out build/signoff/rach_final --record
        signoff done in 1789 s

The kernel's out-of-memory killer ended the sign-off's own process at 13:11
(``Out of memory: Killed process 9433 (python3) ... anon-rss:10894952kB``),
six minutes after run S12, below, started beside it, with a CI run and the
first eco round of run F9 also running. The sign-off's DRC decks, left
without their parent, were then ended by their process ids. The machine has 47 GB; the
sign-off's process held about 10 GB and each of its larger DRC decks 3 to
4 GB, so two sign-offs of the final revision do not fit beside other work.
The sign-off's timing read func setup +0.041 ns at the slow corner and hold
+0.021 ns at the fast. The DRC never ended, so R12 gives the final revision no verdict, and
``make signoff`` ended with status 2 after 4 h 22 min.

Every check item that reported passed except one of the LVS check's: the pending row
``rach_final:lvs``, left from run F3 (two opens since mended), no longer had
anything failing under it, and the command fails such a row ("nothing fails
under the pending row rach_final:lvs: remove the row"). Commit b991bfe
removes the row and changes nothing else, and run S12 is the final
revision's sign-off again, ``signoff run signoff/rach_final.toml -j 6
--record``, on R12's build from a clone of that commit, started at 13:05,
six minutes before R12's was killed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 598 s
    PASS  electrical   19 of 19 items passed, 742 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  frozen       4 of 4 items passed, 853 s
    PASS  bench        16 of 16 items passed, 1003 s
    PASS  clocks       16 of 16 items passed, 1153 s
    PASS  routing      6 of 6 items passed, 1279 s
    PASS  lvs          10 of 10 items passed, 1302 s
    PASS  coverage     3 of 3 items passed, 1303 s
    PASS  power        4 of 4 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  ir           2 of 2 items passed, 1837 s
    PASS  rtl          7 of 7 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2913 s
    PASS  drc          3 of 3 items passed, 6263 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_rep_cycles=384 bench_lanes=1 bench_loop_cycles=21 bench_cycles=99526 synth_cells=94734 ... cell_area_um2=2.0454e+06 wire_length_um=6.7366e+06 power_mw=105.24 period_ns=8.474 setup_slack_ns=0.041114 hold_slack_ns=0.021289 timed_endpoints=76379 ... outline_aspect=3.9647
    SIGNOFF PASS rach_final: 30 passed; not applicable: rebuilt, levels, faults, record

S12 ended at 14:50. The final revision built by R12 is signed off at level
``rach_final`` in both modes; its record (19 figures) is in
``runs/signoff.csv``. Its DRC took 6,263 s, nearly all of it the kit's extra
rules, one deck on one thread from 13:20 to 14:50.

The own checks beside R12's sign-off: views 457 s; scan flush of 8 chains,
2,334 shift cycles, passed; utilization 52.36% against 54% (fails, the
pending row ``final_utilization``); the clock check fails at the slow corner
on ``clk_core`` skew (0.592 ns), insertion delay (2.759 ns, mean 2.319,
earliest 2.167 ns) and ``pay_buf2``'s lead (1.322 ns against 1.30), and at
the fast corner on skew (0.320 ns against 0.30; F8 read 0.284 ns); the
``clk_ring`` tree and the other six SRAM leads pass at both corners (the
pending row ``final_clocks``).

``make signoff`` does not run the four-state reset check on the final
revision. Run separately at 13:35 on R12's final netlist in the same clone
(``make reset-x NETLIST=build/rach_final/final.v
SIM_OUT=build/sim_final_reset``), it passed: ``PASS control outputs known in
200 core cycles after reset``.

What the drop moved, against the base of this run:

=============================  ==================  ==================
Figure                         Base (R12)          Final (R12)
=============================  ==================  ==================
Registers                      13,820 (clk_core)   14,354 (clk_core)
Cells (flow's report)          121,252             127,083
Cell area (um2)                1,941,234           2,042,686
Utilization (own check)        50.00%              52.36%
Func setup at sign-off (ns)    +0.029              +0.041
Hold at sign-off (ns)          +0.078              +0.021
Power, typical (mW)            100.29              105.24
IR drop, VDD / VSS (mV)        1.37 / 1.23         1.56 / 1.40
=============================  ==================  ==================

The patch added 755 registers and 8,810 copied cells, removed 183 registers
and 6,338 cells (997 of them the tree builder's dummy loads), sized or moved
189 base cells for setup and changed 17,642 nets; the three eco rounds routed
3,477, 2,760 and 778 nets again. The final revision's power is S12's
recorded figure. The sign-off's
frozen check (4 of 4 items) passed; its own counts of moved cells were not
read here.

3. Run time
===========

=========================================  ============  ==============
Step                                       Ended         After the start
=========================================  ============  ==============
Base's GDS (14 threads)                    10:27         1 h 38 min
Final revision's patch                     10:36         1 h 47 min
Base's sign-off (4 jobs) and own checks    12:12         3 h 23 min
Final revision's GDS (10 threads)          12:41         3 h 53 min
Final revision's sign-off (14 jobs)        killed 13:11  4 h 22 min
=========================================  ============  ==============

The base's layout and its sign-off took R11's times within 10% (R11 on 6
jobs: 6,993 s; R12 on 4: 6,199 s). The final revision's layout took
2 h 14 min on 10 threads beside the base's sign-off, against 3 h 21 min for
F7's two-round flow on 8 threads in R11: its eco rounds took 3,359, 2,551
and 1,076 s. Had the final revision's sign-off not been killed, and had its
DRC taken the base's 6,187 s, the run would have ended about 5 h 36 min
after the start; that is an estimate, and the six-hour target stays open
until a whole run ends within it.

4. Clock leaves of the final revision, a trial beside the run
=============================================================

The final revision's own clock check fails on the ``clk_core`` tree (F8b:
skew 0.546 ns, insertion 2.715 ns; R12: 0.592 ns and 2.759 ns). A timing of
F8b's and R11's final databases, register by register, at the slow corner
on their extractions (single-thread reads beside the run) gave:

- 704 registers of F8b arrive after 2.5 ns: 147 new flops behind the patch's
  leaf buffers one stage below a base leaf (about +0.2 ns each), and 557
  base registers behind the ``msg3`` clock gates (``channel_estimate``,
  ``sequencer``, ``phase_generator``), which arrive about 0.11 ns later than
  in R11. On their path, ``clknet_leaf_4_clk_core``, which feeds four of
  those gates over about 1 mm, keeps its base wires (315 wire entries in
  both) but carries 0.288 pF against 0.226 pF, and its buffer takes 0.577 ns
  against 0.477 ns: the new cells' wires lie beside it.
- The patch removes, as cells that drive nothing, all 997 dummy loads
  (``clkload*``) that the tree builder hung to balance the tree. The
  level-2 net ``clknet_2_1__leaf_clk_core`` lost its load ``clkload0`` and
  with it its wires, and the eco round routed it again with 490 wire
  entries against 335 (0.552 pF against 0.492 pF). The earliest registers
  moved from 2.226 ns to 2.169 ns.

Run F9 tried the fourth attempt that this suggests, from a copy of F8's
inputs (F8's base database and the final synthesis, which equal R12's),
with the patch of commit ad2af68 changed so that it keeps the dummy loads,
and a new clock load takes a dummy load's place on a clock net at the fanout
limit. The change is in no commit of the flow. The patch then kept 923
dummy loads and replaced 74, and put 194 leaf buffers, 45 of them one stage
below a leaf (F8: 191 and 45; keeping the dummies alone, without the swap,
gave 79 below a leaf, since the dummies fill the leaves' fanout). Its patch
read setup -0.330 ns (F8 -0.319 ns). Its first eco round (4 threads,
6,647 s at the lowest priority) and the own clock check on that round's
extraction, against F8's first round read the same way::

                      F8 round 1    F9 round 1
    skew, slow        0.563 ns      0.676 ns
    insertion, slow   2.774 ns      2.913 ns
    earliest, slow    2.211 ns      2.238 ns
    pay_buf2 lead     1.333 ns      1.340 ns
    skew, fast        (not read)    0.364 ns

The kept dummy loads moved the earliest registers later, as intended, but
the latest moved later still, so the fourth attempt misses by more than
F8 and is not taken into the flow. The row ``final_clocks`` stays open
after four attempts; what the reads point to is the added load and wiring
beside the base's clock nets in the crowded ``msg3`` area, which the ECO's
clock leaves alone cannot balance, and a clock balance of the final
revision on its routed extraction, as the base has, is the next step.

That step was tried once, outside the flow: the base's clock balance stage
(``flow/clock_balance.tcl``, with its new cells named apart from the base's
and ``BALANCE_FROM=final``) on a copy of R12's final database and its
extraction, slack steps and projection only, nothing routed. It keeps the
trim buffer ``clock_trim_2``, behind which 6,466 registers of the ``msg3``
tree and the latest one (2.759 ns) lie, because taking it out would leave
``msg3.loop_filter.theta[63]`` 0.183 ns short of setup; it could only delay
2,290 early leaves, and projects a skew of 0.573 ns (from 0.592) and the same
insertion delay. The final revision's insertion delay is therefore bound to
the setup of the loop filter, which the drop grew, and not only to its clock
leaves.
