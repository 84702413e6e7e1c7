#######################################################################
Trials Q1 to Q8: hold queue depth for carriers offset by part of a slot
#######################################################################

1. Purpose
==========

With the carriers' first slots offset by fractions of a slot, two stalls of
``llr_tready`` shorter than a slot, 22 slots or more apart at slot starts 640
cycles apart, lost data on the RTL of commit 5283e27. The estimate checker of
the assertion bench stopped the reported input::

    combiner reads the estimate of carrier 3 slot 29 for a tone of slot 26

A probe bound into the sequencer outside the repository counted, in each
window of 640 cycles after the first stall, the tones issued, the reads that
the port refused and the cycles in which the sequencer had nothing to issue.
Carrier 3's reader stood two to three slots behind its writer, in the buffer
that carrier 1's burst filled, so its run starts waited on held writes, and
the sequencer issued 284 to 292 tones a window where the combiner takes 320.
It never gained on the backlog.

The trials changed the payload port and the sequencer on copies of the tree
and ran the new runs of ``make assertions`` with a generator of random draws
(two draws per case, each carrier's first slot start within two slots, a
first stall of 600 to 639 cycles, a second of 300 to 639 cycles 22 slots
later, 40-slot Msg3s in bursts). The cases of that generator were written
outside the repository. Five of them, which lost data on Q1, are committed
as ``offset_draws_1`` to ``offset_draws_5``.

2. Trials
=========

The trials are listed in the following table. A run start waits for held
writes of its whole buffer (buffer), of its own carrier only (carrier), or
for none, since the read takes a held word from the queue (forwarding).

=====  ===========  =====  ==================  ===============  ==========  ==============
Trial  Start rule   Depth  Other change        offset_stalls    Cases lost  close_pilots
=====  ===========  =====  ==================  ===============  ==========  ==============
Q1     buffer       12     none (5283e27)      lost data        5 of 40     22
Q2     carrier      12     none                lost data        not run     not run
Q3     carrier      12     preference (1)      lost data        2 of 12     22
Q4     carrier      24     preference (1)      no loss          1 of 40     622
Q5     carrier      24     none                no loss          1 of 40     622
Q6     carrier      36,    preference (1)      no loss          1 of 40,    583 at 48 (2)
                    48                                          0 of 80
Q7     forwarding   24     none                lost data        8 of 80     22
Q8     forwarding   48     none (3089266)      no loss          0 of 80     22
=====  ===========  =====  ==================  ===============  ==========  ==============

(1) A run on the buffer that ingest wrote in the cycle before goes after the
runs on other buffers. With forwarding it lost one case of 80 at 48 entries
and none at 64.

(2) Read with the own carrier's writes kept out of the queue (the read waits
instead); 582 in ``close_pilot_pairs``.

In Q2 the port refused reads 61 to 70 cycles a window while the queue was
full, so the sequencer issued no more tones than before. With the start rule
on the own carrier's held writes and 24 entries or more, a reader that had
caught up waited for its own held writes behind a queue of up to 33 entries,
so the first data tone of its next slot missed the fast path and LOOP_MAX
read 622 in ``close_pilots``. Forwarding takes that wait away.

3. Result
=========

Commit 3089266 takes Q8. Every run of ``make assertions`` passes on it but
``stall_loop`` and ``short_stall_loop``, which ``signoff/pending`` lists, and
80 cases of the generator (160 draws) lose no data. The queue fills to 48 in
most runs with bursts, so the full queue's refusal now acts in legal runs.

CI's placement of 3089266 then read -6.204 ns on the path from the
sequencer's request registers through the compare across the 48 entries and
the word's mux, and 121,348 synthesized cells against 106,178 before, with
68.21% of the core less the SRAMs against 58.79%. Commit 6f60d88 registers
the matching entry and takes the word from it in the next cycle. It reads
the same figures in every run of ``make assertions`` and loses no data in the
same 80 cases, and a copy of it with 36 entries lost one of them (case 75).

Not checked: the depth rests on these draws, not on a bound. The trials ran
the assertion bench only, at one lane.
