# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![final layout](runs/r37-final.png)

*Final layout, run r37 (runs/r37-sram-diodes.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with later changes for reasons from reports and listed defects (9481151,
f7bffc3, fed5c25, 575cd26, 660e039, be2a0e1, fa2d5c7, c540eff, 31e59a0, d5e9081, 39e73d2 and
bcb3407, specification section 16).
The figures below come from run r37 unless a row names another run: the flow of commit 92cf311
built the RTL of bcb3407 from a clean checkout, from synthesis to the views, and the whole `signoff
run`, the strict antenna check and the other own checks ran on its final database
(runs/r37-sram-diodes.rst). The figures of release 1.0 (commit 24a8756, run r24,
runs/r24-release.rst) follow in parentheses where they differ.

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run, commit |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | met: setup WNS +0.030 ns at `u_prescan/difference_q[14]` (r35: +0.018 ns; r32: -0.063 ns; release 1.0: +0.014 ns) | r37, 92cf311 |
| `clk_acq` 100 MHz, setup | met | r37, 92cf311 |
| shift mode (40 ns), setup and hold | met at every corner | r37, 92cf311 |
| hold at every corner, both modes | met (0.032 ns worst, an SRAM data input of `u_profile` at the fast corner; r35: 0.031 ns) | r37, 92cf311 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`); measured budgets and insertion per corner in doc/integration.rst | r37, 92cf311 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r37, 92cf311 |
| clock skew <= 0.2 ns (own clock report) | met: 0.190 ns slow, 0.129 ns typical, 0.115 ns fast (r35: 0.193, 0.151 and 0.140 ns; release 1.0: 0.625, 0.381 and 0.257 ns) | r37, 92cf311 |
| SRAM clock advance 0.3 to 0.7 ns | met: 0.500 to 0.586 ns at the slow corner (r35: 0.532 to 0.578 ns) | r37, 92cf311 |
| clock insertion and power | `clk_core` flops at 2.136 to 2.331 ns at the slow corner (release 1.0: 2.554 to 3.179 ns); clock power at the throughput workload 30.53 mW in the clock group, 62.35 mW with the flops' clock pins (r35: 31.09 and 62.93 mW; release 1.0: 42.84 and 74.03 mW) | r37, 92cf311 |
| slew, capacitance, fanout | met (`electrical` passes; antenna diodes count as capacitance, not as fanout) | r37, 92cf311 |
| antenna ratios, the SRAMs' own metal and gates included (own check) | met: the kit's antenna deck with each diode counted only from the metal that joins it finds no item in 31 rules on the final GDS (1,476 s); sign-off's `antenna` group passes | r37, 92cf311 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1); a two-lane group of the lane unit bench takes 29,011 cycles | testbench throughput run, c540eff; sign-off's bench on bcb3407 gives the same 57,432 |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench, bcb3407 |
| about 32,000 cells (specification ceiling 64,000, size check 96,000 without buffers and ties) | 97,809 cells after synthesis, 92,833 without buffers and ties (size check passes); plan missed by a factor of three; 115,340 cells in the final database, 1,206 of them antenna diodes | r37, 92cf311 |
| starting utilisation 52%, strip of about 5:1 | missed by the own utilisation check: the synthesis of bcb3407 fills 52.93% of the outline frozen at 52% (0.5 points allowed; r32: 52.67%); core 4,335.36 x 873.18 um (4.97:1); 62.81% after routing | r37, 92cf311 |
| full scan, eight chains | chain 0 the clk_acq flops (290), chains 1 to 7 the clk_core flops (1,604 or 1,605 each) | r37, 92cf311 (floorplan check, scan shift) |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r37, 92cf311 (floorplan check) |
| static IR drop <= 24 mV at 1.25 times virus power | own maps, steady virus window: 12.56 mV VDD, 12.62 mV VSS (r35: 12.35 and 12.64 mV); sign-off `ir` passes (6.68 and 6.53 mV at 1.0 times, 181 mW) | r37, 92cf311 |
| supply electromigration at 1.25 times virus power, 125 C | passes; worst margin 50.1% (TopVia1 under the north-west VDD tap), straps 83%, taps 92% | r37, 92cf311 |
| testbench, coverage, gate-level simulation | sign-off's 12 of 12 runs pass, coverage passes, gate level 24 of 24 on r37's netlists; the project's bench 15 of 15, the unit benches of the solver and the lanes, and the step proof | r37, 92cf311; bench bcb3407 |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 (2 others proved equivalent) and 17 of 20: open | r37, 92cf311 |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass (`drc` ran 862 KLayout rules with no marker in 4,915 s); sign-off notes that it does not check density, and that the SRAMs are black boxes to DRC and LVS | r37, 92cf311 |

## Status

The design is not signed off, and release 1.1 is not made. Run r37 rebuilt the block from a
clean checkout and ran the whole `signoff run --record` on it: SIGNOFF OPEN, with 29 groups passed and `mutants` alone open on its row of signoff/pending
(24 of 30 over all modules, 26 needed). Setup is met at +0.030 ns, hold at 0.032 ns, and DRC,
LVS, electrical, antenna, IR and power pass.

Every SRAM input, the clock included, has an antenna diode beside its pin, and every gate that
an SRAM output drives has one beside it (specification 12.3). Sign-off's `antenna` group judges
the router's check, which reads the SRAMs from their LEF and leaves out their own metal, and the
kit's deck counts a diode that only a higher metal joins. The own `antenna_strict` check stands
in for both: it runs the kit's deck with each diode counted only from the metal that joins it,
on the final GDS with the macros' metal and gates, and passed on r37 with no item in 31 rules.
Of the other own checks, the utilisation check fails (the RTL of bcb3407 synthesises to 52.93% of
the frozen outline, 0.5 points from 52% allowed; no synthesis tried in run r38 met it with setup
met), and the others pass, among them the clock report (`clk_core` 0.190 ns at the slow
corner, SRAM advance 0.500 to 0.586 ns). `make checks-selftest` passes. The hand-off views in views/
and the figures of doc/integration.rst are r37's. Every ECO step of the flow ran in r37, the
per-corner rounds' skip of a round that starts with no miss among them (rounds 3 and 4).

Release 1.0 is commit 24a8756 (releases are named by commit; the history carries no tag), and
it is rebuilt by `git checkout 24a8756` in a clean clone followed by `make signoff`. Its clean
checkout ran `make signoff` on the database of run r23 and then `signoff run signoff/dmi.toml
--release` (run r24, runs/r24-release.rst): SIGNOFF OPEN with mutants alone open, setup at
+0.014 ns, and the clock report failing. The clock tree was rebuilt after it (runs r25 to r28).

What is open, with its figure:

- Utilisation: the target is missed. The synthesis of bcb3407 (97,809 cells) fills 52.93% of the
  outline frozen at 52%, over the own check's 0.5 points (signoff/pending); the outline stays as
  frozen, and the design routes at 62.81%. Three syntheses that merge some of the solver's modules
  into the solver (run r38, runs/r38-synth-levels.rst) fill 52.31% to 52.40% and each loses
  setup: the one laid out in full, with the integer-float converters merged (854a08e), misses
  setup by 0.0766 ns at `u_solver/h_q` in sign-off, and the other two were 0.25 to 0.33 ns worse
  than r37 at global route. The RTL and synthesis settings are r37's again (5f919e1).
- Mutants: 24 of 30 over all modules, 26 needed; control logic 17 of 20 passes (the draw of r35
  and r37, with one control survivor since r35 whose reason is in signoff/pending). No port sequence reaches the six
  survivors over all modules; each reason is in signoff/pending, and the sign-off proof left each
  undecided. The row's reason starts with `tool:`, because the command does not apply `patience`
  to the mutant proof as its help states: the proof's CPU limit is 20 s at patience 1 and at 12
  (run r26, runs/r26-patience.rst), and again in runs r28 to r37. The same proofs run by hand at
  240 s, which stand in for it, decided none of r32's eight survivors. Attempts: the reset_core
  run's check of the release edge, the kink run's face of slope 3 (08426d5), and probes of the
  queue in normal, stalled and stress frames (runs/r24-release.rst).
- Bench time: sign-off's twelve runs took 70 s alone at 4 cores on c540eff (72 s in r32's whole run,
  62 s in r35's, 58 s in r37's), against the plan's 40 s; sign-off's bench check passes with a note. The project's bench with its fifteen runs
  takes about 43 s four at a time.
- Stress groups are slow: a stress frame of a realistic probe with an iteration cap of 12 takes
  about 210,000 cycles a group with one lane, while the lane replays for over 100,000 cycles
  with nothing sent. The specification sets no bound for stress groups.
- Two-lane engines are tested in the lane unit benches only, since the engine's `LANES` is fixed
  in its package and sign-off's bench builds it once.
- Size: 97,809 cells against the planned 32,000 (the solver alone is about 66,000; the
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
| `make cts groute route eco eco-corners eco-limits final gds` | clock tree, global route, detailed route, the ECO on the routed database, four more ECO rounds, each on the corners' extraction of the database before it, a buffer for each SRAM input still over its slew limit, finishing and GDS |
| `make views` | GDS, LEF, Liberty and SPEF by corner (one corner a session), netlist, SDC by mode |
| `make signoff` | every result from a clean checkout, the whole `signoff run`, then the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks` | the project's own checks: scan shift, four-state reset, utilisation, clock skew, IR maps, floorplan and scan chains, and antenna ratios on the GDS with the SRAMs' own metal and gates (over half an hour) |
| `make checks-selftest` | each own check on a bad input, which it must fail |
| `make -f scripts/checks.mk port_budgets` | clock insertion per corner and the measured port budgets of the final database (doc/integration.rst, sections 2 and 3) |
| `make -f scripts/checks.mk clock_breakdown` | clock power by part in the IR maps' two windows, clock gate activity by unit, insertion per corner and cells by kind (run r25) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |

`BUILD=build/NAME make ...` runs the flow in another folder. In run r37, from a clean checkout on
8 threads, synthesis took 2 minutes, placement 6, the clock tree 6, global route 10, detailed
route 40, the ECO stage 33, the four per-corner rounds 47 (the last two kept their database),
`eco_limits` 25 and the views 2. The whole sign-off run took 81 minutes at -j 10, most of it in `drc`,
the own checks 65 minutes on 3 threads beside it, and `antenna_strict` 25 minutes before them.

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
