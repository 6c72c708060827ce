==========================================================================
r29: Lane hand-over, stress swap and FIFO repairs, on a new layout
==========================================================================

This run lays out the RTL of commit c540eff, which mends three defects seen at the ports, with the
flow of commit 554fd51, whose per-corner extraction now scales the parasitics as sign-off does.
Every stage ran afresh from synthesis with ``make views`` in an empty build folder (8 threads),
followed by the whole ``signoff run`` and the project's own checks on the final database.

RTL repairs and their tests
---------------------------
The three changes are listed in the specification's change record (section 16):

* The lanes decide to load at one column from one offer and take a cell only on the fetch unit's
  handshake. With ``LANES`` = 2 a cell first offered at column 0 had been taken by lane 0 alone,
  and a stress swap let a lane take a replayed cell whose offer had been withdrawn.
* The sequencer registers the active group's stress mode at its swap instead of reading its
  frame's set, which the next frame's copy overwrites once the frame retires.
* The crossing FIFO's words take no reset, so a word that the core side still reads during an
  acquisition reset keeps its value.

Each defect has a test that fails on the RTL of ff01cc6 and passes on c540eff (commit 2fabc60):

==========================  ================  ===============================================
Test                        Where             Old RTL
==========================  ================  ===============================================
``runs 2 lanes``            lane unit bench   wrong delays, repeated entries, group not done
``stress 2 lanes swaps``    lane unit bench   64 extra entries at each of three swaps
``stress_swap``             project bench     element 8 pixel (0, 0) 23,148, 15,565 due
``normal_stress``           project bench     lanes replay group 15 of a normal frame
``reset_fifo``              project bench     entry 0 popped as 000000000, 1a5a55a5a written
==========================  ================  ===============================================

On c540eff ``tests/run_bench.sh`` passes 15 of 15 runs and the lane unit benches pass 789,200
checks. Sign-off's bench keeps its twelve runs at the ports, so the three new top-level runs and
their internal probes (``tb/dmi_probes.sv``) run in ``make bench`` and ``make ci`` only. The
``stress_swap`` run hits the leak only at seed 8 of seeds 1 to 9 on the old RTL, since the leak
needs the swap to fall inside a lane's load; the unit bench's swap sweep is deterministic.
``normal_stress`` fails on the old RTL only through its replay check, because in that run the
replayed data did not reach the port. A stress frame of a realistic probe with a cap of 12 takes
about 210,000 cycles a group with one lane, during which the lane replays for over 100,000 cycles
with nothing sent, so ``stress_swap`` uses a cap of 2 to stay within the bench's watchdog. A
top-level run with two lanes is not made, because the engine's ``LANES`` is fixed in its package.

Corner parasitics
-----------------
The flow's slow and fast extraction had scaled resistance and both capacitances by 1.11 and 0.89.
Sign-off scales only the capacitance, by 1.12 and 0.88 (its note: ``IHP_rcx_patterns.rules is
nominal only: max and min RC are its capacitance times 1.12 and 0.88``). One procedure now does
the same for the ECO rounds and the views (``extract_corner``), and the clock reports take the
same factors. The rounds and sign-off now agree to the picosecond: the corner report after round
4 gives -0.080 ns and -0.114 ns TNS, and sign-off -0.0800 ns and -0.114 ns.

Flow
----
The stages on their own reports (ideal clocks at placement, estimated or extracted wires after):

=======================  ===========  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cells
=======================  ===========  ===========  ===========  ===========
synthesis                --           --           --           96,620
placement                -0.004 ns    -0.004 ns    --           107,120
clock tree               -0.175 ns    -0.618 ns    0.029 ns     113,226
global route             -0.466 ns    -29.08 ns    0.025 ns     113,699
detailed route           +0.081 ns    0            -0.019 ns    113,723
ECO stage                +0.113 ns    0            0.029 ns     113,755
=======================  ===========  ===========  ===========  ===========

Run r27, the last layout from global route, stood at -0.662 ns and -30.8 ns there. The
per-corner rounds then timed each database on its own slow and fast extraction:

===========================  =========  =========  =========  =========  =========
Figure                       Round 1    Round 2    Round 3    Round 4    After
===========================  =========  =========  =========  =========  =========
setup WNS, slow extraction   -0.079     -0.100     -0.080     -0.100     -0.080
setup TNS, slow extraction   -0.118     -0.133     -0.114     -0.133     -0.114
===========================  =========  =========  =========  =========  =========

The rounds gained nothing. Every one failed on ``u_solver/step_q[1]``, and ``repair_timing``
found only pin swaps (8, 8, 5 and 6) and three resizes in round 1, whose own estimate ended at
-0.093 or -0.068 ns, alternately. Round 1 could not rebuffer the driver ``step_q[0]``
(``RSZ-0075 makeBufferedNet failed``), and later rounds skip rebuffering. The last round moved
one register (``u_solver/ring[1]`` by 195 um), which was not on a failing path.

Sign-off
--------
The whole sign-off run (``signoff run signoff/dmi.toml -j 11 --record``, signoff 1.6d, on the
final database of ``make views`` at 554fd51, with the hand-off views copied by ``make handoff``)
ended:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 245 s
           fail setup/func/slow_1p08V_125C: -0.080023 ns (at least 0), u_solver/pr_q[16]$_DFF_P_/Q
           to u_solver/step_q[1]$_DFF_P_/D; 2 of 23285 endpoints miss, by 0.114 ns in all [open: ...]
   PASS  corners      12 of 12 items passed, 245 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  ir           2 of 2 items passed, 912 s
   OPEN  mutants      1 of 2 items passed, 1093 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5208 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=96620 cell_area_um2=1.6844e+06 power_mw=177.86 setup_slack_ns=-0.080023
   hold_slack_ns=0.034813 group_cycles_two_lane_equiv=28716
   SIGNOFF OPEN dmi (not signed off): 28 passed; open: mutants, slack; not applicable: frozen, levels, faults, record

Every other group passed: rebuilt, lock, design, size, placement, structure, antenna, bench,
coverage, equiv, grid, crossings, electrical, parasitics, macros, sdc, constrained, exceptions,
clocks, power (178 mW), routing, gatesim (24 of 24), ir (6.69 mV on VDD and 6.38 mV on VSS at
1.0 times), lvs, rtl, drc and goals. Hold is met at every corner (0.035 ns worst). The run took
87 minutes. With ``--record`` the record group writes runs/signoff.csv instead of comparing it,
so the file now holds r29's figures.

The failing paths, in sign-off's slow-corner report:

.. code-block:: text

   u_solver/pr_q[16] -> u_f2i_step -> step clamp -> u_solver/step_q[1]   33 cells  -0.0800 ns
   u_solver/step_q[0] -> convergence test -> u_solver/converged_q         36 cells  -0.0339 ns

Both are long logic paths in the solver's stage 26 to 27, with 6.58 and 6.48 ns from the launch clock pin to D.
On ``step_q[1]``'s path the launch clock arrives at 2.312 ns and the capture clock at 2.150 ns
after the early derate (slow corner). The mutants check drew the same eight survivors as in r28,
each proof still under ``prlimit --cpu=20``.

Own checks
----------
``make checks`` ran on the final database beside the sign-off run (3 threads, 58 minutes) and
passed every check, the floorplan and scan targets among them:

.. code-block:: text

   utilisation                    62.08 %   (cells and macros, band 52 to 68%)
   utilization: PASS
   PASS  core chains balanced within one flop: 1583 1583 1583 1584 1583 1583 1584
   scan_shift: PASS        (chains 290, 1583 and 1584 measured, 0 mismatches)
   x_after_reset: PASS
   clk_core  slow  min 2.102  mean 2.189  max 2.298  skew 0.196  bar 0.200
   clk_core  typ   min 1.412  mean 1.474  max 1.550  skew 0.138  bar 0.200
   clk_core  fast  min 1.005  mean 1.062  max 1.125  skew 0.120  bar 0.200
   clk_acq   slow  min 0.871  mean 0.919  max 1.015  skew 0.144  bar 0.300
   SRAM clock advance at slow: 0.542 (u_map_1_3) to 0.645 ns (u_map_0_2, u_map_1_2)
   clock_report: PASS
   window steady: power 183.16 mW, 1.25 x = 228.95 mW (sequential 60.67, combinational 29.81, clock 42.26, macro 50.42)
   VDD   14.30 mV at 1x   17.88 mV at 1.25x   limit 24.0   at 2172.7, 438.0   clkbuf_trunk_clk_core_port_1
   VSS    9.58 mV at 1x   11.97 mV at 1.25x   limit 24.0   at 2866.8, 222.6   clkload815
   window throughput: power 93.22 mW
   ir_maps: PASS
   VDD: taps carry 190.8 mA at 1.25 x (152.64 mA at 1.0 x, 152.63 mA from the power, +0.003%)
   VDD worst TopVia1 at (49.8, 773.2)   TopVia1   3.971 mA   0.3309 mA/cut   limit 0.678   51.2%
   em_check: PASS
   checks: all passed

Against r28 the steady virus power rose from 180.03 to 183.16 mW and the worst VDD drop fell from
19.62 to 17.88 mV at 1.25 times, still at the trunk roots of the band middle. The taps' sum agrees
with the power within 0.003% on both rails. ``make -f scripts/checks.mk checks-selftest`` then
ran on r29's build and ended ``checks-selftest: every check failed on its bad input``.

Hand-off
--------
``make handoff`` copied the Liberty models, which changed with the layout and with the corner
parasitics; the LEF is unchanged. ``scripts/liberty_check.tcl`` compared each model with OpenSTA
on the routed block: largest difference 0.0004 ns at every corner, within 0.002 ns.
``make -f scripts/checks.mk port_budgets`` gave the insertion and port budgets now in the
integration notes (sections 2 and 3):

.. code-block:: text

   insertion slow clk_core flop count 11083 min 2.173 mean 2.264 max 2.385 ns
   insertion slow clk_core sram count 10 min 1.590 mean 1.649 max 1.740 ns
   insertion typ clk_core flop count 11083 min 1.412 mean 1.474 max 1.550 ns
   insertion fast clk_core flop count 11083 min 0.965 mean 1.019 max 1.076 ns
   budget slow m_axis_tready clock clk_core setup_slack 0.577 hold_slack 0.752 measured 3.477 ns
   budget fast s_axis_inputs clock clk_acq ports 34 ... hold_slack 0.035 ... worst_hold s_axis_tdata[10]

``make -f scripts/checks.mk clock_breakdown`` gave the clock power of both workloads (typical
corner, mW) against run r28:

=============================================  ==========  ==========  ==========  ==========
Component                                      r28 thr.    r29 thr.    r28 steady  r29 steady
=============================================  ==========  ==========  ==========  ==========
tree buffers and inverters, internal           11.52       13.94       18.07       20.57
tree cell and gate inputs, pin capacitance     2.82        3.25        4.38        4.82
clock wires                                    5.02        5.04        7.54        7.57
dummy loads of the tree builder                2.75        3.00        3.96        4.21
flop clock pins, pin capacitance               3.40        3.40        5.02        5.02
clock group of report_power                    25.57       28.68       39.03       42.26
flop clock pins, internal                      30.89       30.96       44.43       44.49
clock power with the flops' clock pins         56.46       59.64       83.46       86.75
total power                                    90.06       93.22       180.03      183.16
=============================================  ==========  ==========  ==========  ==========

The new layout's tree has 2,488 leaf-tree buffers (r28: 2,473) and 1,020 dummy loads (1,049),
and its tree cells take 2.4 mW more at throughput. The cause was not looked into. The clock group
is still 33% below release 1.0's 42.84 mW, and the clock power with the flops' clock pins 19%
below its 74.03 mW.

.. image:: r29-final.png
   :width: 100%

*Final layout of r29: SRAM macros in grey, standard-cell density in green, TopMetal2 trunks
hatched, pin windows outlined.*

Not done
--------
Setup misses by 0.080 ns at two endpoints (signoff/pending). No register was added on the step
or convergence path, since that is an RTL change beyond the three repairs. The flow's ECO
scripts are unchanged apart from the corner parasitics.
