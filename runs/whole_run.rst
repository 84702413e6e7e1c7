###############################################
Run R8: whole sign-off run in the 4:1 outline
###############################################

Run R8 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 7322b99 with an empty build folder, the first whole run from a clean
checkout. Its outline and its stages up to global routing are recorded in
the record "Runs O1, C2 and R8: 4:1 outline". The sign-off and the own checks ran side by side after the GDS.

1. Stages
=========

The stages and their run times are listed in the following table.

==================  ==========  ===============================================================
Stage               Run time    Result
==================  ==========  ===============================================================
synth               92 s        90,546 cells, 14,128 flops
place               147 s       worst slack -1.835 ns on estimates
resize              56 s        WNS -0.272 ns
cts                 229 s       skew 0.182 ns, insertion 2.159 ns on estimates (own check)
repair              146 s       WNS -0.391 ns, hold +0.098 ns, 130 hold buffers at SRAMs
grt                 406 s       overflow 0, WNS -0.147 ns, hold +0.026 ns
route               3,869 s     0 violations, 0 antenna nets
eco_round1          3,405 s     1,016 nets routed again, 0 without wires
eco_round2          1,978 s     309 nets routed again, 0 without wires, 0 antenna nets
final and extract   259 s       121,859 cells, 1,946,047 um2
report, gds         71 s
views               252 s       four sessions, one corner or mode each
own checks          1,314 s     beside the sign-off (views 252 s, scan flush 293 s,
                                reset 28 s, clocks 182 s, bad inputs 553 s)
signoff             over 6,300  DRC still running at 03:46, 1 h 44 min after the GDS
==================  ==========  ===============================================================

The flow took 10,836 s (3.0 hours) from synthesis to GDS, and the whole run
had taken 4 hours 45 minutes when its DRC was still running. Detailed routing and the two eco rounds take 85% of the flow.

2. Sign-off
===========

The sign-off command gave this verdict::

    (not reached: the DRC deck that takes longest had not ended when the
    record was written; slack, electrical and rtl had failed, so the
    verdict is SIGNOFF FAIL)

The failed items read::

    FAIL  slack        35 of 36 items passed, 2836 s
        fail setup/func/slow_1p08V_125C: -0.058042 ns (at least 0), msg3.rotation.dr_valid$_DFF_PN0_/Q to msg3.combining.queue[17][19]$_DFFE_PP_/D; 3 of 28846 endpoints miss, by 0.138 ns in all
    FAIL  electrical   15 of 19 items passed, 2830 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst detect.ingest.pre_buf0_wdata[30]$_DFF_P_/D 2.512 ns (at most 2.507), _082046_/Y 2.51 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst msg3.loop_filter.loop_delta[14]$_DFF_P_/Q 307.7 fF (at most 300)

    FAIL  rtl          5 of 6 items passed, 4082 s
        fail registers: 522 of 14472 registers' next states differ from the RTL: msg3.loop_filter.end_code, msg3.loop_filter.end_pending, msg3.loop_filter.loop_pending, msg3.loop_filter.measure, detect.bank[0].update.command_addr[7] and 517 more

Every other check that ended passed: design, size, structure, equiv, antenna,
placement, crossings, lvs, grid, bench, power, parasitics, corners,
coverage, macros, routing, constrained, exceptions, clocks, sdc, gatesim, ir
(1.20 mV on VDD and 1.50 mV on VSS, 0.10% and 0.12%, at 98.8 mW) and
mutants. The shift mode, which now times ``scan_en``, passed its setup and
hold. The RTL check failed as it did inside R6, on a whole run from a clean
checkout whose layout matches its RTL, so its cause lies in the design and
not in a stale database; run T4 (record "Run T4: flops that synthesis removed or merged") gives the likely path and
its fix. The sign-off did not record its figures, because it had not ended,
so runs/signoff.csv still holds R6's.

3. Own checks
=============

The own checks read:

=====================  ================================================================
Check                  Result
=====================  ================================================================
Scan flush             pass, 8 chains (308 and 1,973 to 1,977 flops), 2,105 shift cycles
Reset, four-state      pass, control outputs known 200 core cycles after reset
Utilization            pass, 50.05%
Clock, slow corner     skew 0.278 ns (pass), insertion delay 2.510 ns (FAIL, at most
                       2.5), SRAM leads 0.980 to 1.278 ns (pass)
Clock, fast corner     skew 0.152 ns, insertion delay 1.098 ns, SRAM leads 0.420 to
                       0.538 ns (pass)
Bad inputs             each own check fails on its case
=====================  ================================================================

The insertion delay read 2.159 ns on placement estimates and 2.510 ns routed,
0.35 ns more, where R4, R6 and R7 had added 0.24 to 0.29 ns.

4. Cause of the setup miss
==========================

Both eco rounds timed the flow's constraints, which leave ``scan_en`` free at
the functional period. The first round's slew repair put sg13g2_buf_1 cells
on the scan-enable tree, timed on wire-load models (EST-0027), and its
extraction read -1.708 ns from ``scan_en`` to the clock gates' SCE pins::

    fanout27206/X (sg13g2_buf_1)   0.136 pF  0.856 ns slew  0.698 ns
    fanout27205/X (sg13g2_buf_1)   0.107 pF  0.678 ns slew  0.812 ns
    fanout27204/X (sg13g2_buf_1)   0.091 pF  0.581 ns slew  0.707 ns
    ... msg3.channel_estimate.gate.gate_cell_5/SCE    -1.708 slack (VIOLATED)

The setup repair of the second round went to these paths first and stopped
at -0.107 ns on them, and the func mode, which the sign-off times with
``scan_en`` at 0, was left at -0.224 ns on the flow's extraction and
-0.058 ns at sign-off. The shift mode, which times ``scan_en`` at its 40 ns
clock, passes.

A third eco round (run E1) on R8's eco database, with ``scan_en`` held at 0
as in the sign-off's func mode, repaired the func mode with six resized cells
and three pin swaps and routed 70 nets again. Its extraction read:

==========================  ==================  ==================
Flow extraction, func       R8 final            E1
==========================  ==================  ==================
Setup WNS (ns)              -0.224              +0.010
Setup TNS (ns)              -1.40               0.00
Hold WNS (ns)               +0.066              +0.066
Pins over slew limit        2                   2
Pins over capacitance       1                   1
==========================  ==================  ==================

The eco rounds now hold ``scan_en`` at 0 (commit f0237a2). The two slew pins
and the one capacitance pin miss by 5 ps and 7.7 fF, and the repair does not
take them in either form; they are left for the next run. E1 was not taken
to the final stage or the sign-off.
