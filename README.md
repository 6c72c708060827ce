# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![final layout](runs/r28-final.png)

*Final layout, run r28 (runs/r28-closure.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with seven later changes for reasons from reports and a listed defect (9481151,
f7bffc3, fed5c25, 575cd26, 660e039, be2a0e1 and fa2d5c7, specification section 16). Every
figure below comes from run r28 on main, the rebuilt clock network of release 1.1 (not yet
released): the flow of commit 18bb270 made the final database from the RTL of fa2d5c7, and the
whole `signoff run` and the own checks ran on it (runs/r28-closure.rst). The figures of release
1.0 (commit 24a8756, run r24, runs/r24-release.rst) follow in parentheses where they differ. A
row that names another run or commit takes its figure from there.

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run, commit |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | missed: setup WNS -0.064 ns, 5 of 23,283 endpoints, -0.149 ns in all, in the solver (release 1.0: +0.014 ns) | r28, 18bb270 |
| `clk_acq` 100 MHz, setup | met | r28, 18bb270 |
| shift mode (40 ns), setup and hold | met at every corner | r28, 18bb270 |
| hold at every corner, both modes | met (0.038 ns worst) | r28, 18bb270 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`); measured budgets and insertion per corner in doc/integration.rst | r28, 18bb270 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r28, 18bb270 |
| clock skew <= 0.2 ns (own clock report) | met: 0.190 ns slow, 0.165 ns typical, 0.164 ns fast (release 1.0: 0.625, 0.381 and 0.257 ns, failed) | r28, 18bb270 |
| SRAM clock advance 0.3 to 0.7 ns | all ten SRAMs within the range at the slow corner (0.311 to 0.633 ns) | r28, 18bb270 |
| clock insertion and power | `clk_core` flops at 2.093 to 2.313 ns at the slow corner (release 1.0: 2.554 to 3.179 ns); clock power at the throughput workload 25.57 mW in the clock group, 56.46 mW with the flops' clock pins (release 1.0: 42.84 and 74.03 mW, so 40% and 24% less) | r28, 18bb270 |
| slew, capacitance, fanout | met (`electrical` group passes) | r28, 18bb270 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1) | testbench throughput run, 24a8756 |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench, 24a8756 |
| about 32,000 cells (specification ceiling 64,000, size check 96,000 without buffers and ties) | 96,317 cells after synthesis, 91,499 without buffers and ties (size check passes); plan missed by a factor of three; 113,625 cells after the ECO rounds | r28, 18bb270 |
| starting utilisation 52%, strip of about 5:1 | 52.36% at the frozen outline, core 4,335.36 x 873.18 um (4.97:1); 62.09% after routing | r28, 18bb270 |
| full scan, eight chains | chain 0 the clk_acq flops (290), chains 1 to 7 the clk_core flops (1,583 or 1,584 each) | r28, 18bb270 (floorplan check, scan shift) |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r28, 18bb270 (floorplan check) |
| static IR drop <= 24 mV at 1.25 times virus power | own maps, steady virus window: 19.62 mV VDD, 13.23 mV VSS (margins 18% and 45%; release 1.0: 16.08 and 11.85 mV); sign-off `ir` passes (6.89 and 6.51 mV at 1.0 times, 175 mW) | r28, 18bb270 |
| supply electromigration at 1.25 times virus power, 125 C | passes; worst margin 51.8% (TopVia1 under the north-west VDD tap), straps 84%, taps 92% | r28, 18bb270 |
| testbench, coverage, gate-level simulation | 12 of 12 runs pass, coverage passes, gate level 24 of 24 on r28's netlists | r28, 18bb270 |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 (3 others proved equivalent) and 18 of 20: open | r28, 18bb270 |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass (DRC took 5,608 s; sign-off notes that it does not check density, and that the SRAMs are black boxes to DRC and LVS) | r28, 18bb270 |

## Status

The design is not signed off, and release 1.1 is not made. Run r28 took the rebuilt clock
network (specification section 13) through the per-corner ECO rounds, the final stage, the whole
`signoff run` and the project's own checks. The sign-off run ended SIGNOFF FAIL: 28 groups pass,
`slack` failed on setup, `record` failed because runs/signoff.csv still held release 1.0's cell
area and power (renewed from r28 since), and mutants is open. The own checks all pass, the clock
report among them, which failed on release 1.0. Setup misses by 0.064 ns at five solver
endpoints. Three are stage registers whose D paths cross the strip (`step_q[3]`, `step_q[2]` and
`fdz1_q[11]`, -0.034 to -0.004 ns): the last per-corner round now moves such registers toward
their drivers (specification section 15), which took the Newton step register's worst bit from
-0.205 to -0.034 ns. The other two, `target_x_product_q[20]` and `[21]` (-0.064 and
-0.037 ns), are launched by `u_solver/ring[169]` 1,000 um east of their logic, which the moves
do not reach. The failing endpoints, their cause and the attempts are in signoff/pending and
runs/r28-closure.rst. Rounds 2 to 4 of r28 ran by hand on r27's databases with the commands and
flow of `make eco-corners` at 18bb270, so `make signoff` on a clean checkout of main rebuilds
the same stages.

Release 1.0 is commit 24a8756 (releases are named by commit; the history carries no tag), and
it is rebuilt by `git checkout 24a8756` in a clean clone followed by `make signoff`. Its clean
checkout ran `make signoff` on the database of run r23 and then `signoff run signoff/dmi.toml
--release` (run r24, runs/r24-release.rst): SIGNOFF OPEN with mutants alone open, setup at
+0.014 ns, and the clock report failing. `make signoff` on main now builds the new tree through
the per-corner rounds (their setup repair no longer rebuffers from round 2 on, since
`repair_timing` stopped there with RSZ-0074 in run r27), and the hand-off views in views/ and
the figures of doc/integration.rst are run r28's. The clock power and insertion of release 1.0
are broken down in run r25 (runs/r25-clock-breakdown.rst), and those of the new tree in runs
r27 and r28.

What is open, with its figure:

- Setup on the new tree: -0.064 ns at five solver endpoints (above and signoff/pending).
- Mutants: 24 of 30 over all modules, 26 needed; control logic 18 of 20 passes. No port sequence
  reaches the six survivors; each reason is in signoff/pending, and the sign-off proof left each
  undecided. The row's reason starts with `tool:`, because the command does not apply `patience`
  to the mutant proof as its help states: the proof's CPU limit is 20 s at patience 1 and at 12
  (run r26, runs/r26-patience.rst), and again in r28's rerun of the check alone. The same proofs
  run by hand at 240 s, which stand in for it, decided none of the eight survivors. Attempts: the
  reset_core run's check of the release edge, the kink run's face of slope 3 (08426d5), and
  probes of the queue in normal, stalled and stress frames (runs/r24-release.rst).
- Bench time: the twelve testbench runs take 51.7 s together alone, four at a time (the frames
  run 33.0 s), against the plan's 40 s; sign-off's bench check passes and notes 74 to 88 s under
  load (runs/r24-release.rst).
- Size: 96,317 cells against the planned 32,000 (the solver alone is about 65,000; the
  specification's unit table gives the parts). The size check passes.
- The analysis of the own IR maps reaches the Metal1 rail under the trunk roots at the band
  middle through two narrow pieces of its mesh, which sets the worst VDD point (15.70 mV at
  1.0 times against 7.54 mV elsewhere, run r28). Whether the analysis's layer resistances, which
  come from the platform's RC settings, match the kit's sheet resistances has not been checked.
- The tree builder's 1,049 dummy loads remain (2.75 mW at throughput), and the clock rises from
  the pin to the band on Metal4 and Metal5, 0.2 ns above the reachable insertion of
  specification section 13.2.
- The lane repeats the instance shape of its twelve adders (the duplicates tool lists it); it is
  not folded, since the RTL is frozen.

## Building and testing

Tools the project needs, all used where they are installed: the `signoff` command (the project's
sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci` (what `.ci/run` runs). It runs `signoff run signoff/dmi.toml --only
lock,design,bench,coverage,mutants`, the reference model's tests (`python3 model/run_tests.py`), the unit
benches of the solver and the lanes, the flow through placement, `signoff run --early` on the placed
database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). `build/` holds every
result; each flow stage is redone only when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make bench` | top-level testbench, all runs, in Verilator |
| `make synth` | ORFS synthesis, cells and area by unit |
| `make synth-solver` | the solver synthesised alone |
| `make floorplan scan pdn place` | the stages through placement, each saving a database under `build/flow/` |
| `make cts groute route eco eco-corners final gds` | clock tree, global route, detailed route, the ECO on the routed database, four more ECO rounds, each on the corners' extraction of the database before it, finishing and GDS |
| `make views` | GDS, LEF, Liberty and SPEF by corner (one corner a session), netlist, SDC by mode |
| `make signoff` | every result from a clean checkout, the whole `signoff run`, then the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks` | the project's own checks: scan shift, four-state reset, utilisation, clock skew, IR maps, floorplan and scan chains |
| `make checks-selftest` | each own check on a bad input, which it must fail |
| `make -f scripts/checks.mk port_budgets` | clock insertion per corner and the measured port budgets of the final database (doc/integration.rst, sections 2 and 3) |
| `make -f scripts/checks.mk clock_breakdown` | clock power by part in the IR maps' two windows, clock gate activity by unit, insertion per corner and cells by kind (run r25) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |

`BUILD=build/NAME make ...` runs the flow in another folder. A full `make signoff` takes about
four hours on 8 threads (detailed route about 35 minutes, the ECO stage about 27, the four
per-corner ECO rounds about 65, the sign-off run about 80 on 12 threads and the own checks about
55).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dmi_pkg.sv` holds `LANES` |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, unit benches |
| `model/` | bit-accurate Python model and its tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/` | synthesis settings and the Tcl stages; checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
