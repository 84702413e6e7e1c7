#####################################################################
Runs D3 to D5: the final revision's patch on run R15's base, again
#####################################################################

1. Purpose
==========

The final revision's first eco round in run R15 ended at -3.456 ns, worse
than its patch on estimates (-0.861 ns), and the new nets of that round were
long. D3 to D5 ran the patch stage alone, ``flow/patch.tcl`` of commit
c8488b9, on R15's base database and R15's synthesis of the final revision,
outside make (``BUILD_DIR`` a scratch folder, ``BASE_DIR`` R15's base build,
two threads), to see where the length comes from before a whole run takes
the final revision again.

2. Runs
=======

D3 is the flow as it is. D4 raised the density that the global placer
fills with new cells from 0.35 to 0.50. D5 kept 0.35 and put every tie cell
back onto its one load before legalization. The half perimeter of the nets
that touch a new cell, read from each patch database, is given in the
following table with the patch's own report on estimates.

=============================  ===========  ===========  ===========
Figure                         D3 (0.35)    D4 (0.50)    D5 (ties)
=============================  ===========  ===========  ===========
Setup WNS on estimates         -0.883 ns    -0.765 ns    -1.198 ns
Hold WNS on estimates          -0.613 ns    -0.357 ns    -0.613 ns
Cells                          137,116      136,886      137,097
Nets with a new cell           13,746       13,591       13,731
Their half perimeter           1.539 m      1.323 m      1.538 m
90th percentile                334 um       295 um       333 um
Two-pin nets over 300 um       526          444          528
Tie nets, median               207 um       210 um       201 um
=============================  ===========  ===========  ===========

D3's summary equals R15's patch summary in every figure, so the stage repeats.

3. Result
=========

Putting the ties onto their loads changes nothing after legalization: the
ties end about 200 um from their loads again, which is taken to mean that
the rows around the loop filter and the phase generator hold no free site
near them (not traced tie by tie). The denser spread
shortens the new nets by 14% on estimates, but runs F2 to F4 showed that a
higher fill over the loop filter makes the eco rounds detour the new nets
around it, and no routed run of 0.50 exists. The flow is left as it is. The
new nets are long because the block has little free area where the drop
adds its logic, which the base's higher utilization since the port repairs
(58.78% placed) makes worse. Run R17 will show the final revision's eco
rounds on main's RTL.
