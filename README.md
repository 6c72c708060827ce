# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![final layout](runs/r32-final.png)

*Final layout, run r32 (runs/r32-converters.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with later changes for reasons from reports and listed defects (9481151,
f7bffc3, fed5c25, 575cd26, 660e039, be2a0e1, fa2d5c7, c540eff, 31e59a0, d5e9081 and 39e73d2,
specification section 16).
Every figure below comes from run r32 on main: the flow of commit 554fd51 made the final
database from the RTL of 39e73d2 in an empty build folder, and the whole `signoff run` and the
own checks ran on it (runs/r32-converters.rst). The figures of release 1.0 (commit 24a8756, run
r24, runs/r24-release.rst) follow in parentheses where they differ. A row that names another
run or commit takes its figure from there.

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run, commit |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | missed: setup WNS -0.063 ns, 1 of 23,579 endpoints, in the solver's flat seed (r31: -0.270 ns at the shared converters; r30: -0.174 ns in stage 31; r28: -0.064 ns; release 1.0: +0.014 ns) | r32, 554fd51 |
| `clk_acq` 100 MHz, setup | met | r32, 554fd51 |
| shift mode (40 ns), setup and hold | met at every corner | r32, 554fd51 |
| hold at every corner, both modes | met (0.032 ns worst) | r32, 554fd51 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`); measured budgets and insertion per corner in doc/integration.rst | r32, 554fd51 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r32, 554fd51 |
| clock skew <= 0.2 ns (own clock report) | missed at the slow corner: 0.249 ns slow, 0.162 ns typical, 0.133 ns fast (r30: 0.224, 0.156 and 0.135 ns; release 1.0: 0.625, 0.381 and 0.257 ns) | r32, 554fd51 |
| SRAM clock advance 0.3 to 0.7 ns | missed: two SRAMs over the range at the slow corner, `u_map_0_2` 0.713 ns and `u_map_1_2` 0.715 ns; the other eight 0.539 to 0.639 ns (r30: all ten within, 0.539 to 0.693 ns) | r32, 554fd51 |
| clock insertion and power | `clk_core` flops at 2.213 to 2.478 ns at the slow corner (release 1.0: 2.554 to 3.179 ns); clock power at the throughput workload 25.53 mW in the clock group, 57.34 mW with the flops' clock pins (release 1.0: 42.84 and 74.03 mW) | r32, 554fd51 |
| slew, capacitance, fanout | met (`electrical` group passes) | r32, 554fd51 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1); a two-lane group of the lane unit bench takes 29,011 cycles | testbench throughput run, c540eff; sign-off's bench on 39e73d2 gives the same 57,432 |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench, 39e73d2 |
| about 32,000 cells (specification ceiling 64,000, size check 96,000 without buffers and ties) | 97,033 cells after synthesis, 92,093 without buffers and ties (size check passes); plan missed by a factor of three; 113,356 cells after the ECO rounds | r32, 554fd51 |
| starting utilisation 52%, strip of about 5:1 | missed by the own utilisation check: the synthesis of 39e73d2 fills 52.67% of the outline frozen at 52% (0.5 points allowed; r30: 52.38%); core 4,335.36 x 873.18 um (4.97:1); 62.10% after routing | r32, 554fd51 |
| full scan, eight chains | chain 0 the clk_acq flops (290), chains 1 to 7 the clk_core flops (1,604 or 1,605 each) | r32, 554fd51 (floorplan check, scan shift) |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r32, 554fd51 (floorplan check) |
| static IR drop <= 24 mV at 1.25 times virus power | own maps, steady virus window: 11.64 mV VDD, 10.70 mV VSS (margins 51% and 55%; r30: 11.26 and 10.04 mV); sign-off `ir` passes (6.23 and 6.35 mV at 1.0 times, 175 mW) | r32, 554fd51 |
| supply electromigration at 1.25 times virus power, 125 C | passes; worst margin 51.8% (TopVia1 under the north-west VDD tap), straps 84%, taps 92% | r32, 554fd51 |
| testbench, coverage, gate-level simulation | sign-off's 12 of 12 runs pass, coverage passes, gate level 24 of 24 on r32's netlists; the project's bench 15 of 15, the unit benches of the solver and the lanes, and the step proof | r32, 554fd51; bench 39e73d2 |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 (2 others proved equivalent) and 18 of 20: open | r32, 554fd51 |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass (DRC took 7,531 s; sign-off notes that it does not check density, and that the SRAMs are black boxes to DRC and LVS) | r32, 554fd51 |

## Status

The design is not signed off, and release 1.1 is not made. Run r32 laid out the RTL of 39e73d2
with the flow of 554fd51. Since r30 two RTL changes take the causes of setup misses out of the
solver (specification sections 4.7 and 16): the settings of the slot's configuration set that
stages 31, 1 and 3 read are registered a stage earlier, so that the slot's frame parity no longer
selects them ahead of the position products (d5e9081), and each of the four differences has a
converter of its own, in place of two converters shared by stages 4 and 5 through an operand
select (39e73d2). Run r31 laid out d5e9081 alone: stage 31 kept slack, and setup missed by
0.270 ns at the shared converters (runs/r31-set-select.rst). Run r32's whole sign-off ended
SIGNOFF OPEN: 27 groups pass (and `lock`, which a separate `--only lock` run compared), and
`slack` (setup) and `mutants` are open on their rows of
signoff/pending. Setup misses by 0.063 ns at one endpoint, `u_solver/u_flat_seed/step_z_product_q[19]`,
where the coarse group's frame parity selects the flat seed's configuration set ahead of its
element products, the cause of r30's miss in another place (runs/r32-converters.rst). Of the own
checks, the clock report fails (`clk_core` skew 0.249 ns at the slow corner, and two SRAMs
advanced by 0.713 and 0.715 ns, over 0.7 ns), and so does the utilisation check (the RTL of
39e73d2 synthesises to 52.67% of the frozen outline, 0.5 points from 52% allowed); the others
pass. The hand-off views in views/ and the figures of doc/integration.rst are run r32's. Every
ECO step of the flow ran on r32; none became unused.

Release 1.0 is commit 24a8756 (releases are named by commit; the history carries no tag), and
it is rebuilt by `git checkout 24a8756` in a clean clone followed by `make signoff`. Its clean
checkout ran `make signoff` on the database of run r23 and then `signoff run signoff/dmi.toml
--release` (run r24, runs/r24-release.rst): SIGNOFF OPEN with mutants alone open, setup at
+0.014 ns, and the clock report failing. The clock tree was rebuilt after it (runs r25 to r28).

What is open, with its figure:

- Setup: -0.063 ns at one endpoint of the solver's flat seed (above, signoff/pending). Not tried:
  forming the flat seed's element products for both sets and picking one by the parity at the
  end (the parity arrives with the flat seed's start, so the settings cannot be registered a
  cycle earlier); it needs a new layout.
- Clock report: `clk_core` skew 0.249 ns at the slow corner (bar 0.2 ns; r30 0.224 ns, r29
  0.196 ns, each tree built by the same flow), and `u_map_0_2` and `u_map_1_2` advanced by 0.713
  and 0.715 ns at the slow corner, over the 0.7 ns bound. Not looked into beyond the figures.
- Utilisation: the synthesis of 39e73d2 (97,033 cells) fills 52.67% of the outline frozen at 52%,
  over the own check's 0.5 points; the outline stays as frozen, and the design routes at 62.10%.
- Mutants: 24 of 30 over all modules, 26 needed; control logic 18 of 20 passes. No port sequence
  reaches the six survivors; each reason is in signoff/pending, and the sign-off proof left each
  undecided. The row's reason starts with `tool:`, because the command does not apply `patience`
  to the mutant proof as its help states: the proof's CPU limit is 20 s at patience 1 and at 12
  (run r26, runs/r26-patience.rst), and again in runs r28 to r32. The same proofs run by hand at
  240 s, which stand in for it, decided none of the eight survivors. Attempts: the reset_core
  run's check of the release edge, the kink run's face of slope 3 (08426d5), and probes of the
  queue in normal, stalled and stress frames (runs/r24-release.rst).
- Bench time: sign-off's twelve runs took 70 s alone at 4 cores on c540eff (75 s in r30's whole run,
  72 s in r32's), against the plan's 40 s; sign-off's bench check passes with a note. The project's bench with its fifteen runs
  takes about 43 s four at a time.
- Stress groups are slow: a stress frame of a realistic probe with an iteration cap of 12 takes
  about 210,000 cycles a group with one lane, while the lane replays for over 100,000 cycles
  with nothing sent. The specification sets no bound for stress groups.
- Two-lane engines are tested in the lane unit benches only, since the engine's `LANES` is fixed
  in its package and sign-off's bench builds it once.
- Size: 97,033 cells against the planned 32,000 (the solver alone is about 66,000; the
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
four hours on 8 threads. In run r32 `make views` took 2 h 14 min (placement 6 minutes, clock tree
7, global route 9, detailed route 36, the ECO stage 19, the four per-corner ECO rounds 50); the
sign-off run took 125 minutes at -j 10 beside other work, and the own checks about
78 minutes on 3.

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
