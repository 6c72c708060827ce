=====================================================================
r28: Closure on the rebuilt clock tree, and sign-off of the result
=====================================================================

Run r27 built the new clock tree and stopped in the second per-corner ECO round with RSZ-0074.
This run takes r27's database on through rounds 2 to 4, moves the solver's stage registers
whose D paths cross the strip, finishes the block and runs the whole sign-off and the project's
own checks on it. The databases before the per-corner stage are r27's, kept by their input
hashes (flow of 766897a, whose stages up to the ECO stage are unchanged on main); rounds 2 to 4
ran by hand with the same commands as ``make eco-corners``, from the flow of commit 18bb270,
and ``make views`` then built the final stage and the views with the stage hash of that flow.

Rounds 2 and 3
--------------
Round 2 stopped in r27 inside ``repair_timing`` (RSZ-0074, a solver net whose global route
reached one of its two pins, after RSZ-0075 on the nets that it had tried to rebuffer). From
round 2 on, the setup repair now runs with ``-skip_buffering`` (commit ce6b42a); sizing, pin
swaps and the round's own splices remain, and round 1 and the ECO stage are unchanged. Both
rounds then ran through. Useful skew had no room in either, since the registers already spread
over the window on the slow corner's extraction with the derates (``clock window clk_core:
registers 2.198 to 2.429 ns, useful skew within 2.239 to 2.388 ns``), so the gain came from pin
swaps and sizes alone.

Cause of the last misses
------------------------
Every endpoint still failing after round 3 was a solver register, and the worst were the Newton
step register ``step_q`` (stage 26 to 27). Its conversion logic (``u_f2i_step`` and the
clamp) lies near x = 2,300 um, next to ``pr_q``, while the register sits beside its stage-27
loads at x = 3,480 to 3,810 um. On round 2's database, on its own slow extraction:

.. code-block:: text

   END  -0.227 u_solver/step_q[11]/D   reg (3485 616) D driver (2392 612) Q loads at x 3835  Q slack 0.659
   END  -0.071 u_solver/step_q[4]/D    reg (3769 590) D driver (2562 597) Q loads at x 3874  Q slack 0.856
   END  -0.038 u_solver/step_q[3]/D    reg (3802 631) D driver (2308 643) Q loads at x 3832  Q slack 0.658
   END  -0.056 u_solver/target_x_product_q[20]/D  reg (2319 646) D driver (2338 635)  Q slack 4.259

The last buf_8 of the step path drove 0.306 pF over 1,093 um, 0.307 ns in the cell and
0.173 ns in the wire, while the paths that ``step_q`` launches kept 0.64 to 0.86 ns. The
register belongs nearer its driver. ``target_x_product_q`` is the other case: it sits beside its
driver, and its path starts at ``u_solver/ring[169]`` at x = 3,744 um (D slack 2.08 ns), whose
output runs 1,000 um west through buffers before its first gate.

Register moves
--------------
The last per-corner round now moves a register whose D path misses setup along that path, onto a
leaf clock net of its own gated tree that lies within 150 um of the line to its driver, has
room for a load and an arrival inside the useful-skew window, picking the leaf where the worse
of its two sides keeps the most slack (0.44 ns a mm of buffered wire, 0.15 ns for the buffer
that then drives its old loads, 0.1 ns left on the launch side). A full leaf serves through a
new leaf buffer, a twin of its driver. The register keeps its place in its scan chain through a
buffer at the chain's old driver, and takes its scan enable from the nearest register's net
(specification section 15). Round 4 ran four times, each from round 3's database:

====  ====================================================  ===================  ===========
Try   Change                                                Setup, slow extr.    Endpoints
====  ====================================================  ===================  ===========
a     move to the balance point, onto the nearest leaf      -0.934 ns            20 or more
      within 150 um, no buffer on the Q wire
b     buf_8 on the moved register's loads                   -0.068 ns            5
c     leaf chosen along the path, new leaf buffer if full   -0.061 ns            5, fanout 12
d     scan order and scan enable kept near                  -0.064 ns            4
====  ====================================================  ===================  ===========

Try a timed its edits on round 3's extraction, which did not see the moved Q wires, so the
repair left the step registers' new 1,100 um outputs on their own sg13g2_sdfrbpq_1 drivers
(``u_solver/middle_q[15]`` -0.934 ns). Try b moved only three registers, since the solver's
``clk_b`` has no leaf near the balance points of the others. Try c moved seven, and the old scan
enable nets of the moved registers, now long, drew four antenna diodes on a fanout buffer
(fanout 12 against 8). Try d is the flow on main. Its moves:

.. code-block:: text

   register move: u_solver/step_q[11] by 856 um (slack -0.205, launch 0.659 ns, expected 0.132)
   register move: u_solver/step_q[4] by 1142 um (slack -0.047, launch 0.856 ns, expected 0.203)
   register move: u_solver/step_q[3] by 111 um (slack 0.003, launch 0.660 ns, expected 0.052)
   register move: u_solver/step_q[5] by 1109 um (slack 0.021, launch 0.791 ns, expected 0.153)
   register move: u_solver/step_q[12] by 852 um (slack 0.025, launch 0.640 ns, expected 0.115)
   register move: u_solver/fdz1_q[11] by 158 um (slack 0.040, launch 1.332 ns, expected 0.110)
   register move: u_solver/g_add[1].u_fadd/aligned_q[0] by 180 um (slack 0.049, launch 0.372 ns)

The per-corner rounds on their own slow and fast extraction:

==========================  ===========  ===========  ===========  ===========
Figure                      Round 1      Round 2      Round 3      Round 4
==========================  ===========  ===========  ===========  ===========
setup WNS, slow extraction  -0.300 ns    -0.227 ns    -0.205 ns    -0.064 ns
setup TNS, slow extraction  -0.786 ns    -0.455 ns    -0.322 ns    -0.154 ns
hold WNS, fast extraction   0.039 ns     0.039 ns     0.039 ns     0.039 ns
==========================  ===========  ===========  ===========  ===========

Round 4 ends with 113,625 cells and 1,684,588.8 um2 of cells (round 1: 113,607).

The step registers all pass after round 4 but ``step_q[3]`` (-0.038 ns, moved 111 um only) and
``step_q[2]`` (-0.014 ns, not moved). ``target_x_product_q[20]`` and ``[21]`` (-0.064 and
-0.037 ns) are unchanged from round 1, since their cause is on the launch side, which the moves
do not reach.

Sign-off
--------
The whole sign-off run (``signoff run signoff/dmi.toml -j 8`` in the clone at 18bb270, after
``make views``, signoff 1.6d) ended:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 235 s
           fail setup/func/slow_1p08V_125C: -0.064494 ns (at least 0), u_solver/ring[169]$_DFF_PN0_/Q
           to u_solver/target_x_product_q[20]$_DFF_P_/D; 5 of 23283 endpoints miss, by 0.1489 ns in all
   OPEN  mutants      1 of 2 items passed, 1584 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 5608 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 1.6846e+06, recorded as 1.7465e+06 (within 3.49e+04)
           fail power_mw: 174.75, recorded as 200.35 (within 4.01)
   SIGNOFF FAIL dmi (not signed off): 28 passed; failed: slack, record; open: mutants;
   not applicable: frozen, levels, faults

Every other group passed: rebuilt, lock, design, size, placement, structure, grid, bench,
antenna, crossings, equiv, macros, coverage, parasitics, electrical, corners, constrained,
clocks, sdc, exceptions, routing, power (175 mW), gatesim (24 of 24), ir (6.89 mV on VDD and
6.51 mV on VSS at 1.0 times), lvs, rtl, drc and goals. Hold is met at every corner (0.038 ns
worst). The failing endpoints, in sign-off's slow-corner report:

.. code-block:: text

   u_solver/target_x_product_q[20]   -0.0645
   u_solver/target_x_product_q[21]   -0.0373
   u_solver/step_q[3]                -0.0341
   u_solver/step_q[2]                -0.0093
   u_solver/fdz1_q[11]               -0.0038

``record`` compares the run's figures with runs/signoff.csv, which held release 1.0's: the new
tree has 62,000 um2 less cell area and 25.6 mW less power. The figures were renewed by
``signoff run --only size,placement,routing,power,ir,slack,exceptions,goals,record --record``
on the same database (out folder of its own): ``slack`` then read OPEN on its new pending row,
``record`` wrote 12 figures, and ``goals`` stopped with an error because that selection left out
the bench, whose cycle figure it needs. The mutants
check was also run alone on commit ce6b42a, before this database existed, to try its
``tool:`` row again: the same 24 of 30 and 18 of 20 in 962 s, each proof still under
``prlimit --cpu=20``.

Own checks
----------
``make checks`` ran on the final database beside the sign-off run (3 threads) and passed every
check: floorplan and scan targets, ``scan_shift``, ``x_after_reset``, ``utilization`` (62.09%),
``clock_report``, ``ir_maps`` and ``em``. The clock report, which failed at every corner on
release 1.0, passes:

.. code-block:: text

   clk_core  slow  min 2.014  mean 2.120  max 2.204  skew 0.190  bar 0.200
   clk_core  typ   min 1.344  mean 1.427  max 1.509  skew 0.165  bar 0.200
   clk_core  fast  min 0.955  mean 1.027  max 1.119  skew 0.164  bar 0.200
   clk_acq   slow  min 0.802  mean 0.860  max 0.901  skew 0.099  bar 0.300
   SRAM clock advance at slow: 0.311 (u_map_0_2) to 0.633 ns (u_map_1_0)
   clock_report: PASS

The IR maps of the steady virus window (typical corner, activity of the testbench's runs on the
final netlist):

.. code-block:: text

   window steady: power 180.03 mW, 1.25 x = 225.04 mW (sequential 60.73, combinational 29.85, clock 39.03, macro 50.42)
   VDD   15.70 mV at 1x   19.62 mV at 1.25x   limit 24.0   at 2172.7, 430.4   clkbuf_trunk_u_solver_clk_unit_0
   VSS   10.59 mV at 1x   13.23 mV at 1.25x   limit 24.0   at 1354.9, 434.3   clkbuf_balance_clk_core_region2_1
   window throughput: power 90.06 mW
   ir_maps: PASS

.. image:: r28-ir-VDD-1p00x.png
   :width: 100%
.. image:: r28-ir-VDD-1p25x.png
   :width: 100%
.. image:: r28-ir-VSS-1p00x.png
   :width: 100%
.. image:: r28-ir-VSS-1p25x.png
   :width: 100%

VDD rose from release 1.0's 16.08 mV at 1.25 times although the power fell from 207.01 to
180.03 mW. A comparison of r25's maps (release 1.0) with r27's on 50 um tiles found the rise
in one tile only (x 2,150 to 2,200 um, y 400 to 450 um, +2.82 mV at 1.0 times), while the mean
drop fell in every tile and the worst drop outside that tile fell from 8.58 to 7.98 mV. Within
25 um of the point the trunk buffers' power rose from 0.210 to 0.360 mW, because the roots of
the gated trunks now drive spans of 1,084 um (0.184 and 0.333 pF against 0.063 and 0.108 pF),
and the analysis's network reaches that Metal1 rail there only through two 10 nm pieces of its
mesh (169.5 and 101.2 ohm). Treated as the rail's own metal, they give 6.82 mV at 1.0 times at
the roots. The limit holds either way, so no strap was added. Outside that tile r28's worst VDD
drop is 7.54 mV at 1.0 times. The analysis takes its layer resistances from the platform's RC
settings, and whether they match the kit's sheet resistances was not checked.

``em`` now takes each tap's current at the analysis's source nodes. In release 1.0's check the
VSS taps summed to 4% less than the power gave, because the east VSS bars lie over the grid's
last TopMetal1 strap, whose TopVia2 arrays feed them from below, and only the current that
crossed the bars' edges on TopMetal2 was counted (6.16 mA at 1.0 times on r27's database). The
check now fails when the taps' sum and the power's current differ by more than 0.2%, and
``make checks-selftest`` has a bad input for it (the power raised by 1% over unchanged
currents), which it was seen to fail. The whole ``make -f scripts/checks.mk checks-selftest`` ran
afterwards on r28's build and ended ``checks-selftest: every check failed on its bad input``
(the new case: ``em_check: FAIL VDD: taps carry 150.0 mA, -0.99% off the 151.5 mA of the
power``). On r28:

.. code-block:: text

   VDD: taps carry 187.5 mA at 1.25 x (150.02 mA at 1.0 x, 150.03 mA from the power, -0.004%)
   VSS: taps carry 187.5 mA at 1.25 x (150.03 mA at 1.0 x, 150.03 mA from the power, +0.004%)
   VDD west y 792.15 stack at x 49.8       TopVia1    3.927 mA   0.3273 mA/cut   limit 0.678   51.8%
   VDD east y 792.15 strap y 760.55-789.65 TopMetal2 37.062 mA   1.2736 mA/um    limit 7.753   83.6%
   em_check: PASS

The strap rows of the east taps report the strap's peak, which lies at the west end, so they
repeat the west taps' figure; the error is on the safe side and is left as it is. One VSS via
segment beside the east tap at y = 646.62 um (1.90 mA at 1.0 times) lies between two via arrays
and is still left out of the via rows, though the tap's sum counts it.

Hand-off on the new tree
------------------------
``make views`` built the GDS, LEF, the three Liberty models, the netlist, the SPEF by corner and
the SDC by mode, and ``make handoff`` copied the LEF and the Liberty files to views/; sign-off's
``rebuilt`` group compares them. ``scripts/liberty_check.tcl`` (one corner a session) compared
each model with OpenSTA on the routed block: largest difference 0.0005, 0.0005 and 0.0003 ns at
the slow, typical and fast corner, within 0.002 ns.

``make -f scripts/checks.mk port_budgets`` gave the insertion per corner and the measured port
budgets now in the integration notes (sections 2 and 3):

.. code-block:: text

   insertion slow clk_core flop count 11082 min 2.093 mean 2.211 max 2.313 ns
   insertion slow clk_core sram count 10 min 1.541 mean 1.684 max 1.889 ns
   insertion typ clk_core flop count 11082 min 1.344 mean 1.427 max 1.509 ns
   insertion fast clk_core flop count 11082 min 0.903 mean 0.967 max 1.042 ns
   budget slow m_axis_tready clock clk_core setup_slack 0.433 hold_slack 0.607 measured 3.333 ns

``make -f scripts/checks.mk clock_breakdown`` gave the clock power of both workloads (typical
corner, mW), against run r25 on release 1.0's final database:

=============================================  ==========  ==========  ==========  ==========
Component                                      r25 thr.    r28 thr.    r25 steady  r28 steady
=============================================  ==========  ==========  ==========  ==========
tree buffers and inverters, internal           26.44       11.52       40.77       18.07
tree cell and gate inputs, pin capacitance     5.41        2.82        8.37        4.38
clock wires                                    4.98        5.02        7.54        7.54
dummy loads of the tree builder                2.56        2.75        3.81        3.96
flop clock pins, pin capacitance               3.40        3.40        5.02        5.02
clock group of report_power                    42.84       25.57       65.58       39.03
flop clock pins, internal                      31.18       30.89       44.83       44.43
clock power with the flops' clock pins         74.03       56.46       110.40      83.46
total power                                    107.64      90.06       207.01      180.03
=============================================  ==========  ==========  ==========  ==========

The clock group falls by 40% at the throughput workload and the clock power with the flops'
clock pins by 24%, from the leaf trees' sizes (2,473 leaf-tree buffers, 9.51 mW of cell power at
throughput). The gates open as on release 1.0 (``u_gate_a`` and ``u_gate_b`` 11% of cycles at
throughput, ``u_gate_unit`` 22%, the lane 100%), since the RTL is unchanged. The ECO rounds
added two leaf buffers and two useful-skew buffers.

.. image:: r28-final.png
   :width: 100%

*Final layout of r28: SRAM macros in grey, standard-cell density in green, TopMetal2 trunks
hatched, pin windows outlined.*

.. image:: r28-clock-tree.png
   :width: 100%

*Clock tree of r28's final database: trunk red, balance buffers orange, SRAM taps magenta, leaf
nets blue.*

Still open
----------
Setup misses by 0.064 ns at five endpoints (signoff/pending). The two worst are launched by
``ring[169]``, whose long output the capture-side moves do not reach; a launch-side move or a
copy of that register was not tried. The last round's estimate of a move (0.44 ns a mm) rests on
one path and was optimistic: ``step_q[3]`` was expected at +0.052 ns and ends at -0.034 ns, and
``fdz1_q[11]``, moved 158 um, at +0.110 ns and ends at -0.004 ns. The final stage's own report
reads +0.096 ns on the nominal extraction, which is not the sign-off figure. The tree builder's
dummy loads and the Metal4/Metal5 rise from the pin remain (run r27). The own IR maps' worst VDD
point rests on two narrow pieces of the analysis's mesh, and the analysis's layer resistances
were not compared with the kit's. The mutants and the bench time stay open as in release 1.0.
