###########################
Sorrel-RACH Design Review
###########################

=========================
1. Cases and their fixes
=========================

The architecture was reviewed before design work by working concrete cases
through it step by step. Cases R1 to R12 come from the first reading and cases
S1 to S5 from a second reading. Case A1 is a later change of the architecture,
listed with the failing case that it answers. Every fix is part of the
Sorrel-RACH Specification. Each case is covered by a testbench run, named by its
``+test`` argument, or by a run of the flow whose record is kept in runs/. A
case is closed when its test passes, or when its run met the fix's figure. The
cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A hop class first touched after the first repetition adds into a word
       that this occasion never wrote. A candidate whose middle hop is +6 in
       the first repetition and -6 in the second adds its -6 product to data
       left from reset or from the previous occasion.
     - high
     - The first repetition writes all four class words, with zero in the
       class that it does not touch, and writes the candidate entry.
     - ``+test=hops`` (middle hop +6 then -6 over old sums, one-
       repetition occasion)
     - closed
   * - R2
     - With one context per carrier seeded at detection, a second detection on
       the carrier overwrites the first one's seed, and the next occasion
       reseeds a context in the middle of its Msg3.
     - high
     - Detections are kept in a table by tag. The report carries the tag, and
       the placement command loads the context from it. An unknown tag or a
       busy context is refused with a report.
     - ``+test=contexts``, ``+test=table``
     - closed
   * - R3
     - With registered SRAM ports a read-modify-write spans three cycles, so
       fill and drain make a pass at least 196 cycles long against a goal of
       192 at two lanes.
     - high
     - Candidate frames overlap and passes run back to back. The pass figure
       is the interval between the completions of consecutive passes.
     - ``+test=workload`` (rep_cycles 384 at one lane)
     - closed
   * - R4
     - When four carriers' pilots arrive back to back, pilot rotation and the
       first data tones compete for the phase generator and derotator, and the
       fourth carrier's loop takes 43 cycles.
     - medium
     - Pilot rotation has its own multipliers, and each context's first data
       tone goes ahead of the data stream.
     - ``+test=pilots`` (four carriers' pilots back to back)
     - closed
   * - R5
     - When a Msg3 overlaps its carrier's next occasion, refinement re-scores a
       candidate entry in the banks that already belongs to that occasion.
     - medium
     - The final score is kept in the detection table, and refinement
       re-scores from there without reaching the banks.
     - ``+test=contexts`` (a Msg3 over its carrier's next occasion)
     - closed
   * - R6
     - After a core reset the tone and command ports open about 15 cycles
       before the configuration is reloaded, and over 120 cycles early when the
       ring reset ends later. A ring reset followed by a core reset loads
       values that were never written.
     - high
     - The ports stay closed until the reload completes, and the reload waits
       for the ring reset to end. After a ring reset alone, staging is
       refreshed from the active registers before the node accepts writes.
     - ``+test=reset_traffic``, ``+test=reset_short``,
       ``+test=reset_commit``
     - closed
   * - R7
     - A ring reset asserted just before the core copies a commit can change
       the word or its load enable inside the capture window, which tears the
       active configuration.
     - medium
     - The committed word has no reset and changes only while the request is
       low. The ring reset reaches the core half only through a synchronizer.
     - ``+test=reset_commit`` (ring reset in each cycle of a commit)
     - closed
   * - R8
     - The five-symbol sums wrap at 16 bits for any tone above a fifth of full
       scale, and the 32-bit class sums wrap after a few repetitions of a
       strong preamble.
     - medium
     - Tones are shifted right by 3 before the sum and products by 7 before
       accumulation, every sum saturates, and the formats and the threshold's
       units are fixed. A full-scale preamble over 128 repetitions reaches 78%
       of the class word range.
     - ``+test=hops`` (full-scale band at the largest repetition count)
     - closed
   * - R9
     - The cell estimates leave out the multipliers. With no full-adder cell a
       16 x 16 multiplier is about 800 cells, and the block lands above 40,000
       cells.
     - high
     - Estimates count multipliers, complex products use three, sine, cosine
       and channel words are 12 bits, and one combiner product serves both
       antennas. ``LANES`` is set from the first synthesis, and the planned
       size is corrected from it.
     - Runs T1 and T2, cells by module; 91,127 cells against the size
       check's 91,500, the planned size corrected to 92,000
     - closed
   * - R10
     - The SRAM hold time on address and data is about 1 ns at the slow
       corner. With the SRAM clock on the balanced tree about 500 input pins
       miss hold and need about 1,000 delay cells.
     - medium
     - Each SRAM clock pin is tapped about 1 ns ahead of its registers'
       leaves.
     - Run R1: SRAM clocks 0.97 to 1.18 ns ahead of their input
       registers at the slow corner, 19 hold buffers at SRAM pins
     - closed
   * - R11
     - With the four-SRAM south row, 50% utilization and the estimated cell
       area, the outline is 4.6:1 and not 4:1.
     - medium
     - The height follows from the measured cell area at 50%. Where the aspect
       and the utilization disagree, the utilization holds.
     - Floorplan check in CI, utilization and outline in the README
     - closed
   * - R12
     - An arctangent at three iterations a cycle takes 7.6 to 8.6 ns at the
       slow corner, and the loop budget left out the register stages to and
       from the arctangent unit.
     - medium
     - Two iterations a cycle after normalization, with the register stages
       counted. The loop is 21 of 24 cycles.
     - ``+test=workload`` (loop 21), run P4 (the arctangent stage is the
       worst placed path, -0.215 ns)
     - closed
   * - S1
     - A new frequency applied to data tones whose channel estimate was taken
       under the old phase leaves every combined tone with a phase error. The
       data symbols before the pilot of slot *n* are worst, because they are
       derotated after that pilot.
     - high
     - Slot *n*'s pilot corrects slot *n*'s buffered data onwards. Each data
       tone's phase is the phase used at that pilot plus the new frequency
       times the symbol distance from it.
     - ``+test=pilots`` (a frequency step after the first slot)
     - closed
   * - S2
     - When four carriers' pilots arrive back to back, the residual product of
       one carrier waits for the pilot rotation of the next on the same
       multipliers, and the loop passes 24 cycles.
     - medium
     - The residual product stays on the six pilot multipliers, in the cycle
       after the last pilot tone, and a pilot tone that meets it waits in a
       three-tone queue. Four carriers' pilots back to back then give the
       fourth carrier a loop of 24 cycles, exactly the limit.
     - ``+test=pilots`` (four carriers' pilots back to back, loop 24)
     - closed
   * - S3
     - Detection tags have no lifetime. Unplaced entries fill the table, and a
       late placement that names a tag whose entry has been freed and reused
       loads another device's estimate into the context.
     - high
     - Tags carry a 2-bit generation, unplaced entries expire after EXPIRY
       ticks, and placed entries are kept until their Msg3 ends.
     - ``+test=table``
     - closed
   * - S4
     - Reset recovery can activate settings that were written to staging but
       never committed. When the two resets overlap, neither side holds a valid
       word to load.
     - high
     - A core reset reloads only from the committed word. Overlapping resets
       load the reset values on both sides before any port opens.
     - ``+test=reset_commit``, ``+test=reset_short``,
       ``+test=reset_defaults``
     - closed
   * - S5
     - After a core reset in the middle of an occasion, new tones are added to
       sums written before the reset, and a pass can run on the mixture and
       report a false detection. A Msg3 slot cut by the reset is affected in
       the same way.
     - medium
     - Tones are dropped until a new occasion or slot starts, and no pass runs
       for that carrier before then.
     - ``+test=reset_traffic`` (phase 4)
     - closed
   * - A1
     - The data symbols of a Msg3 are sent transform-precoded (TS 36.211
       section 10.1.3.4), but each combined tone was demapped as a QPSK
       symbol. With Msg3s of amplitude 6,000 and noise of 20 r.m.s., 120 to
       147 of the 288 bits of every Msg3 came out wrong. A decoder of whole
       symbols also needs the 12 tones of a symbol together, while the
       sequencer interleaved carriers in groups of four tones and sent a
       slot's first tone ahead on its loop result.
     - high
     - ``deprecode`` takes a 12-point inverse DFT (3 x 4, no twiddles) of
       every data symbol between the combiner and the demapper. The tones
       are scaled by a slot exponent from the channel estimate ahead of the
       transform and by DEMAP.shift after it, so that no legal amplitude
       clips (section 11.3). The sequencer issues every data symbol as one
       run, and ``first_tone_hold`` keeps a slot's early first tone after
       the derotator and returns it in the cycle ahead of tone 1, so the
       combiner and ``deprecode`` see whole symbols in order (sections 11.3
       and 12).
     - ``+test=contexts`` (precoded Msg3s at DEMAP.shift 14, at the reset
       shift 6 with amplitude 6,000 and at amplitude 300 with shift 0, no
       bit errors), ``+test=workload`` (four carriers beat by beat,
       LOOP_MAX 24), ``make assertion-cases`` (run order, first-tone hold
       and decoder storage checks)
     - closed

====================
2. Final revision
====================

The rate tracking of the final revision (Sorrel-RACH Specification,
section 18) was reviewed before its RTL by someone with no part in it, who read
only the requirements and that section and worked concrete cases through it.
Cases D1 to D5 are the faults found, and case D6 corrects two figures. Every fix
is part of the specification and of the reference model. A case covered by the
model is closed when ``python3 model/rach_model.py --check-rate`` passes, and a
case covered by a testbench run stays open until the run of the final revision
exists and passes. The runs of the final revision use the patched tree that
``make final-tree`` writes, and each of them passed in the bench check of the
final revision's sign-off. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - For a rate shift of 9 to 15 the step (256 delta) >>> shift floors a
       fraction of delta. A small positive correction never moves the rate
       and a small negative one always does. At shift 12 a drift of +600
       units leaves the rate at 0 for 2,000 slots, and zero drift with a
       residual noise of 30 phase units settles near -780 units.
     - medium
     - The shift stops at 8, and field values 9 to 15 act as 8, so every step
       is a whole number of rate units. Larger shifts would have a time
       constant of 512 slots or more. The settled band is stated as a mean
       over 8,000 slots, within 1 unit at every shift for drifts of 300 and
       1,200 units of either sign and for zero drift with noise.
     - Model check (settling at every shift field 0 to 15 and LOOP.shift 0
       to 2, worst 0.19 units), ``+test=rate_shift`` (RTL against the model
       at every shift field, a drifting Msg3 of seven slots at each)
     - closed
   * - D2
     - The loop timing both kept 21 cycles and let the carrier's next pilot
       rotation start one cycle later. Read as the rotation of a pilot tone,
       that makes the loop 22 cycles, and 25 for four carriers' pilots back
       to back.
     - medium
     - Only the preparation of the next slot's rotation factors starts one
       cycle later, long before that pilot's first tone (cycle 73 at the
       earliest). A pilot tone is rotated as in the base, and the rate
       pipeline of the fourth carrier writes its last register in cycle 23.
     - ``+test=rate_pilots`` (four carriers' pilots back to back with nonzero
       rates, loop 24 or less, the next pilots rotated with the new P and F),
       LOOP_MAX 24
     - closed
   * - D3
     - The slot table of Q terms is kept per carrier while the rate is kept
       per context. Two Msg3s on one carrier with different rates would
       overwrite each other's entries.
     - low
     - None needed, because one carrier never holds two Msg3s. Each carrier
       has one context, and a placement on a carrier whose context is active
       is refused until the end report of its Msg3. Section 18.5 now says so.
     - ``+test=contexts`` (a placement on a busy carrier is refused with
       reason 2)
     - closed
   * - D4
     - Nothing said how F, P and the rate advance over slots of a Msg3 that
       carry no pilot, or over a gap between its slots. Advancing per
       elapsed slot would also overflow the 19-bit drift of the pilot phase.
     - low
     - Every Msg3 slot has its pilot, and F, P and the rate advance once per
       slot that arrives, as fw and theta_p do in the base, so one slot is
       the largest advance. Section 18.4 states that both revisions take the
       slots of a Msg3 to be contiguous on the air.
     - ``+test=rate_gap`` (a drifting Msg3 whose slots arrive with idle
       stretches of different lengths gives the model's LLRs)
     - closed
   * - D5
     - The core reset row allowed the first placement after a core reset to
       copy either the reloaded RATE_LIMIT or its reset value. With 1,000
       units committed and a drift of 600, one reading settles near 600 and
       the other keeps the rate at 0.
     - low
     - The command port opens only in the cycle after the active registers
       reload (cycle 29 to 34), so the first placement copies the reloaded
       value. The row no longer names the reset value, which section 3.3
       gives only when nothing has been committed.
     - ``+test=rate_reset`` (limit 1,000 and shift 3 committed, core reset
       alone in a Msg3, placements in the first cycle that the command port
       takes and one cycle later). Both placements are refused, because the
       reset empties the detection table, and the next Msg3 demodulates with
       the reloaded limit.
     - closed
   * - D6
     - The poles at the reset shifts were given as 0.83 and 0.64 and the
       settling to 1% as about 24 slots.
     - low
     - The poles are 0.824 and 0.645, and the rate is within 1% of a new
       drift after 28 slots.
     - Model check (poles and settling of the reset shifts)
     - closed

=======================
3. Payload hold queue
=======================

Case A2 is a later change of the architecture, made after the repairs at the
ports. It was reviewed after its RTL, by someone with no part in it, who read
only the requirements and the specification and worked concrete cases through
it. Cases E1 to E6 are the faults found. Case A3 changes the payload buffers'
layout and the sequencer's turn again, case A4 the runs of a reader whose
symbol has been overwritten, and case A5 lets a read take its word from the
hold queue. None of them has yet been reviewed in this way. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A2
     - Four carriers, slot starts 700 cycles apart, beats mixed at random,
       ``llr_tready`` low for 546 cycles and 15,590 cycles later for 477.
       Every ingest write into the buffer that the sequencer read held it
       for up to two cycles, so the sequencer gained nothing on its backlog
       below slot starts 1,248 cycles apart, and the second stall lost data.
     - high
     - Reads take their buffer ahead of ingest writes, which wait in a hold
       queue of 12 and are written when their buffer is free. A run starts
       only on a buffer without held writes. The combiner's space flag no
       longer idles a cycle per group, and a carrier keeps the sequencer's
       turn for the runs of its slot (sections 6, 11.3 and 11.4).
     - ``+test=recover``, ``recover_draws_1`` to ``recover_draws_3``,
       ``recover_pace`` and ``two_stalls`` of ``make assertions``
     - closed from slot starts 700 cycles apart, and from 640 by case A3
   * - E1
     - One carrier's last pilot tones come 84 cycles apart (a late pilot,
       symbols 4 to 6, then the next slot's symbols 0 to 3), while carriers
       whose ingest has left their slot keep the turn for a whole slot. The
       first carrier's reader is still at tone 1 of the earlier slot when
       the later slot's loop result comes, and its first data tone misses
       the fast path, with ``llr_tready`` high throughout.
     - high
     - A reader whose first data tone went ahead on its loop result starts
       its symbol 0 run at the next run boundary at which it can start,
       ahead of the carrier in turn, which keeps its place only while the
       sequencer catches up after a stall (sections 11.3 and 12). The wait
       for tone 1 is derived in section 12 in part; how long held writes
       bar the carrier's own buffer is measured.
     - ``+test=close_pilots`` and ``close_pilot_pairs`` of ``make
       assertions`` (LOOP_MAX 1,138 and 525 before the fix, 22 after)
     - closed
   * - E2
     - The hold queue drains oldest first across all three buffers. Writes
       held for one buffer during a burst into it keep a held write for
       another buffer from draining, and a run on that other buffer waits
       about 60 cycles for one write into its own buffer, where the count of
       section 11.4 charged one cycle.
     - medium
     - No change to the RTL. Section 6 says that a held write can wait
       behind writes for other buffers, and the single-stall count of
       section 11.4 charges every beat of slots *n* + 1 and *n* + 2, which
       gives 1,810 cycles and a burst pace of 905 (1,546 and 845 before).
     - ``+test=hold_queue`` of ``make assertions`` (occupancy checker)
     - closed
   * - E3
     - Interface section 10 still gave the ingest write first and the read
       later on a payload buffer, against section 6.
     - medium
     - The row gives the read first, the held write, and run starts only on
       a buffer without held writes.
     - Interface section 10
     - closed
   * - E4
     - The recovery time was called derived from slot starts 1,035 cycles
       apart, but the single-stall limit that it rests on is derived there
       only for slots sent in bursts (steady pace 1,035 with the last pilot
       tone 900 cycles into the slot breaks it).
     - low
     - Section 11.4 and Interface section 3 derive the recovery time from
       slot starts 1,035 cycles apart for slots sent in one burst and from
       1,810 for other traffic, and measure it from 700.
     - Specification section 11.4
     - closed
   * - E5
     - Three pipeline overheads were used for one thing: 64 cycles in the
       pace of 640, 34 in the single-stall count, and 64 spare cycles in the
       640-cycle case.
     - low
     - One figure, 34 cycles per slot for the loop and the pipeline, is
       used throughout, so the margin at 640 cycles is about 30 cycles per
       slot. The 34 cycles themselves are not derived.
     - Specification section 11.4
     - closed
   * - E6
     - A tone that a loop result displaces from a run could be read again,
       so that four carriers' loop results in consecutive cycles during a
       run that meets a write on every read would hold 16 writes.
     - low
     - No change. A displaced tone leaves the request register before it
       is read and is requested again, so a run reads each tone once
       (section 12). The assertion bench counts the queue's occupancy and
       stops above 12, and a directed run places three loop results in
       consecutive cycles inside a run that meets a write on every read.
     - ``+test=hold_queue`` of ``make assertions`` (at most 12 held there,
       in ``close_pilot_pairs`` and in ``stall_loop``, 11 or fewer in the
       other runs)
     - closed by the runs, not proved
   * - A3
     - Four carriers, slot starts 640 cycles apart, beats mixed at random,
       ``llr_tready`` low once for 600 to 639 cycles from about 178 cycles
       after the fourth slot starts. Half A of slot *n* shared a buffer with
       half B of slot *n* + 1, so readers standing one slot behind met the
       four carriers' burst into it, and run starts waited on held writes for
       about 58 cycles per slot against 30 spare. The sequencer stayed behind
       and lost data in 8 of 200 draws (``recover_close`` too).
     - high
     - Slot *n* of a carrier is written whole into buffer *n* mod 3, so a
       reader up to two slots behind ingest never meets its writes when the
       carriers' counts are equal, and the turn passes on with every run
       (sections 6 and 11.3). Section 11.4 counts the single-stall limit
       (628 cycles for burst slots, 920 for other traffic in step) and the
       recovery time (22 slots from 640 cycles) anew, in place of the counts
       of E2 and E4, and measures the rest.
     - ``+test=short_stall_draws_1``, ``short_stall_draws_2``,
       ``recover_close``, ``recover_close_pace`` and
       ``recover_close_counts`` of ``make assertions``
     - closed by the runs; not reviewed
   * - A4
     - Four carriers interleaved, slot starts 700 and 1,000 cycles apart,
       ``llr_tready`` low for 1,100 and 900 cycles and then for 2,500
       (``stall_loop``). A reader three slots behind ingest, whose symbol
       slot *n* + 3 had already overwritten, waited on held writes into the
       buffer of that burst for up to about 600 cycles per round, and
       LOOP_MAX read 2,400 against 2,116 before the hold queue.
     - medium
     - A run that starts on a symbol that ingest has already overwritten
       (slot *n* + 4 of the Msg3 begun, or slot *n* + 3 past the symbol's
       tone 1) issues its tones without a payload read and waits for no
       held write. Its LLRs are undefined in any case (section 11.4). The
       choice is made once per run, at its start.
     - ``+test=stall_loop_bound`` of ``make assertions`` (LOOP_MAX
       against the bound of 2,116)
     - closed by the runs; not reviewed
   * - A5
     - Four carriers, slot starts 640 cycles apart in bursts, first slot
       starts at 0, 868, 1,162 and 1,886 cycles on carriers 1, 3, 0 and 2,
       ``llr_tready`` low for 630 cycles and, 16,102 cycles later, for 333.
       Carrier 3's reader stood two to three slots behind its writer in the
       buffer that carrier 1's burst filled, and its run starts waited 62 to
       64 cycles per slot on held writes against 30 spare, so it never
       caught up and the second stall lost data (5 of 40 cases of two random draws of
       offsets and stalls).
     - high
     - A read of a word that waits in the hold queue takes it from the
       queue in the cycle of the read, so no run waits for held writes, and
       the queue grows to 48 entries. A full queue lets the new write go
       first, and the read of its buffer waits a cycle (section 6). With 12
       or 24 entries and the same forwarding, draws still lost data, and a
       start condition on the held writes of the reader's own carrier with
       24 and 48 entries broke ``close_pilots`` (LOOP_MAX 622) (record
       "Trials O1 to O7: hold queue depth for carriers offset by a fraction
       of a slot").
     - ``+test=offset_stalls``, ``offset_pairs`` and ``offset_draws_1`` to
       ``offset_draws_5`` of ``make assertions``; 160 draws of the same
       generator outside the repository
     - closed by the runs; not reviewed
