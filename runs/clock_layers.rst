##############################################
Run C3: clock trunks on Metal4 and Metal5
##############################################

================
1. Cause
================

Run R8's routed tree reached 2.510 ns of insertion delay at the slow corner,
0.35 ns over its estimate at the tree stage (2.159 ns). The estimates take the
clock nets on Metal4 and Metal5, at 0.63 and 0.68 ohm/um, but the router was
free to use every signal layer, and it put most of the trunk wire on Metal2
and Metal3, at 2.5 and 1.5 ohm/um. The following table gives the routed
clock wire of R8's final database by layer (scripts/clock_wire_layers.tcl).
Trunk nets drive only buffers and SRAM clock pins, leaf nets the registers and
clock gates.

=========  ======  =============  =============  =============  =============
Kind       Nets    Metal2 (um)    Metal3 (um)    Metal4 (um)    Metal5 (um)
=========  ======  =============  =============  =============  =============
Trunk      559     29,795         59,141         30,452         25,092
Leaf       2,546   81,914         108,631        8,228          6,739
=========  ======  =============  =============  =============  =============

61% of the trunk wire lies on Metal2 and Metal3.

================
2. Fix
================

The global router takes a layer range for clock nets that drive no register
(``set_routing_layers -clock``), and the flow now gives it Metal4 to Metal5
(``clock_layers`` in flow/settings.tcl) in every stage that routes. Leaf nets
keep the signal layers, since their pins are on Metal1 and their wires are
short.

Run C3 routed R8's global-route database (build/rach/grt.odb of commit 7322b99)
again in both ways and read the own clock check on the global router's
parasitics (``CHECK_SPEF=global_route``, with ``CHECK_CLOCK_LAYERS=none`` for
the old way). The routes of the rest of the design were not repaired, so the
figures compare the tree only.

=====================================  ====================  ====================
Slow corner, global-route parasitics   Signal layers (R8)    Metal4-Metal5 (C3)
=====================================  ====================  ====================
``clk_core`` skew (ns)                 0.307                 0.193
``clk_core`` insertion delay (ns)      3.035                 2.208
Mean, earliest arrival (ns)            2.846, 2.727          2.109, 2.015
``clk_ring`` insertion delay (ns)      1.476                 0.985
SRAM lead (ns)                         1.075-1.391           0.931-1.185
SRAM leads out of 0.70-1.30 ns         3                     0
Overflow                               0                     0
Metal4, Metal5 usage                   21.91%, 22.86%        22.35%, 23.53%
=====================================  ====================  ====================

The global router's parasitics read the tree 0.5 ns later than R8's
extraction did (3.035 against 2.510 ns), so the routed figure of the new tree
is not known from C3. It is measured in the next whole run.

================
3. Open points
================

Only the tree was compared. Setup and hold after repair, detailed routing on
the denser Metal4 and Metal5, and the routed insertion delay come from run R9.
