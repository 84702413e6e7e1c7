#########################
Sorrel-RACH Specification
#########################

==========
1. Design
==========

Sorrel-RACH detects NB-IoT random-access preambles (NPRACH formats 0 and 1)
and demodulates the early-data Msg3 (NPUSCH format 1) for four carriers with
two receive antennas each. Tones arrive from the FFT front end on an
AXI4-Stream port. Preamble tones are summed over each symbol group and
correlated over the repetitions of an occasion, and every candidate whose score
passes the threshold is reported to the uplink scheduler with its timing
advance, residual frequency and score. The scheduler answers with a placement
command, which loads one of four Msg3 contexts from the detection. The
demodulator then derotates, combines and demaps the Msg3 tones and sends soft
bits to the turbo decoder, while a refinement loop corrects the frequency from
the pilot of every slot.

The block is one flat level named ``rach`` with the top module ``rach_top``,
built in IHP SG13G2 with seven single-port 512 x 64 SRAMs
(RM_IHPSG13_1P_512x64_c2_bm_bist). The base revision is built first. The final
revision adds Doppler-rate tracking as an ECO in the same outline and with the
same pins (section 18).

The main figures of the block are listed in the following table.

===============================  =================================================
Item                             Value
===============================  =================================================
Core clock ``clk_core``          118 MHz (8.474 ns)
Ring clock ``clk_ring``          25 MHz (40 ns), asynchronous to ``clk_core``
Scan shift                       25 MHz on both clock pins
Carriers and antennas            4 and 2
Correlator lanes ``LANES``       1 or 2, set from the first synthesis (section 17)
Pass of one repetition           192 cycles at two lanes, 384 at one
Refinement loop                  21 to 24 cycles against the specification's limit of 24
Detection table                  16 entries
Msg3 contexts                    4, one per carrier
Memories                         seven single-port SRAMs of 512 words of 64 bits
Corners                          slow 1.08 V 125 C for setup and hold,
                                 fast 1.32 V -40 C for hold
===============================  =================================================

The ports and registers are specified in the Sorrel-RACH Interface, and the
chip-level requirements in the Sorrel-RACH Integration Notes.

==========
2. Clocks
==========

Both clocks enter on the west edge, and their parameters are given in the
following table.

==============  ============  ==============  ==========================================
Clock           Func period   Shift period    Contents
==============  ============  ==============  ==========================================
``clk_core``    8.474 ns      40 ns           every unit except those on ``clk_ring``
``clk_ring``    40 ns         40 ns           ring node, staging registers, committed
                                              word, status mirror
==============  ============  ==============  ==========================================

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes, with 5%
on-chip variation on cells and nets. The clocks are asynchronous. Every signal
that crosses between them either passes a two-flop synchronizer (``sync_2ff``)
or is a held word that is sampled only after a synchronized request. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` to one period of
the capturing clock, with ``set_false_path -hold``. Clock groups are not used,
so that every crossing path remains timed.

Clock gates (``clock_gate`` on sg13g2_slgcp_1) are instantiated in the RTL on
the correlator lanes, the estimator, the arctangent unit, the demodulator and
the LLR packer. The enable of every gate comes from a flop on the ungated clock,
and it is 1 during a core reset, so that the flops behind the gate take their
reset values with the clock running.

==================================
3. Resets and configuration
==================================

3.1 Reset synchronization
-------------------------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a two-flop ``reset_sync`` in its own
domain. Each half of a crossing handshake is cleared by the reset of its own
domain and by the reset of the other domain, which reaches it only through a
synchronizer. Memories are never reset. With ``test_mode`` at 1 the
synchronizers are bypassed and the port resets act directly.

Each reset must be held low for at least 160 ns (four ``clk_ring`` cycles, 19
``clk_core`` cycles), with both clocks running. The length is set by the
slower clock. A synchronizer in the ring domain sees a core reset within three
ring cycles (one cycle of sampling uncertainty and two stages), and one further
cycle lets the ring half of each handshake settle in its cleared state. The core
domain sees a ring reset within three core cycles, which the same length covers
with a wide margin. The SRAM wrappers' input registers have no reset and are
flushed by the first core cycle of a reset.

3.2 Configuration crossing
--------------------------

Configuration is written over the register ring into staging registers in the
ring domain. A write to COMMIT copies staging into the committed word and
raises a request. The committed word has no reset and is written only while the
request is low. The core synchronizes the request, loads its active registers
from the committed word, and raises an acknowledge, which the ring synchronizes
before it drops the request (a four-phase handshake). A commit sets the ring's
``committed_valid`` flag. A commit with ``CTRL.clear_stats`` set clears
PASS_MAX and LOOP_MAX once, and the staging bit returns to 0 when it is
committed.

Status travels the other way in a second four-phase handshake that carries a
snapshot of STATUS, PASS_MAX, LOOP_MAX and PASSES from the core to a mirror in
the ring domain without pause. A mirror read therefore returns values that
are less than 1 us old.

New configuration applies from the cycle in which the active registers load.
An occasion or a Msg3 in progress is not protected from a change of REPS, of
the carrier's CELLk register or of the carrier enable, and its result is then
undefined. Such changes are committed between the occasions and Msg3s of the
carrier.

3.3 Core reset
--------------

A core reset clears the data path, the pass queue, the detection table, the
Msg3 contexts and the report queue, and closes the four core ports as given in
the Sorrel-RACH Interface, section 8. After the release the core requests a
reload, and the ring side answers with the committed word if
``committed_valid`` is set and with the reset values otherwise. Uncommitted
staging is never loaded. The tone and command ports open in the cycle after
the active registers load. If a ring reset or refresh is in progress, the
reload waits for it to end, and the two resets then overlap (section 3.5).

With the ring recovered, the reload takes a fixed number of edges of each
clock, so the first cycle in which the ports take a transfer is bounded on both
sides. Cycle 1 is the first ``clk_core`` edge at which ``rst_core_n`` is high.
The steps are listed in the following table.

=====================================================  ============  ==========================
Step                                                   Clock         Edges
=====================================================  ============  ==========================
Reset synchronizer releases the core                   ``clk_core``  cycle 2
Reset-level flop, ring-state synchronizer, snapshot,   ``clk_core``  cycle 6
status request
Status request seen by the ring                        ``clk_ring``  2
Reload, send and configuration request flops           ``clk_ring``  3
Request seen by the core, active registers loaded      ``clk_core``  3
Port ready flops, first transfer                       ``clk_core``  2
=====================================================  ============  ==========================

The five ring edges end 160 to 200 ns (18.9 to 23.6 core cycles) after
cycle 6, depending on the phase of ``clk_ring``. The first transfer on the tone
and command ports therefore takes place at a ``clk_core`` edge from cycle 29 to
cycle 34, and never earlier. Both ports open in the same cycle. This holds with
the ring recovered and no commit in flight. Otherwise the ports open within
1 us, as the Sorrel-RACH Interface, section 8, states.

After a core reset, the NPRACH tones of each carrier are accepted and dropped
until symbol 0, tone 0 of a repetition that starts an occasion, and the NPUSCH
tones until symbol 0, tone 0 of a slot. No pass runs for a carrier before its
first new occasion, so that group sums left in the buffers from before the reset
are never read.

3.4 Ring reset
--------------

A ring reset clears staging and ``committed_valid`` and holds
``ring_out_valid`` low. The active configuration and all traffic continue
untouched. After the release the ring node requests a refresh, the core answers
with its active registers, and the ring loads staging and the committed word
from them and sets ``committed_valid``. Until the refresh completes, every
frame addressed to the node is answered with the busy status and changes
nothing, except that ID can be read.

3.5 Ordering of the two resets
------------------------------

The resets overlap when either is asserted while the other is asserted or its
recovery is incomplete. The recovery of the core ends when its ports open, and
that of the ring when the refresh completes. The outcome of every ordering is
given in the following table.

=========================================  ====================================================
Ordering                                   Outcome
=========================================  ====================================================
Core reset alone                           Active reloads the committed word. Staging is
                                           kept.
Ring reset alone                           Staging and the committed word load the active
                                           values. Traffic continues.
Core reset during a commit                 The core half is cleared. The reload takes the new
                                           committed word, so the commit takes effect.
Ring reset during a commit                 The core either completes the copy or drops it,
                                           and active is wholly old or wholly new. The
                                           refresh then copies active into staging.
Core reset, then ring reset before the     Overlap. Staging, the committed word and active
core recovers                              all load the reset values before any port opens.
Ring reset, then core reset before the     Overlap, with the same outcome.
ring recovers
Both asserted together, or one inside      Overlap, with the same outcome.
the other
Core reset after the ring has recovered    Two separate resets, each with its own outcome.
Ring reset after the core has recovered    Two separate resets, each with its own outcome.
=========================================  ====================================================

==========
4. Modes
==========

The block has two timing modes, which are defined in the following table.

=========  ============  =============  ========================================================
Mode       ``scan_en``   ``test_mode``  Behaviour
=========  ============  =============  ========================================================
``func``   0             0              both clocks at their functional periods
``shift``  1             1              both clocks at 40 ns, reset synchronizers bypassed,
                                        clock gates forced open by their test enable
=========  ============  =============  ========================================================

==========================
5. Units and pipeline
==========================

The data path is organized in three groups. The detection group D
(``rach_detect``) holds ingest, the correlator, the estimator and the report
queue. The Msg3 group M (``rach_msg3``) holds the arctangent unit, the detection
table and contexts, and the demodulator with its refinement loop. The control
group C in ``rach_top`` holds the ring node, the registers, the crossings and
the reset synchronizers. Signals between groups are registered at their source.

Ingest registers every tone beat, decodes its TUSER and classifies it. An
NPRACH tone is scaled and added into the symbol-group sum in a preamble buffer.
When the last tone of a repetition is written, ingest queues a pass request.
The correlator runs each pass over all 48 candidates, accumulates the products
into the hop-class words of the banks and updates the candidate scores. At the
last repetition of an occasion, every candidate at or above the threshold
enters the estimator's hit queue. The estimator turns the four hop-class sums
of each hit into a timing advance and a frequency, and the detection table
stores the result under a tag, which the report carries to the scheduler.

An NPUSCH tone is written into a payload buffer, and two cycles after its port
handshake the same tone is passed to the Msg3 group. Pilot tones go straight
to the channel estimate. Data tones are read back from the payload buffers once
the slot's pilot has been processed, derotated, combined over the antennas,
transform-decoded, demapped and packed into LLR beats.

The units are listed in the following table, in the order of the data flow.

===================  ======  =============================================================
Unit                 Group   Function
===================  ======  =============================================================
``tone_ingest``      D       tone port, TUSER decode, carrier schedules, five-symbol sums,
                             payload writes
``hop_sequence``     D       Gold sequences and hop offsets of the four carriers
``corr_ctrl``        D       pass queue, hop pattern, bank schedule
``corr_lane``        D       conjugate product per cycle, antenna sum, scaling (x ``LANES``)
``cand_update``      D       score add, threshold compare and entry write in one cycle
                             (one per bank)
``estimator``        D       hit queue, bank reads, timing advance and frequency
``report_out``       D       report queue of 8 entries and the report port
``atan_cordic``      M       pipelined vectoring arctangent, one request per cycle
``msg3_ctx``         M       detection table, contexts, command decisions, report words
``cmd_in``           M       command port
``pay_port``         M       payload buffer port arbiter
``demod_seq``        M       payload reads in runs of one data symbol, the held first
                             data tone of each slot
``dmrs_index``       M       pilot sequence index of the next slot of every context
``chan_est``         M       pilot rotation, DMRS correlation, channel estimate,
                             residual product
``refine``           M       residual angle, loop filter, frequency update, re-score
``phase_gen``        M       phase of every data tone, sine and cosine
``derotator``        M       two complex products, one per antenna
``first_tone_hold``  M       first data tone of each slot kept until tone 1 of its run
``combiner``         M       tone queue and maximum-ratio combining on one complex product
``deprecode``        M       transform decoding, a 12-point inverse DFT of every data symbol
``demapper``         M       QPSK soft bits of the decoded symbols
``llr_pack``         M       eight LLRs per beat, LLR port
``ring_node``        C       ring frame decode, forwarding and answers
``reg_file``         C       staging registers, committed word, status mirror
``cfg_cross``        C       commit, reload, refresh and status handshakes
===================  ======  =============================================================

Complex products use three real multipliers. Sine, cosine and channel words are
12 bits wide. The estimator and the scores use angles and magnitude
approximations instead of products.

============
6. Memories
============

All seven memories are RM_IHPSG13_1P_512x64_c2_bm_bist behind the
``sram_512x64`` wrapper, which registers the address, write data and controls
at the macro and captures the macro output in a register with no logic in front
of it. A request presented to the wrapper in cycle *t* is sampled by the macro
at the end of cycle *t* + 1, and its read data is valid in cycle *t* + 3. The
macro's clock-to-output time of 6.4 to 6.6 ns at the slow corner leaves no room
for logic on the read path. Memories are never reset, and no word is read
before it has been written in the current occasion or slot.

The contents and address maps of the memories are given in the following
table. Addresses are word addresses.

=============  =========================================  ==============================================
Instance       Contents                                   Address
=============  =========================================  ==============================================
``pre_buf0``   group sums of groups 0 and 2               128 carrier + 64 (group / 2) + tone,
                                                          384 words used
``pre_buf1``   group sums of groups 1 and 3               same as ``pre_buf0``
``pay_buf0``   NPUSCH tones in the port's TDATA layout    64 carrier + 16 symbol + tone,
``pay_buf1``                                              448 words used
``pay_buf2``
``acc_bank0``  hop-class words of even candidates         96 carrier + 4 (candidate / 2) + class
                                                          for words 0 to 383, and candidate entries at
                                                          384 + 24 carrier + candidate / 2
``acc_bank1``  hop-class words of odd candidates          same as ``acc_bank0``
=============  =========================================  ==============================================

A hop-class word holds I in bits [31:0] and Q in bits [63:32], both signed and
saturating. The classes are numbered 0 (hop +1), 1 (hop -1), 2 (hop +6) and 3
(hop -6). A candidate entry holds the unsigned saturating score in bits [31:0]
and the detected flag in bit 32, and bits [63:33] are 0.

Each carrier counts its NPUSCH slots *n* modulo 3, from 0 at the first slot
that ingest takes after a core reset or after the carrier is enabled, and
slot *n* is written whole into buffer *n* mod 3. The count advances with every
slot of the carrier, whether a Msg3 is placed on it or not, so carriers in
step that send every slot from the same core reset or enable keep equal
counts and write their slots *n* into the same buffer. A buffer is written
again by slot *n* + 3, so the words of slot *n* stay until slot *n* + 3
starts, and the slot that ingest writes never shares a buffer with the two
slots of its carrier before it. The demodulator records
the buffer that ingest reports for each slot, indexed by the Msg3's own slot
count modulo 3 (section 11.2), and needs no copy of the ingest slot count.
Section 11.4 gives the stall of the LLR port that this allows.

Ingest and the demodulator share the single port of each payload buffer. They
meet on a buffer that ingest is filling, either in the slot that the reader
reads or, when the carriers' slot counts or slot starts differ, in a later slot
of another carrier. A demodulator read always takes its buffer. An ingest write
that meets a read of its buffer waits in a hold queue of 48 entries (buffer,
address and data), and the oldest held write goes to its buffer in the next
cycle in which that buffer is neither read nor written by a new beat. A read
whose word still waits in the queue takes it from there, in the cycle of the
read, so a run of the sequencer (section 11.3) starts as soon as ingest has
taken every beat of its symbol and never waits for held writes. A run on a
symbol that ingest has already overwritten takes no read at all (section 11.4).

The queue grows by one in each cycle in which a read meets a write of its
buffer. While it is full, a new write goes to its buffer first and a read of
that buffer waits a cycle, so ingest is never stalled. The held writes leave
oldest first, over all three buffers, so a held write can wait behind held
writes for another buffer, which delays no read. The depth is measured, not
derived. With 12 and 24 entries, draws with the carriers' slot starts set apart
by fractions of a slot lost data after two stalls shorter than a slot (section
11.4), and with 48 none did.

The SRAM hold time on address and data is about 1 ns at the slow corner. Each
macro clock pin is therefore tapped about 1 ns ahead of the leaves of its own
wrapper registers (about 0.45 ns at the fast corner), which meets hold without
delay cells and gives the read path the same time.

===================
7. Number formats
===================

7.1 Formats
-----------

The formats used along the data path are listed in the following table.
Shifts are arithmetic, and angles are 16 bits with 2 pi = 65536.

==============================  ============  ====================================================
Quantity                        Bits          Rule
==============================  ============  ====================================================
Tone component at the port      16 signed     Q1.15
NPRACH tone after scaling       13 signed     port value shifted right by 3
Symbol-group sum                16 signed     sum of five scaled symbols, saturating
Antenna product component       31 signed     Y(g+1) conj(Y(g)) of the group sums
Product after antenna sum       32 signed     sum of both antennas, then shifted right by 7
Hop-class word component        32 signed     accumulated over repetitions, saturating
Candidate score                 32 unsigned   sum of magnitudes, saturating
Detection score ``score16``     16 unsigned   score shifted right by 8, saturating
Timing advance ``ta``           16 angle      phase per 3.75 kHz tone
Frequency ``freq``              16 angle      phase per NPRACH symbol group
Frequency word ``fw``           16 angle      phase per NPUSCH symbol
Tone ramp ``tw``                16 angle      phase per 15 kHz tone
Sine and cosine                 12 signed     round(2047 sin) and round(2047 cos) at the
                                              middle of the step given by the upper 10 bits
                                              of the phase
Pilot correlation term          18 signed     each component of the exact product of p and
                                              the factor exp(-j theta) sqrt(2) conj(d), which
                                              has 13-bit components, shifted right by 11, not
                                              saturated
Channel estimate component      12 signed     sum over 12 tones shifted right by 9
Derotated data component        16 signed     product shifted right by 11, saturating
Residual product component      25 signed     exact, sign-extended to 32 bits for the arctangent
Combined tone component         29 signed     exact
Slot exponent e                 5 unsigned    2 L - 1 for the bit length L of the slot's
                                              channel estimate components, 0 for L = 0
Scaled tone component           12 signed     combined value shifted right by e, rounded
                                              half up, clipped to +-2047
Four-point sum component        14 signed     exact
Decoded symbol component        16 signed     exact
LLR                             8 signed      decoded value shifted right by
                                              DEMAP.shift + 2 - e, or left where that is
                                              negative, saturating
==============================  ============  ====================================================

The magnitude approximation is mag(I, Q) = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1),
with each component limited to 31 bits first. It lies between 1 and 1.118 times
the true magnitude.

7.2 Preamble range
------------------

A full-scale preamble over the largest repetition count (REPS code 7, 128
repetitions) does not saturate any hop-class word. The bound is taken for the
worst input, with both components of every tone at -32768.

#. After the shift by 3 a component is at most 4,096 in magnitude, so a
   five-symbol sum is at most 20,480 and never reaches the 16-bit limit of
   32,767.
#. A product component I = ac + bd is at most 2 x 20,480\ :sup:`2` =
   838,860,800 in magnitude, below 2\ :sup:`30`.
#. The sum over two antennas is at most 1,677,721,600, below
   2\ :sup:`31` - 1 = 2,147,483,647, and after the shift by 7 it is at most
   13,107,200.
#. Each repetition adds at most one product to each class, so after 128
   repetitions a class word is at most 128 x 13,107,200 = 1,677,721,600, which
   is 78% of the 32-bit range.

For a tone of full-scale magnitude (32,768) the class words reach 838,860,800,
which is 39% of the range. The score adds three magnitudes per repetition. For
a full-scale magnitude it reaches at most 128 x 3 x 1.118 x 6,553,600 =
2.81 x 10\ :sup:`9`, below 2\ :sup:`32` - 1 = 4.29 x 10\ :sup:`9`. Only in the
corner case above does the score saturate, after 98 repetitions, which is
harmless because the score only grows and the comparison is "at or above".
The score of a noiseless tone of magnitude *A* on both antennas grows by about
0.0183 *A*\ :sup:`2` per repetition, so the reset threshold of 16,384 is
reached by *A* = 946 in one repetition and by 946 / sqrt(*N*) over *N*
repetitions.

7.3 Msg3 range
--------------

A rotated pilot tone keeps the magnitude of its input, at most
32,768 sqrt(2) = 46,341, and multiplying by sqrt(2) conj(d(t)) raises it to at most
65,536. The sum over 12 tones is at most 786,432, and after the shift by 9 the
channel estimate is at most 1,536 in magnitude, inside the 12-bit range without
saturation. The combined value is at most 2 x 2 x 1,536 x 32,767 =
2.01 x 10\ :sup:`8` per component, inside 29 bits.

The estimate bound of 1,536 gives L of at most 11 and e of at most 21, so the
shift u = DEMAP.shift + 2 - e of section 11.3 runs from -19 to 17. A left
shift by 8 or more saturates every value other than 0, and a right shift by 16
or more leaves 0 or -1. Transform decoding saturates only the scaled tone and
the LLR, and the scaled tone only for an input that its pilot does not
describe or for noise beyond the margin of section 11.3.
A scaled component is at most 2,047 in magnitude, so a four-point sum is at
most 8,188 (14 bits). The sum t and the difference d of two such sums are at
most 16,376, a0 + t is at most 24,564, a0 - (t >>> 1) at most 16,376 and
(887 d) >>> 10 at most 14,186. A decoded component is therefore at most
30,562 and fits 16 bits.

=============
8. Correlator
=============

8.1 Hop pattern
---------------

Candidate *c* (0 to 47) lies in band *b* = *c* / 12 with index *u* = *c* mod 12.
In repetition *r* of an occasion (*r* = 0 for the first), its tones in the four
symbol groups are 12 *b* + *n*\ :sub:`g`, with

::

    n0 = u                                for r = 0
    n0 = (u + f(r)) mod 12                for r >= 1
    n1 = n0 + 1 if n0 is even, else n0 - 1
    n2 = n1 + 6 if n1 < 6,     else n1 - 6
    n3 = n2 + 1 if n2 is even, else n2 - 1

The offset *f* is the hop between repetitions of TS 36.211 section 10.1.6.1,

::

    f(r) = (f(r - 1) + (sum over k = 0..8 of c(10 r + 1 + k) 2^k) mod 11 + 1) mod 12
    f(-1) = 0

where *c* is the Gold sequence of TS 36.211 section 7.2 with c_init equal to
the cell identity N_ID of the carrier (CELL\ *k* bits [8:0]). The sequence
restarts at the first beat of every occasion. An identity above 503 is used as
it is, as a c_init of up to 511.

The candidates of one band never share a tone in a group. An even *n0* gives
the hops +1, +6 or -6, and -1, and an odd *n0* gives -1, +6 or -6, and +1, so
each repetition touches three of the four classes. The classes +1 and -1 are
touched in every repetition. Class +6 is touched in a repetition with *n0* < 6
and class -6 in one with *n0* >= 6, so a candidate touches both only when its
*n0* falls in both halves during the occasion.

``hop_sequence`` in ``tone_ingest`` keeps the two 31-bit shift registers x1
and x2 of each carrier's Gold sequence as a window that starts at index
*n* = 10 *r* + 1, so the nine bits of the sum are bits 0 to 8 of x1 xor x2. At
the first beat of an occasion x1 loads its constant state at index 1601 and x2
loads its state from a fixed XOR network of the nine identity bits, since that
state is linear in c_init. One network serves the four carriers, because a beat
starts at most one occasion. A step adds (sum mod 11) + 1 to *f* modulo 12 and
moves both registers ten places ahead with a fixed XOR network. The sum is
folded with 32 = -1 (mod 11) and reduced into a registered residue, so a step
follows a cycle after the registers last moved. An occasion takes two steps
after its first beat, for f(0) and f(1), and each pass request one more. The
steps end within ten cycles, and the next request of the carrier comes at least
960 beats later, so f(r + 1) is always ready when the last beat of repetition
*r* takes it into the request.

8.2 Products and accumulation
-----------------------------

For each pair of adjacent groups *g* and *g* + 1 the lane forms
P = Y(g+1, a) conj(Y(g, a)) for both antennas *a*, sums the two and shifts the
sum right by 7. The three products of a candidate are added to their classes,
and the score grows by the sum of their magnitudes. In the first repetition of
an occasion the four class words are written, not added. The three touched
classes receive their products, the fourth receives zero, and the candidate
entry receives this repetition's score increment. A class first touched in a
later repetition therefore never adds to old data.

At the last repetition (*r* = 2\ :sup:`REPS` - 1) ``cand_update`` compares the
new score with THRESH (unsigned, at or above) and writes the detected flag. The
add, the compare and the entry write take one cycle. Every detected candidate
enters the hit queue, in ascending candidate order within a pass.

The plan called for forwarding between back-to-back updates of one entry. The
schedule of section 8.3 never issues them: the updates of one bank are at
least eight cycles apart, and an entry's write reaches the bank six cycles
after its read leaves the port. ``cand_update`` therefore reads every entry
from the bank and forwards nothing.

8.3 Bank schedule
-----------------

A pass is one carrier's repetition over all 48 candidates. At two lanes, lane
*k* serves the 24 candidates of bank *k* (even candidates in ``acc_bank0`` and
odd ones in ``acc_bank1``). Each candidate needs four read-modify-writes (three
class words and the entry), and a single-port bank takes two cycles for each,
so a bank is busy for 24 x 4 x 2 = 192 cycles per pass. That is its whole
bandwidth, and two banks bound a pass at 192 cycles for any number of lanes.
The lanes match it, since each takes one antenna sample per cycle and a pass
has 48 x 4 x 2 = 384 samples.

The wrapper registers put three cycles between a read and the write that uses
its data, so the candidate frames of a bank overlap. Reads go out in even
cycles and writes in odd cycles, as given in the following table for the frame
of candidate *j* of a bank, which starts at cycle F = 8 *j* of the pass.

========  =========================================================
Cycle     Bank access
========  =========================================================
F         read class word of the hop from group 0 to group 1
F + 1     write entry of candidate *j* - 1
F + 2     read class word of the hop from group 1 to group 2
F + 3     write class word of the hop from group 0 to group 1
F + 4     read class word of the hop from group 2 to group 3
F + 5     write class word of the hop from group 1 to group 2
F + 6     read entry
F + 7     write class word of the hop from group 2 to group 3
========  =========================================================

The entry of candidate *j* is written in cycle F + 9, the first odd cycle of
the next frame. In the first repetition no reads are needed, and the zero of
the untouched class is written in cycle F. The last entry write of a pass falls
in cycle 193, which is cycle 1 of the following pass, so passes of different
carriers run back to back with no gap and complete every 192 cycles. The lanes
run ahead of the bank schedule by the preamble read latency and their own
pipeline.

With one lane, the lane serves the two banks in turn, and each bank runs the
same frame at half rate, so a pass takes 384 cycles.

During a pass at two lanes each preamble buffer is read in half of the cycles
(two words per lane in each 8-cycle frame), and ingest takes the other half.
An NPRACH tone of a carrier whose pass is queued or running waits at the port
until the pass has ended, so a carrier has at most one pass queued and the
queue never holds more than four. Passes run in request order.

The estimator reaches a bank only when no pass is running and the pass at the
head of the queue, if any, is not ready to start. The first pass of a new
occasion is not ready while the estimator still holds unread hits of the same
carrier, because that pass overwrites their class words. It waits at the head
of the queue with the passes behind it, and the banks count as idle meanwhile.
Every pass releases its carrier at the port when it ends, the last pass of an
occasion included, so the tones of a new occasion are taken while the
estimator reads the hits of the previous one, and only the new occasion's
first pass waits. The ring never reaches the banks.

8.4 Pass figures
----------------

``pass_done`` is a pulse in the cycle in which a pass writes its last entry.
PASS_MAX holds the longest interval between consecutive pulses, counted only
when a pass was running or queued and ready to start throughout, so that idle
time and a first pass's wait for the estimator never count. The testbench reads PASS_MAX and CAPS over the ring at the end of the
workload, in which the repetitions of all four carriers end together, and
prints ``FIGURE rep_cycles`` and ``FIGURE lanes``. The goal is
rep_cycles x lanes <= 384, which both lane counts meet exactly, so no idle cycle
between passes is allowed.

==============
9. Estimator
==============

For each hit, between passes, the estimator reads the four class words and the
entry, and sends each class word (I, Q) to the arctangent unit. The four angles
*a0* (+1), *a1* (-1), *a2* (+6) and *a3* (-6) give the estimates as follows,
where wrap16 keeps the low 16 bits as a signed value.

::

    D1      = wrap16(a0 - a1)
    t1      = D1 >>> 1
    D6      = wrap16(a2 - a3)
    e       = wrap16(D6 - 12 t1)
    ta      = t1 + ((e * 5461) >>> 16)
    freq    = wrap16(a0 - t1)
    score16 = min(score >> 8, 65535)

Here *t1* is the timing phase per 3.75 kHz tone from the +1 and -1 hops, which
is unambiguous for timing offsets below 66.7 us in magnitude (the format 0
cyclic prefix), and *e* / 12 refines it from
the +6 and -6 hops (5461 / 65536 is 1/12 within 0.01%). The result
(carrier, candidate, ``ta``, ``freq``, ``score16``) goes to the detection
table in hit order.

The arctangent unit serves the estimator and refinement on two request ports,
and refinement always wins. The input is a signed 32-bit (x, y). Both are
shifted until the larger magnitude fills 16 bits, ten vectoring iterations run
at two per cycle, and the quadrant is corrected. The result is valid six cycles
after the request is accepted and carries the requester and a 4-bit tag. One
request is accepted per cycle. The angle is within 26 LSB (0.14 degree) of the
exact angle of the input, and the angle of (0, 0) is 0.

A hit whose class +6 or -6 was never touched in the occasion gets the angle 0
for that class, so the correction *e* / 12 carries no information and the
timing advance can be wrong by up to 1/24 of a turn (2,731 LSB). This happens
in every one-repetition occasion, and in a longer one for every candidate whose
*n0* stays in one half (section 8.1). In a two-repetition occasion these are
12 - 2 min(f(1), 12 - f(1)) of the twelve indices *u*, and none when f(1) = 6.

======================
10. Detection table
======================

The detection table in ``msg3_ctx`` holds 16 entries, whose fields are listed
in the following table.

==============  ====  ====================================================
Field           Bits  Meaning
==============  ====  ====================================================
valid           1     entry holds a detection
placed          1     a Msg3 has been placed from the entry
generation      2     incremented at every allocation of the entry
age             4     ticks since allocation, saturating at 15
carrier         2     carrier of the detection
candidate       6     candidate 0 to 47
ta              16    timing advance
freq            16    frequency
score16         16    detection score
==============  ====  ====================================================

A detection is stored in the lowest free entry, and its tag is
{generation, index}, six bits. When no entry is free the detection is dropped
without a report and the drop count in STATUS is incremented. A core reset
frees every entry and sets every generation to 0, so the first tag of an entry
after a reset has generation 1.

Unplaced entries age by one at a tick every 65,536 ``clk_core`` cycles
(555 us). An unplaced entry is freed at the first tick at which its age
reaches or passes EXPIRY, which also covers an EXPIRY lowered below the age or
set from 0, so it lives for more than EXPIRY - 1 and at most EXPIRY ticks.
EXPIRY = 0 disables expiry. A placed entry does not age. It is kept until its Msg3 ends and is then
freed. A stale tag is refused unless its index has since been allocated a
multiple of four times, which brings the 2-bit generation back to the same
value.

A placement command names a tag and a carrier. It is refused when the opcode is
not 1, when the entry is free or has another generation, when the entry's
carrier differs, or when the carrier's context is active, checked in that
order. An accepted command marks the entry placed and loads the carrier's
context from it. A later detection on the same carrier therefore never changes
a Msg3 in progress, and refinement re-scores from the table, never from the
banks, which may by then hold the next occasion.

=======================
11. Msg3 demodulation
=======================

11.1 Context load
-----------------

The NPUSCH format 1 Msg3 uses 15 kHz tones, 12 tones and seven symbols per
slot, with the DMRS pilot in symbol 3 and QPSK data in symbols 0, 1, 2, 4, 5
and 6. An accepted command loads the carrier's context as follows.

::

    fw      = (freq * 3344) >>> 16     phase per NPUSCH symbol
    tw      = 4 ta                     phase per 15 kHz tone
    theta_p = 3 fw                     phase at the pilot of the first slot

The factor 3344 / 65536 is the ratio of an NPUSCH symbol (1/14 ms) to a format 0
symbol group (1.4 ms). A format 1 group lasts 1.6 ms, so for format 1 the
starting frequency word is 14% too large. The phase error that this leaves is
at most three symbols' worth of 14% of the residual frequency in the first slot,
and the loop removes it from slot 2 onwards. The context also holds the slot
count (1 to 64), the tag, ``score16`` and the slot number of the next pilot
(section 11.5). The Msg3 starts with the first slot whose symbol 0, tone 0 of
that carrier is accepted after the command.

11.2 Slot processing
--------------------

The pilot of every slot is the NPUSCH DMRS of 12 subcarriers (TS 36.211
section 10.1.4.1.2), the base sequence d(t) = exp(j phi\ :sub:`u`\ (t) pi / 4),
t = 0 to 11, without cyclic shift. The values of phi\ :sub:`u`\ (t) are those of
TS 36.211 Table 5.5.1.2-1 (repeated as Table 10.1.4.1.2-3) for the sequence
index *u* of the slot. Since phi is -3, -1, 1 or 3, the components of
sqrt(2) d(t) are +1 or -1, and the block correlates with sqrt(2) d(t), which
takes only additions and subtractions. The index *u* of each slot is given in
section 11.5. For slot *n* of the Msg3 the following steps are taken, with all
angles modulo 65536.

::

    p'(t,a) = p(t,a) exp(-j (theta_p + tw t))
    H_a(n)  = sum over t of p'(t,a) sqrt(2) conj(d(t))
    R       = sum over a of H_a(n) conj(H_a(n-1))        slot 2 onwards
    r       = atan(R), or 0 in slot 1
    fw'     = fw + (((r >>> 3) + (r >>> 6) + (r >>> 9)) >>> LOOP.shift)
    theta   = theta_p + fw' (s - 3) + tw t               data symbol s, tone t
    y'(a)   = y(a) exp(-j theta)
    theta_p = theta_p + 7 fw'                            for slot n + 1
    fw      = fw'

The sum of the three shifts approximates r / 7 within 0.2%, so the loop gain is
2\ :sup:`-LOOP.shift` on the phase drift per symbol.

Slot *n*'s pilot corrects slot *n*'s own data, including symbols 0 to 2, which
wait in the payload buffer. Each data tone's phase is counted from the phase
used at that pilot, theta_p, plus the new frequency times the symbol distance
from the pilot. The channel estimate H\ :sub:`a`\ (n) absorbs any phase error
at the pilot, so the data and their channel estimate always refer to the same
phase.

Each carrier keeps H\ :sub:`0`\ (n) and H\ :sub:`1`\ (n), and fw' and
theta_p of slot *n* for its data phases, in three entries indexed by *n*
mod 3, where *n* counts the slots of the Msg3 from 0. Slot *n*'s estimate is
written with its last pilot tone and its phase entries with its loop result,
so both outlast the payload words of slot *n*, which stay until slot *n* + 3
starts (section 6). The residual R reads the previous slot's
entry, (*n* + 2) mod 3. The sequencer counts the slots of the Msg3 modulo 3 in
step with refinement, and every data tone carries its slot's index to the
phase generator and the combiner, which read the entries by it.

11.3 Combining, transform decoding and demapping
------------------------------------------------

Each derotated tone is combined over the antennas as
z = sum over a of conj(H_a(n)) y'(a), with one complex product used for both
antennas in turn.

The combiner takes one tone every two cycles on one complex product of three
real multipliers (conj(h) y with the pre-sums h_i - h_q, y_q - y_i and
y_i + y_q), and its output follows a tone six cycles after the tone enters an
empty queue. At the air rate the four
carriers bring 288 data tones per slot of 59,000 cycles, one tone per 205
cycles, and the payload buffers absorb every burst (the 36 tones of symbols 0
to 2 wait there for the pilot). The tone queue in front of the combiner
therefore only has to cover the sequencer's reaction time, not a burst.

The sequencer issues the data tones of a slot in runs. A run holds the 12
tones of one data symbol of one carrier in tone order, and no tone of another
carrier is issued between them. The only exception is the first data tone of a
slot (symbol 0, tone 0) taken on its loop result (section 12), which can be
issued at any point, also inside another carrier's run. The run of its symbol
then starts at tone 1. A run starts only when its whole symbol has been written
into the payload buffer and its buffer holds no write (section 6), and its reads
never wait for ingest. A run on an overwritten symbol after a longer stall
(section 11.4) reads nothing and starts without these conditions.

The carriers take turns by run. The turn passes to the next carrier with
every run started in turn, and a carrier that holds the turn but cannot start
gives way to the next carrier that can. While a carrier can start, at most
three runs of other carriers in turn therefore come between two of its runs.

One run is taken out of turn. A carrier whose first data tone went ahead on its
loop result, and whose reader therefore waits at tone 1 of symbol 0 of the slot
of its latest loop result, starts that run at the first run boundary at which
it can start, ahead of the carrier in turn. The turn stays where it was. After
a stall of the LLR port, however, a carrier in turn whose reader has fallen
behind keeps its place. The sequencer takes a drop of the combiner's space flag
of 31 cycles as a stall, because with ``llr_tready`` high the flag drops only
while four counted tones leave the combiner's queue, for about ten cycles (at
most 12 in the runs of the testbench without a stall). A reader has fallen
behind when it has the loop result of a later slot waiting, and the sequencer
counts the stall as over when no reader has. Section 12 gives the wait for tone
1 that this rule leaves.

An issued tone reaches the first-tone hold six cycles later (four phase stages
and two derotation stages), and the combiner one cycle after that. The hold
keeps the first data tone of each slot, one per carrier, and puts it back into
the stream in the cycle ahead of tone 1 of its symbol. The sequencer therefore
issues tone 1 of symbol 0 only after a cycle that issued no tone or a first
tone. The combiner so receives every data symbol whole and in tone order, and
each LLR beat holds four consecutive decoded symbols x(i) of one carrier.

Space in the combiner is counted in groups of four tones. The count grows by 4
when the tone that opens a group is issued (tone 0, 4 or 8 of a run, or tone 1
of a run whose tone 0 went ahead on its loop result) and falls by 1 as each
tone leaves the queue. Every group waits for the combiner's space flag, which
is set while at most 4 tones are counted besides a tone that enters the
multiplier in that cycle, and lags the issue by two cycles. That tone leaves in
the next cycle, before the group that the flag opens is counted. A first tone
on its loop result waits for nothing, and it is counted only when its group
opens. At least two tones are issued between two group openings, so
the count that a group waits on already holds every earlier group. The count
therefore never exceeds 4 + 4 = 8, and the queue holds 8 tones of 68 bits, the
tone in the multiplier included. A group opened by the flag reaches the queue
as the last counted tone leaves it, so the threshold of 4 keeps the combiner at
one tone every two cycles while ``llr_tready`` stays high. The bound holds for a
stall of any length, so a stalled LLR port only stops the sequencer.

A queued tone carries its carrier and slot index. The combiner reads
H\ :sub:`a`\ (n) from the channel estimate registers, and the tag from the
context, when the tone enters its multiplier. The tag changes only after the
Msg3 end report, which follows the last LLR beat, and the estimate of slot *n*
only with the last pilot tone of slot *n* + 3 (section 11.2). Within the stall
limit of section 11.4 every tone has left the queue by then.

The UE sends the 12 QPSK symbols x(i) of every data symbol
transform-precoded as z(k) = (1/sqrt 12) sum over i of
x(i) exp(-j 2 pi i k / 12) (TS 36.211 sections 10.1.3.4 and 5.3.3), so
``deprecode`` takes a 12-point inverse DFT of the 12 combined tones of every
data symbol of every carrier before the demapper. It uses the prime-factor
form 12 = 3 x 4, which needs no twiddle factors. Tone k enters row k mod 3 of
the four-point stage as its term n = (-k) mod 4, because
k = (4 r + 3 n) mod 12, and x(i) is read from column i mod 4 of that stage and
branch i mod 3 of the three-point stage.

The tones are scaled by a block exponent of the slot ahead of the transform,
and DEMAP.shift is applied after it. L is the smallest number for which all
four components of H\ :sub:`0`\ (n) and H\ :sub:`1`\ (n) lie in -2\ :sup:`L` to
2\ :sup:`L` - 1, so L runs from 0 to 11 and is the same for every tone of the
slot. The exponent is e = 2 L - 1, or 0 for L = 0, because the combined tones
grow with the square of the estimate. With s = DEMAP.shift and
u = s + 2 - e the steps are as follows, where every shift acts on each
component and every sum is exact.

::

    v(k)    = clip((z(k) + 2^(e-1)) >>> e)            v(k) = clip(z(k)) for e = 0
    A(r, c) = sum over n = 0 to 3 of j^(c n) v((4 r + 3 n) mod 12)
    a_r     = A(r, i mod 4),  t = a_1 + a_2,  d = a_1 - a_2
    X(i)    = a_0 + t                                   i mod 3 = 0
    X(i)    = a_0 - (t >>> 1) + j ((887 d) >>> 10)      i mod 3 = 1
    X(i)    = a_0 - (t >>> 1) - j ((887 d) >>> 10)      i mod 3 = 2
    LLR0(i) = sat8(Re X(i) >>> u)                       u >= 0
    LLR0(i) = sat8(Re X(i) x 2^(-u))                    u < 0
    LLR1(i) = the same of Im X(i)

Here clip limits a component to -2047 to 2047, r runs from 0 to 2 and c from
0 to 3, and sat8 limits a value of any width to -128 to 127. The four-point
stage needs only sign changes and swaps of I and Q. The constant
887 / 1024 = 0.86621 stands for sqrt(3) / 2 = 0.86603, and
887 = 2\ :sup:`10` - 2\ :sup:`7` - 2\ :sup:`3` - 1 is formed from shifted
copies of d. A negative LLR stands for bit 1 of the QPSK symbol
x(i) = ((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2).

The exponent keeps every data tone of a legal Msg3 clear of the clip. Each
component of an estimate is at most 2\ :sup:`L` in magnitude, so
S = \|H\ :sub:`0`\ \|\ :sup:`2` + \|H\ :sub:`1`\ \|\ :sup:`2` is at most
2\ :sup:`2L+2`. A data tone sent at its pilot's power arrives derotated as
c H\ :sub:`a`\ (n) z'(k), where c = 512 / (12 sqrt 2) = 30.17 follows from the
channel sum of section 11.2 and z'(k) is the precoded tone of unit mean power,
at most sqrt(12) in magnitude when all 12 symbols x(i) are in phase. Its
combined value is therefore at most c sqrt(12) S = 418 x 2\ :sup:`2L` per
component, which scales to at most 836. The clip at 2,047 leaves a factor of
2.45 (7.8 dB) above the largest data tone for noise. Noise alone on a data
tone and its pilot gives combined components with a standard deviation of
about 52 S, so the clip lies at least 4.9 standard deviations out, and about 20
where S is near its typical 2\ :sup:`2L`. For L of 8 or more (some
estimate component outside -128 to 127) no input clips at all, since a combined component
is at most 2\ :sup:`L+17` for any tone at the port. At the other end, the
smallest data tone of a slot with a given L (S = 2\ :sup:`2L-2`) scales to an
r.m.s. component of 10.7, so the rounding of v keeps a signal-to-noise ratio
of 31 dB.

Apart from the rounding of v, X(i) is 2\ :sup:`-e` times the transform of the
unscaled tones, so LLR0(i) and LLR1(i) are those of a decoding without a clip
at full width followed by sat8(X >>> (s + 2)), within the rounding of the
scaled tones and of the three-point stage, at most 8 units of X(i) before the
shift by u. The factor 1/sqrt(12) of the inverse transform is dropped, so X(i) is sqrt(12) x(i) on the scale of v, and
the shift by 2 leaves the LLRs at sqrt(12) / 4 = 0.87 of that scale. For data
tones of magnitude *A* at the tone port, received with a sum *G* of the power
gains of the two antennas, an LLR has a magnitude of about
0.02 *A*\ :sup:`2` *G* / 2\ :sup:`s`. DEMAP.shift is set so that this lies
near 32 to 64, which gives s = log2(*A*\ :sup:`2` *G* / 2,400) rounded. The
reset value 6 suits amplitudes near 400 and a shift of 14 suits 6,000. A
smaller shift saturates more LLRs but turns no sign.

The LLRs belong to the scrambled bits. The block does not undo the NPUSCH
scrambling of TS 36.211 section 10.1.3.1, because its sequence depends on the
RNTI and the frame number, which the block does not hold. The decoder
descrambles the LLRs.

``deprecode`` adds each tone into the four sums of its row as the tone
arrives, two sums per cycle, which keeps the combiner's rate of one tone every
two cycles. A complete symbol moves in one cycle into a second set of 12 sums,
from which the three-point stage reads one x(i) per cycle in the order x(0) to
x(11), in two pipeline stages, while the next symbol is collected. Each set
holds 12 complex words of 14 bits. The combiner forms e from the estimates
that it reads for each tone (the bit length of the OR of their components with
the sign folded in) and passes it with the tone. ``deprecode`` scales the tone
by it, keeps it with the symbol, and gives the demapper u with every decoded
value, limited to -8 to 16, which changes no LLR. With the LLR port ready, the first beat of
a symbol is offered 18 cycles after its tone 11 enters the combiner, so the
first beat of a slot follows tone 0 of that slot at the combiner input by 40
cycles when the other tones of symbol 0 follow it back to back.

The unit relies on the order that the first-tone hold gives the combiner's
input. The 12 tones of a data symbol of one carrier come as one contiguous run
in tone order, and the runs of a carrier come in symbol order. The unit counts
the tones of a run from 0 to 11 and keeps nothing of a run once it has moved
to the read-out set. Tones out of this order give undefined LLRs for their
symbols.

The LLR packer holds one beat being assembled and one on offer to the port.
The unit issues a decoded symbol only with one of eight packer credits, and the
combiner starts a tone only with one of 24 credits. Both kinds return four at a
time with every accepted beat, so nothing behind the combiner queue stalls,
and a stall of ``llr_tready`` of any length loses nothing in the unit or the
packer. The packer credits bound the packer. The 24 bound the unit, whose
collecting set would lose a tone that arrived while a complete symbol still
waits for the read-out set. The read-out waits only without a packer credit,
with eight decoded values in the pipeline and the packer, and because credits
return in fours and a symbol has 12 values it then still holds 4, 8 or 12
values. With 4 left, the complete symbol, the read-out, the packer and a new
tone would take 25 credits, so the new tone starts only after a beat has been
accepted, and the read-out empties within 4 cycles, before a tone started then
can pass the 6 cycles from the combiner's start to the unit. With 8 or 12 left,
at least 4 or 8 tones of the complete symbol can start only after the wait,
and their 8 or 16 cycles at the combiner's rate cover the read-out's 8 or 12
cycles. A symbol needs 12 credits and the read-out drains whenever beats are
accepted, so the credits never lock. While ``llr_tready`` stays high, the first
four credits of a symbol return 41 cycles after the start of its tone 0, in
which the combiner starts at most 21 tones. Any count from 21 to 24 therefore
keeps the combiner at its full rate and the unit without loss.

11.4 Re-score and end
---------------------

After the first slot's pilot, refinement forms m = mag(H\ :sub:`0`) +
mag(H\ :sub:`1`) and rescore = sat16((score16 >> 1) + (m >> 1)). A rescore
below PILOT_THRESH rejects the Msg3. No LLRs are sent for it, and a Msg3 end
report with code 1 follows. Otherwise every slot is demodulated, and a Msg3 end
report with code 0 follows the last LLR beat of the last slot. The entry is
freed when its end report is queued.

The demodulator keeps up when the slot starts of every carrier are at least
640 cycles apart, which the air rate of 59,000 cycles per slot exceeds by far.
A slot of four carriers takes 576 cycles for its 288 data tones at two
combiner cycles each, and 34 cycles for the loop and the pipeline, which
leaves 30 cycles of 640 spare.

A single stall of ``llr_tready`` that is shorter than one slot of the stalled
carrier at the tone port, and that finds the sequencer caught up, stops the
demodulator without loss of data. Slot *n* keeps its payload words and buffer
record at least until slot *n* + 3 starts (section 6), and its estimate and
phase entries until the last pilot tone and the loop result of slot *n* + 3
(section 11.2), so every tone of slot *n* must be issued before slot *n* + 3
starts. After such a stall the sequencer reads the waiting slots in order.

The count of this limit holds for carriers in step, whose beats of slot *n*
all come before any beat of slot *n* + 1, and whose slot counts are equal, so
that slot *n* of every carrier lies in one buffer (section 6). Once the last
beat of slot *n* has been taken, no carrier writes into that buffer until
slot *n* + 3 starts, so its reads are never refused, and a reader of slot *n*
can start at every turn. The stall delays the sequencer by its own length, and
the work from that point to the last tone of slot *n* of a carrier is counted
in the following table.

=====================================================================  ======
Work ahead of the last tone of slot *n* of a carrier                   Cycles
=====================================================================  ======
Its own runs of slot *n*, at most 6                                    144
Runs of other carriers in turn, three between two of its runs          432
Symbol 0 runs of slots *n* + 1 and *n* + 2 of the others, out of turn  144
Run open at the start of the count                                     24
Loop, pipeline and first data tones of two slots, 34 each              68
Total                                                                  812
=====================================================================  ======

With the slots of every carrier at a steady pace of *T* cycles, the last beat
of slot *n* comes before slot *n* + 1 starts, and the stall is shorter than
*T*, so the last tone of slot *n* is issued before cycle *T* + *T* + 812 of
the slot. That is before slot *n* + 3 starts, at cycle 3 *T*, when *T* is at
least 812. When the four carriers send each slot in one burst, with all its
beats within 336 cycles of its start, the last tone comes before cycle
336 + *T* + 812, and *T* of 574 or more suffices. The single-stall limit is
therefore derived from slot starts 574 cycles apart for burst slots and from
812 cycles apart for other traffic in step. For other traffic in step between
640 and 812 cycles, for carriers whose counts differ, and for carriers whose
slot starts are set apart by a fraction of a slot, it is measured, not
derived. In the last two cases a later slot of another carrier can share the
buffer of slot *n*, and the reads of slot *n* then meet its beats as section 6
describes. The paced draw of the
``short_stall_draws_2`` run of ``make assertions`` (a stall of 478 cycles at
640 cycles), the ``hold_queue`` run (stalls of 690 cycles at 700 cycles with
carrier 0 counting one slot behind the others) and the first stall of the
``recover_close_counts`` run below lose no data.

A stall leaves the sequencer behind by at most its own length of combiner work.
A later stall shorter than a slot loses no data when the sequencer has caught
up by the time it starts, and the recovery time is the ready time after the end
of a stall that this takes. For carriers in step, a reader that stands in a
slot whose last beat has come starts at every turn, as counted above. While any reader is behind in this way, the combiner therefore
idles only for the 34 cycles of the loop and the pipeline per slot, and the
sequencer gains at least *T* - 610 cycles per slot. When no reader is behind
in this way, every reader stands in a slot that ingest is writing or has just
left, and a stall then finds the sequencer caught up. A backlog of less than
one slot (*T*) is thus worked off within *T* / (*T* - 610) slots, which is
less than 22 slots from *T* = 640 onwards and less than 8 from *T* = 700. The
second stall also needs the single-stall limit above. The recovery time of 22
slots of the stalled carrier from slot starts 640 cycles apart, and 16 slots
from 700 cycles apart, that the Sorrel-RACH Interface, section 3, states is
therefore derived for burst slots in step, and for other traffic in step from
812 cycles. Below that pace for other traffic, for carriers whose counts
differ, and for carriers whose slot starts are set apart by a fraction of a
slot, it is measured: the ``recover_close_pace`` run (two stalls of 630
cycles, 22 slots apart at 640 cycles, with burst slots and with slots paced at
random) and the ``recover_close_counts`` run (the same with burst slots after
idle slots that set the carriers' counts one and two slots apart) lose no
data. The ``recover`` run (stalls of 546 and 477 cycles, 15,590 ready cycles
apart), the three ``recover_draws`` runs (nine pairs of stalls of 370 to 580
cycles), the ``recover_pace`` run (two stalls of 690 cycles, 16 slots apart at
700 cycles) and the ``recover_close`` run (two stalls of 630 cycles, 16 slots
apart at 640 cycles) repeat the burst case. The ``offset_stalls`` run (first
slot starts at 0, 868, 1,162 and 1,886 cycles on carriers 1, 3, 0 and 2, and
stalls of 630 and 333 cycles, 16,102 ready cycles apart), the ``offset_pairs``
run (first slot starts at 0, 290, 1,274 and 1,748 cycles, and stalls of 637 and
441 cycles, 23 slots apart) and the five ``offset_draws`` runs (ten draws of
first slot starts within two slots, a stall of 600 to 639 cycles, and a second
of 300 to 639 cycles 22 slots later) hold 64-slot and 40-slot Msg3s at slot
starts 640 cycles apart in bursts, and lose no data.

After a longer stall the LLRs of the slots in progress are undefined, because
their payload words and then their channel estimates can be rewritten before
their tones are issued. Their framing stays whole. The sequencer numbers the
slots of a Msg3 from 0 in three counts per carrier: the slot being written, the
loop results received, and the slot being read. A slot is read once its loop
result has come, and the reader takes every slot in order, also one whose data
have been overwritten. Every slot of the Msg3 therefore sends its 18 beats,
``llr_tlast`` comes on the last beat of the last slot, and the end report and
the release of the context follow it. The writer stops counting after the last
slot of the Msg3, which has at most 64, so the counts never wrap for a stall of
any length.

A run on a symbol of slot *n* that ingest has already overwritten takes no
payload read, and its tones go to the combiner with undefined data. This is
the case when ingest has started slot *n* + 4 of the Msg3, or when it has
started slot *n* + 3 and written tone 1 of that symbol in it. The symbol's
LLRs are then wrong whatever is read, because the inverse DFT of section 11.3
mixes all 12 tones. Such a run starts without waiting for the words of its
symbol, and its reads meet no beat of the burst that fills its buffer. The
choice is made at the start of the run and
holds for all its tones. Within the stall limits above no reader meets this
case, since every tone of slot *n* is issued before slot *n* + 3 starts.

11.5 Pilot sequence index
-------------------------

Every slot of a Msg3 has a slot number n\ :sub:`s` (0 to 19) within its radio
frame. The placement command gives the number of the first slot (Sorrel-RACH
Interface, section 5), and each later slot takes the next number, with 19
followed by 0. The sequence index *u* of a slot on carrier *k* follows from the
active CELLk register as given in the following table (TS 36.211 sections
10.1.4.1.2 and 10.1.4.1.3).

=================  ============================================================
Group hopping      Sequence index *u*
=================  ============================================================
off (bit 31 = 0)   CELLk bits [20:16]
on (bit 31 = 1)    (f\ :sub:`gh`\ (n\ :sub:`s`) + f\ :sub:`ss`) mod 30
=================  ============================================================

With group hopping on, f\ :sub:`ss` = (N\ :sub:`ID` + Delta\ :sub:`ss`) mod 30
and f\ :sub:`gh`\ (n\ :sub:`s`) = (sum over i = 0 to 7 of c(8 n\ :sub:`s` + i)
2\ :sup:`i`) mod 30, where N\ :sub:`ID` is CELLk bits [8:0], Delta\ :sub:`ss` is
CELLk bits [28:24], and c is the pseudo-random sequence of TS 36.211 section 7.2
with c\ :sub:`init` = floor(N\ :sub:`ID` / 30). The slot number and
Delta\ :sub:`ss` are not used while group hopping is off, and bits [20:16] are
not used while it is on. A Delta\ :sub:`ss` of 30 or 31 enters the sum as it
is. A sequence index of 30 or 31 from bits [20:16], and a slot number of 20 to 31
with group hopping on, give undefined pilots.

The unit ``dmrs_index`` computes the index of the next slot of every context in
four register stages, which serve the carriers in turn. The x2 sequence of TS 36.211
section 7.2 is linear in its initial state, so the eight bits c(8 n\ :sub:`s`) to
c(8 n\ :sub:`s` + 7) are the x1 bits of the slot number XOR the x2 bits of each
set bit of c\ :sub:`init`, and a table of 20 rows of six bytes, generated by
``scripts/hop_pattern.py``, holds them. A placement takes the stages out of turn
with the slot number of its command, so that the index of the first slot is
ready four cycles later, when the context's first pilot setup takes it. The
unit runs on the ungated clock, because the arm comes a cycle before the
demodulator's clock gate opens.
``chan_est`` takes the index of each slot at its pilot setup and looks up the
signs of sqrt(2) d(t) for each rotation factor as it generates the factor,
ahead of the pilot tone, so the table is not in the refinement loop.

=====================
12. Refinement loop
=====================

The loop runs from the last pilot tone of a slot at the tone port to the first
data tone of that slot derotated with the corrected frequency. Its stages are
listed in the following table.

=================================================  ======
Stage                                              Cycles
=================================================  ======
Port register and ingest classification            2
Pilot rotation with precomputed sine and cosine    2
DMRS correlation and channel sum                   2
Residual product                                   1
Antenna sum into the arctangent request register   1
Arctangent (normalize, 10 iterations, quadrant)    6
Register back and loop filter                      1
Phase of the first data tone                       2
Sine and cosine                                    2
Derotation                                         2
Total                                              21
=================================================  ======

The 21 cycles leave 3 cycles below the specification's limit of 24. The first
data tone of every slot is held from the ingest event that writes it into the
payload buffer, so no SRAM read is in the loop. In the cycle of a loop result
the sequencer loads that tone into its request register, ahead of any tone
waiting there and inside another carrier's run if need be, and issues it in the
next cycle with the new correction. It waits neither for space in the combiner
nor for the sequencer, so loop results in consecutive cycles each meet their
bound. A tone that it displaces has not been read yet and is requested again
later, so every tone of a run is read once. Refinement has priority
at the arctangent unit, so the loop never waits for the estimator.

The first tone takes this path when its carrier's reader waits at the start of
the slot, or is still in the previous slot after that slot's tone 1, whose
first tone has then left the hold. The reader then skips tone 0 when it
reaches the slot. Otherwise the first tone follows the earlier data in order,
and that slot's loop is longer. The path is therefore free for slot *n* + 1
when tone 1 of slot *n* has been issued before the loop result of slot
*n* + 1 comes.

The shortest time between two loop results of one carrier follows from the
tone port. Between the last pilot tones of slots *n* and *n* + 1 lie the 36
beats of symbols 4 to 6 of slot *n* and the 48 beats of symbols 0 to 3 of slot
*n* + 1, and the port takes at most one beat per cycle, so the two tones are at
least 84 cycles apart. With the last pilot tone of slot *n* in cycle 0, its
first data tone is issued in cycle 15, six cycles ahead of the derotator
output, and the loop result of slot *n* + 1 comes in cycle 98 or later. Tone 1
of slot *n* must therefore be issued within 82 cycles of its first tone. With
``llr_tready`` high the wait is counted as follows.

====================================================  ======
Wait after the first tone of slot *n*                 Cycles
====================================================  ======
Rest of the open run, 11 tones at two cycles each     22
First tones of the other three carriers               3
Two runs of other carriers at blocked run starts      48
Free cycle ahead of tone 1 and the space flag         3
Total                                                 76
====================================================  ======

At the first run boundary after its first tone the carrier takes the run out of
turn (section 11.3). It cannot start only while its buffer holds a write or is
read and written in that cycle (section 6), and then the carrier in turn runs
one symbol of 24 cycles before the next boundary. The 76 cycles leave 6 cycles
of the 82, so the bound holds when the run starts at one of the first three
boundaries. That is derived for a buffer that holds no write at the second
boundary, which is the case when the writes held by the open run have left the
queue within the 24 cycles of the next run. Those writes leave the queue oldest
first, each in a cycle in which its buffer takes no new beat (section 6), so
the time they take depends on how the other carriers' beats fall into the
buffers, and it is measured, not derived. The ``close_pilots`` run of
``make assertions`` measures it with four Msg3s at one beat per cycle, two
carriers whose ingest has moved into their next slot, and the last pilot
tones of one carrier 84 cycles apart, and reads LOOP_MAX 22. The
``close_pilot_pairs`` run does the same for two carriers whose last pilot
tones come 84 cycles apart one after the other, so that the carrier in turn
can have the loop result of a later slot waiting, and also reads LOOP_MAX 22. After a stall the count does
not hold, because a carrier in turn that has fallen behind keeps its place
(section 11.3).

The channel sum takes two cycles. The first compresses each correlation term
to two rows and the carry out of its low 11 bits, and the second adds them to
the estimate, so that no cycle holds both the product rows and the carry
propagation. The residual's antenna sum is not registered in the channel
estimate but feeds the arctangent request register in refinement directly,
which keeps the loop at 21 cycles.

The residual product runs on the six multipliers of the pilot rotation, in the
cycle after the slot's last pilot tone has been added into its estimate. A
pilot tone that arrives in that cycle waits in a queue of three tones, and the
tones behind it follow in order until a cycle without a pilot tone drains it.
When the pilots of four carriers arrive back to back, the residuals of the
first three carriers therefore delay the later pilots by one, two and three
cycles, and the fourth carrier's loop takes 24 cycles. A carrier's next pilot
follows its 72 data tones, which drain the queue, so it never holds more than
three tones.

LOOP_MAX holds the longest loop over every slot that has a residual (slot 2
onwards), and each slot is measured on its own. If the handshake of the slot's
last pilot tone (symbol 3, tone 11) is cycle 0, the loop count is the number of
the cycle in which the first data tone (symbol 0, tone 0) of that same slot,
derotated with the slot's new frequency, is valid at the derotator output.
After a stall of the LLR port the slots of one carrier can overlap, so that
the last pilot tones of later slots arrive before the first data tone of an
earlier slot. Refinement therefore keeps the cycle of each slot's last pilot
tone in three entries per carrier, indexed by the slot count modulo 3 like the
estimates and phase entries (section 11.2), and the first data tone carries
its slot index to the measurement. Up to three slots of a carrier can so be
outstanding. A slot whose first data tone is derotated only after the last
pilot tone of slot *n* + 3 of its carrier, which takes a stall of the LLR port
longer than a slot, leaves LOOP_MAX undefined until it is cleared. The workload
ends with four Msg3s whose NPUSCH beats come beat by beat in carrier order,
with the four pilots back to back, and mixed at random. The testbench reads
LOOP_MAX over the ring at the end of the workload, prints it as
``FIGURE loop_cycles`` and fails above 24, so the figure is the longest loop
of these patterns and of the rest of the workload. The pilots run checks the
same bound with four carriers beat by beat under a stall of the LLR port that
is shorter than a slot. The stall_loop run of the assertion bench reads
LOOP_MAX against the same bound after stalls longer than a slot, with the
beats of four carriers interleaved one by one and mixed at random, and the
short_stall_loop run after one stall shorter than a slot at slot starts 700
cycles apart. The stall_loop_bound run holds the same input to 2,116 cycles,
the figure that the sequencer read on it before the payload hold queue. The
figures that these runs read are given once, in the targets table of the
README. The six short_stall_loop_draws runs hold such a stall, of 600 to
690 cycles from 200 cycles after the fourth slot starts, in 48 draws with each
slot in one burst and the carriers' beats mixed at random. Each draw clears
LOOP_MAX ahead of its Msg3s and holds it to a bound of its own, 1,027 to 1,070
cycles as the reference model lists them.
The assertion bench also measures every slot's loop itself at the tone port
and the derotator output and holds LOOP_MAX to the longest of them in every
run. It counts only the beats that ingest takes, and where a
command meets symbol 0, tone 0 of its carrier in one cycle it follows the slot
with which the context starts the Msg3 (Sorrel-RACH Interface, section 10).

The loop filter and phase stages are kept to about 60% of the clock period in
the base revision, so that the final revision can add its rate term without an
extra stage.

====================================
13. Reports, commands and LLRs
====================================

Three kinds of report leave on the report port. A detection report carries the
tag, candidate, ``ta``, ``freq`` and ``score16`` of a new table entry. A
refusal report returns a refused command with its reason. A Msg3 end report
carries the loaded ``ta``, the final frequency word and the rescore, with code
0 for a completed and 1 for a rejected Msg3. Reports pass an 8-entry queue.
When it is full, detections wait in the estimator and the command port closes.

A command places one Msg3 of 1 to 64 slots and is either accepted silently or
answered by a refusal report. LLR beats carry eight LLRs of four consecutive
decoded symbols x(i) of one Msg3, 18 beats per slot, with the carrier and tag in TUSER and
TLAST on the last beat of the Msg3. The bit fields, ordering rules and
contention outcomes of all ports are given in the Sorrel-RACH Interface,
sections 2 to 10.

=============================
14. Scan and clock gating
=============================

The flow replaces every flop by its scan equivalent and stitches eight chains,
which are listed in the following table. The RTL carries the scan ports with
``scan_out`` tied low.

=========  =============  ==========================================================
Chain      Clock          Contents
=========  =============  ==========================================================
0          ``clk_ring``   ring node, staging, committed word, status mirror
1 to 7     ``clk_core``   every core flop, ordered by location from west to east
=========  =============  ==========================================================

No chain ends on the first stage of a synchronizer. Each chain stays in one
clock domain, so no lock-up latch is needed. During shift the clock gates are
opened by ``scan_en`` on their test enable, and ``test_mode`` bypasses the
reset synchronizers. A scan shift simulation flushes every chain. The chain
lengths are set by the first full synthesis and given in the README.

Clock gates are placed on the units that are idle most of the time. The lanes
and the estimator run only during passes and hits, the arctangent unit only for
hits and residuals, the demodulator only while a context is active, and the LLR
packer only while it holds a beat.

===============
15. Floorplan
===============

15.1 Outline
------------

Utilization is the standard-cell area of the base netlist after scan
replacement, divided by the core area less the SRAM area. The base is placed at
50%, and the final revision lands near 54% in the same outline. Each macro is
784.48 um wide and 191.34 um high, so the seven take 1.0507 mm\ :sup:`2`.

The outline was fixed at RTL freeze (commit c3639ea). The frozen netlist has
1.5773 mm\ :sup:`2` of cells with scan, so 50% utilization gives a core area of

    A = 1.0507 mm\ :sup:`2` + 1.5773 mm\ :sup:`2` / 0.5 = 4.2019 mm\ :sup:`2`.

The core keeps this area at an aspect of 4:1. Its height is rounded to whole
rows of 3.78 um and its width to whole sites of 0.48 um:

    H = (A / 4)\ :sup:`1/2` = 1,024.9 um, so 271 rows and 1,024.38 um,

    W = A / H = 4,101.9 um, so 8,546 sites and 4,102.08 um.

The die adds a margin of 9.6 um on the west and east and 7.56 um on the south
and north. The resulting outline is listed in the following table.

==============================  ===============================
Figure                          Value
==============================  ===============================
Core                            4,102.08 x 1,024.38 um
Die                             4,121.28 x 1,039.50 um
Die area                        4.2841 mm\ :sup:`2`
Die aspect                      3.96:1
Utilization of the base         50.05%
Band between the SRAM rows      641.70 um, of which 621.70 um
                                hold rows
==============================  ===============================

An earlier outline kept the width of the south SRAM row (3,298.56 um) and took
the height from the area, which gave 2.59:1 once the netlist came out three
times the first estimate.

15.2 Placement
--------------

The SRAM rows run along the long edges, in the order of the data flow. Each
row starts at the west edge of the core, and the width that the SRAMs and
their channels leave lies at the east end of each row, where the Msg3 chain
and the LLR packer are placed. The regions of the block are listed in the
following table, from south to north and from west to east. Coordinates are
taken from the south-west corner of the core.

=============================  ================================================================
Region                         Contents
=============================  ================================================================
South row (MX, pins north)     ``pre_buf0`` at x = 0, ``pre_buf1`` at 824.64 um, tone channel
                               from 1,609.12 to 1,849.44 um, ``pay_buf0`` at 1,849.44 um,
                               ``pay_buf1`` at 2,674.08 um, free from 3,458.56 um to the east
                               edge
North row (R0, pins south)     ``acc_bank0`` at x = 0, accumulator channel from 784.48 to
                               904.80 um, ``acc_bank1`` at 904.80 um, report and command gap
                               from 1,689.28 to 1,929.60 um, ``pay_buf2`` at 1,929.60 um, LLR
                               pins and free area from 2,714.08 um to the east edge
West end of the band           ring node, register file, reset synchronizers, west pins
Band, west half                lanes and ``cand_update``, between the preamble buffers and
                               the banks
Band, centre                   ingest beside the tone channel, estimator, arctangent unit,
                               report queue
East half                      ``msg3_ctx``, refinement, phase generator, derotator, channel
                               estimate, combiner, demapper, LLR packer, in the band and the
                               free ends of both rows
=============================  ================================================================

The tone channel holds the 82 tone pins at a pitch of 0.96 um (78.7 um) and
the buffers that carry the tone bus across the south row. The report and
command interfaces have 100 pins and need 96 um of edge at 0.96 um, and the LLR
interface has 75 pins and needs 72 um. The channels and the gap between SRAMs
carry only buffers, under soft placement blockages, and are at least 40 um
wide. A placement keep-out of 10 um runs along the pin edge of every SRAM for
pin access. Extra room is left around refinement and the phase generator for
the logic of the final revision. Paths between units more than 1 mm apart
(ingest to ``pre_buf0``, the lanes to their banks, and the arctangent unit) are
register to register.

Signals are routed on Metal1 to Metal5. Over the SRAMs Metal1 to Metal4 are
blocked, so the tone, accumulator and LLR buses cross the rows only in the
channels, the gap and the free ends.

=====================================
16. Power and clock distribution
=====================================

16.1 Power grid
---------------

Metal1 carries the cell rails. TopMetal1 straps run north to south over the
whole block and are its power pins (VDD and VSS). Metal5 straps run east to west
over each SRAM and cross its Metal4 supply pins (VDD!, VDDARRAY! and VSS!),
with VDDARRAY! tied to VDD. In the band Metal5 is left to signals, and the
TopMetal1 straps reach the rails through via stacks. TopMetal2 belongs to the
chip. The straps are listed in the following table.

=============  ==========  ==========  ===========================================
Layer          Width       Pitch       Position
=============  ==========  ==========  ===========================================
Metal1         0.44 um     3.78 um     cell rails, every row
Metal5         3.0 um      24 um       over each SRAM, first strap 6 um above its
                                       lower edge
TopMetal1      2.2 um      75.6 um     each net, whole height, VDD and VSS
                                       alternating, 37.8 um apart
=============  ==========  ==========  ===========================================

Static IR drop is analysed with the feed points at the crossings of the chip's
TopMetal2 straps with the block's TopMetal1 straps of the same net, at the
pitch and with the budget share given in the Sorrel-RACH Integration Notes,
section 5. The measured drop is given in the README.

16.2 Clock trees
----------------

Each clock gets its own tree after placement repair, built from its west pin
with sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 and with clusters of at most
eight sinks, because the kit's fanout limit of 8 holds on clock nets too.
Repeaters on the trunks are 600 um apart, because a buffer stage costs 0.11 to
0.13 ns at the slow corner whether it drives 190 or 410 um of wire, so the
number of stages sets the insertion delay across the 4.1 mm of the block.

Each clock gate of the RTL is copied in the layout once for every 128 registers
that it clocks. The registers are grouped by location, and each copy is placed
at the centre of its own group, so that it drives a local subtree instead of
one as wide as its unit. The copies share the gate's clock, enable and
test-enable nets, so every register sees the same gated clock as in the
netlist.

The branches behind the clock gates are balanced against the free branches
after the tree is built. The builder's own delay buffers, which make the free
registers' tree later than every gated branch, are removed first. A clock net
that the builder leaves with more than eight loads is split into parts of at
most eight nearby pins, each with its own buffer, and a register that the
builder hangs on a branching net gets a buffer of its own, since it would
otherwise be clocked a stage early. The registers behind each gate copy form
one group, and the free registers below each buffer that leads to registers
only form another. No group is delayed at the clock port, where a delay would
move every group and every SRAM tap alike. Each group is delayed at its input
by whole sg13g2_buf_4 stages of about 0.15 ns, as long as its mean arrival
ends at most a fifth of a stage past the latest group's, because the latest
group sets the insertion delay. This follows the SRAM taps below, whose chains
load the nets that they start from. Port registers are kept near the mean
clock arrival, so that every port budget sees the same latency.

The SRAM clock pins are on the register tree, without a separate macro tree.
Before the tree is built each SRAM clock pin is taken off the clock net, so
that the tree balances registers only. A lead of about 1 ns is half the
insertion delay, so the tree net with the right arrival lies near the root, up
to 1.5 mm from its SRAM. Each pin is therefore driven by its own chain of
sg13g2_buf_16 repeaters, at most 600 um apart, which starts beside the driver
of an ungated tree net and ends at the pin. The net is the one whose arrival,
with the chain's delay, is nearest the mean arrival of the SRAM's own input and
read-data registers less the lead. A net on the clock path of those registers
is preferred while it gives the lead within 0.05 ns, because the path that it
shares with them is spared the derates in the hold check. Such a tap still lies
near the root and earns little of that credit, so the lead wanted on the routed
tree is about 1.1 ns. The routes add 0.09 to 0.15 ns more to the registers'
clock paths than to the SRAM chains (run R4), so the flow aims at 1.05 ns on
placement estimates, which keeps the routed lead below 1.3 ns. Hold is repaired
on the same estimates, so a lower aim costs hold buffers at the SRAM inputs.
The choice is corrected from the measured lead after each balancing of the
branches, until it lies within 0.05 ns of the aim or no tap comes nearer. The
lead covers the macro's hold time on address and data (section 6) without delay
cells, and the read path gains the same time.

The balance is made on placement estimates, and the routes move the groups
apart again. On run R9's extraction the group means spread over 0.22 ns, and
the free registers alone over 0.28 ns. The tree is therefore balanced once
more on the routed extraction, ahead of the first eco round. A group whose
registers come within 0.03 ns of the insertion target loses the trim buffer in
front of its input, and a leaf net whose registers start the skew window gets
a trim buffer in front of its driver. Each move is made only where the
registers' setup slack at the slow corner, their hold slack at the fast corner
in both modes and the leads of the SRAMs that they feed can take it without a
repair, with 0.05 ns to spare on setup and 0.03 ns on hold and the lead. The
eco rounds that follow legalize and route the moved buffers.

The targets of the trees are listed in the following table. They hold at the
slow and fast corners with extracted parasitics, and are measured by the
project's own clock script. Skew is the latest less the earliest arrival over
the registers of one tree, and insertion delay the latest arrival, both from
the clock pin. The skew target equals the window in which sign-off holds the
port registers around the mean arrival.

==========================================  =================================
Target                                      Value
==========================================  =================================
Skew, each tree                             at most 0.30 ns
Insertion delay, each tree                  at most 2.5 ns
SRAM clock lead, slow corner                0.7 to 1.3 ns
SRAM clock lead, fast corner                0.3 to 0.7 ns
==========================================  =================================

==========
17. Size
==========

The units of the base revision, as synthesized at the slow corner before scan
insertion (``make synth``), are listed in the following table. Cells and area
are counted by module before the netlist is flattened, with each unit's clock
gate, tables and adders included. Each of the seven SRAMs adds 150,102
um\ :sup:`2` of macro area.

=================================  ===========  ===========  =================
Unit                               Multipliers  Cells        Area (um\ :sup:`2`)
=================================  ===========  ===========  =================
``tone_ingest``                    0            3,664        70,612
``hop_sequence``                   0            1,930        29,921
``corr_ctrl``                      0            529          9,136
``corr_lane`` (one)                3            12,012       157,874
``cand_update`` (two)              0            3,194        51,058
``estimator``                      0            2,564        44,767
``report_out``, ``cmd_in``         0            1,805        38,358
``atan_cordic``                    0            4,280        51,109
``msg3_ctx``                       0            6,618        109,702
``pay_port``, ``demod_seq``        0            4,264        65,855
``dmrs_index``                     0            890          11,317
``chan_est``                       6            19,721       279,016
``refine``                         0            4,728        79,735
``phase_gen``                      0            2,245        23,359
``derotator``                      6            8,231        94,561
``first_tone_hold``                0            1,796        27,933
``combiner``                       3            8,242        111,711
``deprecode``                      0            6,312        94,077
``demapper``, ``llr_pack``         0            1,186        17,015
Ring node, registers, crossings    0            3,767        74,356
SRAM wrapper registers             0            980          47,704
Total by module                    18           98,958       1,489,176
Flat netlist                                    98,799       1,487,716
=================================  ===========  ===========  =================

The flat netlist holds 15,106 flops, and 98,792 cells with its five buffers
and two ties aside. The first synthesis gave 114,238 cells at one lane, and a
second lane would add about 8,800 more, while the banks bound a pass at 192
cycles (section 8.3) whatever the lane count. ``LANES`` is therefore 1. A
multiplier maps to 1,000 to 1,650 cells in this kit, and a flop with an enable
takes a multiplexer, since the kit has no enable flop, so the planned size was
corrected to 92,000 cells at one lane. The cell hops, the pilot sequence
index, transform decoding and the first-tone hold bring the RTL to 98,799
cells, 7.4% above that plan.

=====================
18. Final revision
=====================

The final revision adds Doppler-rate tracking to the refinement loop. On a
satellite link the residual frequency of a UE keeps drifting during a Msg3, and
the loop of section 11.2 follows a constant drift only with a lag of
2\ :sup:`LOOP.shift` times the drift per slot. Refinement therefore also
estimates the drift per slot as a signed 16-bit rate, which is added to the
frequency word at every slot boundary, and the phase generator adds the
matching second-order term to the phase of every data tone. The rate is bounded
by a new register, RATE_LIMIT. Everything else, including the ports, the loop
stages and the report formats, is unchanged.

The revision is applied as a patch to a copy of the RTL, resynthesized, and
implemented by an ECO on the base database that keeps the matched cells in
place, with the same limits, pins and outline. With RATE_LIMIT at its reset
value the rate stays 0, and the final revision then demodulates every Msg3
bit for bit as the base revision does.

18.1 Rate tracking
------------------

The frequency word and the pilot phase are extended to 24 bits with 8
fraction bits, so that a drift of less than one unit per slot accumulates.
Here F is the extended frequency word, P the extended pilot phase, rho the
rate and Q(1) to Q(3) the second-order terms, all held per context. Slot *n*
of a Msg3 is processed as follows, with F and P modulo 2\ :sup:`24` and phases
modulo 65536. The residual r and the correction delta are formed exactly as in
section 11.2.

::

    theta_p = P >> 8                                    pilot phase of slot n
    delta   = ((r >>> 3) + (r >>> 6) + (r >>> 9)) >>> LOOP.shift
    F'      = F + 256 delta
    fw'     = F' >> 8
    theta   = theta_p + fw' (s - 3) + Q(|s - 3|) + tw t   data symbol s, tone t
    rho     = clamp(rho + ((256 delta) >>> rs), L)        rs = min(RATE_LIMIT.shift, 8)
    P       = P + 7 F' + ((7 rho) >>> 1)                  for slot n + 1
    F       = F' + rho                                    for slot n + 1
    Q(k)    = (k^2 x 2341 x rho + 2^22) >>> 23             for slot n + 1, k = 1 to 3

The rate accumulates the loop's own corrections. While the frequency drifts,
every correction delta has the sign of the drift, and the rate grows until it
carries the whole drift and the corrections average zero. It therefore settles
on the slot-to-slot drift that the pilot residual measures, without the bias
that the truncating shifts of the loop filter would give a sum of the residual
angles. The pilot phase of the next slot is advanced by seven symbols at the
mean frequency over the slot, F' + rho / 2. A data tone *d* = *s* - 3 symbols
from its pilot gains the phase rho *d*\ :sup:`2` / 3584 that the drift adds in
that time (1 / 3584 = 1 / (14 x 256), taken as 2341 / 2\ :sup:`23`, within
0.02%). Slot *n* uses the rate that predicted its pilot, and the rate formed
from its own correction applies from its pilot onwards, to the prediction of
slot *n* + 1 and to the data of slot *n* + 1.

The proportional gain of the loop is k = 2\ :sup:`-LOOP.shift` and the rate
gain k g, with g = 2\ :sup:`-rs`. Without rounding, the frequency and rate
errors that follow a change of the drift have the characteristic polynomial
z\ :sup:`2` - (2 - k - g k / 2) z + (1 - k + g k / 2), whose roots lie inside
the unit circle for every pair of shifts. RATE_LIMIT.shift = LOOP.shift + 2
places the two poles near critical damping. At the reset values (LOOP.shift 1,
RATE_LIMIT.shift 3) the poles lie at 0.824 and 0.645, and the rate comes
within 1% of a new drift after 28 slots. For large rs the slower pole
approaches 1 - g, so the rate follows a change with a time constant of about
2\ :sup:`rs` slots.

For rs from 0 to 8 every step 256 delta / 2\ :sup:`rs` is a whole number of rate
units, so the rate sums the corrections exactly and settles on the drift with
no bias for either sign. A shift beyond 8 would floor the step, which would
then ignore every positive delta below 2\ :sup:`rs - 8` and turn every small
negative one into -1, and its time constant of 512 slots or more would serve
no Msg3 of at most 64 slots. The shift therefore stops at 8, and a field value
of 9 to 15 acts as 8.

The fixed-point rate circles the drift in a limit cycle of a few steps, so its
settled value is taken as a mean. With L at 32,767, for every RATE_LIMIT.shift
from 0 to 15 and every LOOP.shift from 0 to 2, the mean rate over the last 4,096
of 8,000 slots lies within 1 unit of a constant drift of +300, -300, +1,200 or
-1,200 units, and within 1 unit of 0 at zero drift with a residual noise of 30
phase units r.m.s. The means for a drift and its negative add up to within
1 unit of 0. A larger LOOP.shift widens the dead band of the loop filter's
truncation, and the rate then settles only to within that band.

The units of the rate are given in the following table, for the 15 kHz tone
spacing and 0.5 ms slots of NPUSCH format 1.

==============================  ====================================================
Quantity                        Value
==============================  ====================================================
Frequency unit (fw LSB)         2 pi / 65536 per symbol, 0.2136 Hz
Rate unit (rho LSB)             1/256 frequency unit per slot, 1.669 Hz/s
Largest rate                    32,767 units, 54.7 kHz/s
==============================  ====================================================

18.2 Formats and arithmetic
---------------------------

The formats added by the final revision are listed in the following table.
Shifts are arithmetic and floor their result, and no value saturates except
the rate at its clamp.

==============================  ============  ====================================================
Quantity                        Bits          Rule
==============================  ============  ====================================================
Extended frequency word F       24 angle      8 fraction bits, fw = F[23:8], wraps
Extended pilot phase P          24 angle      8 fraction bits, theta_p = P[23:8], wraps
Rate rho                        16 signed     1/256 frequency unit per slot, from -L to L
Rate step                       24 signed     (256 delta) >>> rs, exact, rs at most 8
Rate sum                        25 signed     rho + step, exact, then clamped
Product 2341 rho                28 signed     exact
Second-order term Q(k)          8 signed      (k\ :sup:`2` x 2341 rho + 2\ :sup:`22`) >>> 23, half
                                              rounded up, -82 to 82
Drift of the pilot phase        19 signed     (7 rho) >>> 1
First-tone base                 16 angle      P[23:8] - 3 F[23:8] + Q(3) + 2 from the next
                                              slot's P, F and Q(3), wraps
==============================  ============  ====================================================

Since delta has no fraction bits, the addition of the correction leaves the
fraction of F untouched, and F'[23:8] = F[23:8] + delta modulo 65536. The
first-tone base is the one that the fast path of the phase generator reads
(section 12). It gives the first data tone the phase base - 3 delta - 2, which
equals the phase of the formula above for *s* = 0 and *t* = 0.

18.3 Clamp and wrap
-------------------

The rate is clamped at both signs to the limit L = RATE_LIMIT.limit, as
rho = min(max(sum, -L), L). The step and the sum are formed at full width, so
no wrap precedes the clamp. L is 0 to 32,767, so the rate never takes the
value -32,768 and the clamp is symmetric. With L = 0 the rate stays 0, F and P
keep zero fractions and every Q is 0, so the arithmetic reduces to that of the
base.

F and P wrap. Both are angles, and every use of them is taken modulo one turn
(the phase of a data tone, the phase of the next pilot), so a wrapped word
gives exactly the phases that an unbounded word would. Saturating F would
instead leave a frequency error whose phase grows by every symbol, and would
depart from the base revision, whose 16-bit word wraps. A wrap of F means a
frequency of half a symbol rate (7 kHz), beyond which any frequency word
aliases. The rate cannot run away, because it is clamped.

18.4 Start and end of a Msg3
----------------------------

A placement loads the context as in section 11.1 and also sets
F = 256 fw, P = 256 theta_p, rho = 0 and every Q to 0. In the same cycle the
context copies the active RATE_LIMIT and keeps that copy until the Msg3 ends.

The first slot has no earlier residual, so its r and delta are 0, its rate
step is 0 and slot 2 is predicted with rho = 0. The rate first moves with the
correction of slot 2, and it first applies to the prediction and the data of
slot 3. A Msg3 of one or two slots is therefore demodulated exactly as in the
base, and so is a Msg3 rejected after its first pilot (section 11.4), which
runs no loop. After the last slot F, P and Q are not advanced, so the Msg3 end
report carries the corrected word fw' of the last pilot, as in the base.

Every slot of a Msg3 has a pilot. The Msg3 takes the slots of its carrier as
they start at the tone port (section 11.1), and symbol 3 of every slot is the
pilot (Sorrel-RACH Interface, section 2.1), so the block never meets a Msg3
slot without one. F, P and rho advance once per slot, where the base
advances fw and theta_p (section 11.2), and never by elapsed time. The idle
time between two slots at the port has no effect, and one slot is the largest
advance, so the 19-bit drift of the pilot phase holds every case. Like the
base, the final revision takes the slots of a Msg3 to follow each other on the
air, seven symbols apart. A Msg3 postponed in part (around an NPRACH occasion,
for example) is outside what either revision demodulates, because the phase
that accrues over the gap appears as a residual at the next pilot. The
scheduler therefore places only Msg3s whose slots are contiguous on the air.

18.5 Loop timing
----------------

The rate takes no stage of the refinement loop. The first data tone of a slot
is still derotated from the registered correction delta and the first-tone
base alone (section 12), and the second-order term of that tone, Q(3), is
already part of the base, which was formed a slot earlier. The rate is formed
in a pipeline that runs beside the loop from the same correction and writes
only registers that the carrier's next slot reads. The cycles of both are given
in the following table, counted as in section 12 from the handshake of the
slot's last pilot tone.

=======  ==================================================  ===================================================
Cycle    Loop                                                Rate pipeline
=======  ==================================================  ===================================================
1 - 14   ingest to arctangent, as in section 12
15       arctangent result, loop filter, delta registered    delta copied into the pipeline's own register
16       phase of the first data tone, rows                  rate step, slot table takes the slot's Q(1) to Q(3)
17       phase of the first data tone, sum                   rate sum, clamp, rho written
18       sine and cosine                                     F and P advanced, product 2341 rho
19       sine and cosine                                     Q(1) to Q(3) of the next slot
20       derotation                                          first-tone base of the next slot
21       first data tone valid at the derotator output
=======  ==================================================  ===================================================

The register that feeds the pipeline is a copy of the loop's own delta
register, so the loop filter drives one more flop and no logic. Loop results of
different carriers reach the pipeline at most one per cycle, and the pipeline
takes one per cycle, so four back-to-back results pass without a stall, each in
its own stage. The fourth of them enters in cycle 18 and writes its last
register in cycle 23.

The pilot rotation's factor generator (section 12) takes the next slot's pilot
phase from the advanced P, one cycle later than the base takes theta_p. This
moves only the preparation of the factors, which ends long before the
carrier's next pilot tone. That tone follows the 72 data tones of symbols 4 to
6 and 0 to 2, and its handshake is in cycle 73 at the earliest. A pilot tone
is rotated as many cycles after its handshake as in the base. The loop
therefore keeps its 21 cycles, and 24 when the pilots of four carriers arrive
back to back (section 12), against the specification's limit of 24.

The data tones after the first take Q(\|s - 3\|) from the slot table of their
carrier and slot index (section 11.2) as a ninth row of the first phase stage. A table kept
per carrier is also kept per Msg3, because a carrier never holds two Msg3s at
once. Each carrier has one context (section 1), a placement on a carrier whose
context is active is refused (section 10), and the context stays active until
the end report of its Msg3 is queued, after its last data tone (section 11.4).
A new Msg3 writes each entry in cycle 16 of its own slot, before its second
data tone reads the entry in cycle 17. The 3:2 compressors reduce nine rows to
two in four levels, as they do eight, so the stage keeps its depth. The fast
path of the first tone is unchanged.

18.6 Register
-------------

RATE_LIMIT is a staging register on the ring. It is committed with the other
configuration by a write to COMMIT (section 3.2), and its active value is
reloaded after a core reset and copied back into staging by the refresh after
a ring reset, like the other staging registers. The committed word and the
status snapshot each grow by its 19 bits. CAPS gains a bit that tells the
revisions apart. Both registers are listed in the following table, in the
format of the Sorrel-RACH Interface, section 7.

=======  ============  =======  ==============  ===============  =========================================
Addr     Name          Access   Held in         Reset            Fields
=======  ============  =======  ==============  ===============  =========================================
0x06     RATE_LIMIT    RW       ring staging    0x0003_0000      [14:0] limit L, unsigned, in rate
                                                                 units, [19:16] shift, where 9 to 15
                                                                 act as 8
0x0D     CAPS          RO       ring            0x0001_1041      as in the base, and [16] rate tracking
=======  ============  =======  ==============  ===============  =========================================

The reset limit of 0 keeps the rate at 0 until a limit is committed. A context
uses the value that was active when it was loaded, so a new limit or shift
applies to every Msg3 placed after the commit has loaded the active registers,
and never to a Msg3 in progress. The outcome of each event during a Msg3 is
given in the following table.

===========================================  ====================================================================
Event during a Msg3                          Outcome
===========================================  ====================================================================
Write of RATE_LIMIT                          Staging changes. The Msg3 keeps its copy.
Commit                                       Active loads. The Msg3 keeps its copy, and later placements take
                                             the new value.
Commit load in the cycle in which a context  Order free. The new context takes the old or the new value.
loads
Core reset                                   The Msg3 is abandoned without an end report, as in section 3.3.
                                             The rate pipeline is cleared. Active RATE_LIMIT reloads with the
                                             other registers, and the command port opens only after that load
                                             (section 3.3, first transfer in cycle 29 to 34), so the first
                                             placement after the reset copies the reloaded value.
Ring reset                                   The Msg3 continues with its copy. After the refresh, staging reads
                                             the active value.
Both resets                                  As a core reset, with staging, the committed word and active at
                                             their reset values when the resets overlap (section 3.5).
===========================================  ====================================================================

The rate, the fractions of F and P, the copy of RATE_LIMIT and the Q terms
have no reset, because a placement loads them before any slot reads them. The
valid flags of the rate pipeline are reset with the core.

18.7 Size
---------

The flops that the final revision adds are listed in the following table.

=================================================  ===========  =======
Item                                               Per unit     Flops
=================================================  ===========  =======
Rate, fractions of F and P, RATE_LIMIT copy,       75           300
next slot's Q(1) to Q(3), per context
Slot tables of Q(1) to Q(3), per carrier and       24           288
slot index
Rate pipeline, cycles 15 to 20                                  130
RATE_LIMIT in staging, committed word, active                   76
and status snapshot
Total                                                           about 800
=================================================  ===========  =======

The arithmetic adds the rate step (a 4-level shifter that stops at 8), the rate
sum and clamp, the 24-bit advances of F and P, the constant product 2341 rho
with its three rounded terms, the first-tone base, the carrier multiplexers of
the pipeline and the ninth phase row with its select. With the kit's costs of
section 17 this is about 4,000 cells of logic, and the 800 flops with their
enable multiplexers add about 1,600 more. The estimate is about 5,600 cells, 6%
of the frozen 91,127, and about 100,000 um\ :sup:`2` after scan replacement, 6%
of the base's 1,570,761 um\ :sup:`2`. The final revision then lands near 53%
utilization in the base outline, against about 54% planned. The trial synthesis
of the patch replaces this estimate.
