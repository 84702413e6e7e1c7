# Sorrel-RACH

Sorrel-RACH is the NB-IoT random-access (NPRACH formats 0 and 1) and early-data
Msg3 (NPUSCH format 1) detector of the base-station baseband, for four carriers
with two receive antennas each. It takes tones from the FFT front end on
AXI4-Stream, correlates preambles over their repetitions, reports detections to
the uplink scheduler, demodulates the placed Msg3 with a per-slot frequency
refinement loop, and sends eight 8-bit LLRs per beat to the turbo decoder. It is
one flat block (`rach_top`) in IHP SG13G2 at 118 MHz, with seven
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, built with the project's own Yosys and
OpenROAD scripts driven by make.

![Routed layout of run R4](doc/images/routed.png)

The design is **not signed off**. The last whole sign-off run is R4's
(commit 0ac683b, recorded in `runs/third_route.rst`): SIGNOFF FAIL, on one
open net (routing, lvs and parasitics) and on R2's stale drc row, as the GDS
has no DRC marker; rtl, slack and electrical open. Its
functional setup miss is only on `scan_en` paths, which the specification's
func mode holds at 0; with that case analysis added to the sign-off's func
mode (commit 48abe6e) the same database passed the slack check, +0.057 ns
of setup and +0.100 ns of hold. What is closed and what is open is listed
below. Figures in this file come from runs R2 (commit 8f20eeb) and R4
(commit 0ac683b) as the tables say; the commit that carries this file adds
the synthesis, sign-off configuration and flow changes listed under "After
run R4", which no whole run has taken yet.

## RTL freeze

The RTL of the base revision is frozen at commit c3639ea. Later RTL
changes need a reason from a report, a review or a failing test. At that commit
the base netlist after scan replacement has 1,570,761 um2 of standard cells.
With the plan's rule (cell area over the core less the 1,050,717 um2 of the
SRAMs) 50% utilization gives this outline:

| Item | Value |
|---|---|
| Die | 3317.76 x 1288.98 um |
| Core | 3298.56 x 1273.86 um |
| Aspect | 2.59 to 1 (the plan's 4 to 1 gives way to utilization) |
| Utilization | 49.85% (run P4), 49.95% on R4's final database |

RTL changes after the freeze, each with its reason:

| Commits | Change | Reason |
|---|---|---|
| 808c660, d7ad0c7, 5a0751f, f78740b | channel estimate: channel sum over two stages, adders as `prefix_adder`, multiplier pre-sums on prefix adders, products registered as three rows | the sign-off's slack check of runs R1 and R2 (-0.760 ns in R2) and the flow's reports put the worst path in the channel estimate, product to operand |

The bench passes on every one of them, the refinement loop stays at 21 cycles
in the workload (24 at most), and coverage and mutants stay above their bars.

## Targets

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slow and fast corners, routed | no negative slack | sign-off on R4: setup -1.388 ns, all of it on `scan_en` paths that the func mode holds at 0; with that case analysis +0.057 ns of setup and +0.100 ns of hold | met with the func mode's case analysis (partial run on R4) |
| Size | planned 30,500 cells; size check at most 91,500 | 89,058 cells (R4), 90,546 with the word-by-word memory mapping (R5) | met against the check |
| Correlator lanes | 1 or 2, nearer the planned size | 1 | set |
| rep_cycles x lanes | at most 384 | 384 x 1 = 384 (bench) | met |
| Refinement loop | at most 24 cycles | 21 in the workload, 24 with four carriers' pilots back to back (bench) | met |
| Coverage | 90% of lines and of branches | passed, 3 of 3 items (R4 sign-off, CI) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 16 of 20 (bench and mutants run on commit 93afbce) | met |
| Utilization | 50% of the core less the SRAMs | 49.95% (R4) | met |
| `clk_core` skew | at most 0.30 ns | 0.302 ns over 13,825 registers (R4, slow corner) | open |
| `clk_core` insertion delay | at most 2.5 ns | 2.658 ns (R4, slow corner) | open |
| SRAM clock lead | 0.70 to 1.30 ns ahead of the input registers at the slow corner, 0.30 to 0.70 at the fast | 1.145 to 1.319 ns slow, `acc_bank1` (1.318) and `pre_buf1` (1.319) over; 0.508 to 0.591 ns fast (R4) | open |
| Static IR drop | within 3% per rail | worst 1.35 mV on VDD (0.11%), 1.06 mV on VSS (0.09%) at 259 and 266 feed points (R4 sign-off) | met |
| Power | recorded from the workload's activity | 98.9 mW from the workload's activity, SRAMs 7.5 mW (R4 sign-off) | recorded |
| DRC, LVS | clean | DRC: no marker (R4 sign-off, NW.b1 cleared); LVS: one open net (R4) | DRC met, LVS open |

## Open items

The misses of R4 stand in `signoff/pending` with their figures and reasons,
but for the RTL check and the setup slack, which this commit's synthesis and
func mode are expected to close. The main ones are:

- One open net in R4's GDS (net27013, the one hold buffer of the second eco
  round), which fails the sign-off's routing, parasitics and lvs checks. Each
  eco round leaves the nets that it creates without wires, and only the next
  round routes them; the cause is not found (see the weaknesses).
- Five SRAM data inputs over their 0.5952 ns slew limit at the slow corner
  (worst 0.667 ns), which the repair on extracted parasitics does not reach.
- The clock tree of `clk_core`: skew 0.302 ns against 0.30 ns and insertion
  delay 2.658 ns against 2.5 ns, and two SRAM clocks 0.018 and 0.019 ns ahead
  of the lead window (own clock check on R4).
- The RTL check failed on R4 (644 of 14,555 next states, from the naming of
  memory flops). The synthesis and `[[retimed]]` list of this commit passed it on
  a synthesized netlist; no final netlist of them has been checked yet, and
  signoff/pending has no row for it.
- Timing: R4 meets setup and hold at sign-off only with the func mode's case
  analysis of `scan_en`, which came after the whole run (partial run of the
  slack check on the same database). The flow itself still misses on the
  `scan_en` tree.
- The locked `cells = 61000` is described as twice the planned 30,500, but the
  size check reads `cells` as the planned size and allows 1.5 times it, so the
  locked figure admits 91,500 cells, three times the specification's plan. The
  item stays pending until the limit is corrected.

## After run R4

These changes came after R4's database was built. No whole run has taken
them yet:

- Synthesis maps memories to registers word by word, with no flop joined to a
  memory read port (commit 94a36e3), and the sign-off configuration lists
  twelve flops that synthesis removes under `[[retimed]]` (commit 10a3aac).
  R2's sign-off found 644 of 14,253 next states different from the RTL,
  because synthesis had named flops by words four times wider than the RTL's.
  On the synthesized netlist of the new mapping the RTL check passed in a
  trial of its own, with 72 of 45,076 compare points resting on random
  cycles. Run R5 took the new synthesis through routing and the first eco
  round and was stopped (`runs/third_route.rst`).
- The func sign-off mode reads `constraints/rach_func_mode.sdc` after the
  flow's constraints, holding `scan_en` at 0 as the specification's mode table
  does. No sign-off mode times a change of `scan_en`: shift holds it at 1.
- The eco stage lists the signal nets that it leaves without wires
  (`reports/eco_unrouted.rpt`).

## Weaknesses found and not yet mended

- The eco stage leaves the nets that a round creates without wires until the
  next round routes them: R4's first round left 104, its second round one
  (net27013), which is open in R4's GDS. The second round's extraction was
  therefore optimistic (-0.086 ns at its start, -0.277 ns functional at the
  end). The cause is not found.
- The eco stage's repair times a net that it creates without wires
  (EST-0027, wire-load models), so it sized an `sg13g2_buf_1` that drives
  279 fF once routed on the `scan_en` tree.
- No sign-off mode times a change of `scan_en`. The flow times it at the
  functional period and misses by up to 1.435 ns on R4; the test clock of the
  shift mode is 40 ns.
- Ten of the twelve flops listed under `[[retimed]]` were not traced in the
  synthesis log, and what they feed rests on the RTL check's random cycles.
- The combiner queue's bound was proved only in a scratch session, which the
  repository does not hold. The candidate update's forwarding is argued in its
  comments, not proved.
- The channel estimate's residual outputs are now combinational into the
  refinement, and its slot estimate is written one cycle later than before;
  both are argued from the bench, not proved.
- Of the mutants that survived R4's bench, 12 (channel estimate product row)
  and 19 (demapper mask) are caught by `+test=ranges`. The other five change
  nothing at the ports, which rests on the following arguments and on the
  bench, not on a proof:
  - 5 (parity of carrier 1 never reset): the placement command clears the
    parity before any unit reads it, and after a core reset no context runs
    without a placement.
  - 92 (read enable of `pay_buf1` held high): a write then also drives the
    written word to the SRAM output, but every read word is taken three
    cycles after its request, before a later write can reach the output.
  - 96 (`start_carrier` loaded in the other cycles) and 101 (`group_carrier`
    never loaded): tones 1 to 3 of a group always follow the tone before them
    on the same carrier, so both registers differ only in cycles in which the
    sequencer does not use them, or in the fields of an empty request.
  - 106 (a bank 1 read beside each class read of an even hit): the estimator
    takes bank 1's data only from its own scan and odd-hit reads.
- The block's own IR share of 2% (integration notes) is not checked by the
  sign-off command, which holds the block to the specification's 3%, and no
  own check stands in for it.
- CI takes 23 to 26 minutes, mostly the mutants, over the aim of 20.
- The RTL check's diagnosis for R2 (naming of memory flops) rests on the
  check's lists and on the trial on the new synthesis, not on a proof.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, final and view scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan flush, reset, utilization, clocks) and pictures |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off is only its SIGNOFF
PASS), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3, GNU make and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/rach/` |
| `make route`, `make eco`, `make final gds views` | the rest of the flow: resize (with a buffer at each SRAM read-data pin), clock trees, repair, global and detailed routing, two eco rounds on extracted parasitics, fill and supply connections, extraction at three corners, GDS and hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS, the own checks (scan flush, reset, utilization, clocks, and each of them on a bad input), and `signoff run` in both modes; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan-case`, `make check-cases` | show the own checks failing on bad inputs |
| `make picture`, `make picture-routed` | the pictures of `doc/images/` |
| `python3 model/rach_model.py` | regenerates `tests/cases/` |

Each stage is redone when the content of its inputs changes. The thread count is
set by `THREADS` (default 8).

The hand-off views are written to `build/rach/views/`. The block is one flat
level with no hardened partition, so flat timing across a hierarchy does not
apply: the sign-off's own timing check is the flat timing (`make flat-timing`
says so).
