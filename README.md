# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/r17-routed.png)

*Routed layout, run r17 (runs/r17-closure.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with four later changes for reasons from the timing reports (9481151, f7bffc3,
fed5c25 and 575cd26, specification section 16). Timing figures come from run r17 (RTL of commit
575cd26, flow of commit a22951f with the designed clock tree) where a row says r17, and from the
whole sign-off run of r15 (RTL f7bffc3) otherwise; runs/r17-closure.rst holds r17's record.

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | setup WNS -0.483 ns, 35 of 23,273 endpoints miss (the lane's row load into the difference stack); the solver's paths of r15 now pass | r17 (r15: -0.288 ns, 24 endpoints) |
| `clk_acq` 100 MHz, setup | met | r15, r17 |
| shift mode (40 ns), setup and hold | met at every corner | r15 |
| hold at every corner, both modes | met (0.030 ns worst) | r17 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`) | r15 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r17 |
| clock skew <= 0.2 ns (own clock report) | 0.402 ns slow, 0.277 ns typical, 0.214 ns fast with the designed tree (r15: 0.839 ns slow); two SRAM clock advances 0.95 and 0.97 ns against 0.3 to 0.7 ns | r17 |
| slew, capacitance, fanout | met (`electrical` group passes) | r17 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1) | testbench throughput run |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench |
| about 32,000 cells (specification ceiling 64,000, size check 96,000) | 95,422 cells after synthesis (size check 96,000); plan missed by a factor of three | r17 |
| starting utilisation 52%, strip of about 5:1 | 52.09% at the frozen outline, core 4,335.36 x 873.18 um (4.97:1); 63.64% after routing | r17 |
| full scan, eight chains | chain 0 the clk_acq flops, chains 1 to 7 the clk_core flops (1,582 or 1,583 each) | r17 floorplan check |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r17 floorplan check |
| static IR drop <= 24 mV at 1.25 times virus power | sign-off `ir` passes (r15); own maps from the virus run's simulated activity: 15.19 mV VDD, 14.59 mV VSS at 1.25 times (sign-off's own drop 9.66 and 8.86 mV) | r18 on r15's database |
| supply electromigration at 1.25 times virus power, 125 C | worst margin 46% (TopVia1 under the north VDD taps) | r18 on r15's database |
| testbench, coverage, gate-level simulation | 12 of 12 runs pass on the RTL with the release-order fix; coverage passes; gate level 24 of 24 on r15's netlists, before that fix | sign-off bench and coverage groups on the RTL, r15 |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 24 of 30 and 18 of 20 | mutants run on the RTL of 575cd26's testbench |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass | r15 |

## Status

The design is not signed off. Run r17 (the prefix adders of the RTL and the designed clock tree, to GDS) gave, in a sign-off run of its slack, electrical and clocks groups, setup -0.483 ns at the slow corner with electrical and clocks passing. A whole sign-off run on r17 was started and had not ended at this commit, so the groups that r15 passed (drc, lvs, ir, equiv and the rest) are not yet confirmed on r17. The last whole run, r15, ended SIGNOFF FAIL (runs/r15-signoff.rst), and runs/signoff.csv holds its figures.

What is open, with its figure:

- Setup at the slow corner: -0.483 ns, 35 endpoints (r17). The lane's row load, stage_slope and stage_term through the three-operand sum start_1 into the delta_0 load mux, is about 45 cells. The next fix is a prefix network or a register stage for start_1 to start_3 (signoff/pending).
- Mutants: 24 of 30 over all modules, 26 needed. The release timing of the core reset is now
  checked, which catches the synchroniser stuck at 1. For the six others no port sequence shows
  the change; each reason is in signoff/pending, and the sign-off proof left each undecided.
- Clock skew by the project's clock report: 0.402 ns at the slow corner against 0.2 ns with the designed tree (r17); the balance buffers step by about 0.135 ns, and two SRAM taps ended 0.95 ns ahead of their capture registers (signoff/pending).
- Size: 95,422 cells against the planned 32,000 (the solver alone is about 65,000; the
  specification's unit table gives the parts).
- IR maps: the project's maps read 3 to 4 mV more than sign-off's at equal power; the cause is
  not isolated (runs/r18-ir-em.rst).
- Hand-off views: `make handoff` copies the LEF and Liberty views into views/, which sign-off's
  `rebuilt` group compares; the committed views come from r17's final database, and the group passes on it.
- The flow keeps two repeated code shapes between the ECO stages and the clock-tree stage
  (reported by the duplicates tool). Folding them changes flow/backend.tcl, whose every change
  reruns all stages, so it waits for the next full run.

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
| `make cts groute route eco eco-corners final gds` | clock tree, global route, detailed route, the ECO on the routed database, a second ECO round on per-corner parasitics, finishing and GDS |
| `make views` | GDS, LEF, Liberty and SPEF by corner (one corner a session), netlist, SDC by mode |
| `make signoff` | every result from a clean checkout, the whole `signoff run`, then the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, utilisation, clock skew, IR maps, floorplan and scan chains |
| `make checks-selftest` | each own check on a bad input, which it must fail |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |

`BUILD=build/NAME make ...` runs the flow in another folder. A full `make signoff` takes about
three hours on 8 threads (detailed route about an hour, the ECO about 40 minutes, the sign-off
run about an hour).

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
