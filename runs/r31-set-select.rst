==========================================================================
r31: Set select off the position stages, on a new layout
==========================================================================

This run lays out the RTL of commit d5e9081, which registers the settings of the slot's
configuration set a stage ahead of the solver's stages 31, 1 and 3, with the flow of commit
554fd51 (unchanged since r29). Every stage ran afresh from synthesis with ``make views`` in an
empty build folder (8 threads), followed by the whole ``signoff run`` (``-j 6 --record``) on the
final database, while run r32 was already under way. The project's own checks were not run on
it.

The RTL change
--------------
Run r30 missed setup by 0.174 ns at five endpoints of stage 31, all from ``u_solver/ring[169]``
(the slot's frame parity) through two buffers and the set select into the position products.
Commit d5e9081 registers on ``clk`` the settings that stages 31, 1 and 3 read (step_x, step_z,
pitch, x_start and segment shift for stage 31; x0, z0, origin_x, origin_z, x_start and segment
shift for stage 1; segment shift for stage 3) in the stage before each, in which the slot already
holds its ring position. The ring moves only on ``clk_a``, which never fires on two edges in a
row, so at each ``clk_a`` edge the registers hold the select of the slot that the stage reads.
The assertion ``settings_follow_slot`` checks that at every ``clk_a`` edge for each valid slot; it
fails on a copy that clocks the registers by ``clk_a`` (solver unit bench). Solver unit bench 4,749
cases and 135,750 primitives, project bench 15 of 15, and ``.ci/run`` on a clean clone of 78825b5
(sign-off's bench, coverage, mutants with the same eight survivors, placement, early run, floorplan
check).

Flow
----
=======================  ===========  ===========  ===========  ===========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cells
=======================  ===========  ===========  ===========  ===========
synthesis                --           --           --           96,681
placement                -0.108 ns    -0.422 ns    --           106,382
clock tree               -0.226 ns    -1.227 ns    0.030 ns     112,626
global route             -0.430 ns    -15.67 ns    0.024 ns     113,072
detailed route           -0.444 ns    -1.872 ns    -0.057 ns    113,104
ECO stage                -0.270 ns    -0.648 ns    0.024 ns     113,177
=======================  ===========  ===========  ===========  ===========

At placement the position products kept +0.730 ns (``target_z_product_q``) and +0.287 ns
(``element_z_product_q``), and the positions of stage 1 +1.108 ns. From the clock tree on, the
worst paths were the converters of stages 4 and 5. The per-corner rounds on the slow extraction:

===========================  =========  =========  =========  =========  =========
Figure                       Round 1    Round 2    Round 3    Round 4    After
===========================  =========  =========  =========  =========  =========
setup WNS, slow extraction   -0.573     -0.392     -0.304     -0.238     -0.270
setup TNS, slow extraction   -4.490     -3.167     -1.708     -1.007     -1.352
===========================  =========  =========  =========  =========  =========

Round 1 buffered 22 weak drivers of long wires and clocked two registers later by a useful-skew
buffer; rounds 2 to 4 buffered 4, 3 and 1 more and resized 12, 8 and 2 cells.

Sign-off
--------
.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.26997 ns (at least 0), u_solver/ze_q[1]$_DFF_P_/Q
           to u_solver/fdx1_q[0][13]$_DFF_P_/D; 9 of 23589 endpoints miss, by 1.351 ns in all
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 4939 s
   figures: ... synth_cells=96681 ... power_mw=177.67 ... setup_slack_ns=-0.26997
   hold_slack_ns=0.030342
   SIGNOFF OPEN dmi (not signed off): 28 passed; open: mutants, slack

Every other group passed, among them rtl, equiv, gatesim (24 of 24), lvs, routing, clocks,
electrical, power and ir; hold is met at every corner (0.030 ns worst). The mutants check drew
the same eight survivors as in r30. The figures that this run's ``--record`` wrote are replaced
by r32's in runs/signoff.csv; the views of r31 were not committed.

No endpoint of stage 31 or stage 1 is among the failing ones. All nine start at ``ze_q`` or
``zt_q`` (element and target z, written by stage 3) and end at the outputs of the two converters
that stages 4 and 5 shared: ``fdx1_q[0]`` and ``fdz1_q`` (converter 0, -0.270 to -0.007 ns) and
``fdx2_q[0]`` and ``fdz2_q[0]`` (converter 1, -0.174 to -0.007 ns). On the worst path the z
difference ``h_q - ze_q`` takes 2.80 ns, its last ``sg13g2_xnor2_1`` drives 40 fF (0.43 ns), the
converter's operand select (``sg13g2_a21oi_2``, 0.23 ns) drives a ``sg13g2_buf_4`` on 100 fF of
wire into ``dmi_i2f`` (0.28 ns), and the converter takes 2.3 ns. The paths into ``fdx1_q`` and
``fdx2_q`` are timed although the select passes the x difference whenever those registers take the
converter's output. Commit 39e73d2 gives each difference its own converter (run r32).
