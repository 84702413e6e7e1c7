##########################################################
Run F1: final revision as an ECO on run R8's database
##########################################################

Run F1 lays out the final revision (Sorrel-RACH Specification, section 18) as
an ECO on the base revision's routed database, with ``make final-gds`` on
commit 4b050cc. The base is run R8's build folder (``final.odb`` and
``synth.v`` of commit 7322b99), copied into ``build/rach``. R8 was built before
run T4 narrowed twelve flops and moved the re-score's carrier tag, so the cones
that T4 changed count as changed here as well, together with the drop's
(``detect.lane`` and part of ``msg3.loop_filter``). A base of the current RTL
will change fewer cones. The run took 4 threads on 4 pinned cores beside a
whole run on 8.

1. Method
=========

The drop's RTL is the frozen tree with the patches of ``eco/`` (``make
final-tree``). It is synthesized by the base's ``flow/synth.tcl`` with the
final design file into ``build/rach_final/synth.v``.

``flow/cones.py`` pairs the registers of the two synthesis netlists by name,
without the suffix that gives their mapped type. Such names serve as the
structural correspondence of the two circuits (Incremental Logic
Rectification, sections IV-A and IV-B). The fan-in cone of every register
input, SRAM input, clock gate input and output port is compared with the
base's, down to registers, ports, SRAM outputs and constants. Two cones are
the same when their structure is the same, or when they read the same leaves,
agree on 4,096 random patterns and are then proved equal by SAT (a Yosys
miter, ABC ``&fraig`` and ``&sat``). The second test is needed because ABC maps
an unchanged unit differently from one run to the next: by structure alone
6,419 registers differed, most of them in units that the drop leaves alone
(``msg3.channel_estimate`` 1,212, ``msg3.contexts`` 1,151). Random patterns
alone are not enough either. In a first try without the proof, the
equivalence check of the patched database found two registers
(``msg3.sequencer.request_held``, ``node.ring_out_data[5]``) whose cones
differed only on rare inputs, and the proof now rejects both pairs.

A net that a changed cone reads is taken from the base wherever the base
holds an equal net, in the same sense, and otherwise its driver is copied.
``flow/patch.tcl`` then edits a copy of the base database:

- Removed registers leave their chains, and the next link takes their scan
  input.
- New registers are made as the kit's scan twins under their own names, and
  copied cells as ``eco_*``. Each constant input gets a tie cell of its own.
- Changed pins are moved to the new nets. An SRAM input keeps its input
  buffer and an output port its port buffer.
- Cells that drive nothing are removed, the old cones' repair and hold
  buffers among them, and so are diodes on nets without a driver or load.
- The new cells are placed by the global placer's incremental mode with every
  base cell LOCKED, and legalized with the base cells still locked. The base
  cells are PLACED again afterwards.
- A load on a base net moves to the nearest net behind that net's repair
  buffers that has a free load.
- Each new flop joins the chain of the nearest base flop of its clock domain,
  right after it, and shares its scan-enable net.
- Each new flop hangs on the nearest leaf net of its own clock and gate within
  60 um that has fewer than 8 loads. The others are grouped by place in eights,
  and each group gets a leaf buffer of the leaves' own type beside the
  leaves of the nearest parent with a free load.
- Every net whose pins changed loses its wires.

The base's ``flow/eco.tcl`` then runs once on ``build/rach_final``, on the
patch's extraction, followed by ``flow/final.tcl``, ``flow/extract.tcl`` at
three corners, ``flow/report.tcl`` and ``flow/gds.py``. The round's global
routing gives the new nets their guides and its detailed routing their wires,
so its repair times them on pin loads alone. The base takes a second round on
the first one's extraction. The final revision was given one round to fit
this run, and a second round is the next step.

2. Changes
==========

The comparison and the patch gave the figures in the following table. The
frozen check's own counts come from the sign-off run on the patched database
(section 4), before any eco round.

====================================  ==========  ===============================
Item                                  Count       Source
====================================  ==========  ===============================
Registers in the base, final          14,128      14,700 (cones.rpt)
Registers added, removed              768         196
Registers changed                     1,091       of 31,550 compared pins
Cells copied from the final netlist   9,862       cones.rpt, patch.rpt
Tie cells, leaf buffers added         725         83
Base nets that the copies read        3,293       cones.rpt
Cells removed                         7,448       patch.rpt, old cones and their buffers
Loads moved behind repair buffers     1,678       patch.rpt
Nets whose pins changed               17,609      6,171 of them had wires
Frozen check: cells added, removed    11,438      7,428
Frozen check: resized, moved          0           0
Frozen check: nets rerouted           12,591
====================================  ==========  ===============================

Of the 768 added registers, 676 are in ``msg3.loop_filter`` (the rate, the
extended words and the rate pipeline) and 76 hold RATE_LIMIT (19 each in
staging, the committed word, the active register and the status snapshot).
Of the 196 removed registers, 180 are the loop filter's 16-bit frequency,
phase and update registers, which the drop replaces by wider ones under other
names. The other 16 added and 16 removed registers are in ``detect.lane``,
where run T4 narrowed and renamed registers after R8's checkout (commit
809716f), so a base of the current RTL will not show them.

3. Stages
=========

The stages and their run times are listed in the following table.

==================  ==========  ===============================================================
Stage               Run time    Result
==================  ==========  ===============================================================
synth               91 s        94,741 cells, 14,700 flops
cones               41 s        5,814 pairs proved equal in two passes, 2 rejected
patch               65 s        126,292 cells, HPWL +2% in legalization
extract_patch       33 + 32 s   slow and fast
eco_round1, first   61 min      routed to 0 violations in 46 min, then crashed in diode repair
eco_round1          > 79 min    0 violations, antenna nets 141, then 21, third pass running
final to GDS        not ended   queued behind the round
==================  ==========  ===============================================================

The first eco round started from setup -6.152 ns and hold -0.143 ns on the
patch's extraction, where the new nets have no wires. The worst paths ran
through copied cells with fanouts of 179 to 186 (``eco_079000_``), which the
final netlist gives no buffers. Its repair then read::

    [INFO RSZ-0035] Found 212 fanout violations.
    [INFO RSZ-0038] Inserted 724 buffers in 247 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 361 hold buffers.
    eco: 5165 nets changed, 3132 wires removed

The first pass of detailed routing laid 7,446,151 um of wire against the
base's 5,828,528 um (28% more) and left 42,493 violations, most of them shorts
on Metal2 to Metal5. The router cleared them in 46 minutes::

    [INFO DRT-0199]   Number of violations = 42493.
    [INFO DRT-0199]   Number of violations = 14559.
    [INFO DRT-0199]   Number of violations = 14357.
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 139 nets, and the diode repair stopped::

    [INFO ANT-0002] Found 139 net violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...

The crash reads the box of a diode that was not made. The base's 436 diodes
were numbered ``ANTENNA_1`` to ``ANTENNA_436`` without gaps, the patch had
removed 20 of them from the middle of that range, and a repair that takes the
next name from a count of the diodes then meets a name that is taken. The
patch now numbers the 416 that remain from 1 without gaps, and the round was
run again. This cause is inferred from the trace and the numbering, and not
proven.

In the second run of the round the router again reached 0 violations
(42,592, 14,728, 14,338, 170, 2, 0), the check found 141 antenna nets, and
the diode repair went through::

    [INFO ANT-0002] Found 141 net violations.
    [INFO GRT-0015] Inserted 289 diodes.

The routing pass after the diodes ended at 0 violations again, and the
second check read::

    [INFO ANT-0002] Found 21 net violations.
    [INFO GRT-0015] Inserted 53 diodes.

4. Results
==========

The base and the final revision are compared in the following table. The
final revision's timing on its own extraction is not measured, because its
eco rounds had not ended (section 5).

==================================  =====================  =====================
Figure                              Base (run R8)          Final revision (F1)
==================================  =====================  =====================
Standard cells (placed)             121,859                126,292 (patch)
Synthesized cells, flops            90,539, 14,128         94,741, 14,700
Utilization, plan's rule            50.05%                 52.36%
Setup WNS, TNS func, slow           -0.224 ns, -1.396 ns   not measured
Hold WNS func, slow                 +0.242 ns              not measured
Setup WNS func, fast                +2.535 ns              not measured
Hold WNS func, fast                 +0.066 ns              not measured
Slew, capacitance, fanout pins      2, 1, 1                not measured
Nets rerouted                       n/a                    12,591 (frozen check)
Scan chains, longest                8, 1,977 flops         8, 2,204 flops
==================================  =====================  =====================

The base's figures are the func mode (``scan_en`` at 0) on R8's final
extraction at both corners. The utilization is measured by
scripts/check_utilization.tcl (``make final-check-utilization``), which
counts the final synthesis netlist with every flop as its scan twin against
the core less the SRAMs::

    base cells with scan              1649963 um2 (94734 cells)
    core                              4202089 um2
    SRAMs                             1050717 um2 (7 SRAMs)
    utilization                         52.36 % (target 54.0, within 1.0)

The sign-off's equivalence and frozen checks, run on the patched database
copied to the configuration's ``final.odb`` path and removed again, read::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  frozen       4 of 4 items passed, 140 s

Equivalence proved 14,700 of 14,700 registers' next states, clocks and
resets, 151 outputs and 1,988 SRAM inputs equal to the final synthesis
netlist, with ``scan_en`` at 0. The scan flush of the patched netlist, with the
chain lengths that the patch traced, passed::

    chain 1: 2204 flops flushed
    PASS scan flush of 8 chains, 2332 shift cycles

5. After the round
==================

The eco round ended after 6,841 s with 5,165 nets routed again and no
antenna net left, and final, extraction at three corners, reports and GDS
followed in 277 s. The final database is far from closed. The func mode on
its own extraction read::

    MEASURE slow  setup WNS  -24.095 TNS -13478.167  hold WNS   -0.106 TNS   -0.149
    MEASURE fast  setup WNS   -1.719 TNS    -85.209  hold WNS   -0.099 TNS   -2.158

and the final report lists slews up to 6.24 ns (limit 2.51 ns) at the
inputs of copied cells (``eco_140777_/A0``) and the diodes beside them, on
nets that the synthesis netlist leaves unbuffered. The round's repair ran
before these nets had wires, on pin loads alone, and no second round
followed. The sign-off's equivalence and frozen checks passed on the final
database (``--only equiv,frozen``)::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  frozen       4 of 4 items passed, 144 s

6. Open items
=============

- The final database misses setup by 24 ns and slew by 3.7 ns (section 5).
  The copied cones need their fanout buffered before routing, in the patch
  or by a repair on placement estimates, and a second eco round.
- The scan flush was checked on the patched database before routing, not on
  ``final.odb``.
- The utilization is 52.36%, 1.64 points under the 54% of the plan, so
  ``make final-check-utilization`` fails. The specification's own estimate
  from the trial synthesis was 53%.
- The base is run R8's database of commit 7322b99. The database of a run on
  the current RTL was not ready in time, so T4's changes are part of this
  ECO.
- The new cells add 28% to the routed wire. The global placer spreads them
  into free sites, in bins that the base fills to about 70%, and the copied
  cones carry their own, unbuffered fanout, which the first round's repair
  buffers only after routing has begun. The first try, which set each new
  cell at the mean of its pins, packed the loop filter's bins to over 100%,
  and its global routing was still working on the overflow after 30 minutes.
- Chain 1 took 231 of the new flops, because the placer moved them west, and
  is now the longest chain (2,204 flops against 1,973 in the base).
- Crossings, slack, electrical rules, routing, antennas, DRC and LVS of the
  final revision were not run.
