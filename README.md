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

![Routed layout of run R8](doc/images/routed.png)

The design is **not signed off**. The last whole run, R8, ran `make signoff`
on a clean clone of commit 7322b99 with an empty build folder, in the new 4:1
outline (`runs/whole_run.rst`): SIGNOFF FAIL, since slack, electrical and rtl failed; 23 checks passed, among them equivalence, LVS, routing, antennas, IR drop, gate simulation, coverage and mutants, and DRC had not ended when this commit was made. Its
figures are the ones in the tables below unless a row names another run.
Later commits changed the RTL (run T4, twelve flops narrowed), the tree
builder and the eco rounds' constraints, and no whole run has taken them; CI
passed on commit ac120c5, which holds all of them.

## RTL freeze

The RTL of the base revision is frozen at commit c3639ea. Later RTL
changes need a reason from a report, a review or a failing test. At that commit
the base netlist after scan replacement has 1,570,761 um2 of standard cells
(1,577,296 um2 in the netlist of run R8). The core keeps the area that 50%
utilization gave at freeze, with the plan's rule (cell area over the core less
the 1,050,717 um2 of the SRAMs), at an aspect of 4:1 (Sorrel-RACH
Specification, section 15.1):

| Item | Value |
|---|---|
| Die | 4121.28 x 1039.50 um (4.2841 mm2) |
| Core | 4102.08 x 1024.38 um |
| Aspect | 3.96 to 1 (die) |
| Utilization | 50.05% (run R8) |

The outline before run R8 was 3317.76 x 1288.98 um (2.59:1), which kept the
width of the south SRAM row; `runs/outline.rst` compares the two.

RTL changes after the freeze, each with its reason:

| Commits | Change | Reason |
|---|---|---|
| 808c660, d7ad0c7, 5a0751f, f78740b | channel estimate: channel sum over two stages, adders as `prefix_adder`, multiplier pre-sums on prefix adders, products registered as three rows | the sign-off's slack check of runs R1 and R2 (-0.760 ns in R2) and the flow's reports put the worst path in the channel estimate, product to operand |

The bench passes on every one of them, the refinement loop stays at 21 cycles
in the workload (24 at most), and coverage and mutants stay above their bars.

## Targets

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slow and fast corners, routed | no negative slack | sign-off on R8: func setup -0.058 ns on 3 of 28,846 endpoints (0.138 ns in all), hold and the shift mode met | open |
| Size | planned 92,000 cells; size check at most 1.5 times | 90,546 cells synthesized (R8; the size check passed, 2 of 2 items) | met |
| Outline | die area 4,250,000 to 4,290,000 um2, aspect 3.6 to 4.4 | 4,284,071 um2, 3.965 (floorplan check, R8) | met |
| Correlator lanes | 1 or 2, nearer the planned size | 1 | set |
| rep_cycles x lanes | at most 384 | 384 x 1 = 384 (bench) | met |
| Refinement loop | at most 24 cycles | 21 in the workload, 24 with four carriers' pilots back to back (bench) | met |
| Coverage | 90% of lines and of branches | R8 sign-off, 3 of 3 items | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | R8 sign-off, 2 of 2 items; CI on commit ac120c5, 2 of 2 items | met |
| Utilization | 50% of the core less the SRAMs | 50.05% (R8) | met |
| `clk_core` skew | at most 0.30 ns | 0.278 ns over 13,820 registers (R8, slow corner) | met |
| `clk_core` insertion delay | at most 2.5 ns | 2.510 ns (R8, slow corner) | open |
| SRAM clock lead | 0.70 to 1.30 ns ahead of the input registers at the slow corner, 0.30 to 0.70 at the fast | 0.980 to 1.278 ns slow, 0.420 to 0.538 ns fast (R8) | met |
| Slew and capacitance | within the kit's limits | 2 pins over slew by 5 ps, 1 pin over capacitance by 7.7 fF (R8 sign-off) | open |
| Static IR drop | within 3% per rail, 2% for the block | worst 1.20 mV on VDD (0.10%) and 1.50 mV on VSS (0.12%) at 271 and 276 feed points (R8 sign-off's IR logs) | met |
| Power | recorded from the workload's activity | 98.8 mW from the workload's activity at the typical corner (R8 sign-off's IR logs) | recorded |
| DRC, LVS | clean | DRC not ended at this commit (R8's deck that takes longest was still running); LVS 10 of 10 items (R8 sign-off) | DRC open, LVS met |
| Scan flush, reset | every chain flushed, no control output unknown after reset | 8 chains, 2,105 shift cycles; outputs known 200 cycles after reset (R8) | met |
| CI | about 20 minutes | 19.4 minutes on a clean clone of ac120c5 with an empty HOME, 18.2 to 18.4 minutes on 216752b and 0be5d2b, each with R8 running beside it | met |

## Open items

The misses of R8 stand in `signoff/pending` with their figures and reasons:

- Setup in the func mode misses by 0.058 ns on three endpoints from
  `msg3.rotation.dr_valid` to the combiner queue. Both eco rounds repaired
  with `scan_en` free at the functional period and spent themselves on the
  scan-enable tree. The eco rounds now hold `scan_en` at 0, as the func mode
  does, and a third round in that form on R8's database (run E1) read
  +0.010 ns and no TNS on the flow's extraction. No whole run has taken it.
- Two pins are over their slew limit by 5 ps (`detect.ingest.pre_buf0_wdata[30]`
  and its driver) and one over its capacitance limit by 7.7 fF
  (`msg3.loop_filter.loop_delta[14]`). The repair on extracted parasitics
  does not take them, in R8's rounds or in E1.
- The `clk_core` insertion delay is 2.510 ns against 2.5 ns at the slow
  corner. The estimate on placement was 2.159 ns, and routing added 0.35 ns,
  more than the 0.24 to 0.29 ns of the earlier runs. Attempts so far: the
  reworked balancing (R7, 2.301 ns in the old outline) and trunk repeaters
  600 um apart (R8).
- The RTL check failed inside R8 as it did inside R6: 522 of 14,472
  registers' next states differ, from the refinement loop's `end_code`,
  `end_pending` and `loop_pending`. R8 was a whole run from a clean checkout
  whose layout matches its RTL, so the row is no longer a tool row. Synthesis
  merges the re-score's copy of `ref_atan_tag` with the register itself, so
  the check can start from a state the netlist can't reach. Run T4 removes
  the copy and narrows the twelve flops that synthesis removed; the check
  passed alone on a scan database of that RTL, and no whole run has taken it.
- Final revision: its ECO stage is written and ran once, on run R8's database
  (run F1, `runs/final_eco.rst`). That base predates run T4's RTL, no whole
  run has taken the stage, and the final revision's full sign-off and views
  are not done.

## Changes since run R7

- Outline at 4:1 (runs O1 and R8, `runs/outline.rst`): the core keeps the
  frozen area and takes height and width from the aspect; the SRAM rows start
  at the west edge in the order of the data flow, the tone channel and the
  report and command gap are 240 um wide, the accumulator channel 120 um, and
  the rest of each row's width lies at its east end for the Msg3 chain and the
  LLR pins. Pin regions stop 2 um short of the SRAMs. The floorplan check
  holds the die aspect (3.6 to 4.4) and area, and fails on a case database
  with the earlier narrow die. The IR feed points follow the new straps
  (271 VDD, 276 VSS).
- Clock trunks (run C2): repeaters 600 um apart, which cut the insertion delay
  on placement estimates from 2.238 to 2.159 ns against 300 um.
- The shift mode leaves `scan_en` free, so its change between shift and
  capture is timed at the shift clock under its port budget.
- Testbench assertions (`make assertions`, `make assertion-cases`, both in
  CI): the combiner queue never holds more than 24 tones, the candidate
  update never gets one entry in consecutive cycles nor one bank's updates
  fewer than eight cycles apart, and the channel estimate's residual strobe,
  hold window and slot-estimate write keep their timing. Each check stops a
  run on its own forced fault.
- The interface document (section 4) says when the hits of a detection pass
  are decided.
- `make signoff` runs the views and the own checks beside the sign-off
  command, and writes every step's run time to `reports/runtime.rpt`. CI runs
  the sign-off's simulations, the assertion bench and the flow to placement
  side by side (18.2 minutes on a clean clone of commit 216752b with an empty
  HOME, while run R8 routed beside it).
- Final revision: the specification of rate tracking (section 18), its review
  by working concrete cases (design review, section 2, cases D1 to D6), and
  the model's switch, which leaves every base case unchanged.
- Final revision RTL, bench, model and cases as patches in `eco/`, applied
  by `make final-tree` to a copy of the frozen tree; its sign-off
  configuration `signoff/rach_final.toml` includes the locked limits and a
  `[frozen]` table on the base's final database. Its bench passed all twelve
  runs on the tree before run T4, and on the current tree with its RTL patch
  made again (16 of 16 items; its phase generator keeps its full rows). Its trial synthesis
  (run T3, `runs/final_synthesis.rst`) has 95,361 cells, 5.1% over the base
  at the same settings.
- Run T4 (`runs/retimed_flops.rst`): the twelve flops that synthesis removed
  are traced to its log and narrowed in the RTL, so `[[retimed]]` is empty,
  and the re-score reads its carrier from the loop's own tag register.
- The tree builder finds each SRAM's input registers through the buffers in
  front of its pins, as the clock check does.
- The eco rounds hold `scan_en` at 0 (run E1).
- Final revision bench: a run can play a second case after a fresh power-on
  (`+then=NAME`). The runs pilots, contexts and rate_write of the final
  revision go on with the base's table, backpressure and ranges cases, which
  before were reached only by the extra bench of `signoff/rach_final.toml`.
  By its own twelve runs alone the mutant check now catches 29 of 30 mutants
  and 16 of 20 in control logic (27 and 12 before), the same figures as with
  the extra bench, and the runs take 9.3 s of RTL simulation together (7.1 s
  before). Coverage by the own runs alone is 99.6% of lines and 98.8% of
  branches. The runs' random stimulus differs since this change of the
  bench, and the workload's cycle count is 99,526 instead of 98,856.

## Weaknesses found and not yet mended

- The final revision's ECO adds 28% to the routed wire of run R8's
  database, and its first eco round's detailed routing began with 42,493
  violations (run F1). The copied cones keep the final netlist's unbuffered
  fanout until that round's repair, and the placer spreads them into free
  sites away from the loop filter. `make signoff` does not yet build the
  final revision.
- The cone comparison takes a pair that random patterns cannot tell apart only
  after a SAT proof, which ABC may leave undecided on a large cone. Such a
  cone is then copied, which is safe but adds cells.
- The eco rounds of run R8 repaired with `scan_en` free at the functional
  period. Round 1's slew repair put sg13g2_buf_1 cells on the scan-enable
  tree on wire-load estimates (EST-0027), the setup repair of both rounds
  went to those paths first, and the func mode ended at -0.224 ns on the
  flow's extraction. The eco rounds now hold `scan_en` at 0 as the sign-off's
  func mode does; a third round in that form on R8's eco database repaired
  the func mode to +0.065 ns on its own estimates with six resized cells and
  three pin swaps. No whole run has taken the change.
- Each eco round still times its own new nets on wire-load models until the
  next extraction (EST-0027).
- The RTL changes of run T4, the tree builder's SRAM registers and the eco
  rounds' constraints came after run R8's checkout, and no whole run has
  taken them. The RTL check passed on a scan database of the changed RTL
  only.
- The combiner queue's bound, the candidate update's spacing and the
  channel estimate's residual timing are asserted over the bench's runs
  (`make assertions`), not proved, and the sign-off's bench does not run
  these checkers, because it must not reach inside the design, so its
  coverage and mutants gain nothing from them.
- Five mutant survivors (5, 92, 96, 101, 106) are argued to change nothing at
  the ports, not proved:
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
- Mutant 12 is caught because about seven of the run's 252 residual products
  meet the lost carry; the run has a fixed seed, so the catch repeats, but a
  pilot sum on a multiple of 512 is not tested on purpose.
- The interface document (section 4) says when the hits of a detection pass
  are decided. No run of the bench frees an entry while the estimator still
  works through a pass's hits, so that order-free case is not tested.
- The block's own IR share of 2% (integration notes) is compared by hand in
  the integration notes; the sign-off command holds the block to the
  specification's 3%, and no own check stands in for the 2%.
- Final revision: its layout, the ECO stage on the base database, its views
  and its place in `make signoff` and CI are not written. Its five mutant
  survivors (5, 92, 96, 100 and 106) are the same changes as the base's
  five, its 100 being the base's 101, and rest on the same arguments. Its
  rate check accepts a settled rate within 400 units of the drift, and
  `+test=rate_shift` catches a shift that acts as 13 to 15, not 9 to 12.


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
| `eco/` | the final revision's RTL, bench, model and case changes as patches on the frozen tree |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off is only its SIGNOFF
PASS), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3, GNU make and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the bound assertions and their cases, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/rach/` |
| `make route`, `make eco`, `make final gds views` | the rest of the flow: resize (with a buffer at each SRAM read-data pin and at each far-driven SRAM input), clock trees, repair, global and detailed routing, two eco rounds on extracted parasitics, fill and supply connections, extraction at three corners, GDS and hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS, the own checks (scan flush, reset, utilization, clocks, and each of them on a bad input), and `signoff run` in both modes; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan-case`, `make check-cases` | show the own checks failing on bad inputs |
| `make assertions`, `make assertion-cases` | every run of the bench with the checkers of `tb/rach_assertions.sv` bound into the RTL, and each checker stopping a run on a forced fault |
| `make picture`, `make picture-routed` | the pictures of `doc/images/` |
| `python3 model/rach_model.py` | regenerates `tests/cases/` |
| `make final-tree`, `make final-cases` | the final revision's sources (the frozen tree with the patches of `eco/`) in `build/final/tree`, and a check that its cases are what the patched model writes |
| `make final-synth`, `make final-patch`, `make final-eco`, `make final-layout`, `make final-gds` | the final revision as an ECO on `build/rach/final.odb`: synthesis of the patched tree, the changed cones copied into the base database, two eco rounds, fill, extraction at three corners, reports and GDS, all in `build/rach_final/` |
| `make final-scan-flush`, `make final-check-utilization` | the scan flush of the final revision's netlist and its utilization against 54% |

Each stage is redone when the content of its inputs changes. The thread count is
set by `THREADS` (default 8), and `make ci` runs its simulations on
`CI_QUICK_JOBS` (default 10) and the flow on `CI_THREADS` (default 2).

The hand-off views are written to `build/rach/views/`. The block is one flat
level with no hardened partition, so flat timing across a hierarchy does not
apply: the sign-off's own timing check is the flat timing (`make flat-timing`
says so).
