# dmi: refracted delay-map interpolation engine

`dmi` rebuilds the refracted time-of-flight maps of a 64-element phased-array probe every frame and
streams them to the delay-and-sum beamformer of a flaw detector's imaging ASIC. An exact Newton
solver applies Fermat's principle across the measured wedge-to-part surface on a 16 x 16 coarse
grid, an interpolation lane fills each coarse cell 8 x 8 by Hermite bicubic interpolation, and cells
whose corner gradients disagree are recomputed pixel by pixel by the same solver. The block is built
in IHP SG13G2 with ten kit SRAM macros, at 140 MHz (`clk_core`) with a 100 MHz acquisition clock
(`clk_acq`). The specification is [doc/specification.rst](doc/specification.rst) and the port-level
behaviour is in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/r20-routed.png)

*Routed layout, run r20 (runs/r20-closure.rst): SRAM macros in grey in the north and south rows,
standard-cell density in green, TopMetal2 trunks hatched (VDD red, VSS blue), pin windows outlined.*

## Targets and results

The targets are the specification's limits (signoff/dmi.limits.toml). The RTL is frozen at
commit f695e49, with seven later changes for reasons from reports and a listed defect (9481151,
f7bffc3, fed5c25, 575cd26, 660e039, be2a0e1 and fa2d5c7, specification section 16). Every
figure below comes from run r20 unless its row names another run: RTL of commit fa2d5c7, flow of
commit dea414d, views and sign-off from commit 4bbe967, whose clean checkout ran `make signoff`
on r20's build (runs/r20-closure.rst).

Timing is at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5% OCV
and the specification's uncertainty, on the parasitics that the sign-off command extracts.

| Target | Measured | Run |
|---|---|---|
| `clk_core` 140 MHz, setup slack >= 0 | setup WNS -0.437 ns, 22 of 23,283 endpoints miss, all in the solver (paths between its two gated clock trunks); the lane's misses of r17 are closed. r21: -0.270 ns, 15 endpoints | r20 (r17: -0.483 ns, 35 endpoints); r21 partial run |
| `clk_acq` 100 MHz, setup | met | r20 |
| shift mode (40 ns), setup and hold | met at every corner | r20 |
| hold at every corner, both modes | met (0.035 ns worst) | r20 |
| I/O budgets from the mean clock arrival, port skew | met (`sdc`, `constrained`, `exceptions`, `clocks`); measured budgets per corner in doc/integration.rst | r20 |
| clock slew <= 150 ps (typical) | met (`clocks` group passes) | r20 |
| clock skew <= 0.2 ns (own clock report) | 0.345 ns slow, 0.219 ns typical, 0.153 ns fast (r17: 0.402 ns slow); fails at the slow and typical corners | r20 |
| SRAM clock advance 0.3 to 0.7 ns | all ten SRAMs within the range at the slow corner (r17: two at 0.95 and 0.97 ns) | r20 |
| slew, capacitance, fanout | met (`electrical` group passes) | r20 |
| group interval, two-lane equivalent <= 32,000 cycles | 28,716 (57,432 cycles with `LANES` = 1) | testbench throughput run |
| Newton step <= 32 cycles | holds: assertion in the solver, every testbench run | testbench |
| about 32,000 cells (specification ceiling 64,000, size check 96,000 without buffers and ties) | 96,317 cells after synthesis, 91,499 without buffers and ties (size check passes); plan missed by a factor of three | r20 |
| starting utilisation 52%, strip of about 5:1 | 52.36% at the frozen outline, core 4,335.36 x 873.18 um (4.97:1); 63.70% after routing | r20 |
| full scan, eight chains | chain 0 the clk_acq flops, chains 1 to 7 the clk_core flops | r20 floorplan check |
| signals on Metal1 to Metal5 | Metal2 to Metal5 | r20 floorplan check |
| static IR drop <= 24 mV at 1.25 times virus power | sign-off `ir` passes, sign-off power at the virus workload 200.28 mW. The own maps were not redrawn on r20's grid; on r15's database (r18) they read 15.19 mV VDD and 14.59 mV VSS at 1.25 times | r20 |
| supply electromigration at 1.25 times virus power, 125 C | not rerun on r20's grid; on r15's database (r18) the worst margin is 46% (TopVia1 under the north VDD taps) | r20 |
| testbench, coverage, gate-level simulation | 12 of 12 runs pass, coverage passes, gate level 24 of 24 on r20's netlists | r20 |
| mutants: 26 of 30 over all modules, 14 of 20 in control logic | 23 of 30 (3 others proved equivalent) and 18 of 20 | r20 |
| equivalence, RTL match, crossings, structure, LVS, routing, antennas, grid, DRC | pass | r20 |

## Status

The design is not signed off. The closing `make signoff` of run r20 ended SIGNOFF OPEN: 28 groups pass, and slack and mutants are open, both listed in signoff/pending (runs/r20-closure.rst), and runs/signoff.csv holds its figures. Commit 203f20a (merged at the head of main) carries run r21, which changes only the per-corner ECO round (registers moved by useful skew keep their later clock, and their scan inputs get delay cells for hold) and the Liberty views. A partial sign-off run of r21 gave setup -0.270 ns (15 endpoints) with hold, electrical, clocks, equivalence, gate-level simulation and routing passing; its drc, lvs, ir, rtl and mutants groups were not run.

What is open, with its figure:

- Setup at the slow corner: -0.437 ns, 22 endpoints, all in the solver. The worst path,
  `u_solver/pr_q[16]` to `step_q[11]`, is about 40 cells of logic launched from one gated
  trunk of the solver and captured on the other, which arrives about 0.3 ns earlier. Useful skew
  in the per-corner ECO round reached -0.101 ns in the flow but left a scan-input hold miss, and
  putting back the registers concerned gave -0.262 ns in the flow and -0.437 ns at sign-off
  (signoff/pending).
- Mutants: 23 of 30 over all modules, 26 needed. For the seven survivors no port sequence shows
  the change; each reason is in signoff/pending, and the sign-off proof left each undecided.
- Clock skew by the project's clock report: 0.345 ns at the slow corner and 0.219 ns typical against 0.2 ns (r20). Every SRAM clock advance is now within 0.3 to 0.7 ns (signoff/pending).
- Size: 96,317 cells against the planned 32,000 (the solver alone is about 65,000; the
  specification's unit table gives the parts).
- IR maps and electromigration of the final grid: not made in r20. The gate-level throughput simulation that feeds the maps ran for over 90 minutes without ending and was stopped; the last maps are r18's on r15's database (runs/r18-ir-em.rst). Sign-off's own `ir` group passes on r20.
- The lane repeats the instance shape of its twelve adders (the duplicates tool lists it); it is
  not folded, since the RTL is frozen. The two splice procedures of the ECO round are folded
  into one (584777f).
- Release 1.0 is not named, since the block is not signed off; the release run was not made, because its bars allow nothing open.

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
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |

`BUILD=build/NAME make ...` runs the flow in another folder. A full `make signoff` takes about
three and a half hours on 8 threads (detailed route about 35 minutes, the two ECO rounds about
45, the sign-off run about 90).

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
