###############################################
Run R11: whole make signoff with both revisions
###############################################

Run R11 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean
clone of commit 6380ddf, with an empty build folder, started at 02:20 UTC on
2026-12-26. It is the first whole run of the two-revision rule: the base's
layout on 14 threads, then the base's sign-off (6 jobs) and own checks beside
the final revision's layout (8 threads, ``FINAL_THREADS``), then the final
revision's sign-off (14 jobs) and own checks. The clone lies outside the
project's workspace, so the sign-off's lock check found no lock to compare
(``N/A lock``); the lock is compared by ``signoff run --only lock,design`` in
the workspace. Run F8's layout (record "Run F8: final revision, estimates for unrouted nets") ran beside it from
03:00 on, at the lowest scheduling priority (``nice 19``) on 6 threads, and
a CI run of commit 2df4455 at the same priority for 11 minutes.

1. Base revision
================

Every base stage gave R10's figures again from the clean clone: the same
setup and hold slack, wire length, power, cell area and own clock check
figures, so R10's results stand for this commit too. Stage times::

    synth 90 s, floorplan 5 s, scan 2 s, pdn 3 s, place 133 s, resize 56 s,
    cts 133 s, repair 125 s, grt 205 s, route 1,790 s, extract_route 66 s,
    clock_slack 99 s, clock_balance 56 s, eco_round1 1,285 s,
    extract_round1 77 s, eco_round2 1,847 s, final 94 s, extract_final
    100 s, report 59 s, gds 10 s

The GDS was written at 04:04, 1 h 44 min after the start. The sign-off's own
lines, shortened::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 30 s
    ...
    PASS  slack        36 of 36 items passed, 370 s
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  lvs          10 of 10 items passed, 1205 s
    PASS  rtl          7 of 7 items passed, 1283 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  drc          3 of 3 items passed, 6984 s
            note: density was not checked
    figures: ... power_mw=100.29 period_ns=8.474 setup_slack_ns=0.029488 hold_slack_ns=0.077675 ...
    SIGNOFF PASS rach: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
        signoff done in 6993 s

The record written to ``runs/signoff.csv`` equals R10's. The own checks
beside it: views 253 s; scan flush of 8 chains, 2,105 shift cycles, passed;
control outputs known 200 cycles after reset; utilization 50.00%; the clock
check passes skew (0.281 ns), the ``clk_ring`` tree and every SRAM clock
lead at both corners and fails the insertion delay, 2.506 ns against 2.5 ns,
as in R10 (the pending row ``clock_insertion``); the check cases fail on
their bad inputs as they should.

The DRC with the kit's rules took 6,984 s of the sign-off's 6,993 s on 6
jobs, beside the final revision's layout.

2. Final revision
=================

The final revision's layout ran the flow of commit 6380ddf, that of run F7
(record "Runs F6 and F7: final revision, opens, clock leaves and SRAM straps"), not F8's, on 8 threads beside the base's
sign-off. Stage times::

    synth 102 s, cones 34 s, patch 333 s, extract_patch 57 s,
    eco_round1 5,356 s, extract_round1 79 s, eco_round2 5,917 s,
    final 118 s, extract_final 141 s, report 65 s, gds 9 s

Its GDS was written 5 h 5 min after the start. Its final report reads
-2.128 ns of setup with ``scan_en`` free (TNS -751.4 ns), hold +0.048 ns,
126,927 cells and 2,039,696 um2, and the second round left 80 routing
violations, the shorts of ``detect.reports.entry[0][22]`` that F7 had. F7,
the same flow on 14 threads, read -2.081 ns, 126,913 cells and
2,039,473 um2: the eco rounds depend on the thread count, where run D1
showed independence only up to detailed routing.

The final revision's sign-off started on 14 jobs at 07:27, 5 h 7 min after
the start, and had not ended when this record was written; with a DRC as
long as the base's the whole run ends past six hours. Its verdict cannot be
SIGNOFF PASS, since F7's layout misses setup and shorts one net.

3. Run time
===========

The base's layout (1 h 44 min on 14 threads) and the final revision's
(3 h 21 min on 8 threads, beside the base's sign-off and run F8) run in
series, and the final revision's sign-off follows. The final revision's two
eco rounds, 3 h 8 min together here against 1 h 49 min on 14 threads in F7,
set the length; the base's sign-off, 1 h 57 min, ended first. Six hours
would need the final revision's layout on more threads while the base's
sign-off runs, or the base's DRC on fewer jobs.
