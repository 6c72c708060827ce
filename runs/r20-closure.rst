=====================================================================
r20: Lane adders as modules of their own, SRAM taps, useful skew
=====================================================================

The RTL of commit fa2d5c7 (the lane's twelve sums in ``dmi_adder`` modules, the row-load sums of
be2a0e1, the reset release order of 660e039) taken through every stage with ``make gds`` on 8
threads, with the SRAM clock taps of 739e06f and the useful-skew step of a59ad26 in the
per-corner ECO round. Run r19 (RTL be2a0e1, the same sums written inside the lane) was stopped
after the tree stage; its figures decided the change to r20.

Synthesis
---------
Writing the row-load sums through a prefix network (be2a0e1) did not shorten the lane after
placement. The mapper rebuilds every sum from its AIG and recovers area up to the module's best
delay, so in r19 the lane's accumulator ``value`` came out as a chain of 35 cells instead
(``delta_0[1]`` to ``value[37]``, -0.408 ns at placement, TNS -3.45 ns). With each sum in a
module of its own that is kept as a level, the mapper times the sum alone, and the lane's paths
met timing at placement. Post-synthesis timing without wires (Metal3 RC, slow corner, worst
slack of the lane's register inputs) and the cell counts of the variants tried:

==============================================  ==============  ========  ===========
Netlist                                         lane slack (ns) cells     lane cells
==============================================  ==============  ========  ===========
r19: sums inside the lane (be2a0e1)             1.68            95,544    7,766
r20: Kogge-Stone modules (fa2d5c7)              2.62            96,317    8,723
Han-Carlson modules (not placed)                1.53            95,239    --
Sklansky modules (not placed)                   0.21            94,760    7,165
==============================================  ==============  ========  ===========

Sign-off's size check counts 91,499 cells of r20 with buffers and ties aside, against its
96,000, and passes.

Flow
----
Timing by stage from the flow's own reports (slow corner for setup, fast corner for hold):

=====================================  =========  =========  =========  =========  =========  ===========
Figure                                 placement  tree       glob. rt.  route      ECO        ECO corners
=====================================  =========  =========  =========  =========  =========  ===========
setup WNS clk_core (ns)                -0.805     -0.697     -0.696     -0.635     -0.597     -0.262
setup TNS clk_core (ns)                -3.30      -9.61      -35.56     -5.95      -4.05      -1.12
hold WNS (ns)                          --         0.031      0.031      0.003      0.001      0.034
cells                                  106,949    113,075    113,301    113,319    113,350    113,403
runtime (s)                            380        320        582        2,066      1,596      about 1,200
=====================================  =========  =========  =========  =========  =========  ===========

r17 for comparison: -0.159, -0.320, -0.832, -0.296, -0.308 and -0.252 ns. Global route had no
overflow (Metal2 59%, Metal3 55% of its resources), and detailed routing ended with no
violations. None of the lane's paths misses at any stage. Every miss lies in the solver, in
two groups:

- Paths between the solver's two gated trunks. ``u_solver/pr_q[16]`` (``u_gate_a``) to
  ``u_solver/step_q[11]`` (``u_gate_b``) is 7.04 ns of logic (``dmi_f2i`` of the step and its
  selects, about 40 cells), launched at 2.729 ns and captured at 2.416 ns at global route, so
  the trunks' skew takes 0.31 ns of the path.
- Weak gates driving long wires. ``u_solver/g_convert[1].u_i2f/_353_`` (``sg13g2_nand3b_1``)
  drives 0.094 pF to a buffer beside ``fdx2_q[0][10]`` and ``fdz2_q[0][10]`` with an edge of
  1.3 ns and 1.08 ns of delay, unchanged from placement to the ECO; repair's rebuffering of
  such nets failed (RSZ-0075).

The tree stage's SRAM taps (739e06f) put every SRAM's clock advance between 0.478 and 0.594 ns
(``reports/cts_sram_clocks.txt``), against 0.953 and 0.968 ns for ``u_map_0_2`` and
``u_map_1_2`` in r17. The per-corner ECO round now buffers the weak drivers of the second group
(six gates) and gives the registers that still miss a later clock where the paths that they
launch and their hold have room.

The first start of that round moved 73 registers behind 35 buffers and ended at -0.101 ns
(TNS -0.34 ns), but left a hold miss of 0.023 ns at the fast corner on the scan input of
``u_solver/step_q[6]``, which had moved: the step judged hold at D alone. Its second start
(dea414d) puts back every moved register whose scan input then has less than 0.10 ns of hold,
23 of the 73, among them ``step_q[2]``, ``step_q[11]`` and ``fdz2_q[0][10]``, and ended at
-0.262 ns with hold met (0.034 ns). A repair of those scan inputs by hold buffers, which would
keep the gain of the first start, is not made in this run.

.. image:: r20-clock-tree.png
   :width: 100%

Sign-off
--------
A clean checkout of commit 4bbe967 (the r20 sources and the hand-off views of r20's final
database) ran ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` with ``build/`` linked to r20's
build folder, so every flow stage was kept by its input hashes and the whole sign-off run
followed. Lines of the run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  macros       11 of 11 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 222 s
   OPEN  slack        38 of 39 items passed, 229 s
           fail setup/func/slow_1p08V_125C: -0.43679 ns (at least 0), u_solver/pr_q[16]$_DFF_P_/Q
           to u_solver/step_q[11]$_DFF_P_/D; 22 of 23283 endpoints miss, by 3.587 ns in all
   PASS  corners      12 of 12 items passed, 230 s
   PASS  crossings    6 of 6 items passed, 230 s
   PASS  constrained  19 of 19 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 379 s
   PASS  sdc          23 of 23 items passed, 381 s
   PASS  exceptions   3 of 3 items passed, 390 s
   PASS  routing      6 of 6 items passed, 567 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  lvs          11 of 11 items passed, 1034 s
   OPEN  mutants      1 of 2 items passed, 1113 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 5099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dmi (not signed off): 28 passed; open: mutants, slack; not applicable: frozen, levels, faults, record

Every group but ``slack`` and ``mutants`` passed, and both are listed in signoff/pending. The
power check reads 200.28 mW at the virus workload, and the ``ir`` group passes. The
sign-off extraction reads the solver's cross-trunk paths 0.17 ns worse than the flow's last
round (-0.437 against -0.262 ns), as in r17 (0.23 ns).

The project's own checks were run one by one with ``make -f scripts/checks.mk`` on the same
database, not by the ``make checks`` step of ``make signoff``. That step was stopped in
``ir_maps``, whose gate-level throughput simulation, started earlier on the same database, had
run for over 90 minutes without ending; the two runs wrote the same activity files, so both were
stopped and the IR maps and the electromigration check of the final grid were not made:

.. code-block:: text

   clock_report: FAIL clk_core skew 0.345 ns at slow over 0.200; clk_core skew 0.219 ns at typ over 0.200
   clk_core  slow  min 2.481  mean 2.609  max 2.825  skew 0.345 ns
   clk_core  typ   min 1.633  mean 1.712  max 1.852  skew 0.219 ns
   clk_core  fast  min 1.152  mean 1.207  max 1.304  skew 0.153 ns
   utilization: PASS (63.70 %, band 52 to 68%)
   floorplan check: all passed (core chains 1583 1583 1583 1583 1583 1583 1584)
   x_after_reset: PASS
   scan_shift: PASS
   ir_maps, em: not run (see below)

Run r21: scan inputs behind delay cells
---------------------------------------
The same per-corner ECO round on r20's ECO database, with each register whose scan input lacks
hold given a ``sg13g2_dlygate4sd3_1`` on that input instead of being put back (22 scan inputs,
73 registers kept behind their skew buffers), was run by hand on 4 threads with
``BUILD_DIR`` set to a folder of its own (``flow/eco_corners.tcl``, then ``flow/finish.tcl``),
and its views were written corner by corner with ``flow/views.tcl``. Flow: setup -0.101 ns,
TNS -0.35 ns, hold 0.031 ns. A partial sign-off run of it
(``--only rebuilt,structure,equiv,slack,electrical,clocks,sdc,constrained,exceptions,gatesim,grid,routing,antenna,placement``):

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 216 s
           fail setup/func/slow_1p08V_125C: -0.27014 ns (at least 0), u_solver/ring[169]$_DFF_PN0_/Q
           to u_solver/target_x_product_q[20]$_DFF_P_/D; 15 of 23283 endpoints miss, by 2.256 ns in all
   figures: setup_slack_ns=-0.27014 hold_slack_ns=0.032394
   every other group named passed (gatesim 24 of 24)

r21's change is the flow of the last commit of this record, with its views in views/. Its drc,
lvs, ir, rtl, mutants and the other groups were not run, and its GDS was not written, so the
whole run of r20 remains the closing run.

Not done
--------
- Setup is not met: -0.437 ns in r20's whole run, -0.270 ns in r21's partial run. The remaining
  paths are the solver's cross-trunk paths (``pr_q`` to ``step_q``, ``ring[169]`` to
  ``target_x_product_q``). Balancing the solver's two gated trunks against each other at the
  tree stage, or a register stage in the step conversion, are the next fixes.
- The clock report fails on skew (0.345 ns at the slow corner).
- The release run (``signoff run --release``) was not made, because its bars allow nothing open.
