===========================================================================================
r33 to r36: The flat seed's products of both sets, and the clock trimmed on extracted wires
===========================================================================================

Four runs share this record. Run r33 laid out the RTL of bcb3407 (first made on a side branch
as 5f08974, with the same RTL) with the unchanged flow of 554fd51, from synthesis to the start of
the third per-corner ECO round; it was stopped there and has no sign-off.
Run r34 took r33's routed database (every stage up to routing kept by its input hashes) through
the ECO stage of the new clock trim and the first per-corner round, and was stopped there. Run r35
is the same routed database through the flow of 8a20643 to the views, with the whole ``signoff
run`` and the project's own checks on its final database. Run r36 takes r35's per-corner
database through the ``eco_limits`` stage of da916d7 to new views, with the sign-off groups that
read the layout and the own checks.

The RTL change
--------------
In run r32 the one failing endpoint was ``u_solver/u_flat_seed/step_z_product_q[19]``: the
coarse group's frame parity selected the flat seed's configuration set ahead of its element
products. The parity arrives in the cycle of the flat seed's start, so the settings cannot be
registered a cycle earlier as the ring's were in d5e9081. Commit bcb3407 gives the flat seed both
sets and the parity, forms the step products of both sets and picks one by and-or at the end.
Written as a select of two products, resource sharing folds the pair back into one multiply of
selected operands; with and-or, Yosys keeps four multiplies. The output is unchanged (solver
unit bench 4,749 cases, project bench 15 of 15). Synthesis grew from 97,033 to 97,809 cells.

Run r33: the flat seed's change alone
-------------------------------------
=======================  ===========  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cells
=======================  ===========  ===========  ===========  ===========
synthesis                --           --           --           97,809
placement                +0.009 ns    0            --           107,364
clock tree               -0.319 ns    -1.432 ns    0.030 ns     113,824
global route             -0.335 ns    -8.899 ns    0.034 ns     114,262
detailed route           -0.518 ns    -6.839 ns    -0.051 ns    114,276
ECO stage                -0.297 ns    -2.037 ns    0.029 ns     114,319
=======================  ===========  ===========  ===========  ===========

On the slow corner's extraction the per-corner rounds started at -0.594, -0.189 and +0.051 ns
(r32: -0.327, -0.160, -0.086 and -0.036 ns). The flat seed was no longer among the worst paths at
the third round's start, whose worst endpoints were ``mul_odd_b[162]`` (+0.051 ns) and ``fdz1_q``
(+0.055 ns).

Why the clock spread past its bar
---------------------------------
The own clock report on r32's databases, stage by stage (slow corner, no derates, nominal
extraction as the report makes it; placement parasitics for the tree stage):

=====================  ===========  ===========  ===========
r32 database           Min          Max          Skew
=====================  ===========  ===========  ===========
clock tree             2.575 ns     2.961 ns     0.386 ns
detailed route         1.985 ns     2.411 ns     0.426 ns
ECO stage              2.137 ns     2.386 ns     0.249 ns
first per-corner       2.137 ns     2.386 ns     0.249 ns
=====================  ===========  ===========  ===========

The spread of the final database (0.249 ns) was already there after the ECO stage, whose size
passes bring routing's spread back toward the median. Their log shows the late end fixed in
every pass (r32: 2.505 ns with derates in all four passes, r33: 2.410 ns), while the early end
moved by 0.165 and 0.094 ns. The latest registers sit behind pad buffers of the tree and
global-route balance: in r32, ``u_decoder/g_set[1].thresholds[34]`` behind
``clkbuf_pad_grt15``, a buf_8 with one load (0.138 ns), and ``u_solver/ring[103]`` with seven
more behind ``clkbuf_pad_264`` (0.160 ns). Those pads were placed for registers that came early
on estimated or globally routed wires; on the extracted wires they come last, and no size of a
lightly loaded buffer speeds them. The same cause leaves the SRAM advance off: the tree stage
chooses each SRAM's tap and chain on estimated wires in whole buffers of about 0.15 ns, and in
r32 ``u_map_0_2`` and ``u_map_1_2`` came out at 0.722 and 0.737 ns at the tree stage already
(0.713 and 0.715 ns at the end). Which registers end behind such pads follows the placement of
each layout, so r29 and r30 differed with the same flow; r30's own databases were not read.

Run r34: the clock trim on r33's routed database
------------------------------------------------
The ECO stage now runs its size passes, then trims each SRAM chain toward 0.5 ns of advance, and
takes out the late pads: on r33's routed database 38 pads of one to eight registers each, about
0.11 to 0.16 ns each, and none had to move a level up. The clock report on the ECO stage's
database:

.. code-block:: text

   clk_core    11231     4265    2.060    2.179    2.281    0.221   0.200    (slow)
   clk_core    11231     4265    1.377    1.471    1.544    0.167   0.200    (typ)
   clk_core    11231     4265    0.977    1.062    1.123    0.146   0.200    (fast)
   SRAM advance at slow 0.502 to 0.572 ns

The first per-corner round then runs the size and tap passes again on the first extraction that
sees those edits. There, with derates, the range went 2.235 to 2.471 ns, then 2.219 to 2.452,
2.249 to 2.452, 2.249 to 2.452 and, in the fourth pass, 2.196 to 2.468 ns: a step also moves the
registers of the buffer's neighbours through the load on the net that they share, which the
step's own check does not see. The passes now take back a pass that widens the whole range, and
end. r34 was stopped there.

Run r35: the flow of 8a20643
----------------------------
Run r35 starts from r33's routed database again (copied, with its input hashes) and runs the
ECO stage, the per-corner rounds, the final stage and the views at 8 threads (``make views``),
then the whole ``signoff run signoff/dmi.toml -j 10 --record`` and ``make checks`` on the final
database side by side. The sign-off run gave no verdict: about 100 minutes in, the kernel's
out-of-memory killer ended its process (python3, 8.2 GB resident) while r36's DRC, r36's own
checks and a CI dry run ran beside it. Every group but ``drc`` had printed its result by then,
and the DRC decks had ended (each deck's log: no error in the maximum rule set), but the drc
group's verdict, report.json and the ``--record`` of runs/signoff.csv were not written.

=====================================  ===========  ===========  ===========  ===========
Database                               Setup WNS    Setup TNS    Hold WNS     Cells
=====================================  ===========  ===========  ===========  ===========
ECO stage                              -0.298 ns    -2.242 ns    0.027 ns     114,292
round 1 start, corner extraction       -0.595 ns    -16.073 ns   0.031 ns     114,292
round 2 start, corner extraction       -0.092 ns    -0.120 ns    0.031 ns     114,339
round 3 start, corner extraction       +0.005 ns    0            0.031 ns     114,357
final, corner extraction               +0.017 ns    0            0.031 ns     114,364
=====================================  ===========  ===========  ===========  ===========

The ECO stage's passes and its pad and tap steps did on r33's routed database what they did in
r34. In round 1 the size passes took the range, with derates, from 2.235 to 2.471 ns to 2.249 to
2.452 ns; the fourth pass widened it and was taken back whole. Round 1 buffered 16 weak drivers
of long wires, made five SRAM input drivers buf_8 and clocked five registers later by
useful-skew buffers; round 2 buffered six more drivers; round 4 moved
``u_solver/mul_odd_b[162]`` 106 um toward its driver. Every round ran, although round 3 started
with no setup or hold miss: the corners' extraction showed ``u_profile/u_macro/A_ADDR[2]`` over
its slew limit at each round's start, and a round with an electrical miss is not skipped. The
repairs of the rounds, which time their edits on estimates, did not mend that pin; its driver is
an a22oi_1, which the rounds' macro-input step leaves, since it sizes buffers only.

Sign-off
--------
.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 265 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_profile/u_macro/A_ADDR[2] 0.6104 ns
           (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_profile/u_macro/A_ADDR[2] 0.6104 ns
           (at most 0.5952)
   FAIL  slack        39 of 40 items passed, 270 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           dmi:slack:setup/func/slow_1p08V_125C: remove the row
   OPEN  mutants      1 of 2 items passed, 1145 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 1199 s
   (no drc line, no verdict: the process was killed)

The other 25 groups that printed passed, among them rtl, equiv, gatesim (24 of 24), lvs,
routing, clocks, corners, power and ir. Setup and hold are met at every corner in both modes
(setup +0.018 ns, hold 0.031 ns, in the timing reports that the slack check wrote). The slack check
failed only on the pending row of r32's setup miss, which nothing fails under any more; the row
is removed. The mutants check drew the same six survivors over all modules as in r32; its draw of
control logic, moved by the flat seed's new line numbers, holds survivor 102
(``g_lane[0].u_lane.next_discard`` never reset), whose reason is now on the mutants row of
signoff/pending; control logic passes with 17 of 20. Each proof still ran under
``prlimit --cpu=20`` (54 proofs, 17 spread analyses under ``--cpu=26``). Sign-off's bench noted
62 s for its twelve runs.

The endpoints of the earlier misses (sign-off's slow-corner report of r35):

=========================================  ===========  ===========  ===========
Endpoints                                  r30          r32          r35
=========================================  ===========  ===========  ===========
``target_z_product_q`` (stage 31)          -0.174 ns    +0.454 ns    +0.631 ns
``element_z_product_q`` (stage 31)         -0.104 ns    +0.594 ns    +0.355 ns
``fdz1_q`` (stage 5)                       (met)        +0.400 ns    +0.056 ns
``fdz2_q`` (stage 5)                       (met)        +0.283 ns    +0.606 ns
``step_q`` (stage 26)                      +0.181 ns    +0.689 ns    +0.164 ns
``converged_q`` (stage 27)                 +0.288 ns    +0.573 ns    +0.868 ns
``u_flat_seed/step_z_product_q``           (met)        -0.063 ns    +0.349 ns
=========================================  ===========  ===========  ===========

The worst endpoint of r35 is ``u_solver/u_flat_seed/u_divider/divisor[1]`` at +0.018 ns, again
from ``u_sequencer/next_parity``: the parity's register and three buffers take 1.15 ns, the flat
seed's set select (``sg13g2_mux2_2``) 0.42 ns, a subtraction's carry chain 4.0 ns and the
divider's divisor logic 0.8 ns. The flat seed's other settings
still pass the select; only the step products were moved behind it in bcb3407. The next
endpoints are ``fdz1_q[13]`` (+0.056 ns, from ``h_q``), ``g_add[0].u_fadd/aligned_q[1]``
(+0.068 ns) and ``mul_odd_b[162]`` (+0.077 ns).

Own checks
----------
``make checks`` ran on r35's final database beside the sign-off run (3 threads, 71 minutes) and
passed every check but the utilisation; the floorplan and scan targets passed:

.. code-block:: text

   starting utilisation           52.93 %   (synthesised cells and macros, target 52%)
   utilisation                    62.74 %   (cells and macros, band 52 to 68%)
   utilization: FAIL starting utilisation 52.93% against 52%
   scan_shift: PASS      (chain 0 290 flops, chains 1 to 7 1,604 or 1,605)
   x_after_reset: PASS
   clk_core    slow  min 2.068  mean 2.179  max 2.261  skew 0.193  bar 0.200
   clk_core    typ   min 1.381  mean 1.472  max 1.531  skew 0.151  bar 0.200
   clk_core    fast  min 0.977  mean 1.063  max 1.117  skew 0.140  bar 0.200
   clk_acq     slow  min 0.874  mean 0.918  max 0.940  skew 0.066  bar 0.300
   SRAM advance at slow 0.532 (u_map_0_1) to 0.578 ns (u_map_1_3)
   clock_report: PASS
   window steady: power 187.66 mW, 1.25 x = 234.58 mW (sequential 61.61, combinational 29.26, clock 46.39, macro 50.42)
   VDD    9.88 mV at 1x   12.35 mV at 1.25x   limit 24.0   at 1253.0, 733.3   FILLER_192_2600
   VSS   10.11 mV at 1x   12.64 mV at 1.25x   limit 24.0   at 1867.4, 472.1   clkload86
   window throughput: power 95.55 mW
   ir_maps: PASS
   VDD: taps carry 195.5 mA at 1.25 x (156.38 mA at 1.0 x, 156.39 mA from the power, -0.002%)
   VDD worst TopVia1 at (49.8, 773.2)   TopVia1   4.075 mA   0.3396 mA/cut   limit 0.678   49.9%
   em_check: PASS
   checks failed: utilization

The synthesis of bcb3407 fills 52.93% of the outline frozen at 52% (r32: 52.67%), over the
check's 0.5 points; the outline stays as frozen (signoff/pending). The steady virus window takes
187.66 mW against r32's 180.63 mW, 6.77 mW of it in the report's clock group (46.39 against
39.62 mW), and the throughput window rose from 89.97 to 95.55 mW. ``make -f scripts/checks.mk
clock_breakdown`` (after ir_maps) places the rise in the leaf-tree buffers:

=============================================  ==========  ==========  ==========  ==========
Component (typical corner, mW)                 r32 thr.    r35 thr.    r32 steady  r35 steady
=============================================  ==========  ==========  ==========  ==========
tree buffers and inverters, internal           11.65       15.88       18.40       23.66
tree cell and gate inputs, pin capacitance     2.80        3.60        4.46        5.45
clock wires                                    5.10        5.14        7.62        7.73
dummy loads of the tree builder                2.45        2.93        3.96        4.38
flop clock pins, pin capacitance               3.49        3.49        5.11        5.11
clock group of report_power                    25.53       31.09       39.62       46.39
flop clock pins, internal                      31.81       31.84       45.35       45.40
clock power with the flops' clock pins         57.34       62.93       84.97       91.79
total power                                    89.97       95.55       180.63      187.66
=============================================  ==========  ==========  ==========  ==========

The tree has 2,463 leaf-tree buffers (r32: 2,520), 649 pads and 1,085 dummy loads. The size
passes of the ECO stage and of the first per-corner round step buffers up where registers come
late and down where they come early; which direction added the power was not counted.

Run r36: the eco_limits stage
-----------------------------
Commit da916d7 adds the ``eco_limits`` stage between the per-corner rounds and the final stage.
Run r36 ran it on r35's per-corner database in a second build folder, followed by the final
stage and the views (``make views``, 8 threads, niced beside r35's sign-off). It found one SRAM
input slower than 0.545 ns on the slow corner's extraction, ``u_profile/u_macro/A_ADDR[2]`` at
0.610 ns, driven by ``_2439_`` (sg13g2_a22oi_1), put ``eco_limits_0`` (buf_8) beside the driver
and routed 8 nets again. On the corners' extraction of its database setup stayed at +0.017 ns,
hold at 0.031 ns, and no pin is over its slew limit. The stage took 17 minutes.

Sign-off groups on r36 (``--only`` with every group that reads the layout, ``-j 4``; ``drc`` in
a run of its own):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 582 s
   PASS  slack        39 of 39 items passed, 583 s
   PASS  clocks       16 of 16 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 1379 s
   figures: synth_cells=97809 ... cell_area_um2=1.7093e+06 ... power_mw=181.99 period_ns=7.142
   setup_slack_ns=0.017721 hold_slack_ns=0.031267 ...
   SIGNOFF PARTIAL dmi (not signed off): 23 passed; not run: lock, design, bench, coverage,
   mutants, frozen, drc, levels, goals, faults, record
   drc (run of its own): PASS  drc  3 of 3 items passed, 4715 s

The 23 groups are rebuilt, size, placement, structure, antenna, grid, equiv, crossings,
parasitics, electrical, slack, corners, power, routing, clocks, exceptions, constrained, sdc, ir,
macros, lvs, gatesim and rtl. Setup is +0.018 ns and hold 0.031 ns, as in r35; the electrical
group's worst slew at the slow corner is now ``u_profile/u_macro/A_ADDR[3]`` at 0.5401 ns (limit 0.5952 ns). ``make checks`` on r36's final database
(3 threads): every check gave r35's figures: the clock report passes (``clk_core`` 0.193 ns at the slow
corner, SRAM advance 0.532 to 0.578 ns), scan shift, four-state reset, the IR maps (12.35 and
12.64 mV at 1.25 times the steady virus power) and EM (worst margin 49.9%) pass, and the
utilisation check fails at 52.93%.

Not run on r36: ``mutants``, ``bench``, ``coverage``, ``design`` and ``lock``, which judge the
RTL and tests that r35's whole run judged, and the own checks.

Hand-off
--------
``make handoff`` in r36's build copied its Liberty models into views/; the LEF is r32's, unchanged.
``scripts/liberty_check.tcl`` compared each model with OpenSTA on r36's routed block: largest
difference 0.0005 ns at the slow and typical corners and 0.0004 ns at the fast one, within
0.002 ns. ``make -f scripts/checks.mk port_budgets`` on r36 gave the insertion and port budgets now
in the integration notes (sections 2 and 3):

.. code-block:: text

   insertion slow clk_core flop count 11231 min 2.139 mean 2.253 max 2.335 ns
   insertion slow clk_core sram count 10 min 1.617 mean 1.670 max 1.716 ns
   insertion typ clk_core flop count 11231 min 1.381 mean 1.472 max 1.531 ns
   insertion fast clk_core flop count 11231 min 0.940 mean 1.021 max 1.071 ns
   budget slow m_axis_tready clock clk_core setup_slack 0.787 hold_slack 0.594 measured 3.687 ns
   budget fast s_axis_inputs clock clk_acq ports 34 ... hold_slack 0.090 ... worst_hold s_axis_tdata[8]

.. image:: r35-final.png
   :width: 100%

*Final layout of r35 (r36 differs by one buffer): SRAM macros in grey, standard-cell density in
green, TopMetal2 trunks hatched, pin windows outlined.*

Not done
--------
Main's flow (da916d7) has had no whole ``signoff run`` as one run: r36 ran its layout groups in
one ``--only`` run and DRC in another, and the groups that judge the RTL and tests (mutants,
bench, coverage, design, lock) ran in r35's whole run on the same RTL.

The worst setup path of r35 and r36 (+0.018 ns) is again the coarse group's parity through the
flat seed's set select, now ahead of a subtraction into the divider's divisor; it meets, and was
not moved. The set selects of stages 14, 26, 27 and 28 and of the candidate feed converters,
compares and small sums; their endpoints keep slack in r35 (``sw_q`` +0.439 ns, ``pf_q`` +0.652
ns, ``step_q`` +0.164 ns, ``converged_q`` +0.868 ns). The per-corner rounds' skip of a round that
starts with no miss did not occur in r35, whose every round started with the SRAM input over its
slew limit, so it is untried. The utilisation check fails (52.93%, signoff/pending), the mutants
row stays a ``tool:`` row with 24 of 30, and sign-off's bench took 62 s against the plan's 40 s.
``make -f scripts/checks.mk checks-selftest`` was not run; the checks' scripts did not change.
