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

![Placement of run P2](doc/images/placement.png)

The design is **not signed off**. It is at the trial-netlist stage: the full RTL
is written and placed, but no bench run passes yet, and size and timing are far
from their targets.

## Targets

Figures come from the CI run of commit 94a8496 (runs T1 and P2 in `runs/`).

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, slow corner, placed | WNS at least -0.42 ns (5% of 8.474 ns) | -10.451 ns (P2) | open |
| Size | about 30,500 cells (size check: 1.5 x 61,000) | 114,238 cells (T1) | open |
| Correlator lanes | 1 or 2, nearer the planned size | 1 | set |
| rep_cycles x lanes | at most 384 | not measured (bench fails) | open |
| Refinement loop | at most 24 cycles | 21 in the unit test of the loop; not measured on the block | open |
| Utilization | 50% of the core less the SRAMs | 49.86% (P2) | met |
| Outline | about 4:1, set by 50% utilization | 3317.76 x 1481.76 um, 2.25:1 (P2) | aspect gives way to utilization |
| Setup and hold at slow and fast corners, routed | no negative slack | not routed | open |
| Static IR drop | within 3% per rail | not measured | open |
| DRC, LVS | clean | no GDS | open |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones are:

- The bench: no run passes. Its port agents drive and sample in the code that
  resumes after `@(posedge clk)`, which under Verilator's timing mode runs after
  the design's flops have updated. The ring node therefore sees each start byte
  with its old frame index and answers no frame, so no configuration is
  committed, and handshakes on `tone_tready` are read after the edge. A frame
  driven to `rach_top` by a plain sequence is answered. The agents must drive on
  the falling edge and take handshakes from pre-edge values. Detections that
  arrive only for carriers 1 and 3, with scores that differ from the reference
  model, are not diagnosed apart from this. Coverage and mutants wait for a
  passing bench.
- Size: 3.7 times the planned cells (runs/trial_synthesis.rst). The plan is not
  corrected yet, because multiplier sharing comes first.
- Timing: -10.5 ns at placement, from an unpipelined select and product in the
  channel estimate and several units around -2 ns (runs/first_placement.rst).
- Not built yet: clock tree, routing, GDS, hand-off views, power and IR drop.
- The locked `cells = 61000` is described as twice the planned 30,500, but the
  size check reads `cells` as the planned size and allows 1.5 times it, so the
  locked figure admits 91,500 cells, three times the specification's plan. The
  item is pending until the limit is corrected.
- Every row of the design-review table (doc/design_review.rst) is open, because
  none of its tests passes yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid and placement scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets) and the placement picture |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off is only its SIGNOFF
PASS), Yosys with read_slang, OpenROAD, Verilator 5, Python 3 with NumPy, GNU
make and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/rach/` |
| `make check-floorplan-case` | shows the floorplan check failing on a bad placement |
| `make picture` | the placement picture of `doc/images/` |
| `python3 model/rach_model.py` | regenerates `tests/cases/` |

Each stage is redone when the content of its inputs changes. The thread count is
set by `THREADS` (default 8).
