#################################
Sorrel-RACH Integration Notes
#################################

============
1. Block
============

Sorrel-RACH is delivered as one hard block, ``rach``, with the top module
``rach_top``. The hand-off views are GDS, LEF, Liberty at the slow, fast and
typical corners, the netlist, SPEF at each corner (maximum RC with the slow
cells, minimum RC with the fast ones, nominal with the typical ones) and SDC for
the ``func`` and ``shift`` modes. The die is 4,121.28 x 1,039.50 um (core
4,102.08 x 1,024.38 um, aspect 3.96:1), with the long edges facing north and
south. The outline was fixed at RTL freeze. The final revision keeps the outline and every pin of the base revision,
so the chip needs no change when it is absorbed.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its power grid.
TopMetal2 over the block belongs to the chip.

==========
2. Pins
==========

The pins are grouped by interface, and each group is placed opposite the unit
that registers it. The groups and their edges are listed in the following
table, with coordinates from the south-west corner of the core.

=========  ========================================  ====  ==================================================
Edge       Interface                                 Pins  Position
=========  ========================================  ====  ==================================================
South      tones (``tone_*``)                        82    tone channel, x = 1,609 to 1,849 um
North      reports and commands (``rpt_*``,          100   gap between ``acc_bank1`` and ``pay_buf2``
           ``cmd_*``)
North      LLRs (``llr_*``)                          75    east of ``pay_buf2``, x = 2,714 um to the east end
West       clocks and resets                         4     centre of the band
West       register ring (``ring_in_*``,             20    band, next to the ring node
           ``ring_out_*``)
West       test (``scan_en``, ``test_mode``,         18    band
           ``scan_in``, ``scan_out``)
=========  ========================================  ====  ==================================================

Pins on the north and south edges are on Metal2 and pins on the west edge are on
Metal3. Every port is sampled or launched on the rising edge of its clock. The
exact pin shapes are in the LEF view.

=======================
3. Clocks and resets
=======================

The chip provides the clocks and resets listed in the following table.

================  ==========================================================================
Pin               Requirement
================  ==========================================================================
``clk_core``      118 MHz in functional use, 25 MHz in scan shift
``clk_ring``      25 MHz, the clock of the register ring, with no phase relation to
                  ``clk_core``
``rst_core_n``    active low, any timing of assertion and release, low for at least
                  160 ns with both clocks running
``rst_ring_n``    the same as ``rst_core_n``, and independent of it
================  ==========================================================================

Both resets are synchronized inside the block, so they need no timing relation
to the clocks. The outcome of each reset and of every ordering of the two is
given in the Sorrel-RACH Specification, section 3. With ``test_mode`` at 1 the
resets act directly, and the tester holds them high during shift and capture.
The insertion delay of the block's ``clk_core`` tree is given in the README, and
the chip balances its own tree to the block's clock pin with it.

=================
4. Port budgets
=================

The budgets are the part of the clock period that the chip may use outside the
block, and each applies to both directions of its interface. They are listed in
the following table.

==========================  ============  ============  ===============
Interface                   Clock         Budget        Mode
==========================  ============  ============  ===============
Tones                       ``clk_core``  3.4 ns        ``func``
LLRs                        ``clk_core``  3.0 ns        ``func``
Reports and commands        ``clk_core``  4.2 ns        ``func``
Register ring               ``clk_ring``  16 ns         ``func``
Scan and every port         both          16 ns         ``shift``
==========================  ============  ============  ===============

The block is timed with a sg13g2_buf_4 driving each input and 15 fF on each
output. Every output leaves a flop, and every input is captured by a flop
without logic that depends on another input.

==========
5. Power
==========

The block has one supply, VDD and VSS. Its power pins are the TopMetal1 straps,
which run north to south over the whole height of the block. They are 2.2 um
wide, and each net has one strap every 75.6 um. Measured from the west edge of
the die, the VDD straps are centred at x = 61.0 um + n x 75.6 um (55 straps) and
the VSS straps at x = 23.2 um + n x 75.6 um (56 straps).

The chip connects to them from TopMetal2 straps that run east to west over the
block, one VDD and one VSS strap in every 200 um of height. The IR-drop
analysis of the block assumes VDD straps centred 100 um above the south edge of
the core and every 200 um from there, and VSS straps 100 um above each VDD
strap. This gives five rows of each net over the 1,024.38 um core, and 271
VDD and 276 VSS feed points, where a strap is not cut by an SRAM. The analysis takes the crossings of these straps with
the block's TopMetal1 straps of the same net as ideal feed points. A chip grid
at another pitch or offset needs the analysis to be run again, with the feed
points regenerated from the power grid by the project's feed-point script.

Static IR drop across the chip is held within 3% of VDD per rail. Of this, the
block's share is 2% (24 mV at 1.2 V) from the feed points to the cell rails, and
the chip keeps 1% for its own grid down to the TopMetal2 crossings over the
block. The drop is analysed at the typical corner with the power of the
functional workload. Runs R10 and R12 read a worst drop of 1.37 mV on VDD
(0.11%) and 1.23 mV on VSS (0.10%) at 100.3 mW, against the block's share of
24 mV (2%). The final revision's layout of run R12, in R12's sign-off of it,
read 1.56 mV on VDD (0.13%) and 1.40 mV on VSS (0.12%) at 105.2 mW (run
S12). The sign-off holds the block to the
specification's 3%, and the share is compared here, not by a check.

=========
6. Scan
=========

The block has eight scan chains, which are listed in the following table. The
flow stitches them, and in the RTL ``scan_out`` is tied low.

=========  ==========================  ===============
Chain      Ports                       Clock
=========  ==========================  ===============
0          ``scan_in[0]``,             ``clk_ring``
           ``scan_out[0]``
1 to 7     ``scan_in[1:7]``,           ``clk_core``
           ``scan_out[1:7]``
=========  ==========================  ===============

Shift runs at 25 MHz on both clock pins with ``scan_en`` and ``test_mode``
at 1. In capture ``scan_en`` is 0 and ``test_mode`` stays at 1. In functional
use both are tied to 0. Each chain stays in one clock domain, and the clock gates
open during shift through their test enable. Because ``scan_en`` reaches the
scan-enable pins of chain 0 as well as those of chains 1 to 7, the shift
constraints give it an input delay on both clocks, and its setup and hold
are timed into every chain. The chain lengths are set by the
first full synthesis and given in the README. The SRAM macros are not on the
chains, and their BIST pins are tied off inside the block.

====================
7. Register ring
====================

The block is one node of the chip's 8-bit register ring, with node address
0x52, which is fixed at synthesis by the ``NODE_ADDRESS`` parameter. ID reads
0x5241_4348 at register 0x00, which lets the ring master find the node. The
node adds one ring cycle of delay to every byte. While ``rst_ring_n`` is low the
node forwards nothing, so the ring is broken at this node for the length of
the reset and a few cycles after it. The frame format and registers are given in
the Sorrel-RACH Interface, sections 6 and 7.

=================
8. System use
=================

The front end sends the tones of each carrier in symbol order and, within a
symbol, in tone order. The slot starts of every carrier are at least 640
``clk_core`` cycles apart, which the air rate meets with a wide margin. The
limits on stalls of the LLR port are derived for carriers that send every
NPUSCH slot in step, whether a Msg3 is placed on it or not, so the front end
should do so (Sorrel-RACH Interface, section 3).

The scheduler takes the reports without long stalls. A full report queue holds
back detections and closes the command port. Tags are void after a core reset
of the block, because generations restart and a new detection can reuse an old
tag, so the scheduler drops every tag that it holds when it resets the block.
A core reset also drops any LLR beat or report on offer, and the decoder and
scheduler discard a Msg3 whose LLRs were cut short by it.

Configuration is written into staging and takes effect only through a write to
COMMIT. REPS, the CELL registers and the carrier enables are committed
between the occasions and Msg3s of their carrier, because a change in the
middle of an occasion or a Msg3 leaves its result undefined.

============================
9. Revisions and views
============================

The block ships in two revisions with the same outline, pins, clocks, resets
and budgets. The base revision serves terrestrial cells. The final revision
adds Doppler-rate tracking (Sorrel-RACH Specification, section 18) and is an
engineering change on the base revision's routed database, so every cell and
wire outside the changed logic keeps its place. Both are rebuilt from one
checkout by ``make signoff``, which lays out the base revision, then the final
revision from the base's final database, and signs off both.

The views of each revision are listed in the following table. The base
revision's lie in ``build/rach/views`` and the final revision's in
``build/rach_final/views``, under the same file names.

=====================  ===========================================  ==========================
View                   Content                                      Made by
=====================  ===========================================  ==========================
``rach.gds``           layout, cells merged from the kit            ``make views``
``rach.lef``           abstract with pins and obstructions          ``make views``
``rach.v``             netlist of the routed block                  ``make views``
``rach_slow.lib``      timing model of the ``func`` mode at the     ``make views``
                       slow corner
``rach_typical.lib``   timing model of the ``func`` mode at the     ``make views``
                       typical corner
``rach_fast.lib``      timing model of the ``func`` mode at the     ``make views``
                       fast corner
``rach_slow.spef``     parasitics, maximum RC                       ``make views``
``rach_typical.spef``  parasitics, nominal RC                       ``make views``
``rach_fast.spef``     parasitics, minimum RC                       ``make views``
``rach_func.sdc``      constraints of the ``func`` mode             ``make views``
``rach_shift.sdc``     constraints of the ``shift`` mode            ``make views``
=====================  ===========================================  ==========================

The timing models and ``rach_func.sdc`` describe the ``func`` mode as it is
signed off, with ``test_mode`` and ``scan_en`` held at 0, so they carry no
arc of the scan-enable tree. Shift is timed at the chip's top with
``rach_shift.sdc`` on the netlist and parasitics, and no Liberty model of the
``shift`` mode is written.

The final revision's views are made by ``make final-views``. Each Liberty
corner is written in a session of its own, with only that corner's cells and
parasitics loaded, so that the fast model carries the fast delays. In run
R10's views the first output arc's rise delay at the table's first point
reads 4.494 ns in ``rach_slow.lib``, 2.752 ns in ``rach_typical.lib`` and
1.747 ns in ``rach_fast.lib``; a fast view written with the slow corner
loaded would carry the slow figure and hide hold misses at the chip's top.
