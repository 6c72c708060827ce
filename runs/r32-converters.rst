==========================================================================
r32: A converter for each difference, on a new layout
==========================================================================

This run lays out the RTL of commit 39e73d2, which gives each of the solver's four differences its
own converter, on top of d5e9081 (the settings of stages 31, 1 and 3 registered a stage earlier,
run r31), with the flow of commit 554fd51 (unchanged since r29). Every stage ran afresh from
synthesis with ``make views`` in an empty build folder (8 threads), followed by the whole
``signoff run`` and the project's own checks on the final database.

The RTL change
--------------
In run r31 every failing path ran from ``ze_q`` or ``zt_q`` through a z difference, the operand
select of a converter shared by stages 4 and 5, and ``dmi_i2f`` into ``fdx1_q``, ``fdz1_q``,
``fdx2_q`` or ``fdz2_q`` (-0.270 ns at sign-off). Commit 39e73d2 gives each of dx1, dx2, dz1 and
dz2 a ``dmi_i2f`` of its own, so that no select sits between a difference and its converter and no
z difference reaches an x register or the reverse; the converters' phase registers
(``convert_even``) are gone. The solver grows from 65,373 to 65,781 cells in synthesis. Solver
unit bench 4,749 cases and 135,750 primitives, project bench 15 of 15.

Flow
----
The stages on their own reports (ideal clocks at placement, estimated or extracted wires after):

=======================  ===========  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cells
=======================  ===========  ===========  ===========  ===========
synthesis                --           --           --           97,033
placement                -0.006 ns    -0.006 ns    --           106,705
clock tree               -0.203 ns    -0.688 ns    0.030 ns     112,952
global route             -0.436 ns    -8.530 ns    0.007 ns     113,288
detailed route           -0.353 ns    -3.081 ns    -0.043 ns    113,304
ECO stage                -0.065 ns    -0.065 ns    0.029 ns     113,335
=======================  ===========  ===========  ===========  ===========

From the clock tree on, the worst paths were the flat seed's element products
(``u_solver/u_flat_seed/step_z_product_q``), the stage-9 and stage-8 sums (``a1_q``, ``q1_q``)
and the surface height (``h_q``); no converter output was among them. The per-corner rounds
then timed each database on its own slow and fast extraction:

===========================  =========  =========  =========  =========  =========
Figure                       Round 1    Round 2    Round 3    Round 4    After
===========================  =========  =========  =========  =========  =========
setup WNS, slow extraction   -0.327     -0.160     -0.086     -0.036     -0.063
setup TNS, slow extraction   -3.305     -2.123     -0.107     -0.036     -0.063
===========================  =========  =========  =========  =========  =========

Round 1 buffered 17 weak drivers of long wires, resized 13 cells and swapped the pins of 23, which
took ``a1_q`` and ``q1_q`` out of the list; rounds 2 to 4 buffered one, one and no driver and
made 8, 4 and 4 pin swaps and 8 resizes in all. Round 4 left the one remaining endpoint 0.027 ns
worse than it found it. No round advanced a launch clock or delayed a capture clock. Every ECO
step of the flow ran; none became unused.

Sign-off
--------
The whole run of record (``signoff run signoff/dmi.toml -j 10 --record``, signoff 1.6d, on the
final database of ``make views`` at 554fd51, with the hand-off views copied by ``make handoff``)
ended:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.063218 ns (at least 0), u_sequencer/next_parity$_DFFE_PN0P_/Q
           to u_solver/u_flat_seed/step_z_product_q[19]$_DFFE_PP_/D; 1 of 23579 endpoints miss, by 0.06322 ns in all
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 7,531 s
   figures: ... synth_cells=97033 ... power_mw=175.22 ... setup_slack_ns=-0.063218
   hold_slack_ns=0.032003
   SIGNOFF OPEN dmi (not signed off): 27 passed; open: mutants, slack; not applicable: lock, frozen,
   levels, faults, record

The run was made from a second checkout of the same commit, where the ``lock`` group found
nothing to compare; ``signoff run signoff/dmi.toml --only lock`` (its own ``--out``) from the main
checkout at 06692f8 then passed it (3 of 3 items). Every other group passed, among them equiv, gatesim (24 of 24), lvs, routing, antenna, clocks,
electrical, power (175 mW) and ir (6.23 mV on VDD and 6.35 mV on VSS at 1.0 times).
Hold is met at every corner (0.032 ns worst), and every item of the slack check but the
functional setup at the slow corner passes, the shift mode among them. With ``--record`` the
record group writes runs/signoff.csv instead of comparing it, so the file now holds r32's figures.
The mutants check drew the same eight survivors as in r30 and r31, each proof still under
``prlimit --cpu=20``; sign-off's bench noted 72 s for its twelve runs.

The endpoints that failed in runs r29 to r31 keep slack (sign-off's slow-corner report):

=========================================  ===========  ===========  ===========
Endpoints                                  r30          r31          r32
=========================================  ===========  ===========  ===========
``target_z_product_q`` (stage 31)          -0.174 ns    (met)        +0.454 ns
``element_z_product_q`` (stage 31)         -0.104 ns    (met)        +0.594 ns
``fdx1_q`` (stage 4)                       (met)        -0.270 ns    +3.138 ns
``fdz1_q`` (stage 5)                       (met)        -0.234 ns    +0.400 ns
``fdz2_q`` (stage 5)                       (met)        -0.174 ns    +0.283 ns
``step_q`` (stage 26)                      +0.181 ns    (met)        +0.689 ns
``converged_q`` (stage 27)                 +0.288 ns    (met)        +0.573 ns
=========================================  ===========  ===========  ===========

The one failing endpoint, ``u_solver/u_flat_seed/step_z_product_q[19]``, has the cause of r30's
stage-31 miss in another place: ``u_sequencer/next_parity`` (the coarse group's frame parity,
merged by synthesis with ``coarse_parity``) drives the flat seed's set select through four buffers
(0.79 ns), the select and two more buffers (0.74 ns), and the element x step_z product then runs
through eight ``xor2`` and ``xnor2`` cells in a row (2.1 ns) and a carry chain (2.1 ns). The
launch clock arrives at 2.503 ns with the late derate and the capture clock at 2.222 ns with the
early one (0.090 ns of common path given back). The parity arrives in the same
cycle as the flat seed's start, so its settings cannot be registered a cycle earlier as the ring's
are; forming the products of both sets and picking one by the parity at the end would take the
select off the path. That is not part of this run.

Own checks
----------
``make checks`` ran on the final database beside the sign-off run (3 threads) and passed every
check but the utilisation and the clock report; the floorplan and scan targets passed:

.. code-block:: text

   utilisation                    62.10 %   (cells and macros, band 52 to 68%)
   utilization: FAIL starting utilisation 52.67% against 52%
   PASS  core chains balanced within one flop: 1604 1604 1605 1604 1605 1604 1605
   scan_shift: PASS
   x_after_reset: PASS
   clk_core    slow  min 2.137  mean 2.257  max 2.386  skew 0.249  bar 0.200
   clk_core    typ   min 1.439  mean 1.522  max 1.601  skew 0.162  bar 0.200
   clk_core    fast  min 1.028  mean 1.099  max 1.161  skew 0.133  bar 0.200
   clk_acq     slow  min 0.788  mean 0.851  max 0.942  skew 0.154  bar 0.300
   u_map_0_2/u_macro/A_CLK  advance 0.713 ns;  u_map_1_2/u_macro/A_CLK  advance 0.715 ns (slow)
   clock_report: FAIL clk_core skew 0.249 ns at slow over 0.200; u_map_0_2 advance 0.713 ns at
   slow outside 0.3 to 0.7; u_map_1_2 advance 0.715 ns at slow outside 0.3 to 0.7
   window steady: power 180.63 mW, 1.25 x = 225.79 mW (sequential 61.47, combinational 29.12, clock 39.62, macro 50.42)
   VDD    9.31 mV at 1x   11.64 mV at 1.25x   limit 24.0   at 2551.0, 347.8   FILLER_91_5304
   VSS    8.56 mV at 1x   10.70 mV at 1.25x   limit 24.0   at 1897.9, 275.9   FILLER_71_3940
   window throughput: power 89.97 mW
   ir_maps: PASS
   VDD: taps carry 188.2 mA at 1.25 x (150.52 mA at 1.0 x, 150.53 mA from the power, -0.002%)
   VDD worst TopVia1 at (49.8, 773.2)   TopVia1   3.927 mA   0.3273 mA/cut   limit 0.678   51.8%
   em_check: PASS
   checks failed: utilization clock_report

The synthesis of 39e73d2 (97,033 cells, r30: 96,494) fills 52.67% of the outline that was frozen
at 52%, over the utilisation check's 0.5 points; the outline stays as frozen. The clock tree, built
by the same flow, spreads the ``clk_core`` flops over 0.249 ns at the slow corner (r30: 0.224 ns)
and advances ``u_map_0_2`` and ``u_map_1_2`` by 0.713 and 0.715 ns, over the 0.7 ns bound; the
causes were not looked into. ``make -f scripts/checks.mk clock_breakdown`` gave the clock power
of both workloads (typical corner, mW) against run r30:

=============================================  ==========  ==========  ==========  ==========
Component                                      r30 thr.    r32 thr.    r30 steady  r32 steady
=============================================  ==========  ==========  ==========  ==========
tree buffers and inverters, internal           11.81       11.65       18.61       18.40
tree cell and gate inputs, pin capacitance     2.92        2.80        4.62        4.46
clock wires                                    5.00        5.10        7.55        7.62
dummy loads of the tree builder                3.07        2.45        4.64        3.96
flop clock pins, pin capacitance               3.40        3.49        5.02        5.11
clock group of report_power                    26.25       25.53       40.51       39.62
flop clock pins, internal                      30.92       31.81       44.46       45.35
clock power with the flops' clock pins         57.17       57.34       84.97       84.97
total power                                    90.74       89.97       181.45      180.63
=============================================  ==========  ==========  ==========  ==========

The new tree has 2,520 leaf-tree buffers (r30: 2,487) and 1,064 dummy loads (1,109).

Hand-off
--------
``make handoff`` copied the Liberty models, which changed with the layout; the LEF is unchanged.
``scripts/liberty_check.tcl`` compared each model with OpenSTA on the routed block: largest
difference 0.0005 ns at the slow corner and 0.0004 ns at the typical and fast ones, within
0.002 ns. ``make -f scripts/checks.mk port_budgets`` gave the insertion and port budgets now in
the integration notes (sections 2 and 3):

.. code-block:: text

   insertion slow clk_core flop count 11231 min 2.213 mean 2.340 max 2.478 ns
   insertion slow clk_core sram count 10 min 1.610 mean 1.697 max 1.802 ns
   insertion typ clk_core flop count 11231 min 1.439 mean 1.522 max 1.601 ns
   insertion fast clk_core flop count 11231 min 0.990 mean 1.055 max 1.114 ns
   budget slow m_axis_tready clock clk_core setup_slack 0.294 hold_slack 0.836 measured 3.194 ns
   budget fast s_axis_inputs clock clk_acq ports 34 ... hold_slack 0.032 ... worst_hold s_axis_tlast

.. image:: r32-final.png
   :width: 100%

*Final layout of r32: SRAM macros in grey, standard-cell density in green, TopMetal2 trunks
hatched, pin windows outlined.*

Not done
--------
Setup misses by 0.063 ns at one endpoint of the flat seed (signoff/pending), within the 0.064 ns
that run r28 gave before the repairs of c540eff, but not met. The flat seed's set select is the
last place found where a frame parity selects the settings ahead of a multiply; forming the
products of both sets and picking one at the end is not part of this run and needs a new layout.
The clock report fails on skew at the slow corner (0.249 ns) and on the advance of two SRAMs
(0.713 and 0.715 ns), and the utilisation check on the starting utilisation of the grown RTL
(52.67%); none of these was looked into beyond its figures. ``make -f scripts/checks.mk
checks-selftest`` was not run on r32; the checks' scripts are those that it passed on r29.
