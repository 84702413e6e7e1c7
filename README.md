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

![Routed layout of run R9](doc/images/routed.png)

The base revision's layout from run R9 has **SIGNOFF PASS** at level `rach`
in both modes, from a second sign-off of its build folder; the design as a
whole is not released. The last whole run, R9, ran `make signoff`
on a clean clone of commit 9d7a57d with an empty build folder
(`runs/ninth_run.rst`). Its sign-off process was stopped by the machine's
out-of-memory killer during DRC, after every other check had ended: slack,
electrical and rtl found nothing left under their pending rows from run R8,
and all other checks passed. Run S9 then ran `signoff run --record` on R9's
build folder, with those three rows taken out of the pending list:
**SIGNOFF PASS rach** (28 checks passed, DRC 3 of 3 items, in 89
minutes).
The own clock check misses skew by 5 ps and insertion delay by 2 ps at the
slow corner. The figures in the tables below are R9's and S9's unless a row
names another run. Commits after 9d7a57d change no stage of the base flow
that R9 ran. They add the final revision's targets and bench, CI's final
revision checks, options of the own clock and utilization checks, and the
pending list.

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
width of the south SRAM row; `runs/outline.rst` compares the two.

RTL changes after the freeze, each with its reason:

| Commits | Change | Reason |
|---|---|---|
| 808c660, d7ad0c7, 5a0751f, f78740b | channel estimate: channel sum over two stages, adders as `prefix_adder`, multiplier pre-sums on prefix adders, products registered as three rows | the sign-off's slack check of runs R1 and R2 (-0.760 ns in R2) and the flow's reports put the worst path in the channel estimate, product to operand |

The bench passes on every one of them, the refinement loop stays at 21 cycles
in the workload (24 at most), and coverage and mutants stay above their bars.

## Targets

The base revision's targets against run R9 and its sign-off S9:

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slow and fast corners, routed | no negative slack | func setup +0.143 ns (slow), hold +0.078 ns (fast); shift setup +18.731 ns, hold +0.078 ns (R9's sign-off timing; S9 slack 36 of 36 items) | met |
| Size | planned 92,000 cells; size check at most 1.5 times | 90,325 cells synthesized (R9; size check 2 of 2 items) | met |
| Outline | die area 4,250,000 to 4,290,000 um2, aspect 3.6 to 4.4 | 4,284,071 um2, 3.965 (floorplan check) | met |
| Correlator lanes | 1 or 2, nearer the planned size | 1 | set |
| rep_cycles x lanes | at most 384 | 384 x 1 = 384 (bench) | met |
| Refinement loop | at most 24 cycles | 21 in the workload, 24 with four carriers' pilots back to back (bench) | met |
| Coverage | 90% of lines and of branches | S9, 3 of 3 items | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | R9's sign-off, 2 of 2 items (survivors 5, 22, 92, 96, 101, 106) | met |
| Utilization | 50% of the core less the SRAMs | 50.00% (R9, 90,318 cells with scan) | met |
| `clk_core` skew | at most 0.30 ns | 0.305 ns over 13,820 registers (R9, slow corner) | open |
| `clk_core` insertion delay | at most 2.5 ns | 2.502 ns (R9, slow corner) | open |
| SRAM clock lead | 0.70 to 1.30 ns ahead of the input registers at the slow corner, 0.30 to 0.70 at the fast | 0.947 to 1.272 ns slow, 0.411 to 0.550 ns fast (R9) | met |
| Slew and capacitance | within the kit's limits | no pin over (S9 electrical, 19 of 19 items) | met |
| RTL check | every register's next state as in the RTL | 8 of 8 items in R9's sign-off (16 of 45,047 points on random runs) | met |
| Static IR drop | within 3% per rail, 2% for the block | 1.37 mV on VDD (0.11%) and 1.23 mV on VSS (0.10%) at 271 and 276 feed points (R9's sign-off IR logs) | met |
| Power | recorded from the workload's activity | 99.1 mW at the typical corner (R9's sign-off IR logs) | recorded |
| DRC, LVS | clean | DRC 3 of 3 items (S9, density not checked by the command); LVS 10 of 10 items (R9 and S9) | met |
| Scan flush, reset | every chain flushed, no control output unknown after reset | 8 chains, 2,105 shift cycles; outputs known 200 cycles after reset (R9) | met |
| Flow run time | whole `make signoff` within about six hours with both revisions | base flow to GDS 7,595 s (2.1 h), base sign-off about 2 h more (R9, S9); `make signoff` builds the final revision too, but has not yet run whole with it | open |
| CI | about 20 minutes | 21.8 minutes on a clean clone of 729d25d with an empty HOME, with S9's DRC and the final revision's eco round running beside it | met |

The final revision's targets against run F1, its ECO on run R8's database,
and against its bench:

| Target | Specification | Measured | State |
|---|---|---|---|
| Mutants, own twelve runs | 26 of 30, and 14 of 20 in control logic | 29 of 30, 16 of 20 (`signoff run --only design,bench,coverage,mutants` on the merged bench) | met |
| Coverage | 90% of lines and of branches | 99.6% of lines, 98.8% of branches (same run) | met |
| Equivalence and frozen pins | the final database equals its synthesis, pins and outline unchanged | equiv 6 of 6 and frozen 4 of 4 items on F1's final database (`signoff run --only equiv,frozen`) | met |
| Utilization | near 54% | 52.36% (F1, against its check's 54% within one point) | open |
| Layout, timing, sign-off | as the base | F1's final database: func setup -24.095 ns at the slow corner, hold -0.106 ns; slews up to 6.24 ns on copied nets left unbuffered; no sign-off beyond equiv and frozen. F2 on R9's database: -0.260 ns and no pin over a slew or capacitance limit on placement estimates after the patch's repair; its first eco round stopped twice on an open clock net (DRT-0206), and a third try with that net routed whole reached 0 violations | open |

## Open items

The open rows stand in `signoff/pending` with their figures and reasons:

- `clk_core` insertion delay: 2.502 ns against 2.5 ns at the slow corner (R9).
  It reads 2.208 ns on placement estimates and 2.261 ns on global routes, and
  extraction adds 0.24 ns whose cause is not found. Three attempts have not
  closed it: the reworked balancing (R7), trunk repeaters 600 um apart (R8,
  2.510 ns) and trunks on Metal4 and Metal5 (R9, 2.502 ns).
- `clk_core` skew: 0.305 ns against 0.30 ns (R9). R8 read 0.278 ns; the move
  of the trunks to Metal4 and Metal5 made the earliest registers 0.035 ns
  earlier and the latest only 0.008 ns.
- Final revision: its ECO ran whole once, on run R8's database (run F1),
  whose final database passes equivalence and the frozen pins but misses
  setup by 24 ns and slew by 3.7 ns on the copied cones' unbuffered fanout.
  Run F2 on R9's database places the new cells from their neighbours and
  repairs them on placement estimates before any routing (-0.260 ns, no pin
  over a slew or capacitance limit), but its first eco round stopped twice
  on `clk_core` open at the pin of its root buffer (DRT-0206), for a cause not
  found, and a third try with that net routed whole reached 0 violations.
  No views or full sign-off of the final revision exist yet, and its
  utilization is 52.36% against about 54%, because the drop's logic is
  smaller than its estimate. Release 1.0 is not declared.
- Run time: the base alone takes about 4 hours through sign-off; the final
  revision's ECO, which still has to join `make signoff`, must fit in the
  remaining 2 hours.

## Changes since run R8

- Clock nets that drive buffers are routed on Metal4 and Metal5 (run C3,
  `runs/clock_layers.rst`). 93% of R9's trunk wire lies there, against 38% in
  R8; the routed insertion delay moved from 2.510 to 2.502 ns.
- The eco rounds split a net whose far loads leave it over its slew or
  capacitance limit after repair: a buffer halfway to them. R9's first round
  split 26 nets, and the sign-off found no pin over its limit.
- Run T4's RTL and the eco rounds with `scan_en` at 0 went through a whole
  run: the RTL check and setup passed in R9.
- A third eco round, with and without a sizing step for weak buffers, was
  tried on copies of R9's build (runs R9b and R9c) and taken out again,
  because the flow's own reading of the func mode fell from -0.018 to
  -0.054 ns while the sign-off had read R9 at +0.143 ns.
- The own clock check reads global-route parasitics (`CHECK_SPEF=global_route`),
  and `scripts/clock_wire_layers.tcl` gives the routed clock wire by layer.
- Final revision bench: a run can play a second case after a fresh power-on
  (`+then=NAME`), so that its twelve runs carry the base's table,
  backpressure and ranges cases. By its own runs alone the mutant check
  catches 29 of 30 mutants and 16 of 20 in control logic, against 27 and 12
  before.
- Final revision ECO stage (`make final-synth` to `make final-gds`, run F1,
  `runs/final_eco.rst`): the final RTL is synthesized by the base's script,
  registers are paired by name, cones that differ from the base's are found
  by structure, random patterns and a SAT proof (the structural
  correspondence of "Incremental Logic Rectification", section IV), and only
  those are copied into the base database. New flops become scan flops in the
  nearest chain and hang on nearby leaf clock buffers, the new cells are
  placed around the locked base cells, and one eco round, fill, extraction
  and GDS follow.
- CI runs the final revision's own bench and its early checks on its
  synthesized netlist (`make final-ci`) beside the other parts.
- The base bench has a twelfth run, `+test=reset_defaults`, whose LLRs after
  a core reset and after both resets lie inside the 8-bit range, so that the
  demapper shift in force is checked and not only the LLR signs. The final
  revision's bench plays it after `reset_commit`. On commit d581a8d the
  sign-off's bench, coverage (99.73% of lines, 99.04% of branches) and
  mutants (28 of 30, 16 of 20 in control logic) passed with S9's figures.
- The final revision's patch seeds each new cell at the mean of its placed
  neighbours and spreads the new cells at the base's density, and then
  buffers and sizes the new and changed nets on placement estimates (run F2,
  `runs/final_eco2.rst`). On R9's database the legalized HPWL is 5.86 m
  against 6.55 m in the incremental mode, and the patched database reads
  -0.260 ns on estimates. The final revision takes the base's two eco
  rounds, has its own hand-off views, and `make signoff` builds and signs
  off both revisions.

## Weaknesses found and not yet mended

- R9's own sign-off process was killed by the out-of-memory killer, because
  run S9, run R9c and the final revision's eco round ran beside it on the
  same 47 GB machine. Its verdict comes from S9, a second sign-off of the same
  build folder, not from the whole run itself.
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
- The final revision's first eco round breaks the base's route of
  `clk_core` at the pin of its root buffer in its router's last passes
  (DRT-0206, run F2), with the clock cells in place or FIRM alike. The patch
  now routes that net again whole, and the third try's routing reached 0
  violations, but the cause is not known.
- The patch hangs each new flop on the scan-enable net of the flop that it
  follows, and one leaf drives 24 scan-enable pins in F2. The func mode holds
  `scan_en` at 0, so the patch's repair does not see these nets.
- The cone comparison takes a pair that random patterns cannot tell apart only
  after a SAT proof, which ABC may leave undecided on a large cone. Such a
  cone is then copied, which is safe but adds cells.
- Each eco round still times its own new nets on wire-load models until the
  next extraction (EST-0027).
- The combiner queue's bound, the candidate update's spacing and the
  channel estimate's residual timing are asserted over the bench's runs
  (`make assertions`), not proved, and the sign-off's bench does not run
  these checkers, because it must not reach inside the design, so its
  coverage and mutants gain nothing from them.
- Six mutant survivors (5, 22, 92, 96, 101, 106) are argued to change nothing
  at the ports, not proved:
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
- The block's own IR share of 2% (integration notes) is compared by hand in
  the integration notes; the sign-off command holds the block to the
  specification's 3%, and no own check stands in for the 2%.
- Final revision: its views and its place in `make signoff` are not
  written. Its five mutant
  survivors (5, 92, 96, 100 and 106) are the same changes as the base's 5,
  92, 96, 101 and 106, and rest on the same arguments. Its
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the bound assertions and their cases, the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the final revision's bench and early checks (`make final-ci`) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/rach/` |
| `make route`, `make eco`, `make final gds views` | the rest of the flow: resize (with a buffer at each SRAM read-data pin and at each far-driven SRAM input), clock trees, repair, global and detailed routing, two eco rounds on extracted parasitics, fill and supply connections, extraction at three corners, GDS and hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both revisions from a clean checkout to GDS, the own checks (scan flush, reset, utilization, clocks, and each of them on a bad input), and `signoff run` of each; the final revision's layout runs beside the base's sign-off, and its own sign-off goes to `build/signoff/rach_final`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan-case`, `make check-cases` | show the own checks failing on bad inputs |
| `make assertions`, `make assertion-cases` | every run of the bench with the checkers of `tb/rach_assertions.sv` bound into the RTL, and each checker stopping a run on a forced fault |
| `make picture`, `make picture-routed` | the pictures of `doc/images/` |
| `python3 model/rach_model.py` | regenerates `tests/cases/` |
| `make final-tree`, `make final-cases` | the final revision's sources (the frozen tree with the patches of `eco/`) in `build/final/tree`, and a check that its cases are what the patched model writes |
| `make final-synth`, `make final-patch`, `make final-eco`, `make final-layout`, `make final-gds`, `make final-views` | the final revision as an ECO on `build/rach/final.odb`: synthesis of the patched tree, the changed cones copied into the base database, placed from their neighbours and repaired on placement estimates, two eco rounds, fill, extraction at three corners, reports, GDS and hand-off views, all in `build/rach_final/` |
| `make final-scan-flush`, `make final-check-utilization`, `make final-check-clocks`, `make final-signoff` | the scan flush of the final revision's netlist, its utilization against 54%, its clock check, and all of them beside its `signoff run` |

Each stage is redone when the content of its inputs changes. The thread count is
set by `THREADS` (default 8), and `make ci` runs its simulations on
`CI_QUICK_JOBS` (default 9), the final revision's checks on `CI_FINAL_JOBS`
(default 2) and the flow on `CI_THREADS` (default 2).

The hand-off views are written to `build/rach/views/` and, for the final
revision, to `build/rach_final/views/`. The block is one flat
level with no hardened partition, so flat timing across a hierarchy does not
apply: the sign-off's own timing check is the flat timing (`make flat-timing`
says so).
