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
(specification section 15). Four tries of round 4 were needed, each run from round 3's database:

====  ====================================================  ===================  ===========
Try   Change                                                Setup, slow extr.    Endpoints
====  ====================================================  ===================  ===========
a     move to the balance point, old leaf kept or nearest   -0.934 ns            many
      leaf within 150 um, no buffer on the Q wire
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

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      Round 1      Round 2      Round 3      Round 4      r23 (1.0)
==========================  ===========  ===========  ===========  ===========  ===========
setup WNS, slow extraction  -0.300 ns    -0.227 ns    -0.205 ns    -0.064 ns    +0.014 ns
setup TNS, slow extraction  -0.786 ns    -0.455 ns    -0.322 ns    -0.154 ns    0
hold WNS, fast extraction   0.039 ns     0.039 ns     0.039 ns     0.039 ns     0.033 ns
cells                       113,607      --           --           113,625      113,448
==========================  ===========  ===========  ===========  ===========  ===========

The step registers all pass after round 4 but ``step_q[3]`` (-0.038 ns, moved 111 um only) and
``step_q[2]`` (-0.014 ns, not moved). ``target_x_product_q[20]`` and ``[21]`` (-0.064 and
-0.037 ns) are unchanged from round 1, since their cause is on the launch side, which the moves
do not reach.

Sign-off
--------
SIGNOFF_SUMMARY

Own checks
----------
OWN_CHECKS

Hand-off on the new tree
------------------------
HANDOFF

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
STILL_OPEN
