==========================================================================
r30: Shorter step stages, on a new layout
==========================================================================

This run lays out the RTL of commit 31e59a0, which shortens the solver's stages 26 and 27, with
the flow of commit 554fd51 (unchanged since r29). Every stage ran afresh from synthesis with
``make views`` in an empty build folder (8 threads), followed by the whole ``signoff run`` and the
project's own checks on the final database.

The RTL change
--------------
Run r29 missed setup at the slow corner by 0.080 ns at ``u_solver/step_q[1]`` (stage 26, the
Newton step's conversion and clamp) and by 0.034 ns at ``u_solver/converged_q`` (stage 27, the
convergence test from ``step_q``). Commit 31e59a0 takes two serial steps out of these stages,
with no new stage and the output unchanged:

* The clamp of stage 26 compares the unrounded value of ``u_f2i_step`` (its new output
  ``scaled``, twice the magnitude before rounding) with twice the limit. The rounded magnitude
  exceeds the limit exactly when ``scaled`` exceeds twice the limit, so the rounding increment now
  runs beside the compare instead of before it.
* Stage 26 registers the step's sign tests and its magnitude against the tolerance
  (``step_positive_q``, ``step_negative_q``, ``step_small_q``), formed from the same compares
  beside the step. Stage 27 takes them in place of the 18-bit zero tests and the negation of
  ``step_q``.

``make -C tests/unit/solver proof`` proves the three identities that the change rests on for every
input of ``dmi_f2i`` (Yosys ``sat -prove``), and the same proof fails with a counterexample on a
copy of ``dmi_f2i`` that truncates instead of rounding half up. On 31e59a0 the solver unit bench
passes 4,749 cases and 135,750 primitive checks, the project's bench 15 of 15 runs, and sign-off's
mutants check draws the same eight survivors as before (24 of 30, control logic passes).

Flow
----
The stages on their own reports (ideal clocks at placement, estimated or extracted wires after):

=======================  ===========  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cells
=======================  ===========  ===========  ===========  ===========
synthesis                --           --           --           96,494
placement                -0.120 ns    -0.484 ns    --           106,981
clock tree               -0.085 ns    -0.259 ns    0.030 ns     113,165
global route             -0.519 ns    -21.39 ns    0.034 ns     113,627
detailed route           -0.403 ns    -0.991 ns    -0.013 ns    113,640
ECO stage                -0.110 ns    -0.344 ns    0.027 ns     113,671
=======================  ===========  ===========  ===========  ===========

Against r29 the clock tree and global route stood better in TNS (r29: -0.618 and -29.08 ns), and
detailed routing worse (r29: +0.081 ns). After detailed routing the worst paths were the stage-5
converters (``fdz1_q``, ``fdx1_q``), whose last gates drove long wires with weak cells (a
``sg13g2_nand3b_1`` on 62 fF of wire, 0.75 ns). The per-corner rounds then timed each database on
its own slow and fast extraction:

===========================  =========  =========  =========  =========  =========
Figure                       Round 1    Round 2    Round 3    Round 4    After
===========================  =========  =========  =========  =========  =========
setup WNS, slow extraction   -0.351     -0.187     -0.218     -0.183     -0.174
setup TNS, slow extraction   -2.909     -0.670     -0.685     -0.769     -0.555
===========================  =========  =========  =========  =========  =========

Round 1 buffered 14 weak drivers of long wires, made five SRAM input drivers ``sg13g2_buf_8`` and
resized 14 cells, which took the converters out of the list. Rounds 2 to 4 found only pin swaps
(15, 15 and 16) and two resizes; they advanced no launch clock, delayed no capture clock and moved
no register, and the worst endpoint stayed ``u_solver/target_z_product_q[20]``. Every ECO step of
the flow ran; none became unused.

Sign-off
--------
A first whole run (``signoff run signoff/dmi.toml -j 11 --record``) failed the ``rtl`` group:
189 of 11,592 registers' next states differed from the RTL, because synthesis had mapped the
nine-word delay line ``fdx2_q`` as a memory, as it already did the eight-word ``fdz2_q``, and
renamed its bits (``fdx2_q[0]`` to ``[3]`` of 52 bits and ``fdx2_q[4]`` of 26 in the final
netlist), so that 205 RTL registers had no partner. Every other group of that run gave the same
verdicts as below. It was stopped in its DRC once the reason was clear. Commit 7c2bba0 lists
``fdx2_q`` under ``[[retimed]]`` beside ``fdz2_q``, and the whole run of record
(``signoff run signoff/dmi.toml -j 8 --record``, signoff 1.6d, on the final database of
``make views`` at 554fd51, with the hand-off views copied by ``make handoff``) ended:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.17416 ns (at least 0), u_solver/ring[169]$_DFF_PN0_/Q
           to u_solver/target_z_product_q[20]$_DFF_P_/D; 5 of 23291 endpoints miss, by 0.5545 ns in all
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 5198 s
   figures: ... synth_cells=96494 ... power_mw=175.96 ... setup_slack_ns=-0.17416
   hold_slack_ns=0.032279 group_cycles_two_lane_equiv=28716
   SIGNOFF OPEN dmi (not signed off): 28 passed; open: mutants, slack

Every other group passed, among them equiv, gatesim (24 of 24), lvs, routing, antenna, clocks,
electrical, power (176 mW) and ir (6.39 mV on VDD and 6.46 mV on VSS at 1.0 times). Hold is met at every corner (0.032 ns worst). With ``--record`` the record group
writes runs/signoff.csv instead of comparing it, so the file now holds r30's figures. The mutants
check drew the same eight survivors as in r28 and r29, each proof still under
``prlimit --cpu=20``.

The step stages that failed in r29 now keep slack (sign-off's slow-corner report, r29 and r30):

=========================================  ===========  ===========
Endpoints (stages 26 to 28)                r29          r30
=========================================  ===========  ===========
``step_q``                                 -0.080 ns    +0.181 ns
``converged_q``                            -0.034 ns    +0.288 ns
``hi_offset_q``                            +0.020 ns    +0.732 ns
``middle_q``                               +0.070 ns    +0.580 ns
``probe_q``                                +0.187 ns    +0.504 ns
``x_next_q``                               +0.084 ns    +0.415 ns
=========================================  ===========  ===========

The five failing endpoints are all in stage 31, and all start at ``u_solver/ring[169]``, the
frame parity of the slot in stage 31 (``ring[14].parity``), which selects the configuration set
for the position products:

.. code-block:: text

   u_solver/ring[169] -> set select -> row x pitch   -> target_z_product_q[20]   -0.174 ns
   u_solver/ring[169] -> set select -> row x pitch   -> target_z_product_q[21]   -0.114 ns
   u_solver/ring[169] -> set select -> row x pitch   -> target_z_product_q[22]   -0.113 ns
   u_solver/ring[169] -> set select -> element x step_z -> element_z_product_q[20]  -0.104 ns
   u_solver/ring[169] -> set select -> element x step_z -> element_z_product_q[19]  -0.050 ns

On the worst path the parity register's output (0.51 ns) drives the set selects through two
``sg13g2_buf_16`` (0.44 ns), and the product runs through nine ``xor2`` cells in a row (2.5 ns)
and a carry chain (2.2 ns). The launch clock arrives at 2.463 ns with the late derate and the
capture clock at 2.241 ns with the early one (0.118 ns of common path given back): 5% OCV on
about 2.35 ns of insertion. The same stage's ``target_x_product_q[20]`` and ``[21]`` failed in
r28. The change of 31e59a0 touches none of these paths, and each new layout moves the worst of the
solver's near-critical stages.

Own checks
----------
``make checks`` ran on the final database beside the sign-off run (3 threads) and passed every
check but the clock report, the floorplan and scan targets among them:

.. code-block:: text

   utilisation                    62.03 %   (cells and macros, band 52 to 68%)
   utilization: PASS
   PASS  core chains balanced within one flop: 1583 1584 1584 1583 1584 1584 1584
   scan_shift: PASS        (chains 290, 1583 and 1584 measured, 0 mismatches)
   x_after_reset: PASS
   clk_core  slow  min 2.099  mean 2.203  max 2.323  skew 0.224  bar 0.200
   clk_core  typ   min 1.425  mean 1.496  max 1.582  skew 0.156  bar 0.200
   clk_core  fast  min 1.027  mean 1.086  max 1.162  skew 0.135  bar 0.200
   clk_acq   slow  min 0.838  mean 0.880  max 0.964  skew 0.126  bar 0.300
   SRAM clock advance at slow: 0.539 (u_map_0_1) to 0.693 ns (u_profile)
   clock_report: FAIL clk_core skew 0.224 ns at slow over 0.200
   window steady: power 181.45 mW, 1.25 x = 226.81 mW (sequential 60.72, combinational 29.80, clock 40.51, macro 50.42)
   VDD    9.01 mV at 1x   11.26 mV at 1.25x   limit 24.0   at 1219.2, 105.8   FILLER_27_2526
   VSS    8.04 mV at 1x   10.04 mV at 1.25x   limit 24.0   at 1551.4, 782.5   FILLER_205_3220
   window throughput: power 90.74 mW
   ir_maps: PASS
   VDD: taps carry 189.0 mA at 1.25 x (151.22 mA at 1.0 x, 151.21 mA from the power, +0.007%)
   VDD worst TopVia1 at (49.8, 773.2)   TopVia1   3.962 mA   0.3302 mA/cut   limit 0.678   51.3%
   em_check: PASS
   checks failed: clock_report

The clock tree of r30, built by the same flow as r29's, spreads the ``clk_core`` flops over
0.224 ns at the slow corner (r29: 0.196 ns), over the clock report's bar of 0.2 ns; the cause was
not looked into. Against r29 the steady virus power fell from 183.16 to 181.45 mW, and the worst
drop at 1.25 times from 17.88 to 11.26 mV on VDD, now at a filler cell in the south half of the
band (r29: the trunk roots of the band middle). ``make -f scripts/checks.mk clock_breakdown``
gave the clock power of both workloads (typical corner, mW) against run r29:

=============================================  ==========  ==========  ==========  ==========
Component                                      r29 thr.    r30 thr.    r29 steady  r30 steady
=============================================  ==========  ==========  ==========  ==========
tree buffers and inverters, internal           13.94       11.81       20.57       18.61
tree cell and gate inputs, pin capacitance     3.25        2.92        4.82        4.62
clock wires                                    5.04        5.00        7.57        7.55
dummy loads of the tree builder                3.00        3.07        4.21        4.64
flop clock pins, pin capacitance               3.40        3.40        5.02        5.02
clock group of report_power                    28.68       26.25       42.26       40.51
flop clock pins, internal                      30.96       30.92       44.49       44.46
clock power with the flops' clock pins         59.64       57.17       86.75       84.97
total power                                    93.22       90.74       183.16      181.45
=============================================  ==========  ==========  ==========  ==========

The new tree has 2,487 leaf-tree buffers (r29: 2,488) and 1,109 dummy loads (1,020).

Hand-off
--------
``make handoff`` copied the Liberty models, which changed with the layout; the LEF is unchanged.
``scripts/liberty_check.tcl`` compared each model with OpenSTA on the routed block: largest
difference 0.0004 ns at every corner, within 0.002 ns. ``make -f scripts/checks.mk port_budgets``
gave the insertion and port budgets now in the integration notes (sections 2 and 3):

.. code-block:: text

   insertion slow clk_core flop count 11086 min 2.169 mean 2.282 max 2.412 ns
   insertion slow clk_core sram count 10 min 1.571 mean 1.644 max 1.711 ns
   insertion typ clk_core flop count 11086 min 1.425 mean 1.496 max 1.582 ns
   insertion fast clk_core flop count 11086 min 0.986 mean 1.043 max 1.115 ns
   budget slow m_axis_tready clock clk_core setup_slack 0.339 hold_slack 0.483 measured 3.239 ns
   budget fast s_axis_inputs clock clk_acq ports 34 ... hold_slack 0.075 ... worst_hold s_axis_tdata[17]

.. image:: r30-final.png
   :width: 100%

*Final layout of r30: SRAM macros in grey, standard-cell density in green, TopMetal2 trunks
hatched, pin windows outlined.*

Not done
--------
Setup misses by 0.174 ns at five stage-31 endpoints (signoff/pending), more than r29's 0.080 ns
and r28's 0.064 ns, so the layout does not reach the figure listed before r29. Two mends of stage
31 are not tried, and each needs a new layout: taking the configuration set select off the stage,
for example by registering the selected constants a stage earlier, as the write-back's constants
are; and a two-cycle path between registers of the same solver phase clock. In the functional
mode ``u_gate_a``'s enable is ``live && !phase_b`` and ``phase_b`` toggles every cycle, so a
``clk_a`` register is clocked at most every second cycle, and ``ring[14]`` holds for two cycles
before the products take it; such a path needs a proof. The clock report fails on skew at the
slow corner (0.224 ns), whose cause was not looked into. ``make -f scripts/checks.mk
checks-selftest`` was not run on r30; the checks' scripts are those that it passed on r29.
