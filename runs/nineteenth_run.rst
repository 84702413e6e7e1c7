#########################################################
Runs R18 and R19: whole make signoff of the stall repairs
#########################################################

1. Runs
=======

Both are ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean clone
with an empty build folder. R18 took commit 8127d92, started at 05:48 on
2026-12-28: the whole-slot payload buffers, the turn by run, the registered
head buffer of the hold queue, and the loop-draw runs. It was stopped at
06:27 after global routing, since the overwritten-symbol runs (commit
6fbec01) and the registered refusal (e139e0f) changed the RTL. R19 took
commit 995bf1b, which holds both, and started at 06:44. Beside them ran run
R17's sign-off and final revision at reduced priority, three bench sessions
of 3 threads and CI.

2. Global route
===============

The figures after global routing are given in the following table, in ns,
setup at the slow corner and hold at the fast corner, with run R17 (commit
78f72a6) for comparison.

=====================  ==============  ==============  ==============
Figure                 R17 (78f72a6)   R18 (8127d92)   R19 (995bf1b)
=====================  ==============  ==============  ==============
Placement utilization  58.78% (CI)     n/a             58.79% (CI)
Setup WNS              -0.275          -0.302          +0.030
Setup TNS              -0.841          -0.302          0.0
Hold WNS               +0.056          +0.098          +0.077
Overflow               0               0               0
Cells                  142,064         141,676         142,011
Cell area (um2)        2,277,613       2,270,832       2,272,393
=====================  ==============  ==============  ==============

R18's only failing endpoint was ``msg3.sequencer.request_held``, from the
ingest write's buffer register ``msg3.payload_port.write_sel[1]``. With the
head buffer registered, the grant still compared the registered write's
buffer and the head's buffer with the read's buffer, and the sequencer's
next request followed it in the same cycle (about 40 logic levels, and
0.33 ns of clock skew against the path). Commit e139e0f decodes each
buffer's refusal a cycle ahead, so the grant depends on flops only. R19's
worst path runs from ``msg3.sequencer.previous_plain`` to
``msg3.sequencer.request_select[3]`` at +0.030 ns.

3. State when recorded
======================

Detailed routing of R19 took 5,094 s from 07:16, on 14 threads beside run
R17's sign-off, and ended with no violation and no antenna violation. The
first eco round's start on the routed extraction reads -2.403 ns of setup
(TNS -260.5 ns) and +0.046 ns of hold, 142,372 cells and 2,288,798 um2, in
the func mode with ``scan_en`` at 0. Its worst paths start at
``detect.ingest.m3_addr[7]``, whose fanout buffer drives 0.497 pF at a slew
of 1.3 ns, and end in ``msg3.channel_estimate``, as in run R17, whose eco
rounds buffered such nets. The first round's repair reached +0.054 ns of
setup and +0.051 ns of hold on its own estimates, and its detailed routing
had reached 90% at 10:16. R19 stopped there when its session ended, and its
build folder did not outlast the machine, so its later figures, sign-off and
final revision were never produced. The clone of R19 was moved
to commit 719647b at 07:43, before its final revision's patch stage runs,
so that the patch takes the stop at an overflow of 0.20 (record "Runs D6
and D7: the final revision's patch on run R17's base"); the base's stages
read no file that the commits after 995bf1b change.
