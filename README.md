# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![final layout](runs/r29-final.png)

*Final layout, run r29 (runs/r29-repairs.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with later changes for reasons from reports and listed defects (9481151,
f7bffc3, fed5c25, 575cd26, 660e039, be2a0e1, fa2d5c7 and c540eff, specification section 16).
Every figure below comes from run r29 on main: the flow of commit 554fd51 made the final
database from the RTL of c540eff in an empty build folder, and the whole `signoff run` and the
own checks ran on it (runs/r29-repairs.rst). The figures of release 1.0 (commit 24a8756, run
r24, runs/r24-release.rst) follow in parentheses where they differ. A row that names another
run or commit takes its figure from there.

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run, commit |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | missed: setup WNS -0.080 ns, 2 of 23,285 endpoints, -0.114 ns in all, in the solver (release 1.0: +0.014 ns) | r29, 554fd51 |
| `clk_acq` 100 MHz, setup | met | r29, 554fd51 |
| shift mode (40 ns), setup and hold | met at every corner | r29, 554fd51 |
| hold at every corner, both modes | met (0.035 ns worst) | r29, 554fd51 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`); measured budgets and insertion per corner in doc/integration.rst | r29, 554fd51 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r29, 554fd51 |
| clock skew <= 0.2 ns (own clock report) | met: 0.196 ns slow, 0.138 ns typical, 0.120 ns fast (release 1.0: 0.625, 0.381 and 0.257 ns, failed) | r29, 554fd51 |
| SRAM clock advance 0.3 to 0.7 ns | all ten SRAMs within the range at the slow corner (0.542 to 0.645 ns) | r29, 554fd51 |
| clock insertion and power | `clk_core` flops at 2.173 to 2.385 ns at the slow corner (release 1.0: 2.554 to 3.179 ns); clock power at the throughput workload 28.68 mW in the clock group, 59.64 mW with the flops' clock pins (release 1.0: 42.84 and 74.03 mW, so 33% and 19% less) | r29, 554fd51 |
| slew, capacitance, fanout | met (`electrical` group passes) | r29, 554fd51 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1); a two-lane group of the lane unit bench takes 29,011 cycles | testbench throughput run, c540eff |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench, c540eff |
| about 32,000 cells (specification ceiling 64,000, size check 96,000 without buffers and ties) | 96,620 cells after synthesis, 91,786 without buffers and ties (size check passes); plan missed by a factor of three; 113,762 cells after the ECO rounds | r29, 554fd51 |
| starting utilisation 52%, strip of about 5:1 | 52.42% at the frozen outline, core 4,335.36 x 873.18 um (4.97:1); 62.08% after routing | r29, 554fd51 |
| full scan, eight chains | chain 0 the clk_acq flops (290), chains 1 to 7 the clk_core flops (1,583 or 1,584 each) | r29, 554fd51 (floorplan check, scan shift) |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r29, 554fd51 (floorplan check) |
| static IR drop <= 24 mV at 1.25 times virus power | own maps, steady virus window: 17.88 mV VDD, 11.97 mV VSS (margins 25% and 50%; release 1.0: 16.08 and 11.85 mV); sign-off `ir` passes (6.69 and 6.38 mV at 1.0 times, 178 mW) | r29, 554fd51 |
| supply electromigration at 1.25 times virus power, 125 C | passes; worst margin 51.2% (TopVia1 under the north-west VDD tap), straps 83%, taps 92% | r29, 554fd51 |
| testbench, coverage, gate-level simulation | sign-off's 12 of 12 runs pass, coverage passes, gate level 24 of 24 on r29's netlists; the project's bench 15 of 15 (the three runs of the repairs with internal probes) and the lane unit benches | r29, 554fd51; bench c540eff |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 (3 others proved equivalent) and 18 of 20: open | r29, 554fd51 |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass (DRC took 5,208 s; sign-off notes that it does not check density, and that the SRAMs are black boxes to DRC and LVS) | r29, 554fd51 |

## Status

The design is not signed off, and release 1.1 is not made. Run r29 laid out the RTL of c540eff
(the lane hand-over, the stress mode of a group and the crossing FIFO's words, specification
section 16, each with a test in the project's bench) with the flow of 554fd51, whose corner
extraction scales the capacitance by 1.12 and 0.88 as sign-off does, so the ECO rounds' slow
report equals sign-off's. The whole sign-off run ended SIGNOFF OPEN: 28 groups pass, and
`slack` (setup) and `mutants` are open on their rows of signoff/pending. Setup misses by
0.080 ns at two solver endpoints (`step_q[1]` and `converged_q`), logic paths of 33 and 36 cells
in the Newton step stage, which the per-corner ECO rounds did not improve (runs/r29-repairs.rst).
The own checks all pass. The hand-off views in views/ and the figures of doc/integration.rst are
run r29's. No ECO script or patch became unused with the new layout.

Release 1.0 is commit 24a8756 (releases are named by commit; the history carries no tag), and
it is rebuilt by `git checkout 24a8756` in a clean clone followed by `make signoff`. Its clean
checkout ran `make signoff` on the database of run r23 and then `signoff run signoff/dmi.toml
--release` (run r24, runs/r24-release.rst): SIGNOFF OPEN with mutants alone open, setup at
+0.014 ns, and the clock report failing. The clock tree was rebuilt after it (runs r25 to r28).

What is open, with its figure:

- Setup: -0.080 ns at two solver endpoints (above, signoff/pending). Not tried: a register on
  the step or convergence path, which is an RTL change.
- Mutants: 24 of 30 over all modules, 26 needed; control logic 18 of 20 passes. No port sequence
  reaches the six survivors; each reason is in signoff/pending, and the sign-off proof left each
  undecided. The row's reason starts with `tool:`, because the command does not apply `patience`
  to the mutant proof as its help states: the proof's CPU limit is 20 s at patience 1 and at 12
  (run r26, runs/r26-patience.rst), and again in runs r28 and r29. The same proofs run by hand at
  240 s, which stand in for it, decided none of the eight survivors. Attempts: the reset_core
  run's check of the release edge, the kink run's face of slope 3 (08426d5), and probes of the
  queue in normal, stalled and stress frames (runs/r24-release.rst).
- Bench time: sign-off's twelve runs took 70 s alone at 4 cores on c540eff (71 s in r29's whole run), against the plan's
  40 s; sign-off's bench check passes with a note. The project's bench with its fifteen runs
  takes about 43 s four at a time.
- Stress groups are slow: a stress frame of a realistic probe with an iteration cap of 12 takes
  about 210,000 cycles a group with one lane, while the lane replays for over 100,000 cycles
  with nothing sent. The specification sets no bound for stress groups.
- Two-lane engines are tested in the lane unit benches only, since the engine's `LANES` is fixed
  in its package and sign-off's bench builds it once.
- Size: 96,620 cells against the planned 32,000 (the solver alone is about 65,000; the
  specification's unit table gives the parts). The size check passes.
- The analysis of the own IR maps takes its layer resistances from the platform's RC settings,
  and whether they match the kit's sheet resistances has not been checked.
- The tree builder's dummy loads remain, and the clock rises from the pin to the band on Metal4
  and Metal5, 0.2 ns above the reachable insertion of specification section 13.2.
- The lane repeats the instance shape of its twelve adders (the duplicates tool lists it); it is
  not folded, since the RTL is frozen.

## Building and testing

Tools the project needs, all used where they are installed: the `signoff` command (the project's
sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci` (what `.ci/run` runs). It runs `signoff run signoff/dmi.toml --only
lock,design,bench,coverage,mutants`, the reference model's tests (`python3 model/run_tests.py`), the
project's bench (`tests/run_bench.sh`: sign-off's twelve runs and three more that read internal
signals through `tb/dmi_probes.sv`), the unit benches of the solver and the lanes, the SAT proof
of the step clamp's identities (`make -C tests/unit/solver proof`, with a mutant that must fail
it), the flow through
placement, `signoff run --early` on the placed
database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). `build/` holds every
result; each flow stage is redone only when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make bench` | top-level testbench, all fifteen runs, in Verilator, with the internal probes |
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
four hours on 8 threads. In run r29 `make views` took 2 h 46 min (placement 8 minutes, clock tree
10, global route 16, detailed route 42, the ECO stage 24, the four per-corner ECO rounds 58); the
sign-off run took 87 minutes on 11 threads and the own checks 58 minutes beside it on 3.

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
