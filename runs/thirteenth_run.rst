#######################################################################
Run R13: whole make signoff with both revisions, and the release checks
#######################################################################

Run R13 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of commit
a68123b on a clean clone with an empty build folder, started at 14:58:47 on
2026-12-26. The commit's flow equals R12's (commit ad2af68) but for the
removed pending row ``rach_final:lvs`` and the four-state reset check of the
final revision (``final-reset-x``), which R13 is the first whole run to
make. The clone lay in the project's workspace, so the sign-off compared the
lock. Beside it ran, each at reduced priority: the final revision's release
check RL3 on R12's build (14:59 to 15:45, 3 jobs, section 3); single-thread
timing reads of R12's two databases (section 5); the patch stage of trial
F10 on 2 threads (16:35 to 16:43, section 5); and, from 18:16, the base's
release check RL4 on R13's build (3 jobs, section 3).

1. Base revision
================

Every base stage gave R12's results again: the synthesized netlist, the
final netlist, the final database and its DEF equal R12's byte for byte, and
so do the final checks, hold and drive reports (the others were not
compared); the GDS differs from R12's at its 18th byte, in its header's time
stamp. Stage
times on 14 threads::

    synth 87 s, floorplan 5 s, scan 2 s, pdn 3 s, place 177 s, resize 69 s,
    cts 159 s, repair 130 s, grt 204 s, route 2,008 s, extract_route 70 s,
    clock_slack 108 s, clock_balance 60 s, eco_round1 1,145 s,
    extract_round1 75 s, eco_round2 1,243 s, final 90 s, extract_final
    114 s, report 60 s, gds 9 s

The GDS was written at 16:35:43, 1 h 37 min after the start. The sign-off
on 4 jobs, beside the final revision's layout on 10 threads, ended at
18:07:35, 3 h 9 min after the start. Its lines, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 556 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  power        4 of 4 items passed, 1085 s
    PASS  coverage     3 of 3 items passed, 1212 s
    PASS  lvs          10 of 10 items passed, 1715 s
    PASS  clocks       16 of 16 items passed, 1944 s
    PASS  bench        16 of 16 items passed, 1946 s
    PASS  routing      6 of 6 items passed, 2108 s
    PASS  ir           2 of 2 items passed, 2732 s
    PASS  gatesim      24 of 24 items passed, 3729 s
    PASS  rtl          7 of 7 items passed, 3872 s
    PASS  mutants      2 of 2 items passed, 4158 s
    PASS  drc          3 of 3 items passed, 5510 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=100.29 period_ns=8.474 setup_slack_ns=0.029488 hold_slack_ns=0.077675 ... outline_aspect=3.9647
    SIGNOFF PASS rach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        signoff done in 5519 s

The record it wrote equals R12's, so ``runs/signoff.csv`` did not change.
The own checks: scan flush of 8 chains, 2,105 shift cycles, passed; control
outputs known 200 cycles after reset; utilization 50.00%; the clock check
passes skew (0.281 ns slow, 0.171 ns fast), the ``clk_ring`` tree and every
SRAM clock lead at both corners, and fails the insertion delay, 2.506 ns
against 2.5 ns (the pending row ``clock_insertion``); the check cases fail
on their bad inputs as they should.

2. Final revision
=================

The final revision's layout started at 16:35, once the base's GDS was
written, on 10 threads beside the base's sign-off. Stage times::

    synth 86 s, cones 31 s, patch 384 s, extract_patch 60 s, eco_round1
    3,142 s, extract_round1 89 s, eco_round2 2,143 s, extract_round2 77 s,
    eco_round3 1,832 s, final 104 s, extract_final 117 s, report 58 s,
    gds 9 s

Its GDS was written at 18:51:18, 3 h 53 min after the start. The patch's
report and the first round's start and end reports equal R12's line for
line (755 registers added, 183 removed, 8,810 cells copied, 6,338 removed,
191 leaf buffers, 17,642 nets changed; the first round routed 3,477 nets).
The first round's database, though, differs from R12's, and so does
everything after it::

    round   start setup (ns)   start TNS (ns)   start hold (ns)   nets routed   router violations
    1       -0.337             -14.9            -0.214            3,477         0
    2       -1.741             -17.8            -0.013            3,217         0
    3       -0.202             -4.2             +0.046            737           0

R12's second round started at -0.656 ns (TNS -8.5 ns) and routed 2,760
nets. The two runs' first-round logs are equal line for line up to the
detailed router's count of guides, 1,075,003 in R12 and 1,074,311 in R13:
the incremental global route of the same database with the same commands
and the same 10 threads gave different guides. The eco rounds are therefore
not reproducible run to run, and the thread-count dependence that R11 and
F7 showed may be this same effect (section 4). No round left a net without
wires or open at a pin. The final report reads -0.919 ns of setup with
``scan_en`` free (TNS -233.5 ns), hold +0.050 ns, 127,119 cells and
2,043,392 um2 (R12: -0.920 ns, TNS -186.7 ns, 127,083 cells,
2,042,686 um2).

The final revision's sign-off started at 18:52 on 14 jobs, beside its own
checks, and ended at 20:24:59, 5 h 26 min after the start. Its lines,
shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 276 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  frozen       4 of 4 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 452 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 641 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  rtl          7 of 7 items passed, 805 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  lvs          10 of 10 items passed, 998 s
    PASS  drc          3 of 3 items passed, 5619 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_rep_cycles=384 bench_lanes=1 bench_loop_cycles=21 bench_cycles=99526 synth_cells=94734 ... cell_area_um2=2.0463e+06 wire_length_um=6.7385e+06 power_mw=105.27 period_ns=8.474 setup_slack_ns=0.01021 hold_slack_ns=0.027352 timed_endpoints=76379 ...
    SIGNOFF PASS rach_final: 30 passed; not applicable: rebuilt, levels, faults, record
        signoff done in 5629 s

The final revision of R13 is signed off at level ``rach_final`` in both
modes: func setup +0.010 ns at the slow corner, hold +0.027 ns at the fast,
shift setup +18.225 ns, 105.27 mW. Its DRC took 5,619 s, nearly all of it
one deck of the kit's extra rules on one thread (about 19:02 to 20:25). Its
worst hold path is again an input budget into
``msg3.command_port.cmd_word[16]``, from ``cmd_data[16]``.

The record that R13 wrote for the final revision differs from S12's (setup,
hold, cell area, wire length and power), and is not committed:
``runs/signoff.csv`` keeps S12's record of R12's final build, against
which the release check RL3 passed, since that build is the released one
(README). R13's figures are the line above.

The own checks beside it: views 242 s; scan flush of 8 chains, 2,334 shift
cycles, passed; control outputs known 200 cycles after reset, the first
whole run to check the final revision's netlist so (``final-reset-x``);
utilization 52.36% against 54% (fails, the pending row
``final_utilization``); the clock check fails at the slow corner on
``clk_core`` skew (0.545 ns), insertion delay (2.759 ns, mean 2.369,
earliest 2.213 ns) and ``pay_buf2``'s lead (1.333 ns against 1.30), and
passes at the fast corner (skew 0.286 ns; R12's build 0.320 ns), with the
``clk_ring`` tree and the other six SRAM leads at both corners (the pending
row ``final_clocks``). ``make signoff`` therefore ended with status 2 after
5 h 26 min 26 s, once both sign-offs had passed.

3. Release checks
=================

Run RL3 is ``signoff run signoff/rach_final.toml --release -j 3 --out
build/signoff/rach_final_rl3`` on R12's build, from a clone of commit
a68123b, whose record of the final revision is S12's. It ran from 14:59 to
15:45 (45 min 14 s) at reduced priority beside R13's base layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 441 s
    PASS  slack        36 of 36 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1837 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2701 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=105.24 period_ns=8.474 setup_slack_ns=0.041114 hold_slack_ns=0.021289 ...
    SIGNOFF PASS rach_final: 31 passed; not applicable: rebuilt, levels, faults

Its mutant check lists the survivors 5, 92, 96, 100 and 106, the final
revision's copies of the base's 5, 92, 96, 101 and 106 (README).

Run RL4 is ``signoff run signoff/rach.toml --release -j 3 --out
build/signoff/rach_rl4`` on R13's build in R13's clone, from 18:16 to 18:55
(38 min 42 s), beside the final revision's last eco round and the start of
its sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 1440 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2313 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rach: 30 passed; not applicable: frozen, rebuilt, levels, faults

No release check ran on R13's final revision. It compares the build with
the record that the build's own sign-off wrote, which R13 wrote only at its
end, and it would have taken about 45 minutes more. The final revision's
release check thus stands on R12's build (RL3), whose layout differs from
R13's (section 2).

4. Run time and reproducibility
===============================

The whole run took 5 h 26 min 26 s (``/usr/bin/time``: 140,575 s of user
time, 732% of one core on average, 12.3 GB at most in one process), within
the six hours that the closure of the base revision asks for: base layout
1 h 37 min on 14 threads; then the base's sign-off on 4 jobs (1 h 32 min)
beside the final revision's layout on 10 threads (2 h 16 min); then the
final revision's sign-off on 14 jobs (1 h 34 min), whose last 80 minutes are one
single-threaded DRC deck. R12 had needed 3 h 53 min to the final
revision's GDS as well; its final sign-off was killed, so R13 is the first
measured whole run with both revisions.

Run D2 looked for the cause of the different final layouts, at reduced
priority beside R13's final sign-off, from scratch copies of R13's final
build folder:

- R12's and R13's patch databases differ as files. A dump of every net with
  its pins and every cell with its master, place and orientation, sorted,
  is the same for both: the same design in a different order of nets.
- The first eco round, started three times from R13's patch database on
  4 threads (twice with address randomization off by ``setarch -R``, once
  with it on) and stopped at the detailed router's count of guides, gave
  1,074,311 guides each time, R13's count on 10 threads. The rounds follow
  their input.
- The patch stage alone, run again on R13's inputs: twice on 3 threads and
  twice on 1 thread, four different databases; twice on 1 thread with
  address randomization off, two equal ones. The order thus follows memory
  addresses, not threads.
- The patch's removal of dead cells takes the next cells to look at from
  ``lsort -unique`` on a list of object handles, whose text holds each
  cell's address, so the cells are destroyed in an address order and the
  database's free lists, and the ids of the nets that the repair makes
  later, change with it. Sorted by the cells' names instead (a change not in
  the flow, since it changes the final revision's layout and waits for a
  whole run), two runs on 1 thread with address randomization on gave equal
  databases, with the same patch report as the others.

5. Clock reading of R12's databases, and trial F10
==================================================

The final revision's hold margin at sign-off is +0.021 ns at the fast
corner (R12, S12 and RL3), where the base has +0.078 ns. Its worst hold
path, read from RL3's timing report, is the input budget of ``cmd_valid``
into ``msg3.command_port.cmd_word[16]``, whose minimum input delay of 0 is
referenced to the clock pin of ``msg3.channel_estimate.estimate[2][55]``
(0.929 ns at the fast corner). The capture clock reaches the register at
1.210 ns, through ``clkbuf_7_100_0_clk_core_regs`` and
``clkbuf_leaf_223_clk_core_regs``. A timing of both of R12's final
databases in OpenROAD at the fast corner, with the sign-off's parasitics
and the project's func constraints (a scratch script, not committed), gives
that path +0.18 ns in the base and +0.02 ns in the final revision. The
difference lies in one stage: from the driver of
``clknet_7_100_0_clk_core_regs`` to the output of ``clkbuf_leaf_223`` takes
0.09 ns in the base and 0.29 ns in the final revision, whose net carries
0.37 pF against 0.22 pF. The patch took that net's dummy load
(``clkload90``) away and hung two new leaf buffers on it, ``clock_eco_95``
and ``clock_eco_76``, at 233 and 342 um (Manhattan) from its driver, below
the box of its other loads.

``scripts/leaf_arrivals.tcl`` (new, a reading aid and no check) writes the
slow-corner clock arrival at every clock buffer's output, and
``scripts/compare_leaves.py`` compares two such files. Run on R12's two
final databases with the sign-off's slow parasitics::

    new buffers 177 on 95 nets
    base leaves on a net with a new buffer: 419, mean +0.001 ns, largest +0.266 ns, 6 over +0.1 ns
    base leaves elsewhere: 399, mean -0.051 ns, largest +0.013 ns, 0 over +0.1 ns
    leaves that moved most:
      +0.266 ns  clkbuf_leaf_222_clk_core_regs  on clknet_7_100_0_clk_core_regs  new there: clock_eco_76, clock_eco_95
      +0.261 ns  clkbuf_leaf_358_clk_core_regs  on clknet_7_99_0_clk_core_regs  new there: clock_eco_119, clock_eco_134
      +0.247 ns  clkbuf_leaf_319_clk_core_regs  on clknet_7_100_0_clk_core_regs  new there: clock_eco_76, clock_eco_95
      +0.242 ns  clkbuf_leaf_223_clk_core_regs  on clknet_7_100_0_clk_core_regs  new there: clock_eco_76, clock_eco_95
      +0.239 ns  clkbuf_leaf_318_clk_core_regs  on clknet_7_100_0_clk_core_regs  new there: clock_eco_76, clock_eco_95
      +0.101 ns  clkbuf_leaf_250_clk_core_regs  on clknet_7_99_0_clk_core_regs  new there: clock_eco_119, clock_eco_134
    latest buffers of the final revision:
      2.701 ns  clock_eco_170  on clknet_leaf_222_clk_core_regs
      2.640 ns  clock_eco_27  on clock_leaf_net_6
      2.635 ns  clock_eco_102  on clknet_leaf_287_clk_core_regs

The other 14 of the patch's 191 new leaf buffers belong to ``clk_ring``.
The base leaves that share a net with a new leaf buffer arrive 0.05 ns later,
relative to the others, and two level-7 nets carry most of it; the latest
registers of the final revision hang on new leaf buffers one stage below
such slowed leaves. The earlier arrivals of the other leaves are taken to
come from the removed dummy loads; that was not traced leaf by leaf.

Trial F10 (a branch, in no commit of main) lets a new leaf buffer hang on a
parent only where the group's centre lies within the cluster width (60 um)
of the box of that parent's driver and loads. Its patch stage alone ran on
a copy of R12's build: 108 leaf buffers beside leaves and 83 below leaves,
against R12's 146 and 45. The own clock check on placement estimates reads
for R12's patch skew 0.473 ns, insertion 2.460 ns and ``clk_ring`` skew
0.077 ns, and for F10's 0.479 ns, 2.464 ns and 0.245 ns. Placement estimates
do not show the routed slow-down of the loaded nets, so the idea can only be
judged after an eco round with routing, which did not run; the rise of the
``clk_ring`` skew, whose new flops F10 moves one stage lower, counts against
it.
