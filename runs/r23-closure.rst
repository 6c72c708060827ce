=====================================================================
r23: Per-corner ECO rounds on their own extraction, clock advance
=====================================================================

Run r21's RTL, floorplan, tree and routing (the stages of r20 through the ECO stage, kept by
their input hashes) with a per-corner ECO stage of four rounds, each timed on the slow and fast
extraction of the database before it (commits 7d5d9fc and c971f7f), taken to GDS with ``make
gds`` on 8 threads in a clean checkout of c971f7f. Run r22 is the set of trial rounds on r21's
database that decided the change.

r21 rebuilt
-----------
A clean checkout of 584777f (the two splice procedures of the ECO round folded into one,
``splice_cell``) ran ``make gds`` on 8 threads on r20's build. Only the per-corner ECO stage and
the stages after it ran, and the stage's database came out byte for byte the same as r21's, which
had been made by running the stage's script by hand. r21's figures therefore stand for that
commit, and its final database and GDS now come from ``make``.

r22: where r21's last 0.27 ns went
----------------------------------
The per-corner round of r21 read -0.101 ns in its own report and -0.270 ns in sign-off. Timing
r21's final database with the flow's own slow extraction (``flow/corner_spef.tcl``, wires scaled
by 1.11) and with sign-off's slow SPEF gave the same -0.27 ns, so the extraction is not the gap:
the stage's report times slow cells on the nominal extraction, 0.17 ns better than the slow
corner's wires. The round's edits are timed on estimates until the next extraction, and its
useful skew moves a register by one buffer (about 0.13 ns) at a time.

The two worst paths of r21 at the slow corner:

- ``u_solver/ring[169]`` (region 6 of the solver's ``u_gate_a`` trunk, clock at 2.78 ns) to
  ``u_solver/target_x_product_q[20]`` (region 4 of the same trunk, 2.42 ns before its useful-skew
  buffer): the ring slot's parity selects the pitch of one of two configuration sets, and the
  product ``col * pitch`` follows, about 40 cells.
- ``u_solver/pr_q[16]`` to ``u_solver/step_q[11]``: the conversion of the Newton step to an
  integer (``u_f2i_step``) and its selects, about 40 cells.

On the first path the launch clock arrives at 2.78 ns (late, with the 5% derate) and the capture
clock at 2.42 ns (early, with the derate, before its useful-skew buffer): the tree takes 0.36 ns
of the path, of which the common part given back is 0.15 ns. The middles of the leaf nets'
arrivals at the slow corner (middle of the 5% to 95% range of each net, late, with the derate) spread
from 2.72 to 2.95 ns on r21's final database.

Trial rounds on r21's per-corner database, each timed afterwards on the slow corner's extraction
of its result (the flow's ``flow/corner_spef.tcl``, read by ``flow/corner_report.tcl`` for rounds 3
and 4 and by a script of the same reads, kept outside the repository, for round 2):

======================================================  ==========  ==========  ==================
Round                                                   WNS (ns)    TNS (ns)    Edits
======================================================  ==========  ==========  ==================
r21 (one round)                                         -0.274      -2.34       73 registers, 13 drivers
round 2, capture side alone                             -0.17       -0.89       15 registers
round 2, capture and launch sides                       -0.09       -0.41       2 launch, 13 capture
round 3, both sides                                     -0.051      -0.090      1 launch, 6 capture
round 4, both sides, weak-gate bar 0.4 ns               +0.022      0           2 drivers, 1 capture
======================================================  ==========  ==========  ==================

Round 2 and later move a register that launches a failing path from its leaf net to the net
ahead of the leaf buffer, which clocks it one buffer earlier (0.12 to 0.15 ns at the slow
corner), where its own D input keeps that advance and 0.05 ns of setup, the paths that it
launches keep it and 0.05 ns of hold, and the upper net has room for a load. After round 3 the
worst path ended in an ``sg13g2_a22oi_1`` with a 0.48 ns edge on 34 fF of wire (0.43 ns), under
the 0.5 ns bar of the weak-gate step, so the bar became 0.4 ns. The trials ran on 4 to 6 threads
and are not part of the build; the flow's four rounds are.

Flow
----
r23 ran ``make gds`` on 8 threads in a clean checkout of c971f7f on r21's build: every stage up to
the ECO stage was kept by its input hashes (r20's synthesis, floorplan, tree and routing), and
the per-corner stage ran its four rounds in 3,801 s. Each row of the following table times the
database named on the slow and fast corners' own extraction (``flow/corner_spef.tcl``), as the
round after it reads it; the last row is ``flow/corner_report.tcl`` on the stage's result.

==========================  ========  ==========  ==========  ==========  ================================
Database                    cells     setup WNS   setup TNS   hold WNS    Edits of the round that follows
==========================  ========  ==========  ==========  ==========  ================================
ECO stage (as r20, r21)     113,350   -0.874      -12.52      -0.001      2 SRAM input drivers, 17 weak
                                                                          drivers, 73 registers behind a
                                                                          delay buffer, 22 scan delays
after round 1               113,440   -0.270      -0.860      0.033       2 clock advances, 5 registers,
                                                                          2 scan delays
after round 2               113,445   -0.119      -0.138      0.033       1 clock advance, 2 registers
after round 3               113,447   -0.019      -0.019      0.033       1 register
after round 4 (final)       113,448   +0.022      0           0.033       --
==========================  ========  ==========  ==========  ==========  ================================

Setup is at the slow corner and hold at the fast one, in ns. Round 1 with the weak-gate bar at
0.4 ns (17 drivers buffered, against 13 at 0.5 ns in r21) ended at the same WNS as r21 and a
third of its TNS. The trial rounds of r22 and the flow's rounds differ in detail (thread count
and the bar of round 1) and end at the same worst slack, +0.022 ns at
``u_solver/mul_even_b[196]``. The registers behind two or
three useful-skew buffers make the latest clock arrival later: ``clk_core`` flops now span 2.554
to 3.179 ns at the slow corner (r20: 2.560 to 2.918 ns), which the own clock report counts as
skew (below).

.. image:: r23-final.png
   :width: 100%

*Final layout of r23: SRAM macros in grey, standard-cell density in green, TopMetal2 trunks
hatched (VDD red, VSS blue), pin windows outlined.*

.. image:: r23-clock-tree.png
   :width: 100%

Sign-off
--------
A clean checkout of d3c99ab (r23's Liberty views committed, the setup row taken out of
signoff/pending) ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record CHECKS_ALL="check_floorplan
scan_shift x_after_reset utilization clock_report"`` on r23's build, whose every flow stage and
view was kept by its input hashes. The IR maps and the electromigration check, the other two own
checks, ran beside it on the same build (below), since two runs of the maps on one build must not
overlap. The sign-off run took 5,758 s, nearly all of it in ``drc``. Its lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 845 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  ir           2 of 2 items passed, 1010 s
   OPEN  mutants      1 of 2 items passed, 1101 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  lvs          11 of 11 items passed, 1151 s
   PASS  rtl          7 of 7 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 5758 s
   figures: ... cell_area_um2=1.7465e+06 wire_length_um=5.6575e+06 power_mw=200.35 period_ns=7.142
            setup_slack_ns=0.013606 hold_slack_ns=0.031936 timed_endpoints=60328 ...
   SIGNOFF OPEN dmi (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every other group (lock, rebuilt, design, size, placement, structure, grid, bench, antenna,
crossings, equiv, macros, parasitics, electrical, coverage, corners, clocks, constrained,
exceptions, sdc, routing, goals) passes. Against r20: setup -0.437 to +0.014 ns (22 endpoints to
none), hold 0.035 to 0.032 ns, power 200.28 to 200.35 mW, cell area 1,745,740 to 1,746,460 um2.
``runs/signoff.csv`` holds the run's figures.

Mutants after the run
---------------------
Survivor 0 of the draw, ``u_solver.u_i2f_slope.higher[13]`` stuck at 1, had passed every run
in r20's and r23's sign-off runs. It changes the float of a slope word between 8,192 and 16,383,
and every slope of the testbench's runs lay below 8,192 or saturated at 32,767. A first fix was a
thirteenth run, ``steep`` (e19f6c1): its partial run caught the mutant (24 of 30, bench 17 of 17,
gate level 26 of 26), but the CI's design check failed it, since the specification allows at
most 12 bench runs. The face moved into the kink run instead (08426d5): a face 1.5 mm high over
the segment from -12 mm, beside the kink run's step, with a slope word of 13,312, where coarse
rays of elements 0 and 4 to 7 enter (2, 1, 2, 20 and 25 points). A bench of the mutant (the
slope's converter alone replaced) fails kink with wrong cell signatures, and the kink run passes
on the RTL. The partial run ``signoff run signoff/dmi.toml --only design,bench,coverage,mutants,
gatesim -j 6`` on a clean checkout of 08426d5 with r23's build:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 463 s
   OPEN  mutants      1 of 2 items passed, 828 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)

The six survivors left are those of r20's list without survivor 0; why no port sequence reaches
them is given in signoff/pending.

Liberty views against OpenSTA
-----------------------------
``scripts/liberty_check.tcl`` (one corner a session) on r23's final database and views, the
model's figure against OpenSTA's on the routed block with the corner's SPEF of ``make views``,
in ns:

.. code-block:: text

   corner port               arc              edge    Liberty ns   OpenSTA ns   difference
   slow   s_axis_tdata[0]    setup            rise       -0.2454      -0.2454      -0.0000
   slow   s_axis_tdata[31]   setup            fall       -0.1847      -0.1848       0.0000
   slow   s_axis_tdata[0]    hold             fall        0.4117       0.4117       0.0000
   slow   m_axis_tdata[0]    clock_to_output  rise        3.6211       3.6216      -0.0005
   slow   m_axis_tdata[63]   clock_to_output  fall        3.1616       3.1621      -0.0004
   typ    m_axis_tdata[0]    clock_to_output  rise        2.2668       2.2671      -0.0003
   fast   s_axis_tdata[0]    hold             rise        0.1780       0.1780       0.0000
   fast   m_axis_tdata[0]    clock_to_output  rise        1.5050       1.5053      -0.0004
   liberty_check slow: pass, largest difference 0.0005 ns within 0.002 ns
   liberty_check typ: pass, largest difference 0.0003 ns within 0.002 ns
   liberty_check fast: pass, largest difference 0.0004 ns within 0.002 ns

Ten arcs a corner were compared (setup and hold of ``s_axis_tdata[0]`` and ``[31]``, clock to
output of ``m_axis_tdata[0]`` and ``[63]``, both edges); the lines above are a part of them.

Own checks
----------
The checks step of the same ``make signoff`` (``make checks`` with the five checks named above):

.. code-block:: text

   floorplan check: all passed
   scan_shift: PASS        (chain lengths 290, 1583 x 6, 1584, each measured by shifting)
   x_after_reset: PASS
   utilization: PASS
   clock_report: FAIL clk_core skew 0.625 ns at slow over 0.200; clk_core skew 0.381 ns at typ
                 over 0.200; clk_core skew 0.257 ns at fast over 0.200

   corner slow, parasitics extracted
   clock       sinks  buffers   min ns  mean ns   max ns  skew ns  bar ns
   clk_core    11082     3865    2.478    2.609    3.102    0.625   0.200
   clk_acq       290      141    0.827    0.858    0.910    0.083   0.300

Every SRAM clock advance lies within the planned 0.3 to 0.7 ns at the slow corner (0.430 to
0.578 ns). The clock report's skew is the spread of every ``clk_core`` flop's arrival. r20 read
0.345 ns at the slow corner; the ECO rounds of r23 move registers on purpose, the capture side
of a failing path up to three buffers later and the launch side one tree level earlier, and the
report counts those moves as skew: the earliest flops are the advanced launch registers and the
latest the delayed capture registers. Sign-off's timing, which sees every path with its own
clock arrivals, passes at every corner. The bar stays as the specification sets it, and the miss
is listed in signoff/pending.

IR maps and electromigration
----------------------------
``make -f scripts/checks.mk ir_maps`` and then ``em`` ran on r23's build from the checkout of
c971f7f (3 threads), beside the sign-off run. That script predates the throughput window of
dc8a687, so its throughput figure is the whole run's (2,514 us, about 100 minutes on the
netlist). The window was run on r21's netlist with dc8a687's script (``ir_maps: PASS``, 107.63
mW over 500 to 910 us, groups 0 and 1 checked inside it). Activity was set on 112,797 of 112,797
driven nets in each window.

.. image:: r23-ir-VDD-1p00x.png
   :width: 100%
.. image:: r23-ir-VDD-1p25x.png
   :width: 100%
.. image:: r23-ir-VSS-1p00x.png
   :width: 100%
.. image:: r23-ir-VSS-1p25x.png
   :width: 100%

==============================  ==================  ==================  ====================
Figure                          own, whole run      own, steady window  sign-off r23
==============================  ==================  ==================  ====================
power (mW)                      200.34              207.01              200.35
VDD worst drop at 1.0 x (mV)    11.70               12.86               7.52
VDD worst drop at 1.25 x (mV)   14.63               16.08               --
VSS worst drop at 1.0 x (mV)    9.06                9.48                7.13
VSS worst drop at 1.25 x (mV)   11.33               11.85               --
==============================  ==================  ==================  ====================

The worst VDD pin of the steady window lies at (2172.7, 430.4) um, at the solver's gated trunk
buffer ``clkbuf_trunk_u_solver_clk_unit_0`` among the cells of ``g_lane[0].u_lane`` in the middle
of the strip, the place that the requirements name, farthest from the taps, with the clock trunk
buffers on it. The worst VSS pin lies at (1903.2, 653.9) um in the solver. At 1.25 times the
margin to 24 mV is 33% on VDD and 51% on VSS (r18 on r15's database: 37% and 39%), so no hot spot
lies within 10% of the limit, and no strap, via or buffer move was made; the grid is the one of
every run since r15, and its Metal5 use is unchanged. The drop at each tap's region, steady
window at 1.0 times (worst / mean, mV):

=========  ========  ==================  ========  ==================
Tap        VDD y     VDD worst / mean    VSS y     VSS worst / mean
=========  ========  ==================  ========  ==================
west       210.03    2.45 / 1.47         64.50     2.16 / 1.39
west       501.09    2.41 / 1.37         355.56    1.84 / 1.26
west       792.15    2.62 / 1.65         646.62    2.55 / 1.55
east       210.03    1.93 / 1.11         64.50     1.93 / 0.94
east       501.09    1.54 / 0.95         355.56    1.74 / 0.83
east       792.15    1.51 / 1.12         646.62    1.99 / 1.02
=========  ========  ==================  ========  ==================

The gap to sign-off's drop over the same whole run (4.2 mV on VDD, 1.9 mV on VSS at 1.0 times,
200.3 mW in both) has the
causes given in the record of r18: sign-off feeds each source as a box from the die edge 10 um
into the TopMetal2 bar, the own check as a 10 um square centred 1 um from the edge, half of it
outside the die, and the two place the worst pin differently. To isolate the first cause, the
analysis ran again with r23's activity (``--keep-activity``) and each source square moved 4 um
inward, so that it lies wholly inside the die and reaches 10 um into the bar as sign-off's box
does (a copy of the script, not committed, in its own build folder). The whole run then read
11.54 mV on VDD and 8.47 mV on VSS at 1.0 times, against 11.70 and 9.06 mV: the source shape
accounts for 0.16 and 0.59 mV of the gap, and 4.0 mV (VDD) and 1.3 mV (VSS) remain unexplained.
Sign-off's worst VDD pin is ``clkload989`` at (2067.1, 129.0) um near the south macro row and its
worst VSS pin ``clkbuf_trunk_clk_core_0`` at (2172.7, 435.1) um, beside the own check's worst VDD
pin lies, so the two analyses also spread the current differently over the central band. The own
figure is the higher one and is the one quoted.

``em_check``: at 1.25 times the steady window (258.76 mW) the VDD taps carry 215.6 mA, as the
power gives, and the VSS taps 206.7 mA, 4% less, since one of 41,721 via segments of the VSS grid
lies on no via array and is left out. The limits are the kit's DC limits at 105 C derated to
125 C by 0.485 (Black's equation, current exponent 2, 0.94 eV), as in r18. Worst rows:

.. code-block:: text

   item                                       layer            mA   density    limit unit     margin
   VDD east y 792.15 strap y 760.55 to 789.65 TopMetal2    41.938    1.4412    7.753 mA/um     81.4%
   VDD east y 792.15 stack at x 4309.8        TopVia1       4.506    0.3755    0.678 mA/cut    44.6%
   VSS east y 64.50 stack at x 4339.8         TopVia2      18.763    0.6701    4.845 mA/cut    86.2%
   VDD worst Via4 at (3771.8, 773.2)          Via4          2.526    0.0702    0.194 mA/cut    63.8%
   em_check: PASS

The tightest item is again the TopVia1 array under the north-east VDD tap (44.6%, r18 45.6%).
