##################################################################
Runs F6 and F7: final revision, opens, clock leaves and SRAM straps
##################################################################

Runs F6 and F7 lay out the final revision (Sorrel-RACH Specification,
section 18) as an ECO on the base revision's routed database of run R10,
as F3 to F5 did (record "Runs F3 to F5: final revision as an ECO on run R10's database"). Each started from a copy of F5's
build folder, whose base stages are R10's (``final.odb`` and ``synth.v``
compare equal to R10's), with the stage hashes written again for the
changed scripts. The final synthesis and the cone comparison were not run
again; their inputs are unchanged.

1. What F3 to F5 left, read again
=================================

- **The two opens of F3** (``net4959``, ``net4960`` at ``fanout4959``) did
  not come from the second round. The extraction of F3's patch database
  already warns for both (RCX-0114, "does not start from an iterm or a
  bterm"), and every later extraction repeats it. The patch sizes base cells
  for setup (32 in F3) and places them again, but removed the wires only of
  nets whose pins changed, so a resized or moved base cell kept wires that
  miss its pins. F5's patch left one such net (``net3592``).
- **F5's stalled routing** is one net. Its second round split
  ``_054407_`` and put the split buffer in the channel below ``pay_buf2``;
  all 32 violations left by the router are shorts of that net, upright on
  Metal5, against the SRAM's Metal5 supply straps over
  ``pay_buf2`` (x = 2,243 to 2,455 um, y = 845 to 1,028 um). The first
  round's guide of the same net already went round ``pay_buf2`` (about
  1,340 um of guide for 600 um between its ends).
- **F3's clock slews** (616 ps at 70 flops): the patch hung each group of
  new flops that found no leaf with room on a buffer of its own, but a group
  was the next flop in the list with its seven nearest, however far. The
  last groups of a clock spread over up to 900 um.
- **F5's worst path at its second round's start** runs through base fanout
  trees loaded by new cells far away: ``fanout1564`` (sg13g2_buf_1) drives a
  net of 1,033 um half-perimeter with 0.423 pF.

2. Changes
==========

- ``flow/patch.tcl``: the nets of every base cell that the patch sized or
  moved lose their wires too (37 cells in F6). A group of new flops is taken
  from the lowest, leftmost flop left with the nearest ones within the
  cluster width (60 um), at most eight.
- ``flow/extract.tcl``: the stage stops on RCX-0114. Shown on bad and good
  input with the final revision's scripts: on F3's patch database it stops
  with "patch: 2 nets whose wires miss a pin, the first: [WARNING RCX-0114]
  Net 95867 net4959 ..." (exit 1); on R10's final database it passes.
- ``flow/eco.tcl``: nets with violations left by the router lose their
  wires and are routed again, up to twice. The base's rounds ended clean and
  never enter this loop.
- F6 only: the second round may buffer in its setup repair
  (``ECO_BUFFERING=1``).

3. Run F6
=========

F6 ran ``make final-layout THREADS=14`` on the machine alone up to its
second round, and beside F7's first round after that.

=====================================  ===============  ===============
Figure                                 F5               F6
=====================================  ===============  ===============
Leaf buffers added by the patch        67 (as F3)       204
Farthest flop from its group's first   up to 900 um     60 um
Patch setup WNS, estimates             -0.473 ns        -0.543 ns
Patch hold WNS, estimates              -0.130 ns        -0.235 ns
First round                            3,217 s (8 th.)  2,310 s (14 th.)
Second round's start, setup            -4.151 ns        -3.946 ns
Second round's start, hold             -0.110 ns        -0.470 ns
Second round's repair, setup           -0.223 ns        -0.998 ns
=====================================  ===============  ===============

The first round routed 4,694 nets again and ended with no violation. In the
second round the setup repair, allowed to buffer, inserted no buffer
(RSZ-0075, "makeBufferedNet failed" on the drivers it tried), sized 778
cells and swapped 284 pins, and stopped at -0.998 ns with 80 endpoints
left, where F5's sizing alone had reached -0.223 ns. Buffering is off
again. The round put in 346 hold buffers and routed 7,289 nets again.

The routing failed as F5's did, on one split net: the split buffer of
``detect.reports.entry[0][22]`` (one load 1,112 um away) again lay below
``pay_buf2``, and the router's passes ended with 16, 32 and 48 shorts of
that net against the SRAM's Metal5 straps. Routing the net again twice
from a new global route gave 64 and then 80 shorts, so a new route alone
does not cure it. The round took 4,630 s.

The final stage's extraction then stopped on the new check::

    Error: extract.tcl, 26 final: 1 nets whose wires miss a pin, the first:
    [WARNING RCX-0114] Net 75035 clk_ring does not start from an iterm or a bterm.

``clk_ring``, the ring clock's port net, was whole after the first round
(its extraction passed the check), so the second round opened it, and its
router reported nothing. F6 has no final database.

The hold miss at the second round's start reads the cause of the clock: a
new flop of ``msg3.loop_filter`` at x = 3,540 um had 3.131 ns of clock
latency against 2.118 ns at its launching flop. Its leaf buffer
``clock_eco_156`` hangs on ``clock_late_net_43``, driven by the clock
balance's ``clock_late_43`` at (2,214, 389) um, 1.4 mm away: the nearest
leaf with a free load on its parent had such a parent.

4. Changes for F7
=================

- ``flow/patch.tcl``: a new leaf buffer hangs beside a leaf only where that
  leaf's parent is driven within 400 um of the group; otherwise it hangs one
  stage below the nearest leaf with a free load.
- ``flow/eco.tcl`` with ``ECO_MACRO_BLOCKAGE=1`` (the final revision's
  rounds): Metal4 is blocked over the SRAMs for both routers for the round,
  and the blockages are removed before the database is written. The SRAMs'
  own obstructions and supply pins fill their Metal4, and their signal pins
  lie on Metal2, but the global router still planned upright hops there.
- ``flow/eco.tcl`` with ``ECO_OPEN_CHECK=1`` (``flow/opens.tcl``): after
  routing, a copy of the database is extracted in a session of its own, and
  nets that it warns of (RCX-0114) lose their wires and are routed again, up
  to twice; the round stops if any is left. Extracting inside the round
  reorders the wires, and the detailed router then stopped on them
  (DRT-1010), as a trial on F6's database showed.
- The second round sizes only, as before F6.

5. Run F7
=========

F7 is ``make final-gds THREADS=14`` of commit d6f5aaa on F6's patch inputs,
with the patch run again for its clock change (231 s). A first start of its
first round, at an earlier commit, was lost when the round's script was
edited while OpenROAD still read it ("incomplete command at end of file"
after 46 minutes); the scripts of a running stage are not touched since.

=====================================  ===============  ===============
Figure                                 F6               F7
=====================================  ===============  ===============
Leaf buffers beside a leaf / below     204 / 0          153 / 51
Patch hold WNS, estimates              -0.235 ns        -0.117 ns
First round                            2,310 s          2,711 s
First round's open check               not run          0 nets
Second round's start, setup            -3.946 ns        -4.377 ns
Second round's start, hold             -0.470 ns        -0.075 ns
Second round's sizing, setup           -0.998 ns        -0.600 ns
                                       (buffering on)   (sizing only)
=====================================  ===============  ===============

The clock change did what it was for: the hold miss at the second round's
start fell from -0.470 ns to -0.075 ns, and the round needed 79 hold
buffers where F6's needed 346. The first round routed 4,688 nets again with
Metal4 blocked over the SRAMs, ended clean, and its open check found no
net.

The second round split 17 overloaded nets, among them again
``detect.reports.entry[0][22]``, whose one far load, the output buffer
``output24939`` at (1,898, 1,011) um beside ``pay_buf2``'s west edge, lies
1,112 um from its driver; the split buffer lands at (2,402, 824) um, just
below ``pay_buf2``. Its sizing (767 cells, 295 pin swaps) reached -0.600 ns
with 86 endpoints left, and the round routed 4,954 nets again. The router's
first pass again ended its iterations with 16 violations, so the Metal4
blockage did not cure the stall.

The pass after the antenna repair ended with 32 shorts and the next with
48, all on that net, and the two new routings of the net gave 64 and 80.
The open check then found no net whose wire misses a pin, and the final
stage's three extractions passed their RCX-0114 check, so F7 has no open:
``clk_ring`` stayed whole this time. The second round took 3,847 s.

6. Results of F7
================

The figures come from the flow's own extraction of F7's final database.
The func mode is timed as the sign-off times it, with ``scan_en`` held at 0,
by an OpenSTA session on the final stage's slow and fast parasitics; the
final stage's own report leaves ``scan_en`` free and reads -2.081 ns on a
``scan_en`` path to a scan-enable pin, which the shift mode times at its
own clock.

=================================  ================  ================
Figure                             F3                F7
=================================  ================  ================
Setup, func, slow (flow)           -5.865 ns         -2.047 ns
                                   (``scan_en``      (TNS -207.1 ns)
                                   free)
Hold, func, fast (flow)            -0.081 ns         +0.047 ns
Pins over slew / capacitance       14 / 6 (sign-     10 / 6 (flow)
                                   off)
Routing                            2 opens           80 shorts on one net
Clock skew, slow (own check)       1.160 ns          0.659 ns
Clock insertion, slow              3.341 ns          2.839 ns
``pay_buf2`` clock lead, slow      1.315 ns          1.325 ns
Clock skew, fast                   not recorded      0.307 ns
Utilization (own check)            52.36%            52.36%
Cells, cell area                   126,814,          126,913,
                                   2,033,543 um2     2,039,473 um2
=================================  ================  ================

The own clock check fails at the slow corner on skew (0.659 ns against
0.30), insertion delay (2.839 ns against 2.50) and ``pay_buf2``'s lead
(1.325 ns against 1.30), and at the fast corner on skew (0.307 ns); the
``clk_ring`` tree and the other SRAM leads pass. The utilization check
fails at 52.36% against 54% within one point, as in F3.

The worst func path still runs through base fanout trees that new cells
load from afar: from ``msg3.contexts.end_ready[2]`` through ``_128991_``
(sg13g2_nor2_2, 0.295 pF, 1.47 ns) and the buffers ``fanout2060`` to
``load_slew28078``, among them sg13g2_buf_1 cells on 0.20 to 0.29 pF, into
new logic before ``msg3.contexts.rq_data[23]``.

The routed layout of F7 is ``doc/images/routed_final_f7.png``, drawn from
its GDS by ``scripts/layout_picture.py``.

A partial sign-off of F7, ``signoff run signoff/rach_final.toml -j 14
--only slack,electrical,clocks,routing,parasitics``, took 12 minutes on the
machine alone. Its own lines, shortened::

    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst eco_split_eco_7/A 3.576 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire28131/X 499.3 fF (at most 300)
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row rach_final:parasitics: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.931 ns (at least 0), msg3.contexts.end_ready[2]$_DFF_PN0_/Q
            to msg3.contexts.rq_data[23]$_DFFE_PN0P_/D; 278 of 29990 endpoints miss, by 142.4 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 248.66 ps (at most 150), msg3.loop_filter.advance_valid$_DFF_PN0_/CLK; 22 of 14700 pins over
    OPEN  routing      4 of 6 items passed
            fail rules/Short/Metal5: 16 ... VDD and detect.reports.entry[0][22] at 2375.120 1026.600 um ...
            fail shorts: 2 shorts: VSS to detect.reports.entry[0][22] on Metal5 at 2336.360 846.600 um, ...
    figures: wire_length_um=6.8696e+06 period_ns=8.474 setup_slack_ns=-1.931 hold_slack_ns=0.078703
    SIGNOFF FAIL rach_final (not signed off): 0 passed; failed: parasitics; open: routing, slack, clocks, electrical; not run: ...

The parasitics of all three corners pass, so F7 has no open net and the
pending row for them is gone; its one failure is that row. Hold passes at
every corner and mode (+0.079 ns), and the routing check finds no open.
The clock slew fell from F3's 616 ps at 70 flops to 249 ps at 22. The
checks left out (DRC, LVS, frozen, equiv, antenna, power, IR and the
simulations) were not run on F7, for the session's time; LVS would fail on
the shorts.

7. Stages
=========

==================  ==========  ==========
Stage               F6          F7
==================  ==========  ==========
patch               216 s       231 s
extract_patch       60 s        61 s
eco_round1          2,310 s     2,711 s
extract_round1      82 s        84 s
eco_round2          4,630 s     3,847 s
final to gds        stopped     254 s
==================  ==========  ==========

Both ran on 14 threads; F6's second round and F7's first shared the
machine, and F7's second round ran beside F6's final stage only. The eco
rounds' open checks and reroutes of violating nets are inside their
figures.

8. Open items
=============

- The final revision still misses setup at the slow corner, now by
  1.931 ns at F7's partial sign-off (2.047 ns on the flow's extraction),
  after five attempts (F3 to F7).
  The misses now lie in base fanout trees that the new cells load from
  farther away, which the rounds only size.
- One split net of the second round (``detect.reports.entry[0][22]``,
  whose far load is the output buffer ``output24939`` beside ``pay_buf2``)
  shorts upright on Metal5 against ``pay_buf2``'s supply straps in every
  run since F5, with the split buffer in the channel below ``pay_buf2``.
  Blocking Metal4 over the SRAMs and routing the net again did not cure it.
  The split's buffer place, at the mean of the driver and its far loads, is
  the next thing to change.
- F6's second round opened ``clk_ring`` and F7's did not; the cause is not
  found. A trial that routed ``clk_ring`` again on F6's database stopped on
  ``clk_core`` with DRT-0206.
- New flops' clock leaves: skew 0.659 ns and insertion 2.839 ns at the slow
  corner in F7.
