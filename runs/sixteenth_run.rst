##################################################################
Run R16: whole make signoff of the payload hold queue, stopped
##################################################################

1. Run
======

R16 was ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean clone
of commit 494aabc with an empty build folder, started at 23:51 on
2026-12-27. Its RTL holds the payload hold queue, the combiner's space flag
and the sequencer's turn by slot. A review of that change, read from the
documents alone, then showed that the turn by slot lets a carrier miss the
fast path with ``llr_tready`` high (design review, case E1), and the
directed run ``close_pilots`` read LOOP_MAX 1,138 on this RTL. The repair
changes the RTL, so R16 was stopped at 01:22 in detailed routing, and run
R17 lays out the repaired RTL.

2. Figures
==========

The stages up to global routing took 33 minutes, on 12 threads beside CI
and three bench sessions. Their figures are given in the following table,
against run G4, which took the RTL of 6793e66, before the hold queue, to
global routing.

=====================  ==================  ==================
Figure                 G4 (6793e66)        R16 (494aabc)
=====================  ==================  ==================
Placement utilization  55.84%              58.74%
Setup WNS at grt       -0.001 ns           -0.615 ns
Setup TNS at grt       -0.001 ns           -0.679 ns
Hold WNS at grt        +0.085 ns           +0.072 ns
Overflow               0                   0
Cells                  134,896             142,034
Cell area              2,163,086 um2       2,273,382 um2
=====================  ==================  ==================

R16's worst path after global routing runs from
``msg3.decoding.column[0]`` to ``msg3.decoding.read_difference_i[5]`` and
passes 29 single buffers (``rebuffer*``, sg13g2_buf_1) in a row, which the
flow's timing repair strung on it. The eco rounds remove chained buffers,
and R16 did not reach them. No routed figure of R16 was read.

3. What was not run
===================

Detailed routing, extraction, the eco rounds, the sign-off and the final
revision were not run on this RTL.
