########################################################
Run D1: layout results against the thread count
########################################################

Run D1 asks whether the base revision's layout depends on the number of
threads that OpenROAD is given. If it does not, a whole ``make signoff`` may
run the base's stages on every core while nothing else runs, and the final
revision's stages on a share beside the base's sign-off, and still repeat run
R10 exactly.

1. Method
=========

Run R10's synthesis to power grid databases (8 threads) were copied into an
empty build folder. Placement, resizing, clock tree, repair and global routing
were then run with ``THREADS=2``, and detailed routing with ``THREADS=6``,
from the same commit's scripts (23e818f, whose flow scripts up to detailed
routing equal R10's). Each database was written out as DEF and compared with
R10's own, database for database. Synthesis ran again because the design file
had changed since R10 (a twelfth bench run, no RTL), and its netlist equalled
R10's, so no later stage's input hash changed.

2. Results
==========

The comparison is given in the following table, with the stages' run times.
The detailed routing of D1 ran beside the final revision's layout on 8
threads, and R10's beside run F2 on 4.

===========================  =========  ===========  ==========  ===========  ==============
Stage                        Threads    Run time     R10 time    DEF          Routed wire
===========================  =========  ===========  ==========  ===========  ==============
place                        2          138 s        179 s       identical
resize, cts, repair          2          493 s        511 s       identical
grt                          2          377 s        346 s       identical
route                        6          3,634 s      4,451 s     identical    5,761,722 um
===========================  =========  ===========  ==========  ===========  ==============

Every database to detailed routing equals R10's, and so does the routed
wire to the micron. The placer, the resizer, the tree builder and both
routers therefore give the same result on 2, 6 and 8 threads on this design.
The stages before detailed routing gain little from threads, and the
detailed router is the stage that does.

3. Use
======

``make signoff`` now takes ``THREADS`` for the base's layout (14 for a whole
run on this machine, where nothing else runs beside it) and ``FINAL_THREADS``
(8) for the final revision's, which runs beside the base's sign-off.

4. Not checked
==============

The eco rounds, the clock balance and the final stage were not rerun on
another thread count. They use the same router and resizer, but their
equality with R10 on 14 threads is not shown, and the next whole run will
show it in its record check, which compares the sign-off's figures with
R10's within 2%.
