##################################################################
Run F2: final revision as an ECO on run R9's database, second try
##################################################################

Run F2 lays out the final revision (Sorrel-RACH Specification, section 18)
again as an ECO on the base revision's routed database, now on run R9's
build folder, which holds the current RTL. The base folder was copied
unchanged. Its stage hashes differ from the ones that make computes only in
the folder's path (``build/rach`` against the copy's own), with equal
contents, so the hash files were written again and no base stage was run.
The run took 4 threads beside a whole base run on the same machine, with
``make final-synth final-patch final-eco final-layout final-gds``.

1. Cause
========

Run F1 missed setup by 24 ns and slew by 3.7 ns on its final database. The
patch copies the final synthesis netlist's cones, which carry no buffers, so
nets of up to 186 loads reached the eco round unbuffered. The round's repair
timed them on the patch's extraction, where they have no wires, and its
routing then gave them long wires that no repair saw. The global placer's
incremental mode added to the wire. It took the target density down to the
movable cells' share of the free area (0.15 against the 0.70 asked for), and
spread the new cells over the whole die, which gave 28% more routed wire.

2. Fix
======

``flow/patch.tcl`` now places and repairs the new cells before any routing:

- Each new cell starts at the mean of its placed neighbours (nets of up to
  40 pins), in passes until every cell has a place. The global placer then
  spreads the new cells from there at the base's density of 0.70, with every
  base cell locked (``-skip_initial_place``), and they are legalized.
- On placement estimates, ``repair_design`` buffers the new and changed nets
  with the eco rounds' margins of 20%. Every net whose pins did not change
  and every base cell that loads no new net is kept out (dont-touch). A base
  cell that the repair sizes up is given its size back, because it is
  locked and would overlap its neighbours.
- The fanout repair leaves chains of four or five ``sg13g2_buf_1`` on some
  changed nets, and sizing alone left the patch at -1.53 ns. ``repair_timing
  -setup`` therefore buffers and sizes any cell on a failing path. It can't
  run with kept nets (ODB-0372), but the base alone meets setup on placement
  estimates (+0.520 ns on R9's database), so its changes lie on paths through
  new logic. The 30 base cells that it sized are placed again and legalized.
- The two nets from the clock ports to their root buffers lose their wires,
  so that the first eco round routes them whole (section 4).

The final revision then takes the base's two eco rounds, each on the one
before's extraction, in ``make final-eco``.

3. Patch stage
==============

The comparison of the two netlists found the figures in the following
table, on R9's base against F1's on R8's.

=================================  ==========  ==========
Item                               F1 (R8)     F2 (R9)
=================================  ==========  ==========
Registers added, removed           768, 196    755, 183
Registers changed                  1,091       875
Cells copied                       9,862       8,810
Cells removed                      7,448       6,337
Loads behind repair buffers        1,678       1,646
Nets whose pins changed            17,609      16,502
Wires removed                      6,171       5,414
=================================  ==========  ==========

The placement and repair gave the figures in the following table. Timing is
the func mode (``scan_en`` at 0) at the slow corner on placement estimates.
The first column is the incremental mode of F1 on R9's base, before any
repair.

=============================  =================  =================  =================
Figure                         Incremental        Seeded             Seeded, repaired
=============================  =================  =================  =================
HPWL after legalization        6,548,506 um       5,862,589 um       5,955,178 um
Pins over slew limit           3,793 in all       1,553              0
Pins over capacitance limit                       31                 0
Pins over fanout limit                            188                1 (1)
Setup WNS                      -39.921 ns         -21.847 ns         -0.260 ns
Setup TNS                      -18,584 ns         -5,804 ns          -5.3 ns
Hold WNS                       -0.087 ns          -0.003 ns          -0.003 ns
=============================  =================  =================  =================

(1) ``fanout26722/X`` with 9 loads, which R9's own database has too. The
worst path left on estimates runs from ``msg3.loop_filter.advance_carrier[0]``
to ``msg3.loop_filter.product[25]`` at -0.260 ns. F1's worst path, from
``core_registers.snapshot_word[175]`` to ``ring_registers.committed_config``,
reads +0.766 ns. The 207 changed nets that still have more than 8 loads are
scan-enable leaves, which the func mode holds constant, so the repair does
not see them. Each new flop takes the scan-enable net of the flop that it
follows in its chain, and up to 16 new flops share one leaf (24 loads on
``net10012``, against at most 8 on any leaf of R9).

A global routing of the patched database, with the timing on its own
estimates, was compared with one of R9's final database in the same way. The
new logic costs about 1 ns there, which the eco rounds must recover::

    R9    grt setup -1.379 TNS   -30.229 hold +0.012
    F2    grt setup -2.384 TNS  -215.753 hold -0.141

The patch sessions took 277 s to 325 s. Sizing alone had read -1.529 ns and
-100.8 ns of TNS on estimates, and -2.492 ns on global routes.

4. First round
==============

The first round ran twice on this patch and stopped both times on the same
open net. The first try began its routing with 29,257 violations (F1:
42,493), reached 3 after five passes, and stopped in its last pass, after
65 minutes::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    Error: clk_core 1 pin not visited #guides = 14
    Error: checkConnectivity break, net clk_core
    [ERROR DRT-0206] checkConnectivity error.

Its wire before the last pass was 6,706,194 um, against 5.77 m in R9 and
7,446,151 um after F1's first pass. The round had repaired the patch's
extraction, on which the new nets have no wires (setup -0.166 ns, hold
-0.085 ns), with 425 hold buffers, and routed 6,059 nets again.

The open lies between the Metal4 via above the A pin of the root buffer
``wire25718`` and the pin. The rest of the net's route, from the west edge,
is the base's own: the net's pins did not change, so the round kept its
wire, and the router's last passes broke it. The round's repair and
legalization were replayed on the patched database. They moved 3,001 cells,
four of them clock cells, but not ``wire25718``.

For the second try the patch made the 3,222 clock tree cells FIRM, so that
the round's legalization would leave them in place. The round routed from
29,770 violations to 65 in four passes and stopped on the same net at the
same pin in its guides pass, after 53 minutes. The cause
is still not found. For the third try the patch takes the wire off
``clk_core`` from its port to its root buffer, so that the round routes the
net whole, and the clock cells are placed as before. The net of
``clk_ring`` loses its wire anyway, because its pins change. The patch
drops its antenna diode, since it takes a net that a port drives for one
without a driver.

The third try routed to 0 violations in 17 passes, the last ones on the
guides and on stubborn tiles, without the open::

    [INFO DRT-0199]   Number of violations = 29142.
    [INFO DRT-0199]   Number of violations = 8713.
    [INFO DRT-0199]   Number of violations = 8527.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 51 net violations.
    [INFO GRT-0015] Inserted 81 diodes.

Its routed wire was 6,706,604 um, 16% more than R9's 5.77 m (F1: 28%). The
round was routing again after the diodes when this record was written.

5. Stages
=========

The stages and their run times are listed in the following table.

==================  ==========  ===============================================================
Stage               Run time    Result
==================  ==========  ===============================================================
synth               124 s       94,741 cells, 14,700 flops
cones               37 s        5,282 pairs proved equal in two passes, none rejected
patch               277-325 s   126,290 cells, HPWL 5.96 m after repair
extract_patch       85 s        slow and fast
eco_round1, try 1   3,900 s     stopped on clk_core (DRT-0206) in the last routing pass
eco_round1, try 2   3,200 s     the same, with the clock cells FIRM
eco_round1, try 3   running     0 violations after 52 minutes, 51 antenna nets, 81 diodes
==================  ==========  ===============================================================

The patch stage takes 5 minutes against F1's 65 s, mostly in the repair. A
first try of it stopped because the design repair can't buffer a net in
front of a dont-touch pin (RSZ-3006), and a try of setup repair with
buffering and kept nets stopped on ODB-0372. A try with the repair's
``-buffer_gain`` option crashed in the timer (signal 11).

6. Results
==========

No final database of F2 exists yet, so its timing on extraction, the own
checks and the sign-off were not run. The following table compares what
was measured with the base and with F1. The base's figures are the func mode
on R9's final extraction, F1's on its final extraction, and F2's the
patched database on placement estimates and on global routes.

==================================  ==================  ==================  ==================
Figure                              Base (R9)           F1 (final)          F2 (patch)
==================================  ==================  ==================  ==================
Setup WNS, TNS func, slow           -0.018, -0.026 ns   -24.095, -13,478    -0.260, -5.3 ns
Same on global routes               -1.379, -30.2 ns    not measured        -2.384, -215.8 ns
Hold WNS func, slow                 +0.265 ns           -0.106 ns           -0.003 ns
Setup WNS func, fast                +2.586 ns           -1.719 ns           not measured
Hold WNS func, fast                 +0.050 ns           -0.099 ns           not measured
Slew, capacitance, fanout pins      0, 0, 1             up to 6.24 ns       0, 0, 1
Placed standard cells               121,194             126,292 (patch)     126,290
Routed wire                         5.77 m (S9)         7,446,151 um (1)    6,720,416 um (2)
Utilization, plan's rule            50.00%              52.36%              52.36% (3)
Power, IR drop VDD, VSS             99.1 mW, 0.11%,     not measured        not measured
                                    0.10%
Frozen: cells added, removed        n/a                 11,438, 7,428 (4)   not measured
Frozen: resized, moved              n/a                 0, 0 (4)            not measured
Frozen: nets rerouted               n/a                 12,591 (4)          not measured
==================================  ==================  ==================  ==================

(1) F1's first routing pass. (2) The second try of the first round, before
its last routing pass. (3) scripts/check_utilization.tcl counts the final synthesis
netlist, which is the same as F1's, so the figure does not depend on the
layout. (4) On F1's patched database, before its eco round.

The utilization stays 1.64 points under the 54% of the plan because the
drop's logic is smaller than its estimate. The specification expects about
8% more logic, and the final netlist has 4.9% more cells than the base
(94,741 against 90,325) and 4.0% more flops (14,700 against 14,128). Nothing was added to reach the figure.

7. Open items
=============

- The first eco round had not ended when this was recorded. Its router broke
  the base's route of ``clk_core`` at the root buffer's pin in its last
  passes (DRT-0206) twice, for a cause not found. The third try, with the
  net routed whole, routed to 0 violations, and the second round, final,
  extraction, GDS, views, the scan flush, the utilization and clock checks
  and the sign-off (``signoff run signoff/rach_final.toml -j 4``) follow it.
  Their figures are not in this record.
- On global routes the patched database reads -2.384 ns against R9's
  -1.379 ns. The worst paths run through the loop filter's new adders
  (``msg3.loop_filter.step_carrier[0]`` to ``msg3.loop_filter.rate[1][8]``)
  into registers that the placer set far from their drivers, and the eco
  rounds repair setup by sizing and pin swaps alone.
- The patch hangs each new flop on the scan-enable net of the flop that it
  follows, and one leaf now drives 24 scan-enable pins. The func mode holds
  ``scan_en`` at 0, so the repair does not see these nets. In the shift mode
  on placement estimates, 210 driver pins of the patched database are over
  the fanout limit of 8 (R9's database: 4), and none over a slew or
  capacitance limit. Repairing the patch's nets with ``scan_en`` free would
  buffer them.
- The 30 base cells that the patch's setup repair sized count as resized in
  the frozen check, and the cells that the legalizer moved for them as moved.
- The patch removes the antenna diodes of nets that a port drives, as if
  they had no driver (``clk_ring``'s among them). The eco rounds' antenna
  repair adds diodes where the check asks for them.
- ``make signoff`` with both revisions was not run whole.
