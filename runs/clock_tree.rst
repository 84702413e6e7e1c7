##################################################
Run C1: balancing of the clk_core tree
##################################################

Run R4 missed three clock targets on the routed tree at the slow corner. The
skew of ``clk_core`` was 0.302 ns, its insertion delay 2.658 ns, and two SRAM
clocks led their registers by 1.318 ns (``acc_bank1``) and 1.319 ns
(``pre_buf1``). Run C1 reworked the balancing in flow/cts.tcl and took R5's
placed database (synthesis of commit 94a36e3) through the tree, repair and
global routing with 4 threads. Detailed routing was not run, so the routed
figures below are predictions from R4's own offsets.

1. Estimate against the routed tree
===================================

``scripts/check_clocks.tcl`` with ``CHECK_SPEF=placement`` gives the figures
of a tree from placement wire estimates. Read on R4's tree database and
compared with R4's extracted result, the estimate is low by the amounts in
the following table.

==============================  ===========  ===========  ==========
Slow corner                     Estimate     Routed       Offset
==============================  ===========  ===========  ==========
Skew (ns)                       0.250        0.302        +0.052
Insertion delay (ns)            2.363        2.658        +0.295
Mean arrival (ns)               2.271        2.526        +0.255
SRAM lead (ns)                  1.021-1.178  1.145-1.319  +0.09-0.15
==============================  ===========  ===========  ==========

The mean arrivals of the 68 register groups moved by 0.25 ns with a standard
deviation of 0.027 ns (0.19 to 0.33 ns), and the shift does not follow the
length of their clock paths. The SRAM clock pins moved by 0.11 to 0.20 ns
only, so the routes lengthen every lead. At the fast corner the estimate is
within 0.05 ns. Nine tenths of R4's clock route guides lie on Metal1 to
Metal3, where the estimate assumes Metal4 and Metal5. Global-route
parasitics are no better a predictor, since they read R4's insertion delay as
3.172 ns.

2. Causes
=========

On R5's tree (2.552 ns insertion, 0.384 ns skew estimated) the latest
registers sat behind a correlator gate copy at the west end, reached from the
west pin through the builder's root at x = 1,885 um and back, and the free
registers sat 0.24 ns earlier. The causes are listed in the order of their
cost.

- The free registers' balancing group had the clock port as its input, so
  their trims went in at the port, moved every group and every SRAM tap, and
  were repeated on each pass. Two stages (0.35 ns) stood there.
- The builder's 26 delay buffers put the free registers' tree behind the
  gated branches, and every gate copy was then trimmed up to it.
- The second balancing call took the latest group again as its target. A tap
  chain moved onto a trim buffer's net had made the free tree 0.1 ns later,
  so all 67 gate copies got one more stage.
- Seven registers hung on branching nets next to the buffers of the next
  level, a stage (0.12 ns) early, and set the earliest arrival.
- Rounding to the nearest stage let groups end 0.07 ns past the latest one,
  and a first trim stage costs 0.18 ns behind a slow clock edge.
- The flow aimed the SRAM lead at 1.1 ns on estimates, 0.09 to 0.15 ns below
  the routed lead.

3. Changes
==========

The builder's delay buffers are removed. A register on a branching net gets
its own sg13g2_buf_4. The free registers form one group below every buffer
that leads to registers only, so that no trim goes in at the port. A group
takes another stage only while its mean ends at most a fifth of a stage past
the target, the target is set once, and taps never start on a trim net. The
SRAM taps are corrected once more after the last balancing, and the lead is
aimed at 1.05 ns within 0.05 ns on estimates.

Two other settings were tried and dropped. Gate copies for every 64
registers (129 copies) gave 0.172 ns of skew and 2.126 ns of insertion delay,
against 0.159 and 2.061 ns at 128, because the gates' own tree grew a level.
A lead aim of 0.98 ns put all seven leads between 0.904 and 0.962 ns, but
hold repair then added 276 buffers at the SRAM inputs, against 162 at
1.05 ns and 33 before.

4. Results
==========

The following table compares R5's tree with C1's. Clock figures come from
``scripts/check_clocks.tcl`` on placement estimates, slack from the stage
summaries.

=====================================  ====================  ====================
Figure                                 Before (R5)           After (C1)
=====================================  ====================  ====================
Skew, slow, cts and grt (ns)           0.384, 0.387          0.157, 0.157
Insertion delay, slow (ns)             2.552                 2.058
Mean, earliest arrival, slow (ns)      2.412, 2.167          1.957, 1.901
Skew, fast (ns)                        0.192                 0.094
Insertion delay, fast (ns)             1.184                 0.974
SRAM lead, slow (ns)                   1.056-1.172           0.927-1.090
SRAM lead, fast (ns)                   0.481-0.531           0.397-0.482
Clock buffers and gates                3,205 and 67          3,094 and 67
Setup WNS cts, repair, grt (ns)        -1.117, -0.176,       -1.608, -0.291,
                                       -0.110                -0.205
Setup TNS grt (ns)                     -0.890                -0.341
Hold WNS cts, repair, grt (ns)         -2.007, +0.099,       -1.512, +0.100,
                                       +0.025                +0.071
Hold buffers at SRAMs                  33                    162
=====================================  ====================  ====================

The leads of C1 at the slow corner are 0.927 (``acc_bank0``), 1.090
(``acc_bank1``), 0.994 (``pay_buf0``), 0.957 (``pay_buf1``), 1.085
(``pay_buf2``), 0.936 (``pre_buf0``) and 1.084 ns (``pre_buf1``).

With R4's offsets the routed tree should give about 0.21 ns of skew, 2.35 ns
of insertion delay (2.31 to 2.39 ns over the spread of the group offsets) and
leads of 1.02 to 1.24 ns at the slow corner, and at the fast corner about
0.10 ns, 0.99 ns and 0.45 to 0.53 ns.

5. Open points
==============

The routed figures are not measured, and the prediction holds only as far as
R4's offsets carry over, with 0.027 ns of spread between groups. The worst
setup path at global routing runs inside the Msg3 sequencer, from
``read_symbol[5]`` behind one gate copy to ``request_last`` behind another
(-0.205 ns, against -0.110 ns on another path before). On placement estimates
its capture clock is 0.075 ns later than its launch clock, but on
global-route parasitics it is 0.32 ns earlier, so the path depends on how the
two copies' branches are routed. The leads of ``acc_bank0``, ``pay_buf0``,
``pay_buf1`` and ``pre_buf0`` stay below the band of 1.00 to 1.10 ns, because
no tap net gives a closer lead. Hold repair puts 162 buffers at the SRAM
inputs, against 33 before, because it works on the estimated leads.
