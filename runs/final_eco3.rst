##################################################################
Runs F3 to F5: final revision as an ECO on run R10's database
##################################################################

Runs F3, F4 and F5 lay out the final revision (Sorrel-RACH Specification,
section 18) as an ECO on the base revision's routed database of run R10,
which holds the routed clock balance. R10's build folder was copied, and its
stage hashes were checked against the commit's files. Each run used 8
threads, with ``make final-gds`` (F3 with ``make final-signoff``), beside
other runs on the same machine. The stages before the patch (final synthesis
and the cone comparison) gave the same figures as in run F2.

1. Run F3
=========

F3 is F2's flow with one change in the patch: a new flop takes the
scan-enable leaf of the nearest base flop that has room under the fanout limit
of 8, where F2 hung it on its chain neighbour's leaf (24 loads on one leaf,
210 driver pins over the limit in the shift mode). F3's patch leaves no
scan-enable net over the limit::

    scan-enable nets over fanout        0
    pins over slew limit             1559        0
    pins over capacitance limit        32        0
    setup WNS                    -0.167 ns

The first eco round ran whole in 3,469 s, from 30,034 violations to 0, and
the clock port net, routed again whole, did not break (DRT-0206 of F2). It
found 65 antenna nets and placed 109 diodes, and left 6,722,148 um of wire.

The second round stopped at once on a name: the split of an overloaded net
names its buffer ``eco_split_eco_N``, and R10's own second round had already
used ``eco_split_eco_0``. ``flow/eco.tcl`` now skips taken names, which
changes nothing in the base, whose rounds never meet one. The hash files of
the copied base were written again for the changed script, and the round was
run by hand from the first round's database, in 3,895 s.

That round started from -7.428 ns on the first round's extraction, sized 741
cells, split 31 nets and routed 9,633 nets again, and the final stage read
-5.865 ns. The worst path shows the cause::

    2    0.235    3.163    2.477    5.667 v _134182_/Y (sg13g2_nand3_1)
    1    0.592    8.812    6.448   13.605 ^ eco_143298_/Y (sg13g2_o21ai_1)
                   0.347    0.005   16.340 ^ msg3.loop_filter.rate_shift[0][0]$_DFFE_PP_/D
                                    -5.865   slack (VIOLATED)

The net of ``eco_143298_`` runs 334 um between its two pins, but its route
spans x = 2,449 to 3,428 um and y = 466 to 940 um, and it carries 0.55 pF. A
global routing of the patched database already gives it 648 um, and
1,642 um to a net of 560 um between its pins. The global router reports no
overflow, so it routes around tiles that are full. Counted in 50 um bins, the
new cells fill up to 52% of a bin over the loop filter (x = 2,950 to
3,400 um, y = 600 to 1,000 um), where the base cells already fill about 70%,
and 106 bins exceed 90% against 54 in the base. The placer was asked for the
base's density of 0.70, which it applies to the free area of each bin, so
the new cells took 70% of whatever space the base had left there.

2. Sign-off of F3
=================

``signoff run signoff/rach_final.toml -j 8`` on F3's final database took
6,950 s and ended in a fail, with the following misses besides the setup
that the flow read::

    FAIL  electrical   7 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst eco_143298_/Y 591.7 fF (at most 300)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 127401 loaded nets have no or partial parasitics (unrouted or open?): net4959, net4960
    FAIL  slack        33 of 36 items passed
            fail setup/func/slow_1p08V_125C: -5.6852 ns (at least 0), ... 220 of 29990 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.11095 ns (at least 0), msg3.command_port.cmd_word[18]$_DFFE_PP_/Q to msg3.contexts.rq_data[18]$_DFFE_PN0P_/D
    FAIL  lvs          9 of 10 items passed
            fail opens: 2 opens: net4959 is in 2 pieces, the smallest with fanout4959/X (3091.92, 946.89)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 615.98 ps (at most 150), msg3.loop_filter.rate[0][14]$_SDFFCE_PN0P_/CLK; 70 of 14700 pins over
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL rach_final (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, clocks, electrical

The project's own checks ran beside it. The scan flush passed through all
eight chains, and the utilization read 52.36% against its 54% within one
point, as in F2, since it counts the final synthesis netlist. The clock check
failed at the slow corner: ``clk_core`` skew 1.160 ns and insertion delay
3.341 ns, and ``pay_buf2``'s clock 1.315 ns ahead of its input registers,
over the window's 1.30 ns.

The frozen pins and outline, the equivalence with the final synthesis, DRC,
antenna, placement, grid, crossings, corners, power, IR drop, the gate-level
simulations, the RTL check, the bench, coverage and mutants passed. The
routing check found the same two opens as LVS. The run wrote its figures to
the record file, which was not kept, since the run failed.

The routed layout of F3 is ``doc/images/routed_final_f3.png``, drawn from its
GDS by ``scripts/layout_picture.py`` with the kit's layer colours.

What the drop moved against the base is given in the following table, from
R10's and F3's sign-offs (the base's IR figures from its IR logs).

=============================  ==============  ==============
Figure                         Base (R10)      Final (F3)
=============================  ==============  ==============
Synthesized cells              90,318          94,734
Placed cell area               1,943,100 um2   2,036,085 um2
Routed wire                    5,778,732 um    6,770,664 um
Setup, func, slow              +0.029 ns       -5.685 ns
Hold, func, fast               +0.078 ns       -0.111 ns
Power, typical                 100.3 mW        103.6 mW
IR drop, worst rail            1.37 mV         1.97 mV
Utilization, plan's rule       50.00%          52.36%
=============================  ==============  ==============

The frozen check of F3's sign-off counted what changed against R10's final
database: 11,883 cells added, 6,321 removed, 274 resized and 4,292 moved,
and 31,718 nets routed again.
The two opens lie at ``fanout4959`` over the loop filter, where the second
round rerouted its nets; the round's own check lists only nets without any
wire and did not see them. The clock slew of 616 ps is at new flops that the
patch hung on leaf nets of the tree far from them.

3. Run F4
=========

F4 tried to give the router room: every base net with a pin in a bin where
the new cells fill over a fifth of the area, or in the bins around one, lost
its wire too (13,818 nets in 215 bins), so that the first round routed them
with the new ones. The patch also asked the placer for its routability mode,
which never engaged: the placement equals F3's to the unit (legalized HPWL
5,884,572.7 um in both). The first round took 4,637 s and 6,706,041 um of
wire, and the second round started from -5.666 ns, now on base nets in the
same place::

     3    0.478    1.473    0.878    6.382 ^ _128900_/Y (sg13g2_inv_2)
     8    0.615    1.923    1.561    7.943 ^ fanout26815/X (sg13g2_buf_2)

Ripping up moved the detours from the new nets to the base's, so the
region's tracks, not the order of routing, are short. F4 was stopped in its
second round.

4. Run F5
=========

F5 is F3 with a lower density for the new cells. The placer fills 35% of
each bin's free area with them, so that a bin at the core's mean of 0.50 ends
near 0.68, under the base's own placement target of 0.70. Asked for its
default overflow of 0.10, the placer diverged (GPL-0305), because the bins
that the locked cells fill keep the overflow near 0.12. It now stops at 0.15.

=============================  ==============  ==============
Figure                         F3 (0.70)       F5 (0.35)
=============================  ==============  ==============
Legalized HPWL                 5,884,573 um    6,051,055 um
Setup WNS on estimates         -0.167 ns       -0.473 ns
Largest new-cell share of a    52%             26%
50 um bin
Bins over 90%                  106             80
Global route of                648 um          158 um
``eco_143298_``'s net
=============================  ==============  ==============

F5's placement took the trial's failed first try, which diverged, and a
second try. Its first eco round began with 34,893 violations (F3: 30,034), routed to
0 in 3,217 s with 6,832,372 um of wire, and its extraction read -4.151 ns at
the start of the second round, against F3's -7.428 ns and F4's -5.666 ns. The
worst path has moved off the new nets. It runs from
``msg3.contexts.end_ready[0]`` through the fanout tree of ``_128998_`` (a
sg13g2_nor2_1 on 0.128 pF, then sg13g2_buf_1 leaves on up to 0.423 pF) into
new logic that feeds ``msg3.contexts.rq_data[23]``, so the new cells' longer
reach now loads the base's fanout trees, which the rounds only size.

The second round split 21 overloaded nets, and its sizing (823 cells sized
up, 368 pin swaps) took the setup on the first round's extraction from
-4.151 ns to -0.223 ns, with 24 endpoints left, where F3's second round got
only to -3.636 ns. It then put in 165 hold buffers and routed 6,385 nets
again::

    final |  0 |  823 |  0 |  0 |  368 |  +0.1% |  -0.223 |  -19.4 |  -2.1 |  24 | msg3.contexts.rq_data\[23\]$_DFFE_PN0P_/D

Its routing did not converge. The first pass ended its iterations with 16
violations left, and the pass after the antenna repair (19 nets, 27 diodes)
with 32. The next pass was at 48 when F5 was stopped, after 2,800 s of the
round, at the end of the session. No routed database, extraction or
sign-off of F5 exists, so its -0.223 ns rests on the first round's wires and
on estimates for the nets that the round changed.

5. Stages
=========

The stages and their run times are given in the following table.

==================  ==========  ==========  ==========
Stage               F3          F4          F5
==================  ==========  ==========  ==========
patch               195 s       226 s       185 s
extract_patch       62 s        47 s        56 s
eco_round1          3,469 s     4,637 s     3,217 s
extract_round1      84 s        77 s        76 s
eco_round2          3,895 s     stopped     stopped
final to gds        312 s       not run     not run
sign-off            6,950 s     not run     not run
==================  ==========  ==========  ==========

F3's sign-off ran with ``-j 8`` beside F4 and F5. F3's
figures give the final revision's layout about 8,100 s on 8 threads from
the final synthesis to the GDS.

6. Open items
=============

- The final revision misses setup by 5.7 ns at sign-off (F3). Three
  different attempts on R10's database have not closed it: the seeded
  placement at the base's density with two repair rounds (F3), rerouting the
  base's nets in the crowded bins (F4), and a lower density for the new cells
  (F5). The best routed figure is F5's -4.151 ns at the start of its second
  round, whose sizing then read -0.223 ns on estimates before its routing
  stalled at 16 to 48 violations.
  What limits it is the routing room over the loop filter, and then the
  base's fanout trees that the new cells load from farther away. A next
  attempt would let the placer move the base cells of the crowded bins with
  the new ones, and let the rounds buffer, not only size.
- Two nets opened in the second round at ``fanout4959``, for a cause not
  found, and the round's own check does not look for partial wires.
  (Later read again: the patch opened them, not the second round; see
  record "Runs F6 and F7: final revision, opens, clock leaves and SRAM straps", section 1.)
- New flops hang on distant leaf nets, with clock slews up to 616 ps.
- One hold path misses by 0.111 ns at the fast corner.
- F5's second round left 16 and then 32 routing violations at the end of
  its passes, in a region not yet located.
