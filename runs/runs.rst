################
Sorrel-RACH Runs
################

The runs that decided something are listed in the following table. Figures
are the slow corner in ``func``, from the flow's own reports.

=====  ==========  ===========  ==================  =========  ===========  ======  ========  ========  ===============
Run    Date        Commit       Stage reached       WNS (ns)   TNS (ns)     Hold    Overflow  DRC       Area (um2)
=====  ==========  ===========  ==================  =========  ===========  ======  ========  ========  ===============
T1     2026-12-23  5c46dc0      synthesis           n/a        n/a          n/a     n/a       n/a       2,702,998 (1)
P1     2026-12-23  5c46dc0      global placement    -12.614    -8,625.9     n/a     n/a       n/a       1,989,736 (2)
P2     2026-12-23  94a8496      global placement    -10.451    -8,116.5     n/a     n/a       n/a       1,989,974 (2)
P3     2026-12-24  bd3628f      placement repair    -0.500     -11.1        n/a     n/a       n/a       1,770,760 (2)
R1     2026-12-24  bd3628f      GDS, sign-off       -1.267     -165.2       -0.047  0         0 (3)     1,916,984 (2)
T2     2026-12-24  c3639ea      synthesis           n/a        n/a          n/a     n/a       n/a       2,419,277 (1)
P4     2026-12-24  c3639ea      placement repair    -0.336     -10.8        n/a     n/a       n/a       1,754,643 (2)
R2     2026-12-24  8f20eeb      GDS, sign-off       -0.975     -44.2        +0.056  0         133       1,918,712 (2)
R4     2026-12-24  0ac683b      GDS, sign-off       -1.435     -624.9       +0.053  0         0         1,943,527 (2)
R5     2026-12-24  94a36e3      eco round 1         -0.307     -1.4         -0.012  0         n/a       1,939,790 (2)
R6     2026-12-24  696c054      GDS, sign-off       -0.399     -5.3         +0.054  0         0         1,941,018 (2)
C1     2026-12-24  393f124      global route        -0.205     -0.3         +0.071  0         n/a       1,938,128 (2)
R7     2026-12-24  fffb9e7      final               -0.009     -0.0         +0.060  0         n/a       1,941,317 (2)
O1     2026-12-24  f02cfe0      detailed route      -0.031     -0.1         +0.043  0         n/a       1,944,532 (2)
C2     2026-12-24  f02cfe0      clock tree          -1.115     -47.4        n/a     n/a       n/a       1,921,011 (2)
R8     2026-12-24  7322b99      GDS, sign-off       -1.494     -805.8       +0.066  0         n/a       1,946,047 (2)
E1     2026-12-25  f0237a2      eco round           +0.010     0.0          +0.066  n/a       n/a       n/a
T3     2026-12-25  6bf1687      synthesis (final)   n/a        n/a          n/a     n/a       n/a       2,489,246 (1)
T4     2026-12-25  0ee8eee      synthesis           n/a        n/a          n/a     n/a       n/a       2,421,282 (1)
C3     2026-12-25  7322b99      global route        n/a        n/a          n/a     0         n/a       n/a
F1     2026-12-25  4b050cc      final (final rev.)  -24.095    -13,478.2    -0.106  n/a       n/a       2,027,528 (2)
R9     2026-12-25  9d7a57d      GDS, sign-off       -0.239     -9.6         +0.050  0         0         1,938,617 (2)
R9b    2026-12-25  368af62      eco round 3         -0.054     -0.05        +0.052  n/a       n/a       n/a
R9c    2026-12-25  9d7a57d      eco round 3         -0.054     -0.05        +0.053  n/a       n/a       n/a
F2     2026-12-25  18c89e0      patch (final rev.)  -0.260     -5.3         -0.003  n/a       n/a       2,014,703 (2)
B1     2026-12-25  a5b6f82      eco round 1         n/a        n/a          n/a     n/a       n/a       n/a
R10    2026-12-25  1153a81      GDS, sign-off       -0.250     -10.1        +0.050  0         0         1,941,234 (2)
RL1    2026-12-25  61838cf      release check       n/a        n/a          n/a     n/a       0         n/a
D1     2026-12-25  23e818f      detailed route      n/a        n/a          n/a     n/a       n/a       n/a
F3     2026-12-25  0a631f3      GDS, sign-off       -5.865     -973.8       -0.081  n/a       n/a       2,033,543 (2)
F4     2026-12-25  39dc100      eco round 2 start   -5.666     -1,430.7     -0.618  n/a       n/a       2,024,624 (2)
F5     2026-12-25  07dea0d      eco round 2 start   -4.151     -1,235.1     -0.110  n/a       n/a       2,028,472 (2)
F6     2026-12-25  e5e0c1f      eco round 2 start   -3.946     -1,256.0     -0.470  n/a       80 (3)    2,034,126 (2)
F7     2026-12-26  d6f5aaa      GDS                 -2.081     -769.0       +0.047  n/a       80 (3)    2,039,473 (2)
R11    2026-12-26  6380ddf      GDS, sign-off       -0.250     -10.1        +0.050  0         0         1,941,234 (2)
F8     2026-12-26  3c52051      GDS                 -0.897     -224.5       +0.046  n/a       0 (3)     2,042,867 (2)
F8b    2026-12-26  7c11c76      GDS                 -0.887     -224.6       +0.050  n/a       0 (3)     2,043,357 (2)
R12    2026-12-26  ad2af68      GDS, sign-off       -0.250     -10.1        +0.050  0         0         1,941,234 (2)
RL2    2026-12-26  ad2af68      release check       n/a        n/a          n/a     n/a       0         n/a
R12F   2026-12-26  ad2af68      GDS, sign-off       -0.920     -186.7       +0.050  n/a       0 (3)     2,042,686 (2)
S12    2026-12-26  b991bfe      sign-off            n/a        n/a          n/a     n/a       0         n/a
F9     2026-12-26  ad2af68 (4)  eco round 1         n/a        n/a          n/a     n/a       0 (3)     n/a
RL3    2026-12-26  a68123b      release check       n/a        n/a          n/a     n/a       0         n/a
R13    2026-12-26  a68123b      GDS, sign-off       -0.250     -10.1        +0.050  0         0         1,941,234 (2)
R13F   2026-12-26  a68123b      GDS, sign-off       -0.919     -233.5       +0.050  n/a       0 (3)     2,043,392 (2)
F10    2026-12-26  a68123b (4)  patch (final rev.)  n/a        n/a          n/a     n/a       n/a       n/a
RL4    2026-12-26  a68123b      release check       n/a        n/a          n/a     n/a       0         n/a
D2     2026-12-26  a68123b (4)  patch (final rev.)  n/a        n/a          n/a     n/a       n/a       n/a
P5     2026-12-27  6826b61      global placement    -8.055     -20,423.7    n/a     n/a       n/a       1,853,417 (2)
P6     2026-12-27  20528e0      global placement    -4.906     -6,622.2     n/a     n/a       n/a       1,777,386 (2)
P7     2026-12-27  ef7f1d6 (4)  global placement    -2.597     -8,707.8     n/a     n/a       n/a       n/a
P8     2026-12-27  178fc45      global placement    -2.581     -7,426.2     n/a     n/a       n/a       1,787,727 (2)
G1     2026-12-27  178fc45      global route        +0.045     0.0          +0.095  0         n/a       2,088,175 (2)
G2     2026-12-27  6e5da23      eco round 1         -1.384     -65.4        +0.025  0         0 (3)     2,089,461 (2)
R14    2026-12-27  575d5dc      GDS                 -0.968     -27.5        +0.061  0         0 (3)     2,092,504 (2)
R15    2026-12-27  d2582c7      GDS, sign-off       +0.068     0.0          +0.062  0         0 (3)     2,097,396 (2)
G4     2026-12-27  6793e66      global route        -0.001     -0.001       +0.085  0         n/a       2,163,086 (2)
K1     2026-12-27  13b6e4d      RTL check           n/a        n/a          n/a     n/a       n/a       n/a
K2     2026-12-27  13b6e4d (4)  RTL check           n/a        n/a          n/a     n/a       n/a       n/a
K3     2026-12-27  34af11e      RTL check           n/a        n/a          n/a     n/a       n/a       n/a
K4     2026-12-27  34af11e      RTL check (final)   n/a        n/a          n/a     n/a       n/a       n/a
K5     2026-12-27  b088379      RTL check           n/a        n/a          n/a     n/a       n/a       n/a
K6     2026-12-28  cc59e05      RTL check           n/a        n/a          n/a     n/a       n/a       n/a
R16    2026-12-27  494aabc      global route (5)    -0.615     -0.679       +0.072  0         n/a       2,273,382 (2)
D3     2026-12-28  c8488b9      patch (final rev.)  -0.883     -50.0        -0.613  n/a       n/a       n/a
D4     2026-12-28  c8488b9 (4)  patch (final rev.)  -0.765     -35.6        -0.357  n/a       n/a       n/a
D5     2026-12-28  c8488b9 (4)  patch (final rev.)  -1.198     -76.9        -0.613  n/a       n/a       n/a
R17    2026-12-28  78f72a6      GDS, sign-off       -0.318     -3.691       +0.058  0         0 (3)     2,299,186 (2)
R18    2026-12-28  8127d92      global route (7)    -0.302     -0.302       +0.098  0         n/a       2,270,832 (2)
R19    2026-12-28  995bf1b      eco round 1 (8)     -2.403     -260.5       +0.046  0         0 (3)     2,288,798 (2)
D6     2026-12-28  f2c1ccd (4)  patch (final rev.)  -1.866     -177.3       -0.381  n/a       n/a       n/a
D7     2026-12-28  f2c1ccd (4)  patch (final rev.)  -2.468     -240.6       -0.387  n/a       n/a       n/a
Q1-Q8  2026-12-29  5283e27 (4)  assertion bench     n/a        n/a          n/a     n/a       n/a       n/a
R20    2026-12-29  6f60d88      global route (9)    -0.739     -96.178      +0.096  n/a       n/a       2,649,479 (2)
R21    2026-12-29  a196361      global route (9)    -0.963     -215.886     +0.096  n/a       n/a       2,645,216 (2)
=====  ==========  ===========  ==================  =========  ===========  ======  ========  ========  ===============

(1) Synthesized area with the seven SRAMs. (2) Placed standard-cell area, no
SRAMs. (3) The detailed router's own count; the sign-off DRC of the GDS is in
the run's record. (4) With a change that no commit holds, see the notes below.
(5) Stopped in detailed routing. (6) Still running when recorded; the stage
named is the last one with figures. (7) Stopped after global routing. (8)
Stopped when its session ended. (9) Stopped in the global router's extra
iterations against overflow; figures after the repair stage.
Hold, overflow and DRC are not measured before the clock tree and routing.

Each run has its record, named here by its title:

- T1 and T2: "Run T1: first synthesis of the block"
- P1 and P2: "Run P1: first placement of the block"
- P3 and P4: "Runs P3 and P4: placement of the integrated RTL"
- R1: "Run R1: first routed run and sign-off"
- R2: "Run R2: frozen RTL routed, ECO stage and sign-off"
- R4 and R5: "Runs R4 and R5: reworked tree and channel estimate, SRAM output
  buffers"
- R6: "Run R6: eco rounds that route their own nets, func mode with scan_en
  at 0"
- C1: "Run C1: balancing of the clk_core tree"
- R7: "Run R7: reworked clock balancing and SRAM input buffers, routed"
- T3: "Run T3: synthesis of the final revision's RTL"
- T4: "Run T4: flops that synthesis removed or merged"
- O1 and C2: "Runs O1, C2 and R8: 4:1 outline"
- R8 and E1: "Run R8: whole sign-off run in the 4:1 outline"
- C3: "Run C3: clock trunks on Metal4 and Metal5"
- F1: "Run F1: final revision as an ECO on run R8's database"
- R9, R9b and R9c: "Runs R9, S9, R9b and R9c: whole run and closure"
- F2: "Run F2: final revision as an ECO on run R9's database, second try"
- B1 and R10: "Runs B1 and R10: clock balance on the routes"
- RL1: "Run RL1: release check of the base revision"
- D1: "Run D1: layout results against the thread count"
- F3 to F5: "Runs F3 to F5: final revision as an ECO on run R10's database"
- F6 and F7: "Runs F6 and F7: final revision, opens, clock leaves and SRAM
  straps"
- R11: "Run R11: whole make signoff with both revisions"
- F8 and F8b: "Run F8: final revision, estimates for unrouted nets"
- R12, RL2, R12F, S12 and F9: "Run R12: whole make signoff, final revision
  on estimates"
- RL3, R13, R13F, F10, RL4 and D2: "Run R13: whole make signoff with both
  revisions, and the release checks"
- P5 to P8 and G1 to G3: "Runs P5 to P8 and G1 to G3: layout trials of the
  port-defect repairs"
- R14: "Run R14: whole make signoff of the port-defect repairs, stopped"
- R15: "Run R15: whole make signoff of the port-defect repairs, base not
  signed off"
- G4 and K1 to K6: "Runs G4 and K1 to K6: global route of main and the RTL
  check"
- R16: "Run R16: whole make signoff of the payload hold queue, stopped"
- D3 to D5: "Runs D3 to D5: the final revision's patch on run R15's base,
  again"
- R17: "Run R17: whole make signoff of the hold queue's repairs, base short
  of setup"
- R18 and R19: "Runs R18 and R19: whole make signoff of the stall repairs"
- D6 and D7: "Runs D6 and D7: the final revision's patch on run R17's base"
- Q1 to Q8: "Trials Q1 to Q8: hold queue depth for carriers offset by part of
  a slot"
- R20 and R21: "Runs R20 and R21: whole make signoff of the offset repair,
  stopped"

RL1 is the sign-off's release check on R10's build, and D1 equals R10's
databases. F3's figures are its final stage's; its sign-off read -5.685 ns of
setup. F4's to F6's are those of their first rounds' extractions; F6's DRC is its
second round's router count, after which its final stage stopped on an open
net. F7's are its final stage's, which leaves ``scan_en`` free; with
``scan_en`` held at 0, as the sign-off's func mode has it, F7 reads
-2.047 ns. F8's are likewise its final stage's; with ``scan_en`` at 0 it
reads -0.156 ns (TNS -2.5 ns). F8 ran its patch and first round at commit
2df4455 and its second round and final stage at 3c52051, whose changes
route the ports' nets again whole in both rounds; F8's first round did not
run with them. F8b is F8 with the third round of commit 7c11c76; with
``scan_en`` at 0 it reads -0.152 ns, and its partial sign-off +0.053 ns.
R11's figures equal R10's. R12 is the base revision of the whole run of
commit ad2af68 and R12F its final revision; R12's figures equal R10's.
R12F's are its final stage's with ``scan_en`` free; the sign-off read
+0.041 ns of func setup and +0.021 ns of hold. RL2 is the release check
on R12's build. S12 is the final revision's sign-off on R12's build,
SIGNOFF PASS rach_final, setup +0.041 ns and hold +0.021 ns. F9 ran the patch of commit ad2af68 with a change to its clock leaves that
no commit of the flow holds yet (record "Run R12: whole make signoff, final
revision on estimates", section 4), and one eco round, on F8's inputs, and
was judged by the own clock check. R13 is the base revision of the whole run of commit
a68123b and R13F its final revision; R13's figures equal R12's. R13F's are
its final stage's with ``scan_en`` free; the sign-off read +0.010 ns of func
setup and +0.027 ns of hold. RL3 is the final revision's release check on
R12's build, RL4 the base's on R13's. F10 ran the patch stage alone with a
change to the parents of new clock leaves, and D2 ran the patch stage and
the start of the first eco round again on R13's inputs, with and without a
change to the patch's order of removing dead cells. Run R3's build was lost before its results were read, and it is
not recorded. R2's DRC figure is the sign-off's marker count. Its sign-off
figures were -0.760 ns of setup and +0.081 ns of hold. R4's WNS and TNS are the
flow's, with ``scan_en`` free; its functional WNS is -0.277 ns, and the
sign-off's, with the func mode holding ``scan_en`` at 0, +0.057 ns, recorded in
its record. R5's figures are the extraction read at the start of its
second eco round, where it was stopped. C1's figures are its global-route
stage's. R4's DRC figure is the sign-off's marker count, and runs/signoff.csv
holds R6's recorded sign-off figures.
R6's WNS and TNS are the flow's, with ``scan_en`` free, and its figures up to
detailed routing are R5's; the sign-off read +0.136 ns of setup and +0.081 ns
of hold, and its DRC figure is the sign-off's marker count. R7's figures are
the flow's final report; it had no sign-off.
R8's WNS and TNS are the flow's final report with ``scan_en`` free; the
sign-off read -0.058 ns of setup in the func mode and met hold. E1's figures
are the func mode (``scan_en`` at 0) on its own extraction. O1's figures are
its global-route stage's, and C2's its clock-tree stage's with repeaters
600 um apart. R8's DRC had not ended when its record was written. C3 routed R8's
global-route database again with the clock range and read only the tree.
F1 is the final revision's ECO on R8's database; its figures are the func
mode on its final extraction. R9's WNS and TNS are the flow's final report with ``scan_en``
free; the flow read -0.018 ns in the func mode and the sign-off +0.143 ns.
R9's DRC figure is the sign-off's (run S9, on R9's build folder).
R9b's and R9c's figures are the func mode on their own extraction, before
fill. R9c ran R9b's round with a sizing step that was not kept, from
uncommitted files on top of 9d7a57d.
F2 is the final revision's ECO on R9's database. Its figures are the patched
database's in the func mode on placement estimates, since its first eco
round stopped twice on an open clock net (DRT-0206) and a third try was
still running when it was recorded.
B1 ran the clock balance on R9's routed database and one eco round, and was
judged by the own clock check alone. R10 ran commit a5b6f82 up to detailed
routing and 1153a81 from the eco stage on. Its WNS and TNS are the flow's final
report with ``scan_en`` free; the sign-off read +0.029 ns in the func mode,
and its DRC figure is the sign-off's.
P5 to P8 placed the RTL of the port-defect repairs at four steps of its
integration, and G1 took P8's database on to global routing. G2's figures
are its first eco round's start on the routed extraction; the round's
routing then broke ``clk_ring``, found by the next extraction's check. P7 ran commit
ef7f1d6 with the first form of the four-point stage's change that 178fc45
holds. Their WNS and TNS are the flow's placement and global-route reports.
R14's figures are the base's final report, with ``scan_en`` at 0 as the
sign-off's func mode has it; the run was stopped before the sign-off's
slack check.
R15's figures are the base's final report with ``scan_en`` at 0; its
sign-off failed the RTL check, and its DRC had not ended when it was
recorded.
G4 took main's RTL of 6793e66 to global routing. K1 to K6 ran the
sign-off's RTL check alone on placed or scanned netlists standing in for the
final database; K2's synthesis kept every register by an attribute that no
commit holds, to confirm that merged registers caused K1's failure.
D3 to D5 ran the final revision's patch stage alone on R15's base database,
D4 with a new-cell density of 0.50 and D5 with the tie cells put onto their
loads, changes that no commit holds; their figures are the patch's reports
on estimates.
R17's figures are the base's final report with ``scan_en`` at 0. R18's are
its global-route report, and R19's the start of its first eco round on the
routed extraction; its global route read +0.030 ns and +0.077 ns.
D6 and D7 ran the final revision's patch stage alone on R17's base
database, D6 with the stop at an overflow of 0.20 that commit 719647b takes
and D7 with a new-cell density of 0.50; their figures are the patch's
reports on estimates.
