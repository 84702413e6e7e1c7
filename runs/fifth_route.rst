##########################################################################
Run R7: reworked clock balancing and SRAM input buffers, routed
##########################################################################

Run R7 took the flow of commit fffb9e7 from synthesis with 8 threads: run
C1's clock balancing (record "Run C1: balancing of the clk_core tree"), a buffer at each SRAM input whose
driver lies over 150 um away, and the clock check that traces an SRAM's
input registers through buffers. It was still in its second eco round when
the session ended, after its final stage and before its views were all
written, so it has no sign-off.

1. Stages
=========

==============  ==========  ================================================================
Stage           Run time    Result
==============  ==========  ================================================================
resize          81 s        200 SRAM input buffers; WNS -0.333 ns
cts             272 s       skew 0.157 ns, insertion 2.058 ns on placement estimates
repair          159 s       WNS -0.291 ns, hold +0.100 ns, 161 hold buffers at SRAMs
grt             377 s       overflow 0, WNS -0.215 ns, TNS -0.37 ns, hold +0.071 ns
route           4,254 s     0 violations
eco_round1      1,760 s     699 nets routed again, 0 nets without wires
eco_round2      1,557 s     130 nets routed again, 0 nets without wires, 0 antenna nets
report          72 s        WNS -0.009 ns, TNS -0.010 ns, hold +0.060 ns (``scan_en`` free);
                            no pin over a slew or capacitance limit
==============  ==========  ================================================================

The first attempt stopped in the repair stage with ``RSZ-3009 insert_buffer
failed on drvr_pin 'pay_buf1.wdata_q[29]$_DFF_P_/Q'``: hold repair met a net
whose one load was a dont-touch input buffer. The input buffers are no longer
dont-touch (commit a09ba95), and the run was started again from resize.

2. Clock tree and SRAM inputs, routed
=====================================

The own clock check on the final database and its extraction read these
lines at the slow corner::

    pass   clk_core skew 0.209 ns over 13820 registers (target 0.30)
    pass   clk_core insertion delay 2.301 ns, mean 2.162, earliest 2.092 (target 2.50)
    pass   acc_bank0.macro clock 1.014 ns ahead of its 76 input registers (window 0.70 to 1.30)

The seven SRAMs lead by 1.004 to 1.191 ns at the slow corner and 0.439 to
0.525 ns at the fast corner, where the skew is 0.111 ns and the insertion
delay 0.996 ns. After the first eco round the figures were 0.211 and
2.304 ns. Against R6's routed tree (0.436 and 2.845 ns) the skew fell
by 0.225 ns and the insertion delay by 0.541 ns, as run C1's estimate with
R4's offsets had predicted (about 0.21 and 2.35 ns).

No SRAM input is over its slew limit after either eco round (R6: 14 after
the first round, 12 at the end). A timing session with ``scan_en`` at 0 read
WNS -0.302 ns, TNS -2.37 ns and hold +0.058 ns after the first round, and
WNS -0.001 ns on one endpoint and hold +0.060 ns on the final database. These
are the flow's figures from its own extraction, not the sign-off's; the
sign-off, the scan flush, the reset check and the DRC were not run on R7.
