.. ============================================================================
.. integration.rst : notes for placing the block on the chip
.. ============================================================================

#######################
dmi Integration Notes
#######################

=============
1 Placement
=============

The block is a strip with an aspect ratio of about 5:1. It is placed between the acquisition
controller to the north and the beamformer to the south, with its long edges facing them and in
the orientation of its LEF. The outline is derived in the dmi Specification, section 12. No
chip-level wire may cross the block, because its signals use Metal1 to Metal5 and its power grid
uses Metal5, TopMetal1 and TopMetal2.

The pins sit on the edges listed in the following table. The signal pins are on Metal4, grouped in
a window of each long edge between the two macros west of it and the three macros east of it. The
window lies 213.12 um west of the middle of the edge.

==================  ===========================================================================
Edge                Pins
==================  ===========================================================================
north               ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
                    ``clk_acq``, ``rst_acq_n``, ``scan_en``, ``scan_mode``, ``scan_in``
south               ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
                    ``m_axis_tuser``, ``status_cfg_error``, ``status_solve_limit``, ``scan_out``,
                    ``clk_core``, ``rst_core_n``
west and east       ``VDD`` and ``VSS``, three TopMetal2 taps of each rail on each edge
==================  ===========================================================================

=====================
2 Clocks and resets
=====================

The clocks and resets are listed in the following table.

==============  ==========  ===========================================================================
Port            Frequency   Source
==============  ==========  ===========================================================================
``clk_core``    140 MHz     the chip's core clock, from the same tree as the beamformer's clock
``clk_acq``     100 MHz     the acquisition controller's clock, asynchronous to ``clk_core``
``rst_core_n``              the chip's reset of the core domain
``rst_acq_n``               the chip's reset of the acquisition domain
==============  ==========  ===========================================================================

Both resets are active low with asynchronous assertion. They are synchronised inside the block and
may be asserted independently. Each must stay asserted for at least 80 ns (8 cycles of
``clk_acq``, 12 of ``clk_core``). They may be released in either order: ``s_axis_tready`` rises
at the later of ``clk_acq`` edge 5 after ``rst_acq_n`` and edge 3 after ``rst_core_n``, and the
cycle of every first transfer after a reset is given in the dmi Interface, section 7.1. In shift
mode both clocks run at 25 MHz from the tester (section 6). In functional mode ``scan_en`` and
``scan_mode`` must be held at 0.

The Liberty model carries the block's clock insertion delay, which the chip's clock tree must
balance against the beamformer and the acquisition controller.

The insertion delay from each clock port to the clock pins of the flops is given in the following
table for each corner in ns, with the ``A_CLK`` pins of the ten SRAMs listed apart because the tree
advances them. A pin's figure is the midpoint of its early and late arrival with 5% on-chip
variation, on the final database with the extracted parasitics of the corner. The figures are
given by ``scripts/port_budgets.tcl`` (``make port_budgets``) on the final database of run r37,
with the parasitics of ``make views`` (the nominal extraction with its capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one, as sign-off takes it). Without the derates the flops
of ``clk_core`` spread over 0.190 ns at the slow corner, within the clock report's bar of 0.2 ns
(0.129 ns typical, 0.115 ns fast; the clock report on the same database).

============  ======  =========  ==========  =========  =====================
Clock         Corner  Flops min  Flops mean  Flops max  SRAM A_CLK min to max
============  ======  =========  ==========  =========  =====================
``clk_core``  slow    2.136      2.241       2.331      1.614 to 1.745
``clk_core``  typ     1.386      1.464       1.515      1.040 to 1.134
``clk_core``  fast    0.951      1.018       1.060      0.718 to 0.785
``clk_acq``   slow    0.853      0.902       0.923      no SRAM
``clk_acq``   typ     0.542      0.571       0.587      no SRAM
``clk_acq``   fast    0.361      0.380       0.392      no SRAM
============  ======  =========  ==========  =========  =====================

=================
3 Port budgets
=================

The block meets its timing with the external delays of the following table, at the slow corner
with 5% on-chip variation. The chip must keep every path outside the block within them, clock
skew between the block and its partner included. Each delay counts from the clock's mean arrival
at the block's registers (the insertion delay of section 2), not from the clock port.
The measured column is the external delay plus the worst setup slack of the group at the slow
corner, which is the most that the chip can spend outside the block. It is given by
``scripts/port_budgets.tcl`` on the final database of run r37. The shift mode is not measured by
it. Hold is met at every corner with an external minimum delay of 0. The least hold slack at a
port is 0.093 ns at the fast corner on ``s_axis_tdata[7]``.

==============================================  ========  ==============  ========  =======================================
Ports                                           Clock     Outside budget  Measured  Path outside the block
==============================================  ========  ==============  ========  =======================================
``s_axis_tdata``, ``_tvalid``, ``_tlast``       clk_acq   4.5 ns          7.19 ns   controller launch and wire to the pin
``s_axis_tready``                               clk_acq   4.5 ns          8.87 ns   wire from the pin and controller setup
``m_axis_*`` outputs and status outputs         clk_core  2.9 ns          5.50 ns   wire from the pin and beamformer setup
``m_axis_tready``                               clk_core  2.9 ns          3.64 ns   beamformer launch and wire to the pin
every port in shift mode                        both      10 ns           not run   tester paths, 40 ns period
==============================================  ========  ==============  ========  =======================================

The inputs are timed with an ``sg13g2_buf_4`` driver. The outputs are timed with a load of 20 fF
on the ``s_axis`` side and 10 fF on every other port.

==================
4 Power supply
==================

Each rail enters at six TopMetal2 taps, three at each short end, and these are the block's only
supply pins. The chip grid must connect to all twelve, over the whole pin. The taps are listed in
the following table, with their currents at 1.25 times the steady virus power (run r37 final
database, typical corner, ``scripts/em_check.py``).

======  ===========  =====================  ============
Rail    Edge         Pin (y, um)            Current
======  ===========  =====================  ============
VDD     west         178.43 to 241.63       33.3 mA
VDD     west         469.49 to 532.69       28.4 mA
VDD     west         760.55 to 823.75       38.4 mA
VDD     east         178.43 to 241.63       31.1 mA
VDD     east         469.49 to 532.69       25.8 mA
VDD     east         760.55 to 823.75       37.4 mA
VSS     west         32.90 to 96.10         36.8 mA
VSS     west         323.96 to 387.16       29.0 mA
VSS     west         615.02 to 678.22       34.6 mA
VSS     east         32.90 to 96.10         36.3 mA
VSS     east         323.96 to 387.16       26.6 mA
VSS     east         615.02 to 678.22       31.2 mA
======  ===========  =====================  ============

Each rail's taps carry 194.5 mA in all, the current that the power gives. A tap's current is
taken at the analysis's source nodes, since the east VSS taps are also fed from below by the
TopVia2 arrays of the grid's last TopMetal1 strap.

Every pin is 2 um wide, at x 0 to 2 um on the west edge and 4,342.96 to 4,344.96 um on the east
edge.

4.1 Power
---------

The power of the final netlist at the typical corner (1.20 V, 25 C) is given in the following
table. Sign-off's power check averages the whole virus run of 527 us; the steady window is the
part between the testbench's ``virus_steady_ns`` and ``virus_end_ns`` figures. The activity of
every window comes from the testbench's runs on the final netlist (``scripts/ir_maps.py``).

===================================  ==========  ==================================================
Workload                             Power       Source
===================================  ==========  ==================================================
virus, whole run                     180.99 mW   run r37 (sign-off's power group: 181 mW)
virus, steady window                 186.72 mW   run r37
virus, steady window at 1.25 times   233.39 mW   run r37 (194.5 mA on each rail)
throughput, groups 0 to 1 (410 us)   94.97 mW    run r37, the window of ``make ir_maps``
===================================  ==========  ==================================================

The whole throughput run takes about 100 minutes on the netlist, so ``make ir_maps`` takes its
power over the interval between its first two groups, which hold the run's steady state. Release
1.0 took 207.01 mW in the steady virus window and 107.64 mW at throughput (run r24); the
difference is almost all clock power (runs r28 to r32). Run r37 takes 0.94 mW less than run r35
in the steady window, 0.91 mW of it in the report's clock group (45.48 against 46.39 mW).

4.2 IR drop and electromigration
--------------------------------

The block's static IR-drop limit is 24 mV (2% of 1.2 V) per rail at 1.25 times the virus power,
measured from its taps. The chip's own drop up to the taps adds to it, so the chip's budget must
count the block's drop as part of the total at the block's cells. The figures of run r37 (final
database, steady virus window) are given in the following table.

=======  ==================  ==================  ======  ===========================
Rail     Worst drop, 1.0 x   Worst drop, 1.25 x  Margin  Sign-off r37, 1.0 x
=======  ==================  ==================  ======  ===========================
VDD      10.05 mV            12.56 mV            48%     6.68 mV
VSS      10.10 mV            12.62 mV            47%     6.53 mV
=======  ==================  ==================  ======  ===========================

The worst VDD point lies at a filler cell in the band (x = 1,253.0 um, y = 733.3 um), which
``scripts/ir_maps.py`` places among the solver's cells, and the worst VSS point at a clock buffer
of the lane's tree at x = 1,867.4 um, y = 472.9 um (run r37).

At 1.25 times the steady virus power and 125 C, the supply carries the currents of the
following table against the kit's DC limits derated from 105 C (run r37).

=========================================  ===========  ===========  ======
Item                                       Worst        Limit        Margin
=========================================  ===========  ===========  ======
tap pin (63.2 um)                          0.61 mA/um   7.75 mA/um   92%
TopMetal2 trunk strap (29.1 um)            1.32 mA/um   7.75 mA/um   83%
TopVia2 under a tap                        0.60 mA/cut  4.85 mA/cut  88%
TopVia1 under a tap                        0.34 mA/cut  0.68 mA/cut  50%
Via4, whole grid                           0.06 mA/cut  0.19 mA/cut  68%
Via1 to Via3, whole grid                   0.02 mA/cut  0.19 mA/cut  90%
=========================================  ===========  ===========  ======

Every power, IR and electromigration figure above is an estimate: the typical corner is used,
and the SRAMs' power (about 50 mW of the virus power) rests on the kit's typical scalar Liberty
energies, which do not depend on the data. The drop near the macro rows and the currents of the
VSS trunk over the south macro row rest on them most.

=================
5 Hand-off views
=================

The views are built by the make targets in the following table. ``make handoff`` builds them all
into ``build/handoff``.

=========================================================  ===================
View                                                       Make target
=========================================================  ===================
GDS of the block                                           ``make gds``
LEF abstract with pins and obstructions                    ``make lef``
Liberty timing model at the slow, typical and fast corner  ``make lib``
final netlist (Verilog, with scan)                         ``make netlist``
SPEF of the final routing                                  ``make spef``
SDC of the functional and shift modes                      ``make sdc``
IR-drop maps of both rails at the virus load               ``make ir_maps``
=========================================================  ===================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

The LEF abstract (``views/dmi.lef``) blocks the whole outline on every routing layer of the block,
Metal1 to TopMetal2, apart from the pins: the block's signals use Metal1 to Metal5 and its grid
uses Metal5, TopMetal1 and TopMetal2 across the full strip, so no chip wire may pass over it. The
signal pins are on Metal4 at the two windows of section 1, and the supply pins on TopMetal2 at
the short edges (section 4).

The LEF abstract carries no antenna values, so the chip's antenna check sees neither the port
buffer's gate behind each input pin nor the driver behind each output pin. The chip must place an
antenna diode beside each input pin of the block and beside each gate that an output pin drives,
as the block does at its own SRAMs (dmi Specification, section 12.3).

=========
6 Scan
=========

Every one of the block's 11,521 flops is a scan flop on one of eight chains. Chain 0 holds the 290
flops of the ``clk_acq`` domain and is shifted by ``clk_acq``. Chains 1 to 7 hold the ``clk_core``
flops, 1,604 or 1,605 each, and are shifted by ``clk_core``. The chains are listed in the
following table, with the lengths that ``scripts/scan_shift.py`` (``make scan_shift``) traced and
then measured by shifting a pattern through the final netlist of run r37.

=============  ==============  ===============  ============  ===========
Chain          Scan input      Scan output      Clock         Length
=============  ==============  ===============  ============  ===========
0              scan_in[0]      scan_out[0]      ``clk_acq``   290
1, 2, 4, 6     scan_in[k]      scan_out[k]      ``clk_core``  1,604 each
3, 5, 7        scan_in[k]      scan_out[k]      ``clk_core``  1,605 each
=============  ==============  ===============  ============  ===========

``scan_mode`` = 1 bypasses the reset synchronisers, so that the reset ports reach the flops
directly, and ``scan_en`` = 1 selects the scan inputs and opens every clock gate through its
test enable. Shift runs at 25 MHz (40 ns) on both clocks, which the
``shift`` SDC of ``make sdc`` constrains, with the chip's tester paths within 10 ns of the period
(section 3). A chip-level scan controller needs 1,605 shift cycles to load every chain.

==============================
7 Figures that are estimates
==============================

The figures of this document come from the flow's and the sign-off command's analyses of the
final database; none rests on a silicon measurement. The SRAM macros' power rests on the kit's
Liberty energies at the typical corner, which are scalar and do not depend on the data, so the
power of section 4.1 (about 50 mW of the virus power is the SRAMs') and the drop and currents of
section 4 near the two macro rows are estimates. The macros' timing views are the kit's at each
corner, the fast one at -55 C where the standard cells' is at -40 C; the SRAM clock advance and the
SRAM paths of the fast-corner Liberty model rest on that view.
