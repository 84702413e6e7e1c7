##############################
Runs O1, C2 and R8: 4:1 outline
##############################

================
1. Cause
================

The floorplan fixed the core width at the south SRAM row (four macros and
their channels, 3,298.56 um) and took the height from the area. Once the
netlist came out three times the first estimate, this gave a core of
3,298.56 x 1,273.86 um, 2.59:1, where the specification asks for about 4:1.

================
2. Fix
================

The core keeps the area that 50% utilization gave at RTL freeze
(4.2019 mm\ :sup:`2`) and takes its height and width from a 4:1 aspect:
4,102.08 x 1,024.38 um, and a die of 4,121.28 x 1,039.50 um (3.96:1,
4.2841 mm\ :sup:`2`). Each SRAM row starts at the west edge in the order of the
data flow. The tone channel and the report and command gap widen from 80 and
160 um to 240 um, and the accumulator channel from 40 to 120 um. What the rows
leave lies at their east ends (643.5 um south, 1,388.0 um north), where the
Msg3 chain and the LLR packer are placed. The pin groups keep their edges, and
each group's region now stops 2 um short of the SRAMs beside it. The floorplan
check holds the die aspect between 3.6 and 4.4 and the die area between
4,250,000 and 4,290,000 um\ :sup:`2`.

Run O1 (commit f02cfe0) was stopped in detailed routing because the report
and command group had packed against ``pay_buf2`` and ``cmd_data[31]``
reached 0.1 um past its west edge, which the floorplan check rejects. The
margin of 2 um was added and run R8 (commit 7322b99) started again from a
clean checkout. Both runs are equal up to the clock tree.

================
3. Clock trunks
================

The trunks of the new outline are 800 um longer. Run C2 built the tree three
times on O1's placement, with repeaters 300, 450 and 600 um apart. The
following table gives the own clock check on placement estimates at the slow
corner.

=================  ===========  ===============  ===========================
Spacing            Skew (ns)    Insertion (ns)   SRAM leads (ns)
=================  ===========  ===============  ===========================
300 um             0.163        2.238            0.936 to 1.091
450 um             0.189        2.183            0.852 to 1.115
600 um             0.182        2.159            0.900 to 1.155
=================  ===========  ===============  ===========================

Routing added 0.24 to
0.29 ns of insertion delay in runs R4, R6 and R7, which puts 300 um at the
2.5 ns target, so the flow spaces repeaters 600 um apart.

================
4. Results
================

The following table compares run R7, the last in the 2.59:1 outline, with run
R8 at each stage up to global routing. Figures are the flow's own, at the slow
corner in ``func`` with ``scan_en`` free.

=================================  ===================  ===================
Figure                             R7 (2.59:1)          R8 (3.96:1)
=================================  ===================  ===================
Die (um)                           3,317.76 x 1,288.98  4,121.28 x 1,039.50
Placement, worst slack (ns)        -3.792               -1.835
Placement repair, WNS (ns)         -0.333               -0.272
Clock tree, WNS (ns)               -1.608               -1.115
Timing repair, WNS / TNS (ns)      -0.291 / -13.6       -0.391 / -39.4
Hold buffers at SRAM inputs        161                  130
Global route, WNS / TNS (ns)       -0.215 / -0.37       -0.147 / -0.33
Global route, worst in func (ns)   -0.215               -0.047
Global route, hold (ns)            +0.071               +0.026
Overflow                           0                    0
Wire length (m)                    7.372                7.893
Usage Metal2 / 3 / 4 / 5 (%)       58.2 / 55.5 / 19.1   59.3 / 54.8 / 21.8
                                   / 18.1               / 22.6
Cell area at global route (um2)    1,940,466            1,944,498
=================================  ===================  ===================

Global routing overflows nowhere, and the longer band costs 7% more wire,
mostly on Metal4 and Metal5. The worst path of R8 at global routing runs from
``scan_en`` to ``ring_registers.committed_config[56]`` (-0.147 ns), a path that
the sign-off's func mode holds at 0. The worst functional paths run from
``msg3.rotation.dr_valid`` to the combiner queue (-0.047 ns), in the east half
of the band. R7's worst path there was the Msg3 sequencer's read parity
(-0.215 ns). The placement picture of R8 is doc/images/placement.png.

The detailed routing, repair and sign-off of R8 are recorded in
the record "Run R8: whole sign-off run in the 4:1 outline".
