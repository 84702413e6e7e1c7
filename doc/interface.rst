#####################
Sorrel-RACH Interface
#####################

==========
1. Ports
==========

The ports of ``rach_top`` are listed in the following table. Every output is
driven from a flop, and no input reaches an output through logic alone.

====================  ===  =====  ============  ================================================
Port                  Dir  Width  Clock         Function
====================  ===  =====  ============  ================================================
``clk_core``          in   1                    core clock, 118 MHz
``clk_ring``          in   1                    ring clock, 25 MHz, asynchronous
``rst_core_n``        in   1                    core reset, active low
``rst_ring_n``        in   1                    ring reset, active low
``tone_tdata``        in   64     ``clk_core``  tone samples of two antennas (section 2)
``tone_tuser``        in   16     ``clk_core``  carrier, channel, symbol and tone (section 2)
``tone_tvalid``       in   1      ``clk_core``  tone beat valid
``tone_tready``       out  1      ``clk_core``  tone beat accepted
``llr_tdata``         out  64     ``clk_core``  eight LLRs (section 3)
``llr_tuser``         out  8      ``clk_core``  carrier and tag (section 3)
``llr_tlast``         out  1      ``clk_core``  last beat of a Msg3
``llr_tvalid``        out  1      ``clk_core``  LLR beat valid
``llr_tready``        in   1      ``clk_core``  LLR beat accepted
``rpt_data``          out  64     ``clk_core``  report word (section 4)
``rpt_valid``         out  1      ``clk_core``  report valid
``rpt_ready``         in   1      ``clk_core``  report accepted
``cmd_data``          in   32     ``clk_core``  command word (section 5)
``cmd_valid``         in   1      ``clk_core``  command valid
``cmd_ready``         out  1      ``clk_core``  command accepted
``ring_in_data``      in   8      ``clk_ring``  ring byte from the previous node
``ring_in_valid``     in   1      ``clk_ring``  byte strobe
``ring_in_sof``       in   1      ``clk_ring``  first byte of a frame
``ring_out_data``     out  8      ``clk_ring``  ring byte to the next node
``ring_out_valid``    out  1      ``clk_ring``  byte strobe
``ring_out_sof``      out  1      ``clk_ring``  first byte of a frame
``scan_en``           in   1                    scan shift enable, 0 in functional use
``test_mode``         in   1                    test mode, 0 in functional use
``scan_in``           in   8      both          scan chain inputs, chain 0 on ``clk_ring``
``scan_out``          out  8      both          scan chain outputs
====================  ===  =====  ============  ================================================

The streams follow the AXI4-Stream handshake, and the report and command ports
follow the same valid and ready rule. A transfer takes place in a cycle in
which valid and ready are both high.

==============
2. Tone port
==============

2.1 Beat format
---------------

The tone port is an AXI4-Stream slave without TLAST, TKEEP or TSTRB. One beat
carries one tone of one symbol for both antennas, in the layout given in the
following table. Every component is a signed Q1.15 value.

=========  ==========================
Bits       Field
=========  ==========================
[15:0]     antenna 0, I
[31:16]    antenna 0, Q
[47:32]    antenna 1, I
[63:48]    antenna 1, Q
=========  ==========================

Bit 13 of ``tone_tuser`` selects the channel. The fields of an NPRACH beat
(bit 13 = 0) are given in the following table.

=========  ==================================================
Bits       Field
=========  ==================================================
[15:14]    carrier 0 to 3
[13]       0
[12]       first repetition of an occasion
[11]       reserved
[10:6]     symbol within the repetition, 0 to 19
           (symbol group = symbol / 5)
[5:0]      tone 0 to 47
=========  ==================================================

The fields of an NPUSCH beat (bit 13 = 1) are given in the following table.
Reserved bits are ignored in both channels.

=========  ==================================================
Bits       Field
=========  ==================================================
[15:14]    carrier 0 to 3
[13]       1
[12:9]     reserved
[8:6]      symbol within the slot, 0 to 6 (symbol 3 is the pilot)
[5:4]      reserved
[3:0]      tone 0 to 11
=========  ==================================================

NPRACH formats 0 and 1 use the same beats. A beat whose tone or symbol is out of
range is accepted and dropped, and so is every beat of a carrier whose enable
bit in CTRL is 0.

2.2 Order and schedule
----------------------

For each carrier and each channel the source sends the symbols in increasing
order and, within a symbol, the tones in increasing order. The NPRACH and
NPUSCH beats of one carrier may interleave at any beat, and so may the beats of
different carriers. Beats out of this order give undefined results for the
occasion or slot that they belong to.

An occasion of a carrier starts at the beat with bit 12 set, symbol 0 and
tone 0. Every beat of the first repetition carries bit 12. The occasion has
2\ :sup:`n` repetitions, where *n* is the carrier's REPS code. After the last
tone of the last repetition the occasion ends, and the carrier's NPRACH beats
are dropped until the next occasion starts. A new start before the last
repetition abandons the running occasion without a report. An NPUSCH slot
starts at symbol 0, tone 0.

After a core reset, NPRACH beats of each carrier are dropped until the next
occasion starts, and NPUSCH beats until the next slot starts.

2.3 Rate
--------

The port accepts at most one beat per cycle. NPRACH beats are added into a
single-port buffer and can be held to one per two cycles, or fewer during a
pass. An NPRACH beat of a carrier whose pass is queued or running completes
its handshake and is kept in the port register, and ``tone_tready`` stays low
until that pass has ended. Beats behind it wait at the port.

The wait is bounded as long as the report port is served. The beat waits for
at most four passes, its own included, of 192 cycles each at two lanes and 384
at one, and the pass pipeline adds up to 44 cycles at two lanes and 39 at one (the
longest waits in the testbench's runs). The first pass of a new occasion also
waits until the estimator has read every hit of its carrier's previous
occasion (section 10), which takes 63 to 67 cycles for each hit, so a beat
behind that pass waits longer by that time for each unread hit. The beats of
an occasion whose first pass has not been requested never wait for the
estimator.

An NPRACH beat that might have to wait, because its carrier has a pass queued
or running or the preamble-buffer writes are two beats behind, drops
``tone_tready`` for one cycle even when it is then taken or dropped, so it
costs the beats behind it one cycle. NPUSCH beats are otherwise accepted at
one per cycle.

Msg3 demodulation keeps up when the slot starts of every carrier are at least
640 cycles apart (Sorrel-RACH Specification, section 11.4).

=============
3. LLR port
=============

The LLR port is an AXI4-Stream master. Each beat carries the eight LLRs of four
consecutive QPSK symbols x(i) of one Msg3, with LLR *k* in bits
[8\ *k* + 7 : 8\ *k*]. The symbols are those of TS 36.211 section 10.1.3.4
before transform precoding, which the block undoes (Sorrel-RACH Specification,
section 11.3). Symbol *q* of the beat (*q* = 0 to 3) has LLR0 in *k* = 2\ *q*
and LLR1 in *k* = 2\ *q* + 1. An LLR is a signed 8-bit value, and a negative
value stands for bit 1. The demap shift (LOOP bits [11:8]) sets the LLR scale
for any amplitude at the tone port, and a shift too small for the amplitude
saturates LLRs without turning their signs (Sorrel-RACH Specification,
section 11.3). The LLRs belong to the scrambled bits. The block does
not undo the NPUSCH scrambling of TS 36.211 section 10.1.3.1, which depends on
the RNTI and the frame number, so the decoder descrambles them. The fields of
``llr_tuser`` are given in the following table.

=========  ==================================================
Bits       Field
=========  ==================================================
[7:6]      carrier
[5:4]      tag generation
[3:0]      tag index
=========  ==================================================

Within a Msg3 the LLRs are sent slot by slot, SC-FDMA symbol by symbol in the
order 0, 1, 2, 4, 5, 6, and within a symbol from x(0) to x(11), which gives
144 LLRs in 18 beats per slot. ``llr_tlast`` is high on the last beat of the
last slot. A rejected Msg3 sends no beats. Beats of Msg3s on different
carriers may interleave at any beat. A single stall of ``llr_tready`` loses no
data while it is shorter than one slot of the stalled carrier at the tone port,
with the slot starts of every carrier at least 640 cycles apart. After the end
of such a stall, the next stall shorter than a slot again loses no data when it
starts at least 22 slots of the stalled carrier later, or at least 16 slots
later with the slot starts of every carrier at least 700 cycles apart.

The specification derives both for carriers in step, whose beats of one slot
number all come before any beat of the next, and whose slot counts are equal,
as they are when the carriers send every slot from the same core reset or
enable. It derives them from slot starts 640 cycles apart when the four
carriers send every slot in one burst within 336 cycles of its start, and from
812 cycles apart for other traffic in step. Below 812 cycles for other
traffic, for carriers whose counts differ, and for carriers whose slot starts
are set apart by a fraction of a slot, they are measured, not derived
(Sorrel-RACH Specification, sections 6 and 11.4).

After a longer stall the LLR values of the slots in
progress are undefined, but every slot of the Msg3 still sends its 18 beats,
``llr_tlast`` marks the last of them, and the end report follows it.

================
4. Report port
================

The report word has three types, whose fields are given in the following table.

=========  =====================  =============================  ==========================
Bits       Detection (type 0)     Command refused (type 1)       Msg3 end (type 2)
=========  =====================  =============================  ==========================
[63:62]    0                      1                              2
[61:60]    carrier                carrier of the command         carrier
[59:54]    tag                    tag of the command             tag
[53:48]    candidate 0 to 47      reason                         code
[47:32]    ``ta``                 0                              ``ta`` as loaded
[31:16]    ``freq``               ``cmd_data[31:16]``            final frequency word
[15:0]     ``score16``            ``cmd_data[15:0]``             rescore
=========  =====================  =============================  ==========================

A tag is {generation[1:0], index[3:0]}. The angles ``ta`` and ``freq`` use
2 pi = 65536. ``ta`` is the phase per 3.75 kHz tone and ``freq`` the phase per
NPRACH symbol group. The final frequency word of a Msg3 end report is the phase
per NPUSCH symbol. Type 3 is never sent. The reasons of type 1 and the codes of
type 2 are listed in the following table.

=======  =========================================  ===================================
Value    Reason (type 1)                            Code (type 2)
=======  =========================================  ===================================
0        never sent                                 Msg3 completed
1        tag unknown, expired or of another         Msg3 rejected by the re-score
         generation
2        context of the carrier busy                never sent
3        opcode other than 1                        never sent
4        entry belongs to another carrier           never sent
=======  =========================================  ===================================

Reports pass an 8-entry queue, and the report on offer at the port is one of
its eight entries. While the queue is full, detections wait in the estimator
and ``cmd_ready`` is low.

The hits of a pass are decided one at a time, not when the pass ends. After
the pass of an occasion's last repetition the estimator takes its hits in
ascending candidate order, and each hit is decided when it reaches the
detection table. It is stored in the lowest free entry and reported, or, when
all 16 entries hold detections, it is dropped at once without a report, even
while the report queue is full. A dropped hit is never tried again. An entry
freed by the end of its Msg3 or by expiry is free for the hits decided in later
cycles, and the Msg3 end report leaves the port ahead of any detection report
that reuses its entry.

The estimator goes on through the hits that a full table drops after the last
report of their pass. An entry freed meanwhile is taken by the next hit that
reaches the table, so a later candidate can be reported after earlier
candidates of the same pass were dropped. The cycle in which a hit is decided is not seen at the
ports. The outcome is fixed when no entry is freed until the detection and
drop counts in STATUS have together grown by the number of hits of the pass.
Otherwise the order of the freeing and the remaining hits is free (section 10).

=================
5. Command port
=================

The command word is defined in the following table.

=========  ================================================
Bits       Field
=========  ================================================
[31:30]    opcode, 1 = place a Msg3
[29:28]    carrier
[27:22]    tag, generation in [27:26] and index in [25:22]
[21:16]    number of slots minus 1 (1 to 64 slots)
[15:5]     ignored
[4:0]      slot number n\ :sub:`s` (0 to 19) of the first slot within its
           radio frame
=========  ================================================

A command is checked in the order opcode, tag, carrier and context, and the
first failing check gives the reason of its refusal report. An accepted command
sends no report. It marks the entry placed and loads the carrier's context,
and the Msg3 starts with the first slot of that carrier whose symbol 0, tone 0
is accepted after the command. Each later slot of the Msg3 has the next slot
number, with 19 followed by 0. The slot numbers set the pilot sequence of each
slot only while the carrier's group hopping (CELLk bit 31) is on, and a slot
number of 20 to 31 then gives undefined pilots (Sorrel-RACH Specification,
section 11.5). The port accepts at most one command per cycle.
``cmd_ready`` is low during a core reset and the reload that follows it, while
a command waits for its decision, and while the report queue could not take a
refusal report. Because ``cmd_ready`` is a flop, it already drops when the
queue holds seven of its eight entries, so it is never high while the queue is
full.

==================
6. Register ring
==================

6.1 Frames
----------

A frame has seven bytes, each with ``ring_in_valid`` high, and the first byte
also has ``ring_in_sof`` high. Gaps between the bytes are allowed. The bytes
are defined in the following table.

======  ==============================================================
Byte    Contents
======  ==============================================================
0       node address
1       register address
2       op, with bit 7 = 1 for a read, bits 6:5 the status of the answer
        and bits 4:0 = 0
3       data [31:24]
4       data [23:16]
5       data [15:8]
6       data [7:0]
======  ==============================================================

The node forwards every byte with its strobe and start flag one ring cycle
after it arrives. A frame whose byte 0 equals the node address (0x52) is
answered in place. The status is written into bits 6:5 of byte 2, and for a
successful read the register value replaces bytes 3 to 6. A write takes effect
after byte 6, and only with status 00. The data bytes of an answer with another
status carry no meaning. The register address comes before the op byte
because the status depends on the register and must be known when the op byte
is forwarded. Frames for other addresses pass unchanged. A byte with
``ring_in_sof`` starts a new frame, and a frame cut short by it is forwarded
and not acted on. The status of a frame cut short after its byte 2 carries no
meaning.

6.2 Status
----------

The status codes are listed in the following table, in order of precedence.

======  ==============================================================================
Code    Meaning
======  ==============================================================================
10      bad address (no register, a write to a read-only register or a read of COMMIT)
11      node busy, while the refresh after a ring reset is not complete (not given for ID)
01      core in reset or not ready, for COMMIT and the core-mirror registers,
        or a commit still in flight, for COMMIT
00      done
======  ==============================================================================

An access never stalls the ring, whatever its status.

==============
7. Registers
==============

The registers are 32 bits wide and are listed in the following table. Staging
registers are copied into the core by a commit. Core-mirror registers hold a
snapshot of the core that is less than 1 us old. Unlisted bits read 0 and are
ignored on writes.

=======  ============  =======  ==============  ===============  =========================================
Addr     Name          Access   Held in         Reset            Fields
=======  ============  =======  ==============  ===============  =========================================
0x00     ID            RO       ring            0x5241_4348
0x01     CTRL          RW       ring staging    0x0000_000F      [3:0] carrier enable,
                                                                 [8] clear_stats
0x02     THRESH        RW       ring staging    0x0000_4000      detection threshold, unsigned
0x03     REPS          RW       ring staging    0x0000_0000      [3k+2:3k] repetition code of carrier k
0x04     LOOP          RW       ring staging    0x0100_0601      [3:0] loop shift, [11:8] demap shift,
                                                                 [31:16] PILOT_THRESH
0x05     EXPIRY        RW       ring staging    0x0000_0008      [3:0] ticks of 65,536 cycles, 0 = never
0x08     COMMIT        WO       core                             any value copies staging to active
0x09     STATUS        RO       core mirror     0x0000_0000      [0] core ready, [1] commit in flight,
                                                                 [15:8] detections mod 256,
                                                                 [23:16] drops mod 256
0x0A     PASS_MAX      RO       core mirror     0x0000_0000      [15:0] longest pass interval in cycles,
                                                                 saturating
0x0B     LOOP_MAX      RO       core mirror     0x0000_0000      [15:0] longest loop of a slot in cycles
0x0C     PASSES        RO       core mirror     0x0000_0000      passes completed, mod 2^32
0x0D     CAPS          RO       ring            0x0000_1042      [3:0] LANES, [7:4] carriers (4),
                                                                 [15:8] table entries (16)
0x10+k   CELLk         RW       ring staging    0x0000_0000      [8:0] cell identity N_ID of carrier k,
                                                                 [20:16] DMRS base sequence u,
                                                                 [28:24] Delta_ss, [31] group hopping
=======  ============  =======  ==============  ===============  =========================================

STATUS[0] is 1 in every answer with status 00, because a core that is not
ready answers with status 01. CAPS reads 0x0000_1041 when ``LANES`` is 1. A REPS code *n* gives 2\ :sup:`n`
repetitions (1 to 128). A commit with clear_stats set clears PASS_MAX and
LOOP_MAX once, and the staging bit reads 0 again after the commit. PASSES and
the STATUS counts are cleared only by a core reset. The definitions of
PASS_MAX and LOOP_MAX are given in the Sorrel-RACH Specification, sections 8.4
and 12.

CELL\ *k* (*k* = 0 to 3) holds the cell parameters of carrier *k*: the cell
identity N_ID\ :sup:`Ncell` (0 to 503), the NPUSCH DMRS base sequence *u*
(0 to 29) used while group hopping is off, and Delta_ss
(groupAssignmentNPUSCH, 0 to 29) used while it is on.
The cell identity sets the hops between the NPRACH repetitions of the carrier
as TS 36.211 section 10.1.6.1 prescribes (Sorrel-RACH Specification, section
8.1). An identity above 503 is used as it is, as a Gold sequence c_init of up
to 511. The four fields also set the pilot sequence of every Msg3 slot on
carrier *k*, together with the slot numbers of the command (section 5), as the
Sorrel-RACH Specification, section 11.5, prescribes.

The final revision adds RATE_LIMIT at address 0x06 and bit 16 of CAPS, which
are given in the Sorrel-RACH Specification, section 18.6. In the base revision
address 0x06 is answered with status 10.

==============================
8. Reset seen at the ports
==============================

The state of the ports during and after each reset is given in the following
table. The minimum reset length and the outcome of every ordering of the two
resets are given in the Sorrel-RACH Specification, section 3.

===================  ==============================  ===============================  ======================================
Port                 During a core reset             During a ring reset              After the release
===================  ==============================  ===============================  ======================================
``tone_tready``      low                             unchanged                        high from the first cycle after the
                                                                                      active configuration loads
``cmd_ready``        low                             unchanged                        as ``tone_tready``
``llr_tvalid``       low, a beat on offer is lost    unchanged                        low until a new Msg3 sends data
``rpt_valid``        low, queued reports are lost    unchanged                        low until a new report
``ring_out_valid``   unchanged, the node answers     low, frames passing through      forwarding resumes within four ring
                     core registers with status 01   the node are lost                cycles, status 11 until the refresh
                                                                                      completes
===================  ==============================  ===============================  ======================================

Data outputs carry no meaning while their valid is low. The tone and command
ports open within 1 us after the later of the two releases. Bytes that arrive
in the first three ring cycles after ``rst_ring_n`` rises can be lost. Tags
reported before a core reset are void after it, because the generations restart
at 0 and a new detection can reuse the same tag.

============================
9. Latency and ordering
============================

The latency and ordering rules that hold at the ports are listed in the
following table. Latencies not listed here are free.

=====================================  ==============================================================
Item                                   Rule
=====================================  ==============================================================
Refinement loop                        at most 24 cycles in every slot, read as LOOP_MAX; a stall of
                                       ``llr_tready`` that still holds back the carrier's data two
                                       slots back, or the previous slot's tone 1, when the loop
                                       result comes lengthens that slot's loop
Pass interval                          192 cycles at two lanes and 384 at one between passes that
                                       run back to back, read as PASS_MAX
Detection reports                      in the order of the passes and, within a pass, of the
                                       candidates
Refusal reports                        in the order of the commands
Msg3 end report                        after the handshake of the Msg3's last LLR beat
LLR beats of one Msg3                  in the order of section 3
LLR beats of different Msg3s           interleaved at any beat
Status mirror                          less than 1 us old
=====================================  ==============================================================

=========================
10. Contention
=========================

The outcome wherever two requests meet on one address or resource is given in
the following table.

===========================================  ====================================================================
Requests                                     Outcome
===========================================  ====================================================================
Ingest and the correlator on a preamble      The correlator reads first and ingest takes the free cycles. An
buffer                                       NPRACH beat of the carrier in the pass is kept in the port register,
                                             with ``tone_tready`` low, until the pass has ended, so ingest never
                                             writes a word that a pass reads.
Ingest and the demodulator on a payload      The read goes first. The ingest write waits in a hold queue of at
buffer                                       most 48 words and is written in a later cycle in which its buffer is
                                             free, and a read of a waiting word takes it from the queue. While the
                                             queue is full, a new write goes first and the read waits a cycle.
                                             The tone port is never stalled by this. A word is
                                             rewritten when slot *n* + 3 of its carrier starts. Within the stall
                                             limit of section 3 every word is read before, and after a longer
                                             stall the LLRs of the slots in progress are undefined.
Correlator and estimator on a bank           The estimator starts the reads of a hit only when no pass is running
                                             or ready to start. A pass that is requested during those reads
                                             starts after them. The ring never reaches the banks.
A new occasion's pass and unread hits of     The first pass of the new occasion waits until the estimator has
the same carrier                             read every hit of that carrier, and the passes queued behind it
                                             wait too. The new occasion's beats are taken meanwhile.
Estimator and refinement at the arctangent   Refinement goes first, and the estimator waits.
Detection and a full detection table         The detection is dropped without a report, and the drop count
                                             in STATUS is incremented.
Hits of a pass and an entry freed while      Order free. Every hit decided in the cycle of the freeing or
they are decided                             earlier finds the table full and is dropped, and the first hit
                                             decided later takes the entry. Reports keep candidate order.
Command and a busy context                   Refused with reason 2. The context is unchanged.
Command and the expiry of its entry in the   Order free. The command is either accepted or refused with
same cycle                                   reason 1.
Command and a tone in the same cycle         Order free. If the tone is symbol 0, tone 0 of the command's
                                             carrier, the Msg3 starts with that slot or with the next one.
Reports of different types                   Order free.
Ring access during a core reset              ID, CAPS and the staging registers answer with status 00. COMMIT
                                             and the core-mirror registers answer with status 01 and change
                                             nothing.
Ring access during the ring's refresh        Status 11 and no change, except a read of ID.
Commit while a commit is in flight           Status 01 and no change. The commit in flight completes.
Staging write while a commit is in flight    Staging changes, and the commit in flight keeps the value copied
                                             at its start.
Commit and a core reset                      The reload after the reset takes the new committed word.
Commit and a ring reset                      Active is wholly old or wholly new, and staging then reads the
                                             active value.
Commit and running traffic                   The new values apply from the cycle in which active loads.
===========================================  ====================================================================
