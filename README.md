# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_08_place.png" width="480" alt="placed layout of revision a0, frozen RTL">

Placed layout of revision a0 at RTL freeze, run a0-08 (commit 37d433f): the
line buffer and micro-op table macros along the north edge with their 20 um
channels, the result buffers in the south corners, supply straps.

**Status: not signed off.** The RTL is frozen at commit 152a04d (outline
derived from it in 37d433f). Run a0-08 took the frozen netlist from an empty
build folder through detailed routing, which ended with no violations; fill then
stopped on a missing filler list (mended in 6aff367), so no GDS and no whole
sign-off verdict exist yet. `make signoff` is in place and its parts have run
up to detailed routing. At the frozen RTL the function checks pass; on the
global-route netlist size, equiv, crossings, structure and gatesim pass and
`rtl` fails (runs/a0-08).

## Targets and results

Revision a0, frozen RTL (152a04d), run a0-08 unless noted. Timing is at the slow
corner with 5% derates and the specification's uncertainties.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | WNS +13.2 ps after the tree and repair; -24.9 ps, TNS -516.8 ps at global route after repair; routed timing not measured | runs/a0-08 |
| hold, fast corner | 0 ps | -2.8 ps at global route after repair (the ECO stage is for it) | runs/a0-08 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 66,212 at synthesis, 65,188 placed, 70,592 after global route and repair | runs/a0-08 |
| base utilization | 44% | 44.0% on the outline derived at freeze | runs/a0-08 |
| SLVT share | at most 25% of cells | 1.1% at global route | runs/a0-08 |
| clock insertion, skew | 350 ps, 80 ps | 310.8 ps, 63.3 ps, placement parasitics (tree stage's survey); `flow/check_clock.tcl` on extracted parasitics not run yet | runs/a0-08 |
| routing | no overflow, no violations | global route overflow 0; detailed route 0 violations | runs/a0-08 |
| static IR drop | 3% per rail | not measured yet | |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants` at 152a04d |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage` at 152a04d |

## Building and testing

The test command is `make ci`. It runs the function checks of `signoff`
(lock, design, bench, coverage, mutants) beside the flow through global
placement, then the early sign-off run on the placed database and the project's
own checks, and ends with a line of passed and failed steps.

| target | what it does |
|---|---|
| `make synth floorplan scan pdn place` | one flow stage each, a database after each in `build/vlsu_a0/` |
| `make image` | PNG of the placed layout |
| `make function` | `signoff run signoff/vlsu.toml --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run signoff/vlsu.toml --early` on the globally placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-cells` | SLVT share and utilization |
| `make scan-stitch cts route eco gds` | back half of the flow: stitching, tree, route, timing ECO on the routed database, GDS |
| `make scan-sim` | shift simulation through all nine chains of the stitched netlist |
| `make check-clock` | clock insertion and skew over every `clk` sink |
| `make scan-sim-final`, `make check-cells-final` | the shift simulation and the cell check on the final layout |
| `make signoff` | RTL to GDS from an empty build folder, then `signoff run signoff/vlsu.toml` (every check, both modes, both corners) beside the project's own checks on the final layout; ends with passed and failed steps and the verdict |

`REV=b0` selects the next revision once it exists.

Tools that the project needs, as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

## Contents

| folder | content |
|---|---|
| `doc/` | plan, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the kit macros, for simulation |
| `model/`, `tb/` | reference model and self-checking bench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow, one file per stage, and the floorplan and cell checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `tests/` | CI driver, four-state check, scan shift check, bad-input cases |
| `runs/` | table of runs, run records, layout picture |

## Open items

- No GDS and no whole sign-off verdict yet: run a0-08's detailed route ended
  with no violations, and fill stopped for want of SLVT fillers (runs/a0-08).
  Fill is now a stage of its own after a saved route (6aff367). The timing ECO
  stage (`flow/eco.tcl`) has run only as a trial on a global-route database,
  not on a routed one.
- Setup at global route after repair is -24.9 ps (TNS -516.8 ps), on paths into
  the line-buffer macros, which the taps clock 15 ps before the middle of the
  register tree for hold at their inputs, and on rotate data registers; FF hold
  is -2.8 ps. Routed and extracted timing has not been measured.
- signoff's `rtl` check fails on the global-route netlist: 6,116 of 9,610
  registers differ, in the cones of 22 netlist and 218 RTL registers that
  found no partner. The RTL as the check reads it has nets of the same names;
  the cause is not found. gatesim and equiv pass (signoff/pending).
- The design is about 30% above the planned 50,000 cells (66,212 at
  synthesis); the flops (9,866) are the cause, REGS_PER_PASS does not move size
  (runs/a0-01).
- Two mutants survive, both with no effect on a valid-qualified output: the
  reset of the first-fault keep mask (seen only on `l1d_req0_mask` while its
  valid is low) and a micro-op table read enable during reset. No rule of the
  specification lets a bench check tell them apart.
- The bench's clk-domain drivers change inputs at the sampling edge with
  non-blocking assignments, which Verilator orders correctly today but which
  the APB master showed to be fragile.
- Runs at detailed routing need about 24 GB each, so two cannot run side by
  side on this machine.
