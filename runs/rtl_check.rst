###############################################################
Runs G4 and K1 to K6: global route of main and the RTL check
###############################################################

1. Global route of main (G4)
============================

G4 ran ``make grt THREADS=6`` on a clean clone of commit 6793e66, the RTL
with the three-slot storage and the per-slot LOOP_MAX. Placement on
estimates reads -5.458 ns, as CI does on 13b6e4d, in ``msg3_ctx`` from
``end_ready[1]`` to ``rq_data[24]``. That path is a chain of fanout buffers
that the resize stage rebuilds, and the figures after global routing are
given in the following table.

==================  ===================  ===================
Figure              G1 (178fc45)         G4 (6793e66)       
==================  ===================  ===================
Setup WNS           +0.045 ns            -0.001 ns
Setup TNS           0.0 ns               -0.001 ns
Hold WNS            +0.095 ns            +0.085 ns
Overflow            0                    0
Cells               131,198              134,896
Cell area           2,088,175 um2        2,163,086 um2
Utilization         54.12% (P8)          55.84%
==================  ===================  ===================

The worst path after global routing runs from the input ``rpt_ready`` to
``detect.reports.rq_room``. The stages to global route took 24 minutes.

2. RTL check (K1 to K6)
=======================

Run R15's sign-off failed the RTL check with 902 of 15,433 registers. K1
ran the check alone (``signoff run signoff/rach.toml --only rtl -j 2``) on
the placed netlist of CI's build of 13b6e4d, which stands in for the final
database, so that one attempt takes about eight minutes instead of a whole
run.

::

    OPEN  rtl          5 of 6 items passed, 430 s
            fail registers: 1044 of 16003 registers' next states differ from the RTL:
            msg3.decoding.active_row[1], msg3.decoding.active_row[2], ...
            note: 110 registers of the RTL have no partner: msg3.decoding.low_read[1], ...
            note: 43 registers of the final netlist have no partner: detect.control.hush[0], ...

A list of the registers that the flow's synthesis merges, taken from
Yosys's own log of ``opt_merge`` on the flattened RTL, holds four groups
that Release 1.0's RTL did not have, each a register merged into one of
another name: ``detect.control.pre_quiet`` into ``bank_idle``,
``detect.ingest.hops.start_carrier`` into ``detect.ingest.m3_carrier``, the
low-half selects, reads and swap of ``msg3.decoding`` into the high-half
ones, and ``msg3.decoding.position[0]`` into ``coming_term[0]``. The merged-away
registers are left without a partner, and every register that they feed
fails its proof. The groups hold the failing clusters of K1 and R15:
``pre_quiet`` feeds the ``hush`` count and the pass queue of ``corr_ctrl``
and the read condition of the ``tone_ingest`` addend FIFO, and
``position[0]`` the position, row and term registers of ``msg3.decoding``.

K2 synthesized the same RTL with every register kept (a ``keep`` attribute
on each flip-flop, outside the flow) and passed the check, which confirms
the cause. K3 kept the flow as it is and removed the four duplicates from
the RTL (commit 34af11e). K4 is K3's RTL in the final revision's patched
tree, K5 the base RTL after the payload hold queue was merged (commit
b088379), and K6 the base RTL of the sequencer's turn repair (commit
cc59e05). Each was checked on its scanned netlist.

=====  ==========================================  =====================================
Run    Netlist                                     RTL check
=====  ==========================================  =====================================
K1     placed, 13b6e4d                             5 of 6, 1,044 registers fail
K2     scanned, 13b6e4d, no register merged        every item passes (1)
K3     scanned, 34af11e                            every item passes (1)
K4     scanned, final revision of 34af11e          7 of 7
K5     scanned, RTL of b088379 (hold queue)        7 of 7
K6     scanned, RTL of cc59e05 (turn repair)       7 of 7
=====  ==========================================  =====================================

(1) The only failing item is the pending row ``rach:rtl``, which no longer
fails and was removed.

In K3 to K6, 14 of about 50,000 compare points rest on 20,000 random
cycles (``detect.estimate.angle``), as the check notes. The bench passes on
34af11e (sign-off bench 16 of 16). The check has not yet run on a routed
database of this RTL, which the next whole run gives.
