=========
dmi runs
=========

Each run that decided something is listed in the following table, newest last, with its record.
Timing is setup at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty;
before the clock tree it is taken with ideal clocks. Hold, global-route overflow and DRC are not
measured before routing.

=====  =======================  ==================  ========  ========  ======  ========  =====  =============
Run    Record                   Stage reached       WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Cell area
=====  =======================  ==================  ========  ========  ======  ========  =====  =============
r01    r01-solver-alone.rst     solver synthesis    -10.55    -6,173    --      --        --     627,000 um2
r02    r02-first-synthesis.rst  synthesis           --        --        --      --        --     1,319,855 um2
r03    r03-solver-retime.rst    solver, clock tree  -4.96     -2,924    --      --        --     --
r04    r04-first-placement.rst  placement           -13.140   -5,867    --      --        --     1,468,142 um2
r05    r05-timing-driven.rst    placement           -1.174    -41.4     --      --        --     1,583,940 um2
r06    r06-placement.rst        placement           -0.671    -31.8     --      --        --     1,559,279 um2
r07    r07-placement.rst        placement           -0.856    -20.1     --      --        --     1,570,352 um2
r08    r08-placement.rst        placement           -1.009    -26.5     --      --        --     1,565,083 um2
r09    r09-placement.rst        placement           -0.560    -5.8      --      --        --     1,572,958 um2
r10    r10-placement.rst        placement           -0.385    -4.9      --      --        --     1,571,452 um2
r11    r11-placement.rst        placement           -0.058    -0.07     --      --        --     1,566,979 um2
r12    r12-first-route.rst      detailed route      -0.953    -45.7     -0.050  0         0      1,749,822 um2
r13    r13-clock-tree.rst       global route        -1.232    -63.1     0.029   0         --     1,753,463 um2
r14    r14-signoff.rst          sign-off (open)     -0.834    -15.5     0.020   0         6      1,753,248 um2
r15    r15-signoff.rst          sign-off (fail)     -0.288    -2.19     0.019   0         0      1,748,744 um2
r16    r15-signoff.rst          sign-off (partial)  -0.288    -2.15     0.019   --        --     --
r17    r17-closure.rst          sign-off (partial)  -0.483    -4.58     0.030   0         0      1,743,332 um2
r18    r18-ir-em.rst            IR and EM on r15    --        --        --      --        --     --
r19    r20-closure.rst          clock tree          -0.518    -7.47     0.030   --        --     1,738,631 um2
r20    r20-closure.rst          sign-off (open)     -0.437    -3.59     0.035   0         0      1,745,740 um2
r21    r20-closure.rst          sign-off (partial)  -0.270    -2.26     0.032   --        --     1,746,240 um2
r22    r23-closure.rst          ECO trials on r21   +0.022    0         0.030   --        --     --
r23    r23-closure.rst          sign-off (open)     +0.014    0         0.032   0         0      1,746,460 um2
r24    r24-release.rst          release 1.0 (fail)  +0.014    0         0.032   0         0      1,746,460 um2
r25    r25-clock-breakdown.rst  clock of r23        --        --        --      --        --     --
r26    r26-patience.rst         mutants, patience   --        --        --      --        --     --
r27    r27-clock-tree.rst       ECO round 1         -0.300    -0.786    0.039   0         0      1,684,211 um2
r28    r28-closure.rst          sign-off            -0.064    -0.149    0.038   0         0      1,684,589 um2
r29    r29-repairs.rst          sign-off (open)     -0.080    -0.114    0.035   0         0      1,684,355 um2
r30    r30-step-stages.rst      sign-off (open)     -0.174    -0.555    0.032   0         0      1,682,299 um2
r31    r31-set-select.rst       sign-off (open)     -0.270    -1.351    0.030   0         0      1,684,799 um2
r32    r32-converters.rst       sign-off (open)     -0.063    -0.063    0.032   0         0      1,684,915 um2
r33    r35-clock-trim.rst       ECO round 3 start   +0.051    0         0.035   --        --     1,702,346 um2
r34    r35-clock-trim.rst       ECO stage (trial)   -0.298    -2.242    0.027   --        --     1,700,741 um2
r35    r35-clock-trim.rst       sign-off (killed)   +0.018    0         0.031   0         --     1,709,245 um2
r36    r35-clock-trim.rst       sign-off groups     +0.018    0         0.031   0         0      1,709,268 um2
r37    r37-sram-diodes.rst      sign-off (open)     +0.030    0         0.032   0         0      1,711,779 um2
r38    r38-synth-levels.rst     sign-off (fail)     -0.077    -0.727    0.034   0         --     1,685,227 um2
=====  =======================  ==================  ========  ========  ======  ========  =====  =============

The r01 figure is the unplaced netlist's; r03's is the solver alone after its clock tree and
repair in the stock flow. A dash is a figure that the run does not give. r22's figures are the
flow's own slow and fast extraction of its last trial round, not a sign-off run. r21's database
was made again by ``make gds`` at commit 584777f, byte for byte the same. r24 is release 1.0
(commit 24a8756): ``make signoff`` and the release run on r23's database. r25 breaks down the
clock power and insertion of r23's database, rebuilt by ``make`` at 684eec2 with r23's cell count
and cell area (113,448 cells, 1,746,459.8 um2 in the final stage's report). r27
is the first run of the rebuilt clock tree; its figures are those of its first per-corner ECO round
on its own slow and fast extraction, since the second round stopped with a tool error. r28 takes
r27's database through the last three per-corner rounds and the final stage (flow of 18bb270);
its figures are the whole sign-off run's. r33's figures are the flow's own slow and fast extraction
at the start of its third per-corner round, where it stopped, and r34's its ECO stage's report. r35
and r36 start from r33's routed database; r36 is r35's per-corner database through the
``eco_limits`` stage, with every sign-off group that reads the layout, DRC in a run of its own. r37 is the
whole flow from a clean checkout with the SRAM pins' antenna diodes, and its figures are the whole
sign-off run's. r38 lays out the synthesis levels of 854a08e, whose starting utilisation is 52.40%,
and its figures are sign-off's without ``drc``; its record also holds two other synthesis levels
stopped after global route. The block returned to r37's RTL and synthesis at 5f919e1.
