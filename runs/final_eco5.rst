###########################################################
Run F8: final revision, estimates for unrouted nets
###########################################################

Run F8 lays out the final revision (Sorrel-RACH Specification, section 18)
as an ECO on the base revision's routed database of run R10, as F3 to F7
did (records "Runs F3 to F5" and "Runs F6 and F7"). It started from a
copy of F7's build folder, whose base stages are R10's, with the stage
hashes written again for the changed scripts; the final synthesis was not
run again, its inputs being unchanged.

1. What F7 left, read again
===========================

The sessions below were run on F7's databases with the flow's own scripts
and settings; their scripts are not part of the flow.

- **The first round timed the patch's nets without wires.** The patch takes
  the wires off every net whose pins it changes (17,015 nets in F7). The
  extraction of the patch database writes no parasitics for a net without
  wires, and reading a parasitics file drops the estimates that were there
  before, so the first round timed those nets on their pin loads alone: its
  start read -0.143 ns, where the same database read -1.520 ns on
  global-route estimates, and its routed result read -4.377 ns at the second
  round's start. The round sized two cells for setup and put in 500 hold
  buffers, against delays that its routing then lengthened. The second
  round timed its own split and hold buffers' nets in the same way, and
  ended at -0.600 ns where its routed result read -2.081 ns.
- **The estimates are short of the routed wires.** Against their
  extraction after F7's first round, the 17,015 nets read as follows
  (``est_place`` placement estimates on the kit's wire values, as the
  patch uses them; ``est_grt`` global-route estimates)::

      estimate    all nets, median ratio   737 nets over 0.1 pF, median   sum over them
      placement   1.30                      1.44                          79.80 pF est., 121.91 pF routed (1.53)
      global rt.  0.87                      1.42                          83.14 pF est., 121.91 pF routed (1.47)

  The long nets of the drop, which load the base's fanout trees from
  afar, are the ones that set its worst paths.
- **Estimates as the repair's source.** With the placement estimates made
  the repair's source after the parasitics are read
  (``est::set_parasitics_src placement``) and the nets without wires
  estimated one by one (``est::estimate_parasitic_net``), a trial of the
  first round's repair on F7's patch database went, with the wire
  capacitance scaled by 1.45, from -2.476 ns to -0.467 ns, inserting 311
  buffers and sizing 635 cells, and needed 10 hold buffers; on the kit's
  values it went from -0.648 ns to +0.054 ns. Its setup repair buffered
  without RSZ-0075, which had stopped all buffering in F6's second round.
  The global-route estimates as the source stopped the design repair
  (RSZ-0074, "Failed to build tree from global routes"). The timer takes
  the estimates of single nets in only after ``sta::delays_invalid``.
- **The patch's legalization moved new flops off their clock leaves.** The
  patch legalized the new cells once, after the clock leaves had been
  chosen by place, and moved cells up to 394 um: six new flops of
  ``msg3.loop_filter`` ended 300 to 430 um from ``clock_leaf_7``, the leaf
  they had been hung on within 60 um, which gave 0.417 ns of clock slew at
  ``advance_valid``.

2. Changes
==========

- ``flow/settings.tcl``, ``flow/load.tcl``: ``eco_wire_cap_scale`` 1.45, the
  wire capacitance of the final revision's estimates against the kit's
  fitted values, from the ratios above. ``set_wire_parasitics`` takes it as
  an argument; every base stage passes none and keeps the kit's values.
- ``flow/patch.tcl``: the patch repairs on the scaled estimates, and
  legalizes the new cells before their loads, scan links and clock leaves
  are chosen by place.
- ``flow/eco.tcl`` with ``ECO_ESTIMATE=1`` (the final revision's rounds):
  the nets without wires are estimated after the parasitics are read, the
  estimates are the repair's source for every net it changes, and the
  split nets are estimated when split. Both final rounds now also buffer
  (``ECO_BUFFERING=1``).
- ``flow/eco.tcl`` with ``ECO_MACRO_BLOCKAGE=1``: a split buffer whose
  halfway point lies within 20 um of an SRAM goes to the nearest point on
  the line from the driver to its far loads that lies clear (F6 and F7 put
  ``detect.reports.entry[0][22]``'s below ``pay_buf2``).
- ``flow/load.tcl``: ``collapse_buffer_chains`` takes out chains of the
  setup repair's own buffers in series (see below); the patch and every
  round that buffers call it and repair once more.

A first start of F8, without ``collapse_buffer_chains``, ended its patch at
-1.317 ns on the scaled estimates. Its worst path ran through two chains of
8 and 23 sg13g2_buf_1 (``rebuffer*``) in series, each the only load of the
one before, all within 40 um, about 4 ns of buffers, which the setup
repair's buffering had built. Taking out each such buffer behind the first
of its chain (94 of them) read -0.673 ns on the same database before any
further repair. ``remove_buffers`` is called through its command with the
cells counted: its Tcl wrapper takes every buffer in the design when its
list matches nothing, which a first trial did (16,181 buffers). That start
was stopped in its first round, and F8 started again at commit 2df4455.

Two earlier starts were stopped: one at commit dfdf398 in its patch, when
the legalization change came, and one at commit b095912 in its first
round, after its patch had read -1.317 ns (above). F8 proper started at
commit 2df4455 on 6 threads at the lowest scheduling priority, beside run
R11 (record "Run R11: whole make signoff with both revisions"), which held 14 threads throughout.

3. Patch and first round
========================

=====================================  ===============  ====================
Figure                                 F7               F8
=====================================  ===============  ====================
Patch: design repair buffers           713              834
Patch: setup repair buffers, sized     122, 429         494 + 36, 1,049 + 17
Patch: chained buffers taken out       none             120
Patch setup WNS, estimates             -0.543 ns        -0.319 ns
                                       (kit's values)   (scaled)
Patch hold WNS, estimates              -0.117 ns        -0.209 ns
Leaf buffers beside a leaf / below     153 / 51         146 / 45
First round's start, setup             -0.143 ns        -0.337 ns
                                       (no wires)       (estimates)
First round's repair, setup            -0.143 ns        -0.165 ns
First round's hold buffers             500              136
First round's chained buffers out      none             75
First round's routing                  0 violations     0 violations
First round's open check               0 nets           0 nets
Second round's start, setup (routed)   -4.377 ns        -1.651 ns
Second round's start, setup TNS        -1,247.7 ns      -19.5 ns
Second round's start, hold             -0.075 ns        -0.025 ns
=====================================  ===============  ====================

The patch's two setup passes read -0.559 ns and -0.030 ns on the scaled
estimates after taking out 96 and 24 chained buffers; its legalization,
which moves base cells that the repair sized, left -0.319 ns. The first
round took 4,734 s on 6 threads at low priority (F7: 2,711 s on 14).

The routed result at the second round's start misses by 1.651 ns where F7's
missed by 4.377 ns, and the total by 19.5 ns where F7's missed by 1,248 ns.
Its worst path runs from ``msg3.contexts.end_ready[0]`` through
``_128991_`` and ``max_cap27028`` into the new cell ``eco_133256_``
(sg13g2_a221oi_1), which drives 0.255 pF through a long-wire buffer at a
slew of 4.9 ns; the second round's repair takes such cells.

4. Second round
===============

The second round split two nets, each with one far load. The first split
buffer went to its driver's place, since every other point on the line lay
within 20 um of an SRAM, and the second to 0.35 of the way. Its setup
repair, buffering, put in 102 and then 56 buffers, sized 68 and 14 cells,
swapped 125 pins and took out 73 chained buffers, ending at -0.087 ns on the
scaled estimates with 31 endpoints left; the hold repair put in 63 buffers.

Its routing failed twice before it passed:

- At commit 2df4455 the router ended with no violation, but the open check
  found ``clk_ring`` with a wire that misses a pin, as in F6. Routed again
  alone, it stopped the router on ``clk_core`` (DRT-0206, "1 pin not
  visited" at the root buffer ``wire25718``), as in run F2 and in a trial
  on F6's database.
- At commit ee1477f, which routes the clock ports' nets again whole in both
  final rounds, the router stopped on ``scan_en`` at its first buffer
  ``fanout10412`` in the same way. All three ports lie on the west edge.
- At commit 3c52051 the final rounds route every port's net again whole
  (299 nets). The round routed 3,138 nets, its three antenna passes left
  none, the router left no violation and the open check found no net. The
  round took 3,400 s on 6 threads at low priority.

Each try ran the round again from F8's first round's database; the
repair's figures were the same each time.

5. Results of F8
================

The figures come from the flow's own extraction of F8's final database. The
func mode is timed as the sign-off times it, with ``scan_en`` held at 0, by
an OpenSTA session on the final stage's slow and fast parasitics; the final
stage's own report leaves ``scan_en`` free.

=================================  ================  ================
Figure                             F7                F8
=================================  ================  ================
Setup, func, slow (flow)           -2.047 ns         -0.156 ns
                                   (TNS -207.1 ns)   (TNS -2.5 ns)
Setup, ``scan_en`` free (report)   -2.081 ns         -0.897 ns
Hold, func, fast (flow)            +0.047 ns         +0.046 ns
Routing (router's count)           80 shorts         0
Nets open at a pin (extraction)    0                 0
Cells, cell area                   126,913,          127,117,
                                   2,039,473 um2     2,042,867 um2
=================================  ================  ================

The worst func path runs from ``msg3.loop_filter.advance_carrier[0]``
through the drop's new logic and the fanout trees of its repair into
``msg3.loop_filter.frequency_fraction[13]``; its last cell,
``eco_139993_`` (sg13g2_o21ai_1), drives 0.129 pF at a slew of 1.93 ns,
a net that the second round routed longer than its estimate. The split
net of F5 to F7 (``detect.reports.entry[0][22]``) was not split in F8,
and no short is left anywhere.

The routed layout of F8 is ``doc/images/routed_final_f8.png``, drawn from
its GDS by ``scripts/layout_picture.py``.

6. Partial sign-off of F8
=========================

``signoff run signoff/rach_final.toml -j 8 --only
slack,electrical,clocks,routing,parasitics``, beside run R11's final
sign-off, took 8 minutes. Its own lines, shortened::

    FAIL  electrical   19 of 20 items passed, 253 s
            fail pending/*: nothing fails under the pending row rach_final:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 254 s
    OPEN  slack        35 of 36 items passed, 255 s
            fail setup/func/slow_1p08V_125C: -0.0136 ns (at least 0), msg3.loop_filter.advance_carrier[0]$_DFF_P_/Q
            to msg3.loop_filter.frequency_fraction[13]$_SDFFCE_PN0P_/D; 1 of 29990 endpoints miss, by 0.0136 ns in all
    FAIL  clocks       16 of 17 items passed, 422 s
            fail pending/*: nothing fails under the pending row rach_final:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 457 s
            fail pending/*: nothing fails under the pending row rach_final:routing: remove the row
    figures: wire_length_um=6.7331e+06 period_ns=8.474 setup_slack_ns=-0.0136 hold_slack_ns=0.038172
    SIGNOFF FAIL rach_final (not signed off): 1 passed; failed: routing, clocks, electrical; open: slack; not run: ...

Every slew, capacitance and fanout limit is met, the clock slews pass, the
routing has no short and no open, and the parasitics are whole at every
corner, so the pending rows for electrical, clocks and routing are gone.
Setup misses by 14 ps at one endpoint, the path the flow's extraction puts
worst (-0.156 ns there); hold passes at +0.038 ns. DRC, LVS, antenna,
power, IR, the simulations and the other checks were not run on F8.

The own checks on F8's final database: the clock check fails at the slow
corner on ``clk_core`` skew (0.546 ns against 0.30), insertion delay
(2.714 ns against 2.50) and ``pay_buf2``'s lead (1.327 ns against 1.30),
and passes the rest and every item at the fast corner (skew 0.284 ns); the
utilization check reads 52.36% against 54% and fails, as in F3 and F7.

7. Stages
=========

==================  ==========  ==========
Stage               F7          F8
==================  ==========  ==========
patch               231 s       368 s
extract_patch       61 s        55 s
eco_round1          2,711 s     4,734 s
extract_round1      84 s        83 s
eco_round2          3,847 s     3,400 s
final to gds        254 s       323 s
==================  ==========  ==========

F7 ran on 14 threads with one other run beside it. F8 ran on 6 threads at
the lowest priority beside run R11, which held 14 threads throughout, so
its times are not its own.

8. Third round (F8b)
====================

Commit 7c11c76 adds a third eco round to the final revision, sizing only,
on the second round's extraction (the second round now writes
``eco_round2``). F8b ran its extraction and that round on F8's second-round
database (renamed), then the final stage and the GDS, on 6 threads at low
priority. The round sized 30 cells, swapped 42 pins and put in 3 hold
buffers, routed 846 nets again (299 of them the ports' nets), and its
router and open check left nothing; it took 2,260 s. The flow's func
timing went from -0.156 ns to -0.152 ns (TNS -2.5 to -1.6 ns); the partial
sign-off, same options as above::

    PASS  electrical   19 of 19 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 254 s
    FAIL  slack        36 of 37 items passed, 254 s
            fail pending/*: nothing fails under the pending row rach_final:slack: remove the row
    PASS  clocks       16 of 16 items passed, 418 s
    PASS  routing      6 of 6 items passed, 453 s
    figures: wire_length_um=6.7368e+06 period_ns=8.474 setup_slack_ns=0.052719 hold_slack_ns=0.038518
    SIGNOFF FAIL rach_final (not signed off): 4 passed; failed: slack; not run: ...

Setup passes at +0.053 ns and hold at +0.039 ns in every mode and corner
that the sign-off times, so the pending row for slack is gone. F8b has
127,131 cells and 2,043,357 um2. DRC, LVS and the other checks were not
run on it, and the whole rule has not run with the third round.

9. Open items
=============

- F8's setup miss of 14 ps is closed by the third round (F8b, +0.053 ns
  at its partial sign-off); the flow's own extraction still reads
  -0.152 ns at the slow corner, where the sign-off reads +0.053 ns.
- F8b has no full sign-off, and no whole run has built the final revision
  with the changes of F8 and F8b.
- The eco rounds' routing of port nets: F8's second round broke kept
  routes of ``clk_ring``, ``clk_core`` and ``scan_en`` at the west edge
  until every port's net was routed again whole. The cause is not known.
  F8's first round ran before that change.
- New flops' clock: ``clk_core`` skew 0.546 ns, insertion 2.714 ns and
  ``pay_buf2``'s lead 1.327 ns at the slow corner.
- Utilization 52.36% against about 54%.
