####################################################################
Runs R20 and R21: whole make signoff of the offset repair, stopped
####################################################################

1. Runs
=======

Both runs are ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean
clone with an empty build folder. R20 laid out commit 6f60d88 from 01:18 on
2026-12-29, and R21 commit a196361 from 02:00. Neither reached detailed
routing, and both were stopped in global routing.

2. Figures
==========

The figures of the stages that ended are given in the following table, from
the flow's reports (slow corner, func mode).

========================  ==============  ==============
Point                     R20 (6f60d88)   R21 (a196361)
========================  ==============  ==============
Synthesized cells         122,614         122,569
Setup WNS after repair    -0.739 ns       -0.963 ns
Setup TNS after repair    -96.178 ns      -215.886 ns
Hold WNS after repair     +0.096 ns       +0.096 ns
Cells after repair        164,973         164,472
Cell area (um2)           2,649,479       2,645,216
========================  ==============  ==============

R20's worst path after repair ran from the hold queue's head pointer
(``msg3.payload_port.hold_out[13]``) through the 48-way head select into
``pay_buf2.wdata_q[21]``, and the sequencer's buffer select reached the same
registers at -0.563 ns. Commit a196361 keeps the head entry in registers and
chooses the write data without the read. R21's worst paths after repair are
the adder of ``detect.lane[0].correlator`` (-0.963 ns, with 0.3 ns of clock
skew against it and a fanout tree of sg13g2_buf_1 from ``add_token[11]``),
the sequencer's buffer select, and the head entry's new registers.

3. Global routing
=================

Both runs' global routing reported the layers' resources as in the earlier
runs (Metal2 67.14% reduced, Metal3 52.11%) and then ran the router's extra
iterations to remove overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 40/100

R20 was still in them after 1 h 45 min (iteration 40) and was stopped at
03:32. R21 had run 79 iterations at 03:52 and was stopped when its session
landed. Run R19, at 58.79% of the core less the SRAMs, routed globally with
no overflow in 559 s; these runs place 68.5% in the same outline (CI's own
check), since the hold queue of 48 entries and its forwarding add about
16,400 cells. The congestion map and the layout picture were not read, so
where the overflow lies is not known here.

4. Next
=======

Read the congestion map of R21's global route, and the placement around
``msg3.payload_port``, before the next whole run. Neither run reached the
sign-off, so no layout of main's RTL is signed off, and the scan-enable
hold into chain 0 in the shift mode is met in no signed-off layout of it.
