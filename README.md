# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_11_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run a0-11 (commit 6039311): M5 (blue) and M6
(green) routing, clock buffers and gates in red, the line buffer and micro-op
table macros along the north edge with their pins on M4, the result buffers in
the south corners.

**Status: not signed off.** The RTL was frozen at commit 152a04d. Two later
changes had reasons: 1648520 for the sign-off `rtl` check, and 76537ea for a
data fault that the pipeline model found (a slot reused after a wrap kept the
old load's window halves, DR-21), which a bench run now shows. Run a0-10 was
judged SIGNOFF OPEN with electrical and ir open and the clock check missing
skew. Run a0-11 takes commit 6039311, which fixes those three at their cause
(DR-23 to DR-25), by one `make signoff` from an empty build folder with no
restart. It reached GDS with 0 routing violations, and every timing item,
ir and the project's own checks pass, clock skew included (48.0 ps). One
check fails: electrical, with 197 pins over the slew limit, all on the
scan_en tree, which no repair after placement treated; 84f2ffb fixes that
for the next run. The verdict is `SIGNOFF FAIL vlsu-a0 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`.

## Targets and results

Revision a0, run a0-11 (commit 6039311), judged by `signoff` with its own
extraction and 5% derates, unless noted.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +4.5 ps at SS (func); +187.4 ps at TT, +253.9 ps at FF | signoff `slack`, a0-11 |
| hold, every corner | 0 ps | +0.6 ps at FF, +11.5 ps at TT, +19.7 ps at SS, both modes | signoff `slack`, a0-11 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,376 at synthesis (macros aside), 74,801 after the ECO | signoff `size`, a0-11 |
| die area | at most 31,294 um2 | 31,293 um2 (221.184 x 141.48 um, fixed at RTL freeze) | doc/plan.rst |
| base utilization | 44% | 44.0% at freeze | doc/plan.rst |
| SLVT share | at most 25% of cells | 1.89% | `check_cells.tcl`, a0-11 |
| clock insertion, skew | 350 ps, 80 ps | 327.7 ps; skew 48.0 ps over every clk sink, macros included, with extracted parasitics | `check_clock.tcl`, a0-11 |
| slew | Liberty's limits | 197 pins at SS and 39 at TT up to 0.52 ns against 0.32 ns, all on the scan_en tree | signoff `electrical`, a0-11 |
| routing | no overflow, no violations | global route overflow 0; detailed route and ECO route 0 violations; signoff `routing` and `drc` pass | a0-11 |
| static IR drop | 3% per rail | 1.22% VDD, 1.35% VSS, at a payload macro | signoff `ir`, a0-11 |
| power | none set | 113.1 mW, workload test at TT (77.6 mW in the macros) | signoff `power`, a0-11 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, a0-11 |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage`, a0-11 |
| protocol models | no error or deadlock | both pass at two slots and two ports; the pipeline model's first run found DR-21 | `make model` |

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
| `make test-slots-overflow` | the intake's slot count check: quiet from random power-up, fires on two bad inputs |
| `make model`, `make test-model` | the two Murphi protocol models (doc/models.rst), and broken variants that they must reject; outside CI |
| `make signoff` | RTL to GDS from an empty build folder, then `signoff run signoff/vlsu.toml` (every check, both modes, both corners) beside the project's own checks on the final layout; ends with passed and failed steps and the verdict |

`REV=b0` selects the next revision once it exists.

Tools that the project needs, as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and rumur (Debian
package `rumur`) with a C compiler for `make model`. `THREADS` (default 8) sets
the thread count of the flow stages and of the sign-off run. Nothing of the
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

- Slew (signoff `electrical`): 197 pins at SS and 39 at TT in run a0-11,
  up to 0.52 ns against 0.32 ns, all on the scan_en tree. scan_en is constant
  in the functional mode, so only the repair after placement treated its
  tree. 84f2ffb frees it for the repairs after the tree, at global route and
  in the ECO (12 slew violations found and repaired on a0-11's routed
  database in a trial); the next run judges it (runs/a0-11-select-net.rst).
- No `make signoff` has yet reached SIGNOFF PASS. Run a0-11 ran from an
  empty folder to its verdict without restart, and the commit after it
  (84f2ffb) changes the flow again, so the next whole run must be from that
  commit.
- The design is about 35% above the planned 50,000 cells (67,376 at
  synthesis in a0-11). The flops (9,866) are the cause, and REGS_PER_PASS
  does not move size (runs/a0-01). The tree stage of a0-11 added 5,181 hold
  buffers (a0-10: 3,997). 2,455 of them feed a register, 2,867 a gate in
  front of one, and 88 a macro input (runs/a0-11-clock-skew.rst).
- Global route still estimates the slowest routed wires short, by 6 to 36 ps
  on placement buffers with 25 or 26 loads spread far (runs/a0-11-select-net.rst).
- The pipeline model with every op shape runs past five minutes and is not
  part of `make model` (doc/models.rst).
- Two mutants survive. Survivor 6 (the reset of the first-fault keep mask)
  shows only on `l1d_req0_mask` while its valid is low, after a core reset
  that follows a first-fault op with a straddling element, until the next op
  is taken in; the Interface specification does not define the mask while
  valid is low. Survivor 20 (the micro-op table read enable in reset) changes
  only the macro's read pin and read data during reset, which no output uses,
  since the return register is cleared by reset. No rule of the specification
  lets a bench check tell either apart.
- Detailed routing needs about 24 GB, and so does the ECO's route of a few
  hundred nets, so two runs at those stages cannot go side by side on this
  machine.
