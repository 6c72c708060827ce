=====================================================
r37: Antenna diodes at the SRAM pins, rebuilt from RTL
=====================================================

Run r37 built the block from a clean checkout on a new machine, from synthesis to the views, with
the flow of 92cf311 and the unchanged RTL of bcb3407. It then ran the whole ``signoff run
signoff/dmi.toml -j 10 --record``, the strict antenna check and the own checks on its final
database. Every figure below is r37's unless another run is named.

Cause
-----
Two SRAM address nets of the layout of commit 469c5e0 broke the cumulative metal limit on Metal3
(``u_map_1_2/u_macro/A_ADDR[7]`` at 247 and ``u_map_0_3/u_macro/A_ADDR[6]`` at 222, against 200),
measured on the GDS with the metal and gates inside the macros. That layout is not on this machine
and was not measured again here. check_antennas and sign-off's ``antenna`` group passed it for two
reasons. The router's check reads an SRAM input from its LEF and leaves out the metal inside the
macro, which alone gives an input a ratio of up to 69 on Metal2 (``A_ADDR[5]``). On r37's final
database ``check_antennas -verbose`` gives ``u_map_1_2/u_macro/A_ADDR[7]`` a Metal2 ratio of 1.49,
where the pin's partial metal area in the LEF alone gives 61.8. And the kit's
antenna deck counts a driver or diode that only a higher metal joins, so an address wire that
climbs to Metal4 on its way from the driver leaves its Metal3 part unprotected.

Fix
---
The global-route stage (commit e5908ba) now places an ``sg13g2_antennanp`` beside each SRAM input,
the clock included, and beside each gate that an SRAM output drives. A tied input whose tie cell
lies within 40 um of its pin is left to the tie cell. The diodes are legalised with every other
cell locked. A trial on the placed database with the placement unlocked moved the design by 2% of
its wire length, and with it locked by 0%. The ``eco_limits`` stage repeats the step for the nets
and cells that the ECO rounds made.

=======================================  ==========  ============================
Diodes                                   Count       Farthest from its pin
=======================================  ==========  ============================
global route, SRAM pins and their gates  1,018       38.38 um (gates within 20 um)
eco_limits, the same step again          14          38.42 um
router's antenna repair, every stage     174         --
total in the final database              1,206       --
=======================================  ==========  ============================

The strict copy of the kit's deck (``make -f scripts/checks.mk antenna_strict``, 3 threads) then ran
on a GDS streamed from r37's routed database. It found one gate over the limit, away from the
SRAMs::

   rule                       x um       y um      ratio  cell
   Ant.b_Metal4            1421.30     184.26      200.4  dmi
   Ant.b_Metal4            1421.03     182.66      200.4  dmi
   antenna_strict: FAIL 8 items in 4 rules (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

Both items are the D input of ``u_solver/ds_q[25]`` (net ``u_solver/net24365``), where
``check_antennas -verbose`` reads a cumulative ratio of 199.48 against 200 and passes it.
``repair_antennas -ratio_margin`` applies its margin to the partial ratios only, so the flow's 10%
margin never reached a cumulative miss. Commit 92cf311 lowers every cumulative limit by 10% for the
``eco_limits`` session alone, repairs and routes, and puts the limits back before the database is
written. On the routed database as a trial this gave 19 nets and 43 diodes, and the strict check
then passed on its GDS (31 rules, no item, 1,405 s). In r37's own ``eco_limits`` stage it gave 44
diodes in one round, and the router's check then found nothing at the full limits.

Stages
------
Up to the clock tree every figure equals run r33's (the same RTL and stage scripts). With the
diodes, global route read -0.416 ns (r33: -0.335 ns), detailed route -0.418 ns (r33: -0.518 ns)
and the ECO stage -0.333 ns (r33: -0.297 ns). The figures are given in the following table.

=====================  ===========  ===========  ===========  ===========  ===========
Stage                  Setup WNS    Setup TNS    Hold WNS     Cells        Time
=====================  ===========  ===========  ===========  ===========  ===========
synthesis              --           --           --           97,809       98 s
placement              +0.009 ns    0            --           107,364      345 s
clock tree             -0.319 ns    -1.432 ns    0.030 ns     113,824      371 s
global route           -0.416 ns    -8.564 ns    0.041 ns     115,274      573 s
detailed route         -0.418 ns    -1.131 ns    0.007 ns     115,289      2,371 s
ECO stage              -0.333 ns    -0.755 ns    0.033 ns     115,235      1,959 s
per-corner rounds      +0.053 ns    0            0.032 ns     115,279      2,794 s
eco_limits             +0.030 ns    0            0.032 ns     115,340      1,516 s
=====================  ===========  ===========  ===========  ===========  ===========

The figures from the per-corner rounds on are the flow's own slow and fast extraction. The rounds
started at -0.629, -0.074 and +0.053 ns. Rounds 3 and 4 started with no miss and made no edit, the
first use of that rule. The ``eco_limits`` stage buffered three SRAM address inputs of
``u_profile`` (``A_ADDR[2]`` to ``A_ADDR[4]``, 0.573 to 0.590 ns against its 0.545 ns bar), each
driven by an a22oi_1, and then placed its 14 diodes and 44 margin diodes.

Sign-off
--------
The whole ``signoff run signoff/dmi.toml -j 10 --record`` took 81 minutes, ``drc`` alone 4,915 s::

   PASS  antenna      1 of 1 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        39 of 39 items passed, 204 s
   PASS  drc          3 of 3 items passed, 4915 s
   OPEN  mutants      1 of 2 items passed, 1066 s
   SIGNOFF OPEN dmi (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The worst setup path is ``u_prescan/right_bottom[90]`` to ``u_prescan/difference_q[14]`` at
+0.030 ns (r35: +0.018 ns, at the flat seed's divisor). The worst hold slack is 0.032 ns at the
fast corner, ``u_decoder/profile_write_data[18]`` to ``u_profile/u_macro/A_DIN[18]``, and the
slowest pin is ``u_queue/u_macro/A_DIN[10]`` at 0.53 ns against 0.5952 ns. Sign-off's drop is
6.68 mV on VDD and 6.53 mV on VSS at 181 mW, and gate-level simulation passes 24 of 24. The
mutant group gives r35's figures: 24 of 30 over all modules with the same six survivors, and
control logic 17 of 20 (signoff/pending). runs/signoff.csv holds this run's figures.

Own checks
----------
The strict antenna check ran alone on the final GDS first, then the other own checks ran one after
another beside the sign-off run, on 3 threads (``scripts/checks.mk``, each target by name, 65
minutes, with ``clock_breakdown`` and ``port_budgets``)::

   antenna_strict: PASS no items in 31 rules                      (klayout 1,476 s)
   utilization: FAIL starting utilisation 52.93% against 52%
   clock_report: PASS   clk_core skew 0.190 / 0.129 / 0.115 ns slow / typ / fast, bar 0.200
   ir_maps: PASS        steady virus window, 1.25 x: VDD 12.56 mV, VSS 12.62 mV, limit 24.0
   em_check: PASS       worst TopVia1 under the north-west VDD tap, 50.1% margin

``check_floorplan``, ``scan_shift`` and ``x_after_reset`` pass. The SRAM clock advance is 0.500
to 0.586 ns at the slow corner. The clock group takes 30.53 mW at the throughput workload and
45.48 mW in the steady virus window (r35: 31.09 and 46.39 mW), and 62.35 mW at throughput with the
flops' clock pins (r35: 62.93 mW). The figures of insertion, port budgets, power, drop and
currents are in the dmi Integration Notes, sections 2 to 4.

Not run
-------
``make checks-selftest`` ran in full on r37's build (235 s): every own check failed on its bad
input, and the new ``antenna_strict`` case failed on the gate under a long Metal3 wire and on the
Metal2 wire whose diode only Metal3 joins, and passed with the diode joined on Metal2. The strict
check was not run on the layout of 469c5e0, which is not on this machine. The release run was not
made.
