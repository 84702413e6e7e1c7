# Sorrel-RACH

Sorrel-RACH is the NB-IoT random-access (NPRACH formats 0 and 1) and early-data
Msg3 (NPUSCH format 1) detector of the base-station baseband, for four carriers
with two receive antennas each. It takes tones from the FFT front end on
AXI4-Stream, correlates preambles over their repetitions, reports detections to
the uplink scheduler, demodulates the placed Msg3 with a per-slot frequency
refinement loop, and sends eight 8-bit LLRs per beat to the turbo decoder. It is
one flat block (`rach_top`) in IHP SG13G2 at 118 MHz, with seven
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, built with the project's own Yosys and
OpenROAD scripts driven by make. It ships in two revisions from one checkout:
the base revision for terrestrial cells, and the final revision, which adds
Doppler-rate tracking to the Msg3 refinement loop as an ECO on the base's
routed database, in the same outline with the same pins.

<img src="doc/images/routed_r12_final.png" width="800" alt="Routed layout of the final revision, run R12">

## Status

Main carries, on top of Release 1.0, the repairs of the defects found at the
ports of `rach_top` since that release and of two checks that were weaker than
the specification. They change the RTL of both revisions; the last, at commits
3089266 to a196361, lets a payload read take a word that still waits in the hold queue,
so that a reader behind its carrier's writer no longer waits on another
carrier's burst when the carriers' slots are offset by a fraction of a slot.

**Neither revision of main's RTL is signed off, and the layout of main did
not finish.** Runs R20 (commit 6f60d88) and R21 (commit a196361, main's
present RTL) were whole `make signoff THREADS=12 SIGNOFF_ARGS=--record`
runs on clean clones; both were stopped in global routing, whose extra
iterations against overflow had not ended after 1 h 45 min at 68.5% of the
core less the SRAMs (record "Runs R20 and R21: whole make signoff of the
offset repair, stopped"). No layout of main's RTL has been signed off, and
the scan-enable hold into chain 0 in the shift mode, which the constraints
time, is met in no signed-off layout of it. The last layout that finished
and signed off is **Release 1.0**, commit a68123b, which remains the
released pair; the targets table gives its figures. The scripts and
patches of the final revision's ECO stay in the tree and run in `make
signoff`.

The repairs are listed in the following table, each with the bench run
that fails without it.

| Defect | Repair | Bench run |
|---|---|---|
| NPRACH preambles that hop as TS 36.211 section 10.1.6.1 prescribes were not accumulated | registers CELL0 to CELL3 give each carrier's cell identity, and the hop between repetitions is the cell's f(t) from the Gold sequence (`hop_sequence`) | `hops` |
| The Msg3 pilot was one fixed table | each slot's pilot is the cell's NPUSCH base sequence, with group hopping from the slot number that the command gives (`dmrs_index`) | `pilots` |
| NPUSCH transform precoding was never undone | a 12-point inverse DFT of every data symbol ahead of the demapper, scaled by a slot exponent ahead of it and by DEMAP.shift after it (`deprecode`); the decoder undoes the scrambling | `contexts`, `ranges` |
| A stall of `llr_tready` longer than a slot broke the Msg3's framing and the next Msg3 | the sequencer counts written, opened and read slots per carrier | `backpressure`, `long_stall` |
| A stall shorter than a slot lost data | payload words stay three slots (slot *n* of a carrier whole in buffer *n* mod 3), and so do each carrier's slot estimates, phase entries and buffer records, indexed by the slot count modulo 3 | `backpressure`, `short_stall` |
| The tone port stopped at a new occasion while the estimator held hits | every pass releases its carrier, and only the new occasion's first pass waits | `contexts` |
| The loop took 43 cycles with carriers interleaved beat by beat | whole-symbol runs, the first data tone on its loop result ahead of everything, and a first-tone hold that puts it back into its run | `workload` (loop patterns), `pilots` |
| Two clock-gate enables were 0 during a core reset | both reset to 1 | `make power-up` |
| An own checker stopped a legal simulation | it holds only within the stall limit | `long_stall` |
| The func hand-off views left `scan_en` free | the views and the final report hold it at 0 | R15's final report reads +0.068 ns of func setup with it held |
| LOOP_MAX counted from the carrier's latest last pilot tone, so that it read low after a stall | each slot is stamped on its own entry, indexed by the slot count modulo 3, and sampled at its own first data tone | `make assertions` (the loop check stops `backpressure`, `long_stall`, `short_stall` and `stall_loop` without it) |
| After one stall of `llr_tready` shorter than a slot, at slot starts 700 cycles apart on four carriers, the demodulator never caught up, so a later stall shorter than a slot lost data | payload reads take their buffer ahead of ingest writes, which wait in a hold queue and are written when the buffer is free; the combiner's space flag no longer idles a cycle per group | `make assertions`: `recover`, `recover_draws_1` to `recover_draws_3`, `recover_pace`, `two_stalls` |
| The assertion bench's loop checker stopped legal simulations (a command meeting its carrier's slot start, a carrier disabled in a Msg3) | it follows the slot with which the context starts the Msg3 and counts only the beats that ingest takes | `make assertions`: `command_slot`, `enable_gap` |
| With `llr_tready` high, a carrier whose last pilot tones came 84 cycles apart missed the fast path while other carriers kept the turn for their slots (LOOP_MAX up to 1,138), a fault that the turn by slot brought in and a review of it found | a reader whose first data tone went ahead starts its symbol 0 run at the next run boundary, ahead of the carrier in turn | `make assertions`: `close_pilots`, `close_pilot_pairs` |
| The sign-off's RTL check failed 902 registers in run R15 | four groups of equal registers that synthesis merged into registers of other names are kept once in the RTL | RTL check trials K1 to K6 on scanned netlists |
| A single stall of `llr_tready` shorter than a slot lost data at slot starts 640 cycles apart (6 of 384 draws), because run starts waited on held writes into the buffer that ingest's burst filled, and a second stall 16 slots after a first did too | each slot of a carrier lies whole in buffer *n* mod 3, so a reader up to two slots behind ingest never meets its writes, and the sequencer's turn passes on with every run | `make assertions`: `short_stall_draws_1`, `short_stall_draws_2`, `recover_close`, `recover_close_pace` |
| The loop after one stall shorter than a slot was about 200 cycles longer than before the hold queue (48 draws: median 1,237, at most 1,474, against 1,053 and 1,070) | the same repair: with the turn by run a late reader waits one run of each other carrier, not their whole slots | `make assertions`: `short_stall_loop_draws_1` to `short_stall_loop_draws_6`, each draw held to its figure before the hold queue |
| The loop after stalls longer than a slot read 2,400 cycles in `stall_loop`, above the 2,116 listed before the hold queue | a run on a symbol that ingest has already overwritten, whose LLRs are undefined, issues its tones without a payload read | `make assertions`: `stall_loop_bound` |
| Two stalls of `llr_tready` shorter than a slot, 22 slots or more apart at slot starts 640 cycles apart, lost data when the carriers' first slots were offset by fractions of a slot (5 of 40 cases of two random draws), because a reader that stood two to three slots behind shared its buffer with another carrier's burst and its run starts waited on held writes every slot | a read of a word that waits in the hold queue takes it from the queue, so no run waits for held writes, and the queue holds 48 writes | `make assertions`: `offset_stalls`, `offset_draws_1` to `offset_draws_5` (`offset_pairs` passes before the repair too) |

The bench's loop figure covers four carriers interleaved beat by beat,
pilots back to back and random interleaving (24 cycles). The shift
constraints time `scan_en` on `clk_ring` as well as on `clk_core`, so that
its hold into chain 0 is checked at sign-off; no signed-off layout of main's
RTL has met it yet (open items).

Main's own figures are given in the following table, from CI on commit
a196361 (a clean clone with an empty HOME, 10.3 minutes at reduced priority
beside run R20, passed), unless a cell names a run.

| Item | Figure |
|---|---|
| Sign-off's bench, coverage and mutants | bench 16 of 16; coverage 3 of 3 items; mutants 2 of 2 items, with survivors 16 (the refusal's buffer decode in `pay_port`), 92 and 106 |
| Loop and pass figures | loop 24 cycles, rep_cycles 384 at 1 lane |
| `make assertions` | 45 of 47 runs pass on 6f60d88 and on a196361, the stall-draw, recovery, offset, loop-draw, `stall_loop_bound`, loop-checker and hold-queue runs included (LOOP_MAX 21 to 24 with no stall); `stall_loop` and `short_stall_loop` are open against 24 cycles (targets table); 22 of 22 forced faults caught |
| `make power-up` | 24 of 24 seeds |
| Final revision's bench | 16 of 16, on its patches |
| Synthesis | 122,569 cells in run R21 (106,178 on 995bf1b, before the 48-entry hold queue and its forwarding; 90,318 in Release 1.0) |
| Placement | 68.56% of the core less the SRAMs (CI, 2 threads; 58.79% on 995bf1b) |
| Layout | runs R20 and R21 stopped in global routing (status) |
| RTL check | the sign-off's `rtl` item passed, 7 of 7, on run R17's routed base of 78f72a6; not run on main's present RTL |

Release 1.0 stays as it was declared:

**Release 1.0** is the flow of commit a68123b. Its whole run R13 is
`make signoff THREADS=14 SIGNOFF_ARGS=--record` on a clean clone of that
commit with an empty build folder, with both revisions, started at 14:58 on
2026-12-26 (record "Run R13: whole make signoff with both revisions, and the
release checks"). The commits after it up to 32ff65f changed only
records, documents and two reading aids that no stage reads
(`scripts/leaf_arrivals.tcl`, `scripts/compare_leaves.py`). The release is the base revision of R13's
build (equal to R12's) and the final revision of R12's build, with the open
items below: the base's insertion delay, the final revision's clock tree
and its utilization. The figures below come from R13 unless a cell names
another run.

- Base revision: **SIGNOFF PASS** at level `rach` in both modes (R13,
  29 passed), and `signoff run --release` passes on R13's build (run RL4,
  30 passed, record 21 of 21). R13's base database equals R12's byte for
  byte, and every figure equals runs R10 to R12. Its own checks pass but
  one: the `clk_core` insertion delay reads 2.506 ns against 2.5 ns, open
  after four attempts.
- Final revision: **SIGNOFF PASS** at level `rach_final` in both modes
  (R13, 30 passed; func setup +0.010 ns, hold +0.027 ns, 105.27 mW).
  `signoff run --release` passes on R12's build of the same flow (run RL3,
  31 passed, record 21 of 21 against S12's figures), and has not run on
  R13's. The final revision's layout is not reproduced from run to run:
  R13's differs from R12's (setup +0.010 ns against +0.041 ns), since the
  patch stage orders the database's nets differently each time and the eco
  rounds route in that order (weaknesses). The released final revision is
  therefore R12's build (S12 and RL3), and `runs/signoff.csv` keeps S12's
  record of it; R13 shows that a clean rebuild of the commit signs off
  too. Its own checks pass the scan flush and the reset check, and miss
  the clock tree and the utilization (open items).
- Run time: R13 wrote the base's GDS 1 h 37 min and the final revision's
  3 h 53 min after the start; the base's sign-off ended at 3 h 9 min and
  the final revision's at 5 h 26 min, and `make signoff` ended after
  5 h 26 min 26 s, within the target of about six hours. It ends with
  status 2, because the final revision's own utilization and clock checks
  fail (open items); every sign-off passed.

## Targets

Release 1.0's two revisions against the specification; main's RTL has no
such figures yet (status). The base's figures are R13's
sign-off (`signoff run signoff/rach.toml`) and own checks, which equal R12's.
The final revision's are those of the released build, R12's: run S12, the
sign-off of R12's final build (`signoff run signoff/rach_final.toml`), and
R12's own checks, unless a cell names another run; where R13's rebuild of the
final revision reads otherwise, the cell gives R13's figure too. The final
revision is an ECO on the base's routed database in the same outline, with
the same pins and limits.

| Target | Specification | Base revision | Final revision | State |
|---|---|---|---|---|
| Core clock, slow and fast corners, routed | no negative slack | func setup +0.029 ns (slow), hold +0.078 ns (fast); shift setup +18.730 ns; slack 36 of 36 items | func setup +0.041 ns (slow), hold +0.021 ns (fast); shift setup +18.215 ns; slack 36 of 36 items (R13's rebuild: +0.010 ns, +0.027 ns, +18.225 ns) | met |
| Slew and capacitance | within the kit's limits | electrical 19 of 19 items | electrical 19 of 19 items | met |
| Clock slew, constraints, exceptions | as the sign-off's checks | clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 items | the same items pass | met |
| DRC, LVS, antennas | clean | DRC 3 of 3 (density not checked by the command), LVS 10 of 10, antenna 1 of 1 items | DRC 3 of 3 (density not checked by the command), LVS 10 of 10, antenna 1 of 1 items | met |
| Routing and parasitics | no short, no open, parasitics whole | routing 6 of 6, parasitics 3 of 3 items | routing 6 of 6, parasitics 3 of 3 items | met |
| Frozen pins, outline and cells | the final database keeps the base's ports, pins, pin order and outline | n/a | frozen 4 of 4 items | met |
| Equivalence | the database equals its synthesis | equiv 6 of 6 items | equiv 6 of 6 items | met |
| RTL check | every register's next state as in the RTL | rtl 7 of 7 items | rtl 7 of 7 items | met |
| Gate-level simulation | the bench on the netlist | gatesim 24 of 24 items | gatesim 24 of 24 items | met |
| Size | planned 92,000 cells; size check at most 1.5 times | 90,318 cells synthesized; size 2 of 2 items | size 2 of 2 items | met |
| Outline | die area 4,250,000 to 4,290,000 um2, aspect 3.6 to 4.4 | 4,284,071 um2, aspect 3.965 (goals 6 of 6 items) | the base's outline (frozen) | met |
| Utilization | 50% of the core less the SRAMs (base); near 54% (final) | 50.00% | 52.36% (the own check asks 54% within one point and fails; F3, F7 and F8 read the same) | base met, final open; main's base 58.78% at placement (CI on 78f72a6), open |
| `clk_core` skew | at most 0.30 ns | 0.281 ns slow, 0.171 ns fast | 0.592 ns slow, 0.320 ns fast (R13's rebuild: 0.545 ns slow, 0.286 ns fast) | base met, final open |
| `clk_core` insertion delay | at most 2.5 ns | 2.506 ns (slow) | 2.759 ns (slow; R13's rebuild the same) | open |
| SRAM clock lead | 0.70 to 1.30 ns ahead of the input registers at the slow corner, 0.30 to 0.70 at the fast | 0.950 to 1.271 ns slow, 0.413 to 0.550 ns fast | 0.932 to 1.322 ns slow (`pay_buf2` 1.322 ns over; R13's rebuild 1.333 ns), 0.404 to 0.576 ns fast | base met, final open |
| Static IR drop | within 3% per rail, 2% for the block | 1.37 mV on VDD (0.11%), 1.23 mV on VSS (0.10%) | 1.56 mV on VDD (0.13%), 1.40 mV on VSS (0.12%) (ir 2 of 2 items) | met |
| Power | recorded from the workload's activity | 100.3 mW at the typical corner | 105.24 mW at the typical corner (sum of S12's power table; power 4 of 4 items) | recorded |
| Scan flush, reset | every chain flushed, no control output unknown after reset | 8 chains, 2,105 shift cycles; outputs known 200 cycles after reset | 8 chains, 2,334 shift cycles; outputs known 200 cycles after reset (R12's netlist, checked separately; R13's rebuild passes both inside `make signoff`) | met |
| Bench, coverage, mutants | the bench passes; 90% of lines and branches; 26 of 30 mutants, 14 of 20 in control logic | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items | bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items | met |
| Correlator lanes, rep_cycles x lanes | 1 or 2 lanes; at most 384 | 1 lane, 384 x 1 = 384 | as the base | met |
| Refinement loop | at most 24 cycles | 21 in the workload, 24 with four carriers' pilots back to back (bench) | 21 in the workload (S12's bench figures) | met in Release 1.0, whose bench left out carriers interleaved beat by beat (43 cycles there); main: 24 in the bench's loop figure with them, 22 in `close_pilots` and `close_pilot_pairs` (1,138 before the out-of-turn run), 1,986 after stalls longer than a slot (`stall_loop`), 599 after one stall shorter than a slot at slot starts 700 apart (`short_stall_loop`), 22 to 703 in the 48 draws of `short_stall_loop_draws_1` to `_6` (`make assertions` on commit 6f60d88; open items) |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 30 items, on R13's build (run RL4; RL2 on R12's) | SIGNOFF PASS, 31 items, on R12's build (run RL3); not run on R13's rebuild | met |
| Flow run time | whole `make signoff` within about six hours with both revisions | R13: base to GDS 1 h 37 min on 14 threads; base sign-off 5,519 s on 4 jobs (DRC 5,510 s), ended at 3 h 9 min; final revision's layout on 10 threads beside it, GDS at 3 h 53 min | final revision's sign-off 5,629 s on 14 jobs (DRC 5,619 s), ended at 5 h 26 min; whole run 5 h 26 min 26 s | met |
| CI | about 20 minutes | 13.8 minutes on a clean clone of 6fd9c21 with an empty HOME at reduced priority beside runs R17 and R19, passed (earlier: 14.4 minutes on 995bf1b, 13.6 minutes on 78f72a6) | | closed |

## Open items

The open rows stand in `signoff/pending` with their figures and reasons.

- Main's RTL is not signed off, and its layout did not finish: runs R20 and
  R21 stopped in the global router's extra iterations against overflow at
  68.5% of the core less the SRAMs (status). The scan-enable hold into
  chain 0 in the shift mode is met in no signed-off layout of main's RTL.
  The final revision's clock and utilization items further below are
  Release 1.0's, and R17's base insertion delay reads 2.528 ns
  (`clock_insertion`; R15 2.536 ns).
- The refinement loop exceeds 24 cycles after a stall of `llr_tready`,
  because a slot's data tones are derotated only when the sequencer reads
  the slot, and the reader is then one or two slots behind. LOOP_MAX
  measures every slot's own loop, and the assertion bench holds it to its
  own measurement of every slot from the tone port to the derotator. Runs
  `stall_loop` of `make assertions` (four carriers interleaved, stalls of
  1,100, 900 and 2,500 cycles) and `short_stall_loop` (one stall of 690
  cycles at slot starts 700 apart, every LLR right) read above 24, as the
  targets table gives; both are open in `signoff/pending`. Before the
  payload hold queue they read 2,116 and 1,045, and the runs `stall_loop_bound` and
  `short_stall_loop_draws_1` to `_6` hold the loops after stalls to those
  earlier figures. The bench's loop figure of 24 comes from the workload,
  whose loop patterns have no stall. Meeting the bound under stalls needs
  the first data tone of a slot derotated and held while the reader is
  behind, which the design does not do.
- Base utilization 68.56% against 50% at placement in CI on a196361
  (`base_utilization`): the repairs after RTL freeze add 32,251 cells
  (122,569 synthesized against 90,318) in the outline that the freeze
  fixed, the hold queue of 48 entries with its forwarding about 16,400 of
  them (against 106,178 on 995bf1b); nothing is cut. The final
  revision's own check (54% within one point) reads its figure only from a
  whole run of main; the drop adds about 4.9% of cells, so it is expected
  above 70%.

- `clk_core` insertion delay of the base: 2.506 ns against 2.5 ns at the
  slow corner (R10, R11 and R12; R9 read 2.502 ns). The latest registers lie
  behind `msg3.channel_estimate` gate_cell_6. The routed clock balance took
  the trim buffer from six of the eight late groups, but kept this one's,
  since its operand registers end the block's worst setup paths and its trim
  moves them by 0.19 ns. Four attempts have not closed it: the reworked
  balancing (R7), trunk repeaters 600 um apart (R8, 2.510 ns), trunks on
  Metal4 and Metal5 (R9, 2.502 ns) and the routed clock balance (R10).
- Final revision's clock tree: skew 0.592 ns and insertion 2.759 ns at the
  slow corner, skew 0.320 ns at the fast, and `pay_buf2`'s clock 1.322 ns
  ahead of its input registers against 1.30 ns. Read on F8b and R11:
  557 base registers behind the `msg3` clock gates arrive about 0.11 ns later
  than in the base, where the leaf net that feeds those gates carries
  0.288 pF against 0.226 pF, and 147 new flops hang one leaf stage below a
  base leaf (+0.2 ns). The patch also removes the tree builder's 997 dummy
  loads (`clkload*`) as dead cells, which moves the earliest registers from
  2.226 to 2.169 ns, and unwires the level-2 net that one of them loaded,
  which the router then takes a longer way. Four attempts have not closed
  it: leaf groups within 60 um (F6), leaf parents within 400 um (F7),
  legalization before the leaves are chosen (F8), and the dummy loads kept
  with a new clock load in a dummy's place on a full net (F9, from F8's
  inputs, not taken into the flow), whose first round read skew 0.676 ns and
  insertion 2.913 ns where F8's read 0.563 ns and 2.774 ns. The reads point
  to the added load and wiring beside the base's clock nets in the `msg3`
  area. The base's clock balance, tried outside the flow on R12's final
  database, keeps the trim buffer in front of the latest 6,466 `msg3`
  registers, since `msg3.loop_filter.theta[63]` would miss setup by
  0.183 ns without it, and projects skew 0.573 ns: the insertion delay is
  bound to the loop filter's setup, which the drop grew.
- The final revision's clock tree, continued: a timing of the base's and the
  final revision's databases from R12 at the slow corner, buffer by buffer,
  with the sign-off's parasitics (`scripts/leaf_arrivals.tcl` and
  `scripts/compare_leaves.py`, run after R12 outside the flow) shows where:
  177 of the patch's 191 new leaf buffers (`clock_eco_*`) belong to
  `clk_core` and hang on 95 of its tree nets. The 419 base leaves on those
  nets arrive 0.05 ns later, relative to the others, than the 399 base
  leaves elsewhere (mean +0.001 ns against -0.051 ns; the earlier arrivals
  elsewhere are taken to come from the removed dummy loads, not traced leaf
  by leaf). Two level-7 nets take most of it.
  `clknet_7_100_0_clk_core_regs`, driven from y = 805 um, gained
  `clock_eco_76` and `clock_eco_95` at y = 525 and 597 um, within the
  patch's 400 um reach of a parent, and its four leaves near the driver
  arrive 0.24 to 0.27 ns later than in the base; on `clknet_7_99_0`,
  `clkbuf_leaf_358` arrives 0.26 ns later. The latest registers then hang on
  new leaf buffers one stage below those slowed leaves (`clock_eco_170`
  below `clkbuf_leaf_222`, 2.701 ns at its output). A fifth attempt would
  hold a new leaf buffer to a parent whose wire already passes near it, or
  give a group its own parent from the level above; not yet run.
- Final revision's utilization: 52.36% against about 54%, because the drop's
  logic is 4.9% more cells where the plan estimated 8%; nothing is padded.
- The final revision's release check ran on R12's build (RL3), not on
  R13's rebuild, whose layout differs (weaknesses); it needs R13's record of
  the final revision, which R13 wrote when it ended.
- Hold margin of the final revision: +0.021 ns at the fast corner, thin
  against the base's +0.078 ns (a weakness, not a miss). The worst hold
  path is the input budget of `cmd_valid` into
  `msg3.command_port.cmd_word[16]`: its capture clock passes
  `clknet_7_100_0_clk_core_regs`, the net slowed by the new leaf buffers
  (item above), and the stage from that net's driver to the output of
  `clkbuf_leaf_223_clk_core_regs` takes 0.29 ns at the fast corner where
  the base's takes 0.09 ns (the path's slack is +0.18 ns in the base; read
  with the sign-off's parasitics outside the flow).

## Weaknesses found and not yet mended

- The stall limit of Interface section 3 rests on a worst-case count, not
  a proof, and Specification 11.4 says for which paces the count
  establishes it and the recovery time after a stall. Below those paces
  both rest on runs of `make assertions` (`short_stall` at 640, 700, 760
  and 870 cycles, the `recover` runs at 700); no wider sweep is committed.
- The final revision's first eco round in run R15 ended at -3.456 ns, worse
  than its patch's -0.861 ns on estimates. A read of that round's database
  and extraction outside the flow finds the new nets long and wide: of the
  nets above 0.15 pF, the patch's carry a median of 0.050 pF per 100 um of
  their pins' half perimeter against 0.022 pF for the base's, and two-pin
  new nets span 400 to 575 um, tie nets among them (`eco_tie_net_171`,
  502 um, 0.43 pF). The worst path ends in such a net (`eco_062420_`,
  0.35 pF behind an sg13g2_o21ai_1, 5.2 ns of slew). The patch seeds a new
  cell at the mean of its neighbours and then spreads the new cells at the
  base's density, which is taken to move them far from their loads in the
  full `msg3` area (not traced cell by cell); the second round splits such
  nets. The patch stage alone, run again on R15's base (record "Runs D3 to
  D5: the final revision's patch on run R15's base, again"), repeats R15's
  patch; a denser spread of the new cells shortens their nets by 14% on
  estimates but has no routed run, and tie cells put onto their loads end
  about 200 um away again after legalization. Not yet repaired. Run R17's
  final revision stopped in its patch, whose global placement of the new
  cells diverged (GPL-0305) on R17's fuller base; the patch now stops at an
  overflow of 0.20 (record "Runs D6 and D7: the final revision's patch on
  run R17's base"), and on R17's base it then ends at -1.866 ns of setup and
  -0.381 ns of hold on estimates, with the worst paths in
  `msg3.loop_filter.product`. No eco round of the final revision has run on
  main's RTL.
- Mutant 16 of CI on a196361, which refuses a read of any buffer while the
  hold queue is full, survives the sign-off's bench, whose runs bind no
  checker. The assertion bench's read check stops it in `close_pilots`
  and `offset_draws_1` ("payload read of buffer 1 refused with 48 writes
  held"), outside the sign-off's mutants; no run of the sign-off's bench
  kills it yet.
- The hold queue's depth of 48 rests on draws, not on a bound: with 12 and
  24 entries, draws with carriers offset by fractions of a slot lost data,
  and with 48 none of 80 two-draw cases did (record "Trials Q1 to Q8: hold
  queue depth for carriers offset by part of a slot"). The queue fills to
  48 in most runs of `make assertions` with bursts, where a full queue
  lets the new write go first and the read waits a cycle. Registering the
  head buffer and the refusals (commits 7339429, e139e0f) is argued to
  change no signal in any cycle; a bounded comparison of the two versions
  of `pay_port` outside the repository covered only the first 11 cycles
  after reset.
- The stall limit and the recovery time of Interface section 3 are derived
  in Specification 11.4 only for carriers in step with equal slot counts.
  For carriers whose counts differ or whose slot starts are set apart by a
  fraction of a slot, a later slot of one carrier can share the buffer of a
  lagging reader's slot, and runs measure that case: `hold_queue`,
  `recover_close_counts`, the paced draw of `short_stall_draws_2`, and the
  offset runs (`offset_stalls`, `offset_pairs`, `offset_draws_1` to `_5`),
  with 80 cases of the offset generator outside the repository. The paced
  draw, `recover_close_counts` and `offset_pairs` pass on the RTL before
  their repairs too, so they do not show them.
- After stalls longer than a slot, LOOP_MAX leaves out a slot whose first
  data tone comes after the last pilot tone of slot *n* + 3, since the
  slot's stamp has been replaced by then; a probe outside the bench read
  loops of about 2,300 cycles in `stall_loop` where LOOP_MAX read 1,944
  (commit 995bf1b; not repeated on 6f60d88).
  The overwritten-symbol runs are exercised only by `make assertions`, as
  the sign-off's bench has no stall longer than a slot, and their rule is
  conservative: a symbol overwritten at tone 0 but not at tone 1, or
  overwritten after the Msg3's last slot, still waits as before.
- The loop after one stall shorter than a slot still reads far above 24
  cycles in some draws (targets table): the loop result finds its reader at tone 1 of the
  previous slot, whose first tone is still in the first-tone hold, so the
  fast path is not taken.
- Two draws of the single-stall input at 640 cycles, outside the bench,
  stop the output checker on the RTL before and after the repair, with or
  without a stall ("no frequency word within the arctangent's error gives
  the received LLRs"). The cause, the checker's tolerance or the model's, is
  not traced.
- Run `two_stalls` of `make assertions` (two stalls of 690 cycles, 560
  ready cycles apart, at slot starts 700 apart) checks more than Interface
  section 3 promises, which allows a second stall within the recovery time
  to lose data; it passes.
- After a stall of a slot or more, the estimate checker of `make
  assertions` leaves that carrier alone until its Msg3 ends, which is
  looser than the specification's "slots in progress".
- The random power-up start runs only in `make power-up`, not in the
  sign-off's bench. The sign-off's bench takes at most 12 runs, so the
  stall, recovery, loop-checker and hold-queue runs run only in `make
  assertions`, not in the gate-level simulation, and the new checks of the
  repairs are phases of existing runs.
- The index of a Msg3's first pilot relies on `msg3_ctx` and `refine`
  taking four cycles from the arm to the first pilot setup, which only a
  checker of `make assertions` guards; `dmrs_index` runs on the ungated
  clock and toggles while idle. Pilot settings outside the standard (a
  sequence index of 30 or 31, a slot number of 20 to 31 with group hopping
  on) and a CELLk commit during an occasion or a Msg3 give undefined
  results and are not tested.
- The bench reads the pilot table from the model's generated
  `tests/cases/dmrs_phi.hex`, so bench and model share one copy; the RTL's
  copy is typed separately.
- With carriers interleaved, a slot's first LLR beat can come up to 243
  cycles later than before, because tones 1 to 11 follow in a run of their
  own.
- The bench runs one lane, so the four-carrier long stall of the
  `backpressure` run is not checked at two lanes; the whole bench passed at
  two lanes on a copy with the parameter changed, outside the repository.
- The limits of 1,600 and 4,000 cycles in the tone-port phases of the
  `contexts` run are the project's, derived from the documented rates.
- The bench's check of a Msg3's final frequency word allows 16 units, and
  a run of the 300-amplitude phase of `contexts` with other random draws,
  outside the bench, read fee1 against the model's ff0b (42 units apart),
  with or without the slot exponent: a one-bit difference in a small
  channel estimate turns the residual by about 3 degrees, which the
  tolerance does not allow for. The committed draw passes.
- Final revision's bench: the drift beyond the rate limit in
  `+test=rate_drift` is 6 units per slot, not 3, because with the new noise
  draws one Msg3 at 3 ended at -268 where the case expects exactly -300;
  the check is unchanged. Seeded runs draw other values than the base's
  runs with the same seed. The next pilot setup comes a cycle later than in
  the base, which the bench and the `dmrs_index` checker pass but no check
  of its own targets. Specification section 18.7 still sizes the drop
  against the frozen base of 91,127 cells.
- At placement the transform decoding's input scaling by the slot exponent
  reads -1.217 ns (run P8); global routing met it (G1), and the routed
  figure is not yet known.

- R10's func setup margin at sign-off fell to +0.029 ns from R9's +0.143 ns.
  The worst path runs from `detect.ingest.m3_addr[3]` to
  `msg3.loop_filter.stamp[1][5]`, about 1.2 mm apart, and both ends' clock
  arrivals lie within 4 ps of R9's. A timing of both final databases on the
  flow's own extraction puts the loss in the net from `fanout1351` to
  `fanout1350`, which R9 drove through one sg13g2_buf_2. R10's first eco
  round gave it an sg13g2_buf_1 (`fanout26644`), and its second round split
  that overloaded net (`eco_split_eco_0`, sg13g2_buf_4) and put a long-wire
  buffer behind the split (`wire26713`, sg13g2_buf_1), which drives 0.255 pF
  at a slew of 1.317 ns. The path reads -0.117 ns there against R9's
  +0.825 ns. The second round is the last, and it times the nets that it
  adds on wire-load estimates (EST-0027), so no repair saw the path after the
  split.
- The flow reads R9's func mode at -0.018 ns on its own extraction where the
  sign-off reads +0.143 ns, so the eco rounds chase endpoints that the
  sign-off passes, and a third round made the flow's reading worse (R9b,
  R9c).
- Run C3 judged the clock layer range on the global router's parasitics,
  which take Metal2 and Metal3 at three to four times the resistance of
  Metal4 and Metal5. The extraction does not, and the routed tree gained
  8 ps, not the 0.8 ns that C3 read.
- Since the `+then` change, every run of the final bench draws slightly
  different random stimulus; the workload's cycle figure moved from 98,856 to
  99,526, for a cause not pinned down.
- The final revision's first eco round broke the base's route of `clk_core`
  at the pin of its root buffer in F2 (DRT-0206), for a cause not known. The
  patch routes that net again whole, and F3's round did not break it. F6's
  second round opened `clk_ring` silently, found only by the extraction
  check of the next stage, and a trial that routed `clk_ring` again on F6's
  database stopped on `clk_core` with DRT-0206 ("1 pin not visited" at the
  pin of `wire25718`). F8's second round did both, and then stopped on
  `scan_en` at its first buffer, until every port's net was routed again
  whole in the final rounds. Why kept routes of port nets on the west edge
  break when the router works beside them is not understood.
- The cone comparison takes a pair that random patterns cannot tell apart only
  after a SAT proof, which ABC may leave undecided on a large cone. Such a
  cone is then copied, which is safe but adds cells.
- The base's eco rounds still time their own new nets on wire-load models
  until the next extraction (EST-0027); the final revision's rounds estimate
  them (run F8).
- The combiner queue's bound, the candidate update's spacing and the
  channel estimate's residual timing are asserted over the bench's runs
  (`make assertions`), not proved, and the sign-off's bench does not run
  these checkers, because it must not reach inside the design, so its
  coverage and mutants gain nothing from them.
- Main's mutant check (CI on eb99594) leaves two survivors in control
  logic, 92 (read enable of `pay_buf1` held high) and 105 (the change that
  Release 1.0's draw numbered 106), and catches the other four below. Both
  rest on the arguments given for 92 and 106.
- In Release 1.0, six mutant survivors (5, 22, 92, 96, 101, 106) were argued
  to change nothing at the ports, not proved:
  - 5 (parity of carrier 1 never reset): the placement command clears the
    parity before any unit reads it, and after a core reset no context runs
    without a placement.
  - 22 (`core_registers.cfg_demap_shift` never reset): after every core
    reset the active registers are loaded whole from the committed word
    before the tone and command ports open, and when the two resets overlap
    the ring first writes the reset values into that word, so the held shift
    never reaches the demapper. Run `+test=reset_defaults` checks both
    outcomes at the minimum reset length. A committed shift of 10 holds
    through a core reset alone, and after both resets, asserted in the
    middle of a Msg3, the next Msg3 has the LLRs of the reset shift of 6,
    with REPS written again and LOOP not. The run passes on a copy of the
    RTL without that reset, and the mutant survived again in the sign-off's
    mutant check of commit d581a8d.
  - 92 (read enable of `pay_buf1` held high): a write then also drives the
    written word to the SRAM output, but every read word is taken three
    cycles after its request, before a later write can reach the output.
  - 96 (`start_carrier` loaded in the other cycles) and 101 (`group_carrier`
    never loaded): tones 1 to 3 of a group always follow the tone before them
    on the same carrier, so both registers differ only in cycles in which the
    sequencer does not use them, or in the fields of an empty request.
  - 106 (a bank 1 read beside each class read of an even hit): the estimator
    takes bank 1's data only from its own scan and odd-hit reads.
- Mutant 12 is caught because about seven of the run's 252 residual products
  meet the lost carry; the run has a fixed seed, so the catch repeats, but a
  pilot sum on a multiple of 512 is not tested on purpose.
- The interface document (section 4) says when the hits of a detection pass
  are decided. No run of the bench frees an entry while the estimator still
  works through a pass's hits, so that order-free case is not tested.
- The block's own IR share of 2% (integration notes) is compared in
  the integration notes; the sign-off command holds the block to the
  specification's 3%, and no own check stands in for the 2%.
- Final revision: its five mutant survivors (5, 92, 96, 100 and 106) are
  the same changes as the base's 5, 92, 96, 101 and 106, and rest on the
  same arguments. Its rate check accepts a settled rate within 400 units of
  the drift, and `+test=rate_shift` catches a shift that acts as 13 to 15,
  not 9 to 12.
- The final revision's layout is not reproducible. R12 and R13 ran the same
  flow on the same inputs with the same 10 threads, and their patch reports
  and first-round reports agree line for line, but R13's second round
  started at -1.741 ns where R12's started at -0.656 ns, and R13 signs off
  at +0.010 ns of setup where R12's build reads +0.041 ns. Their patch
  databases hold the same cells, nets, names and places with the nets in a
  different order, and four more runs of the patch stage alone on R13's
  inputs gave four different orders, on one thread as on three (run D2 in
  R13's record). The first eco round from R13's patch database gave R13's
  count of router guides again in three runs (on 4 threads, with and
  without address randomization), so the rounds follow the patch. A likely
  cause is the patch's removal of dead cells, which sorts object handles,
  that is memory addresses; a change that sorts by name exists and is not
  in the flow (run D2: with it, two runs of the patch stage with address
  randomization gave equal databases, where four without it did not and
  two with randomization off did); it changes the final revision's layout,
  so it waits for a whole run. The thread-count dependence that R11 and F7
  seemed to show may be this same effect. A figure of the final revision
  holds for its own build.
- The final revision's margins at sign-off are thin: hold +0.021 ns at the
  fast corner in R12 (R13's rebuild +0.027 ns, F8b +0.039 ns, the base
  +0.078 ns), and setup +0.010 ns at the slow corner in R13's rebuild
  (R12 +0.041 ns).
- The final revision's patch removes the tree builder's dummy loads
  (`clkload*`, 997 in R12) as cells that drive nothing, and with them the
  wires of the tree nets they loaded; the frozen check passes, since the
  dummies are no ports, pins or registers. See the open item on the final
  revision's clock tree.
- R12's sign-off of the final revision failed only on a pending row under
  which nothing failed any more (`rach_final:lvs`, left from run F3): the
  row was removed, and the sign-off was run again on R12's build (run S12).

## RTL freeze

The RTL of the base revision is frozen at commit c3639ea. Later RTL
changes need a reason from a report, a review or a failing test. At that commit
the base netlist after scan replacement has 1,570,761 um2 of standard cells
(1,575,739 um2 in the netlist of run R9). The core keeps the area that 50%
utilization gave at freeze, with the plan's rule (cell area over the core less
the 1,050,717 um2 of the SRAMs), at an aspect of 4:1 (Sorrel-RACH
Specification, section 15.1):

| Item | Value |
|---|---|
| Die | 4121.28 x 1039.50 um (4.2841 mm2) |
| Core | 4102.08 x 1024.38 um |
| Aspect | 3.96 to 1 (die) |
| Utilization | 50.00% (run R9) |

The outline before run R8 was 3317.76 x 1288.98 um (2.59:1), which kept the
width of the south SRAM row; the record "Runs O1, C2 and R8: 4:1 outline" compares
the two.

RTL changes after the freeze, each with its reason:

| Commits | Change | Reason |
|---|---|---|
| 808c660, d7ad0c7, 5a0751f, f78740b | channel estimate: channel sum over two stages, adders as `prefix_adder`, multiplier pre-sums on prefix adders, products registered as three rows | the sign-off's slack check of runs R1 and R2 (-0.760 ns in R2) and the flow's reports put the worst path in the channel estimate, product to operand |
| 809716f | `corr_lane` and `phase_gen` registers narrowed to the bits that synthesis keeps | synthesis tied or removed those bits, so the RTL check listed them as retimed registers |
| 0ee8eee | the re-score in `refine` takes its carrier from the arctangent tag | synthesis merged the re-score's copy of the carrier with the tag, which the RTL check left unpaired in run R6 |
| 9092835, 9925c30, 4727dd3 | registers CELL0 to CELL3; NPRACH hops of each carrier's cell (`hop_sequence`) | the hops between repetitions must follow TS 36.211 section 10.1.6.1 (bench run `hops`) |
| 13a9b3d, 1d10bd5 | Msg3 pilots of each cell's base sequence, with group hopping (`dmrs_index`, `hop_pattern`) | the fixed pilot table is no NPUSCH base sequence (bench run `pilots`) |
| ea622f1, ef7f1d6, 178fc45 | transform decoding (`deprecode`), its slot exponent, and registered selects in its four-point stage | NPUSCH transform precoding was never undone (bench runs `contexts`, `ranges`); placement timing (run P8) |
| 1243d6d, e0cabf0, 07820ff, a7ca81b, 20528e0 | whole-symbol runs, the first-tone hold, slot counts through any LLR stall, the combiner queue at its bound of 8 | long LLR stalls broke the framing; the loop took 43 cycles with interleaved carriers (bench runs `backpressure`, `long_stall`, `workload`) |
| 4a69018, 2f64b37 | payload words stay three slots; slot estimates, phase entries and buffer records stay three slots, indexed by the slot count modulo 3 | a stall shorter than a slot lost data (bench run `backpressure`, `make assertions` run `short_stall`) |
| 61d8f7f | every pass releases its carrier | the tone port stopped at a new occasion (bench run `contexts`) |
| 931b729 | LOOP_MAX stamps each slot on its own entry and samples it at the slot's own first data tone | the register read low after a stall (`make assertions`, loop check) |
| c8441c0 | two clock-gate enables reset to 1 | the gates' flops kept their power-up values (`make power-up`) |
| 34af11e | `bank_idle` is `pre_quiet`, the hop strobes' carrier is `m3_carrier`, one set of `deprecode` selects and swap for both halves, the low bit of its coming term is the position's | synthesis merged these equal registers into registers of other names, which the RTL check left unpaired (runs R15, K1 to K3) |
| 57d099e | payload reads before ingest writes, which wait in a hold queue of 12; the combiner's space flag; the sequencer's turn by slot | after a stall the demodulator did not work off its backlog at slot starts 700 cycles apart (`make assertions` runs `recover`, `recover_pace`, `two_stalls`) |
| d3684bf, b815be3 | a reader whose first data tone went ahead starts its symbol 0 run out of turn | the turn by slot let a carrier miss the fast path with `llr_tready` high (`make assertions` runs `close_pilots`, `close_pilot_pairs`) |
| e61295d, 34ca952 | each slot of a carrier whole in payload buffer *n* mod 3; the sequencer's turn passes on with every run | one stall shorter than a slot lost data at slot starts 640 cycles apart, and the loop after it was longer than before the hold queue (`make assertions` runs `short_stall_draws_1` and `_2`, `recover_close`, `recover_close_pace`, `short_stall_loop_draws_1` to `_6`) |
| 6fbec01 | a run on an overwritten symbol issues its tones without a payload read | the loop after longer stalls exceeded its figure before the hold queue (`make assertions` run `stall_loop_bound`) |
| 7339429, e139e0f | the hold queue's head buffer, the pending flags and each buffer's refusal by a full queue come from registers | the worst setup paths of runs R17 (-0.318 ns in its final report) and R18's global route (-0.302 ns) ran from the hold queue into the sequencer's request registers |

The bench passes on every one of them, and coverage and mutants stay above
their bars. The refinement loop reads 24 cycles in the workload, which runs
four carriers interleaved beat by beat since the repairs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, final and view scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan flush, reset, utilization, clocks), pictures, and reading aids that are no checks (clock arrivals buffer by buffer) |
| `doc/` | specification, interface, integration notes, design review and the document "Sorrel-RACH Changes" (what was changed on the way, with the run that showed each) |
| `eco/` | the final revision's RTL, bench, model and case changes as patches on the frozen tree |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off is only its SIGNOFF
PASS), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3, GNU make and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the bound assertions, their cases and the power-up run, the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the final revision's bench and early checks (`make final-ci`) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/rach/` |
| `make route`, `make eco`, `make final gds views` | the rest of the flow: resize (with a buffer at each SRAM read-data pin and at each far-driven SRAM input), clock trees, repair, global and detailed routing, two eco rounds on extracted parasitics, fill and supply connections, extraction at three corners, GDS and hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both revisions from a clean checkout to GDS, the own checks (scan flush, reset, utilization, clocks, and each of them on a bad input), and `signoff run` of each; the final revision's layout runs beside the base's sign-off, and its own sign-off goes to `build/signoff/rach_final`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan-case`, `make check-cases` | show the own checks failing on bad inputs |
| `make assertions`, `make assertion-cases` | every run of the bench and the stall, recovery, loop-checker, loop-draw and hold-queue runs that the Makefile lists in `ASSERT_EXTRA` (40 runs), with the checkers of `tb/rach_assertions.sv` bound into the RTL; a failing run that `signoff/pending` lists is reported as open; and each checker stopping a run on a forced fault |
| `make power-up` | the reset-value run from random power-up states (24 seeds), with no report allowed |
| `python3 scripts/hop_pattern.py` | regenerates `rtl/hop_pattern.sv`, the Gold-sequence table of the pilot index |
| `make picture`, `make picture-routed` | the pictures of `doc/images/` |
| `python3 model/rach_model.py` | regenerates `tests/cases/` |
| `make final-tree`, `make final-cases` | the final revision's sources (the frozen tree with the patches of `eco/`) in `build/final/tree`, and a check that its cases are what the patched model writes |
| `make final-synth`, `make final-patch`, `make final-eco`, `make final-layout`, `make final-gds`, `make final-views` | the final revision as an ECO on `build/rach/final.odb`: synthesis of the patched tree, the changed cones copied into the base database, placed from their neighbours and repaired on placement estimates, two eco rounds, fill, extraction at three corners, reports, GDS and hand-off views, all in `build/rach_final/` |
| `make final-scan-flush`, `make final-reset-x`, `make final-check-utilization`, `make final-check-clocks`, `make final-signoff` | the scan flush and the four-state reset check of the final revision's netlist, its utilization against 54%, its clock check, and all of them beside its `signoff run` |

Each stage is redone when the content of its inputs changes. The thread count is
set by `THREADS` (default 8); `make signoff` lays out the final revision on
`FINAL_THREADS` (default 10, pinned, since its eco rounds depend on the
thread count) beside the base's sign-off on `BASE_SIGNOFF_JOBS` (default 4),
and signs off the final revision on `FINAL_SIGNOFF_JOBS` (default 14). `make ci` runs its simulations on
`CI_QUICK_JOBS` (default 9), the final revision's checks on `CI_FINAL_JOBS`
(default 2) and the flow on `CI_THREADS` (default 2).

The picture at the top is drawn by `scripts/layout_picture.py` from the final
revision's GDS (`$PYTHON_EXE scripts/layout_picture.py build/rach_final/final.gds
$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp doc/images/routed_r12_final.png`).

The clock arrivals of two databases are compared buffer by buffer with
`CHECK_DB=DB CHECK_SPEF=SPEF CHECK_CORNER=slow LEAF_OUT=FILE openroad -no_splash
-exit scripts/leaf_arrivals.tcl`, once for each revision, and then
`python3 scripts/compare_leaves.py BASE FINAL`. It is a reading aid and
judges nothing.

The hand-off views are written to `build/rach/views/` and, for the final
revision, to `build/rach_final/views/`. The block is one flat
level with no hardened partition, so flat timing across a hierarchy does not
apply: the sign-off's own timing check is the flat timing (`make flat-timing`
says so).
