####################################
Run T1: first synthesis of the block
####################################

The whole RTL was synthesized flat by ``make synth`` (Yosys with read_slang,
slow-corner Liberty, ABC mapped for delay, no buffering) at commit 5c46dc0.
The first unit syntheses, run with each unit alone, gave the counts in the
following table against the estimates of the plan.

=====================  ===============  ================  ===================
Unit                   Cells, LANES=2   Cells, LANES=1    Estimate (cells)
=====================  ===============  ================  ===================
corr_lane (each)       8,804            8,939             3,500
tone_ingest            2,830            2,856             2,500
estimator              2,307            2,307             1,000
report_out             1,792            1,792             800 (with cmd_in)
cand_update (each)     1,760            1,750             1,200
corr_ctrl              377              368               not estimated
chan_est               19,908                             4,500
derotator              8,123                              4,200
refine                 4,449                              1,500
atan_cordic            4,449                              2,500
demod_seq              4,102                              not estimated
phase_gen              1,391                              2,500
combiner               14,290                             2,200
msg3_ctx               4,563                              2,500
llr_pack, demapper     1,005                              1,200
=====================  ===============  ================  ===================

The unit counts with one lane are nearer the planned 30,500 cells, so
``LANES`` was set to 1. The flat netlist then holds 114,238 cells
(16,257 flip-flops, 2,702,998 um2 with the SRAMs), from the synthesis
report::

    114238  2.7E+06 cells
         7 1.05E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
     16257 7.96E+05   sg13g2_dfrbpq_1

This is 3.7 times the planned size and above the 1.5 times that the size
check allows. The excess comes from the multipliers (no full-adder cell in
the kit, so each 16 x 12 real product costs 800 to 1,700 cells, and the
Msg3 path holds the equivalent of 24 of them with four real multipliers per
complex product instead of three), from the combiner's 32-entry input queue
(about 5,900 cells) and from the first-group capture and slot tables of
the demodulator (about 2,000 flip-flops). None of it is padding, and no
function is cut. The planned size is not corrected yet, because the size is
to be brought down first by sharing multipliers where the throughput allows
(the Msg3 path runs far below one tone per cycle), and only the remaining
excess then corrects the plan. The miss stands in the pending list under
``rach:size``.

######################################
Run T2: synthesis of the frozen RTL
######################################

``make synth`` of commit c3639ea, the RTL at freeze, gave 91,134 cells, and the
size check of sign-off counts 91,127 of them (buffers and ties aside) against
its 91,500. The cells by unit are listed in the following table, with the
plan's estimates.

=====================  ========  ===================
Unit                   Cells     Estimate (cells)
=====================  ========  ===================
chan_est               19,999    4,500
combiner               12,899    2,200 (3,200 queue)
corr_lane              11,866    3,500
derotator              8,268     4,200
msg3_ctx               6,653     2,500
refine                 4,788     1,500
atan_cordic            4,274     2,500
tone_ingest            3,709     2,500
demod_seq, pay_port    3,690     1,500
estimator              2,563     1,000
cand_update (two)      3,194     2,400
phase_gen with table   2,246     2,500
ring and registers     2,557     1,400
report_out, cmd_in     1,230     800
llr_pack, demapper     1,139     1,200
SRAM wrappers          987       2,000
=====================  ========  ===================

From T1 the Msg3 path lost the most: the residual product moved onto the
pilot multipliers, the derotator and combiner take three real multipliers per
complex product, the combiner's queue holds 24 tones instead of 32 and reads
the channel estimate in place, and the demodulator holds one first tone per
carrier instead of a group. ``cand_update`` lost a forwarding window that the
bank schedule never uses. The remaining excess over the estimates is in the
multipliers (1,000 to 1,650 cells each in this kit) and in enabled flops,
which take a multiplexer each. The specification corrects the planned size to
92,000 cells.
