===========================================================
r38: Synthesis levels for the starting utilisation
===========================================================

Run r38 built the block from synthesis to the views with the RTL and synthesis settings of
854a08e and the unchanged stage scripts of 92cf311, then ran every sign-off check but ``drc``
(without ``--record``) and the own utilisation check on its final database. Two trial builds of
other synthesis levels (1b61802 and 30962a8) went before it and were stopped after global route,
in the first minutes of detailed routing. Every figure below is r38's unless another run is named. The block kept
no part of it: commit 5f919e1 returns the RTL, the synthesis settings and signoff/dmi.toml to
those of r37 (bcb3407, 92cf311), because r38 misses setup.

Cause
-----
The own utilisation check counts (standard-cell area after synthesis + macro area) / core area,
with the core frozen at 4,335.36 x 873.18 um (3,785,526 um2), and allows 0.5 points from 52%. The
synthesis of bcb3407 recorded 1,337,911 um2 at the floorplan, 52.93% (run r37). The three RTL
changes that mend the setup misses at the solver's stages added logic and no area came back
elsewhere.

Every module was kept as a level of its own (``SYNTH_HIERARCHICAL`` with no size threshold), so
the mapper saw each converter alone: its constant bits stayed as tie-low inputs of its gates (138
pins in the four ``dmi_f2i``, 44 in the eight ``dmi_i2f``), and the solver kept registers whose
bits no converter reads. The floorplan's tie cells count too: every register without a reset
takes one tie-high cell at its reset pin, and every tied input one tie-low cell (r37's floorplan:
5,347 and 1,280 cells, 48,096 um2 in all, most of the tie-low cells at the SRAMs' tied inputs).

Attempts
--------
In each attempt a module keeps its own level only where its RTL marks it ``keep_hierarchy``, and
``SYNTH_OPT_HIER`` carries constants and unread outputs across the levels that stay
(``flow/config.mk`` of each commit). Three placements of the levels were built, each judged at global route:

===========================  ===========  =========  ===========  ===========  ===========
Merged into the solver       Starting     Placement  Clock tree   Global       Global
                             utilisation  WNS        WNS          route WNS    route TNS
===========================  ===========  =========  ===========  ===========  ===========
none (r37, bcb3407)          52.93%       +0.009     -0.319       -0.416       -8.56
multipliers, adders,         52.37%       -0.171     -0.286       -0.745       -71.10
converters, seeds (1b61802)
converters, seeds (30962a8)  52.31%       -0.053     -0.231       -0.671       -36.61
converters (854a08e, r38)    52.40%       +0.044     -0.041       -0.394       -23.05
===========================  ===========  =========  ===========  ===========  ===========

Times are in ns at the slow corner. With the multipliers and adders merged, the worst global-route
path was the rise product behind ``u_profile`` and the multipliers' operand selects; with the seed
tables merged, the reciprocal seed's table (``u_solver/u_recip.base``). Both trials were stopped
in the first minutes of detailed routing. Of other placements that synthesis gave (floorplan only), the same levels
as 854a08e without ``SYNTH_OPT_HIER`` give 52.52%, merging only ``dmi_i2f`` 52.51% and only
``dmi_f2i`` 52.58%, all over 52.5%.

854a08e's synthesis has 96,479 cells (97,809 before), 4,808 of them buffers, and 11,386 registers
(11,521 before). The floorplan records 1,317,750 um2 of standard cells with 5,200 tie-high and
1,050 tie-low cells.

Sign-off's ``rtl`` check on the floorplan's netlist of 854a08e found 8 registers whose next states
differed from the RTL: ``u_solver.pf_q[0][25]``, ``r1_q[0][25]``, ``r2_q[0][25]`` and the sign
registers of four multipliers that read them. These delay lines take no reset and carry a constant
sign; synthesis replaces those sign registers by constants and names the other bits by word and
offset (the register that the netlist names ``r1_q[0][25]`` is driven from the multipliers'
operand bus), so the check paired them with the wrong RTL bits. In 854a08e they join ``fdz2_q``
and ``fdx2_q`` under ``[[retimed]]`` in signoff/dmi.toml; the check then passed on that netlist
with 48 of 36,695 compare points on random cycles (r37: 130 of 36,840).

Stages of r38
-------------
The figures of the following table are the flow's. From the per-corner rounds on they are its
own slow and fast extraction (nominal extraction with the capacitance scaled by 1.12 and 0.88).

=====================  ===========  ===========  ===========  ===========  ===========
Stage                  Setup WNS    Setup TNS    Hold WNS     Cells        Time
=====================  ===========  ===========  ===========  ===========  ===========
synthesis              --           --           --           96,479       101 s
placement              +0.044 ns    0            --           105,619      345 s
clock tree             -0.041 ns    -0.172 ns    0.030 ns     112,000      377 s
global route           -0.394 ns    -23.053 ns   0.013 ns     113,505      587 s
detailed route         -0.027 ns    -0.068 ns    -0.020 ns    113,519      1,707 s
ECO stage              -0.071 ns    -0.735 ns    0.026 ns     113,491      1,096 s
per-corner rounds      -0.082 ns    -0.803 ns    0.034 ns     --           4,105 s
eco_limits             -0.077 ns    -0.727 ns    0.034 ns     113,589      1,846 s
=====================  ===========  ===========  ===========  ===========  ===========

The rounds started at -0.291, -0.068, -0.063 and -0.087 ns, and the last ended at -0.082 ns. From round 2 on every failing endpoint
was a bit of ``u_solver/h_q``, the surface height. Its path from ``u_solver/rise_shift_q[0]``
through the rise shift and saturation is 40 cells (6.42 ns at the slow corner), and the capture
clock (``clk_b``, region 4) reaches ``h_q`` 0.295 ns before the launch clock (``clk_a``, region
5) reaches ``rise_shift_q``. Rounds 2 and 3 each swapped eight pins and sized at most one gate;
their repair read +0.044 and +0.053 ns on the extraction before it, and the next extraction read
-0.063 and -0.087 ns. Useful skew moved no register in any round: on round 3's extraction the
``h_q`` clocks arrive at 2.381 to 2.397 ns, so the step of 0.15 ns would take all but two bits
past the window's end at 2.532 ns, and 8 of the 15 bits launch paths into ``u_solver/limit_q``
with less than the 0.20 ns of slack that the step needs (0.081 to 0.804 ns). Round 4 moved no
register along its path. A trial of the last stage that sized gates alone (no pin swap, buffer or clone) on round
3's database and extraction read -0.087 ns before and -0.098 ns after sizing 25 gates up; it was
stopped and not used.

The final database has 113,589 cells (r37: 115,340), 1,685,227 um2 of cells (r37: 1,711,779 um2)
and 1,198 antenna diodes (1,014 at the SRAM pins in global route, 10 in ``eco_limits``, 53 for the
antenna margin, the rest the router's repair). The own utilisation check passes on it::

   starting utilisation           52.40 %   (synthesised cells and macros, target 52%)
   utilisation                    62.10 %   (cells and macros, band 52 to 68%)
   utilization: PASS

The layout picture is runs/r38-final.png.

Sign-off
--------
``signoff run signoff/dmi.toml -j 12`` ran every check but ``drc`` on r38's final database and
its views (``make views`` and ``make handoff`` in the working tree, not committed), without
``--record``. It took 18 minutes::

   FAIL  slack        38 of 39 items passed, 240 s
         fail setup/func/slow_1p08V_125C: -0.076575 ns (at least 0), u_solver/rise_shift_q[0]$_DFF_P_/Q
         to u_solver/h_q[3]$_DFF_P_/D; 14 of 23328 endpoints miss, by 0.7272 ns in all
   PASS  rtl          7 of 7 items passed, 791 s
         note: not a full proof: 48 of 36695 compare points rest on 20000 random cycles
   OPEN  mutants      1 of 2 items passed, 728 s
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL dmi (not signed off): 27 passed; failed: slack, record; open: mutants; not applicable:
   frozen, levels, faults; not run: drc

``record`` fails because runs/signoff.csv holds r37's figures (power, wire length, excepted
endpoints). Hold is met at 0.034 ns (fast corner), the power is 177.3 mW, sign-off's drop 6.47 mV
on VDD and 6.43 mV on VSS, gate-level simulation 24 of 24, and the synthesis has 91,598 cells
without buffers and ties. The mutant group gives r37's figures: 24 of 30 over all modules with the
same six survivors, control logic 17 of 20, and the proofs still run under ``prlimit --cpu=20``
(54 of them) at signoff 1.6d. ``drc`` was not run.

Outcome
-------
Each of the three placements of levels meets the utilisation figure (52.31% to 52.40%) and loses
setup: the block is not signed off with any of them. Commit 5f919e1 returns the RTL, the synthesis
settings and signoff/dmi.toml to those of bcb3407 and 92cf311, whose layout (r37) meets setup at
+0.030 ns and hold at 0.032 ns, and the own utilisation check stays failed at 52.93%
(signoff/pending). r38's build folder holds its databases and reports.

Not run
-------
``drc``, the strict antenna check and the own checks other than utilisation were not run on r38's
final database, and no release run was made. Not tried: a register or a restructured shift on
the ``h_q`` path in the RTL, which would need a new synthesis and layout, and useful skew with a
step smaller than 0.15 ns on r38's layout.
