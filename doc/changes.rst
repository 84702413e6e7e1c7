#####################
Sorrel-RACH Changes
#####################

The changes to the flow, the bench and the final revision's ECO, with the run
that showed each, newest first. The README lists what is closed and open; this
document keeps what was changed on the way.

Changes since run R13
=====================

- A payload read of a word that still waits in the hold queue takes it from
  the queue, the sequencer no longer waits on held writes, and the queue
  holds 48 writes, so that two stalls shorter than a slot lose no data when
  the carriers' first slots are offset by fractions of a slot (``make
  assertions`` runs ``offset_stalls`` and ``offset_draws_1`` to ``_5``).
- Payload buffers hold whole slots, slot *n* of a carrier in buffer *n* mod 3
  at 64 carrier + 16 symbol + tone, and the sequencer's turn passes on with
  every run, so that a stall of ``llr_tready`` shorter than a slot loses no
  data from slot starts 640 cycles apart (``make assertions`` runs
  ``short_stall_draws_1`` and ``_2``, ``recover_close`` and
  ``recover_close_pace``).
- A run of the sequencer on a symbol that ingest has already overwritten
  issues its tones without a payload read, so
  the loop after stalls longer than a slot is no longer than before the hold
  queue (``make assertions`` run ``stall_loop_bound``).
- The hold queue's head buffer and refusals come from registers, because runs R17 and R18 ended their worst setup paths in the
  sequencer's request registers, from the hold queue and the ingest write.
- The RTL of both revisions carries the repairs of the defects found at the
  ports, and the bench checks each of them (README, status). Run R15 laid
  out the RTL of commit d2582c7, before the three-slot storage of slot
  estimates, phase entries and buffer records, and run R17 lays out main's
  RTL of commit 78f72a6.
- Four groups of equal registers that synthesis merged into registers of
  other names are kept once in the RTL (``corr_ctrl``'s ``bank_idle``,
  ``hop_sequence``'s strobe carrier, the selects and swap of both halves of
  ``deprecode``, and the low bit of its coming term), because the
  sign-off's RTL check left the merged-away registers without a partner
  and failed every register that they feed (runs R15 and K1 to K3).
- Payload reads take their buffer ahead of ingest writes, which wait in a
  hold queue, and carriers keep the sequencer's turn for a slot, so
  that the demodulator works off a stall's backlog from slot starts 700
  cycles apart (``make assertions`` runs ``recover`` and ``recover_pace``).
- A reader whose first data tone went ahead on its loop result starts its
  symbol 0 run at the next run boundary, ahead of the carrier in turn,
  because the turn by slot let a carrier whose last pilot tones came 84
  cycles apart miss the fast path (``close_pilots``, LOOP_MAX 1,138 before).
- The assertion bench's loop checker follows the slot with which a context
  starts its Msg3 and counts only the beats that ingest takes (runs
  ``command_slot`` and ``enable_gap``).
- The base's eco rounds buffer, time the nets that they change on scaled
  estimates, keep the routers off Metal4 over the SRAMs and route again any
  wire that misses a pin, as the final revision's first two rounds do. In
  run R14, without estimates, they ended at -0.968 ns.
- A new cell of the final revision's patch whose nets all exceed 40 pins
  is seeded at the mean of their placed pins (run R14's patch stopped on
  one).
- The base's eco rounds route every port's net again whole, as the final
  revision's do, since run G2's first round broke the route of
  ``clk_ring``. Run G3's first round then routed 299 port nets among 3,525
  and ended with no violation.
- The final revision's patch sweeps dead cells by instance name, so that
  its database's order of nets repeats from run to run (run D2 found the
  sweep sorting object handles, that is memory addresses). It takes effect
  with the next whole run.
- The func hand-off views and the flow's final report hold ``scan_en`` at
  0, as the sign-off's func mode does, and the shift constraints time
  ``scan_en`` on ``clk_ring`` as well, so that its hold into chain 0 is
  checked.
- The floorplan check and ``make assertions`` report a miss that
  ``signoff/pending`` lists as open, and fail on any other.

Changes since run R12
=====================

- Two reading aids, no checks: ``scripts/leaf_arrivals.tcl`` writes the
  clock arrival at every clock buffer's output, and
  ``scripts/compare_leaves.py`` compares two such files leaf by leaf. On
  R12's databases they show the final revision's new leaf buffers slowing
  the base leaves that share their parent nets (README, open items).
- Records cite each other by title, and the runs table lists every record
  by its title.

Changes since run R11
=====================

- ``make signoff`` lays out the final revision on 10 threads
  (``FINAL_THREADS``, pinned, since run R11 showed its eco rounds to depend on
  the thread count) beside the base's sign-off on 4 jobs
  (``BASE_SIGNOFF_JOBS``), so that the two fill the machine's 15 cores. Run
  R12 wrote the final revision's GDS 3 h 53 min after the start, where R11
  took 5 h 5 min.
- ``make signoff`` runs the base's four-state reset check on the final
  revision's netlist too (``make final-reset-x``); run separately on R12's
  final netlist, it passed.

Changes since run R10
=====================

- The bench's script phases run in one runner process that the tests start,
  await and stop. Verilator inlines a task at every call, and with the phase
  task called from 25 places the bench's largest C++ file took 16 minutes to
  compile; it now takes 33 s. The twelve base runs print the same lines as
  before, and the mutant check keeps its six survivors. CI fell from 29.1 to
  8.0 minutes.
- A new flop of the final revision takes the scan-enable leaf of the nearest
  base flop with room under the fanout limit (none over it in F3, 210 driver
  pins in F2), and the eco rounds' split buffers skip names that the base's
  rounds already took (F3's second round stopped on one).
- The final revision's placer fills 35% of each bin's free area with new
  cells, not the base's 70% (run F5).
- ``make signoff`` takes ``THREADS`` for the base's layout, ``FINAL_THREADS`` for
  the final revision's beside the base's sign-off, and separate job counts
  for the two sign-offs (run D1).
- The integration notes list both revisions' views and how they are rebuilt.
- The final revision's patch also takes the wires off the nets of every base
  cell that it sizes or moves for setup; F3's two opens at ``fanout4959``
  came from such a cell, and not from the second round. Each extraction now
  stops on a wire that misses a pin of its net (RCX-0114), which it does on
  F3's patch database and not on R10's final one (run F6).
- The patch groups new flops that find no leaf with room within the cluster
  width (60 um) of the group's first flop, and hangs a group's leaf buffer
  beside a leaf only where that leaf's parent is driven within 400 um;
  otherwise one stage below a near leaf (runs F6 and F7).
- The final revision's eco rounds block Metal4 over the SRAMs for both
  routers, after split nets shorted upright on Metal5 across ``pay_buf2``'s
  supply straps in F5 and F6, route again nets that the router leaves with
  violations, and find wires that miss a pin by extracting a copy of the
  database; such nets are routed again, and the round stops if any is left.
  The base's rounds set none of these, and their routing ended clean, so
  their results are unchanged.
- The final revision's layout has a third eco round, sizing only, on the
  second round's extraction (run F8b).
- The final revision's eco rounds time the nets that have no wires, and
  every net that their repair changes, on placement estimates with the wire
  capacitance scaled by 1.45 (``eco_wire_cap_scale``), the ratio of F7's
  extraction to its estimates on the long changed nets. F7's first round had
  timed the patch's 17,015 unrouted nets on their pin loads alone (-0.143
  ns, routed -4.377 ns) and put in 500 hold buffers. With the estimates as
  the repair's source, both final rounds buffer again (F6: RSZ-0075). The
  patch repairs on the same scaled estimates and legalizes the new cells
  before it chooses their clock leaves (F7 moved six new flops 300 to
  430 um off their leaf). Chains of the setup repair's own buffers in
  series (8 and 23 sg13g2_buf_1 on F8's first patch's worst path) are
  taken out and the repair runs once more. A split buffer keeps clear of
  the SRAMs, and the final rounds route every port's net again whole
  (run F8).
- ``make signoff`` ran whole with both revisions for the first time (run R11).

Changes since run R9
====================

- A clock balance on the routed extraction runs ahead of the first eco round
  (``flow/clock_balance.tcl``, run R10). It removes trim buffers
  from late groups and puts a leaf buffer's twin in front of early leaves,
  wherever setup, hold in both modes and the SRAM leads allow the move
  without a repair. R10's skew fell from R9's 0.305 ns to 0.281 ns.
- The base bench has a twelfth run, ``+test=reset_defaults``, whose LLRs after
  a core reset and after both resets lie inside the 8-bit range, so that the
  demapper shift in force is checked and not only the LLR signs. The final
  revision's bench plays it after ``reset_commit``. On commit d581a8d the
  sign-off's bench, coverage (99.73% of lines, 99.04% of branches) and
  mutants (28 of 30, 16 of 20 in control logic) passed.
- The final revision's patch seeds each new cell at the mean of its placed
  neighbours and spreads the new cells at the base's density, and then
  buffers and sizes the new and changed nets on placement estimates (run F2). On R9's database the legalized HPWL is 5.86 m
  against 6.55 m in the incremental mode, and the patched database reads
  -0.260 ns on estimates. The final revision takes the base's two eco
  rounds and has its own hand-off views (``make final-views``), and ``make
  signoff`` builds and signs off both revisions. That rule has not run yet.

