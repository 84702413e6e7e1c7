################
Sorrel-RACH Runs
################

The runs that decided something are listed in the following table. Figures
are the slow corner in ``func``, from the flow's own reports.

=====  ==========  ==========  ==================  =========  ===========  ======  ========  =====  ===============
Run    Date        Commit      Stage reached       WNS (ns)   TNS (ns)     Hold    Overflow  DRC    Area (um2)
=====  ==========  ==========  ==================  =========  ===========  ======  ========  =====  ===============
T1     2026-12-23  5c46dc0     synthesis           n/a        n/a          n/a     n/a       n/a    2,702,998 (1)
P1     2026-12-23  5c46dc0     global placement    -12.614    -8,625.9     n/a     n/a       n/a    1,989,736 (2)
P2     2026-12-23  94a8496     global placement    -10.451    -8,116.5     n/a     n/a       n/a    1,989,974 (2)
P3     2026-12-24  bd3628f     placement repair    -0.500     -11.1        n/a     n/a       n/a    1,770,760 (2)
R1     2026-12-24  bd3628f     GDS, sign-off       -1.267     -165.2       -0.047  0         0 (3)  1,916,984 (2)
T2     2026-12-24  c3639ea     synthesis           n/a        n/a          n/a     n/a       n/a    2,419,277 (1)
P4     2026-12-24  c3639ea     placement repair    -0.336     -10.8        n/a     n/a       n/a    1,754,643 (2)
R2     2026-12-24  8f20eeb     GDS, sign-off       -0.975     -44.2        +0.056  0         133    1,918,712 (2)
=====  ==========  ==========  ==================  =========  ===========  ======  ========  =====  ===============

(1) Synthesized area with the seven SRAMs. (2) Placed standard-cell area, no
SRAMs. (3) The detailed router's own count; the sign-off DRC of the GDS is in
the run's record. Hold, overflow and DRC are not measured before the clock
tree and routing. Each run has its record: T1 and T2 in trial_synthesis.rst,
P1 and P2 in first_placement.rst, P3 and P4 in placement_closure.rst, R1
in first_route.rst and R2 in second_route.rst. R2's DRC figure is the
sign-off's marker count. Its sign-off figures, -0.760 ns of setup and
+0.081 ns of hold, are recorded in runs/signoff.csv.
