###########################
Sorrel-RACH Design Review
###########################

=========================
1. Cases and their fixes
=========================

The architecture was reviewed before design work by working concrete cases
through it step by step. Cases R1 to R12 come from the first reading and cases
S1 to S5 from a second reading, and every fix is part of the Sorrel-RACH
Specification. Each case is covered by a testbench run, named by its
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
     - ``+test=reset_commit``, ``+test=reset_short``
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
