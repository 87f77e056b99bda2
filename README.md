# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_10_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run a0-10 (commits 4dc7892 and e6a00d3): M5
(blue) and M6 (green) routing, clock buffers and gates in red, the line buffer
and micro-op table macros along the north edge with their pins on M4, the
result buffers in the south corners.

**Status: not signed off.** The RTL was frozen at commit 152a04d; one later
change, for the sign-off `rtl` check, is in 1648520. Run a0-10 took it by
`make signoff` from an empty build folder through detailed routing (0
violations), the timing ECO (185 hold buffers, the changed nets routed again
to 0 violations) and GDS, and judged it with one whole `signoff run`: every
timing item passes in both modes at every corner (setup +11.2 ps at SS, hold
+5.0 ps at FF), and two checks miss, electrical (15 pins at FF up to 2.3 ps
over the slew limit) and ir (3.19% static drop against 3%). With those two
on the pending list, the verdict is `SIGNOFF OPEN vlsu-a0 (not signed off):
27 passed; open: ir, electrical`. The project's clock check misses skew
(85.8 ps against 80). The misses stand in
`signoff/pending` and below; the run's record says how it was run (one
restart, at the ECO).

## Targets and results

Revision a0, run a0-10 (commits 4dc7892 and e6a00d3), judged by `signoff` with
its own extraction and 5% derates, unless noted.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +11.2 ps at SS (func); +164.3 ps at TT, +237.6 ps at FF | signoff `slack`, a0-10 |
| hold, every corner | 0 ps | +5.0 ps at FF, +11.8 ps at TT, +24.5 ps at SS, both modes | signoff `slack`, a0-10 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,886 at synthesis (macros aside), 72,426 after the ECO | signoff `size`, a0-10 |
| base utilization | 44% | 44.0% at freeze; 44.6% on the same outline in a0-10 | doc/plan.rst |
| SLVT share | at most 25% of cells | 1.09% | `check_cells.tcl`, a0-10 |
| clock insertion, skew | 350 ps, 80 ps | 312.4 ps; skew 85.8 ps over every clk sink with extracted parasitics (macros from 226.6 ps, clocked early on purpose) | `check_clock.tcl`, a0-10 |
| slew | Liberty's limits | 15 pins at FF up to 2.3 ps over 0.32 ns, on one 107-load net | signoff `electrical`, a0-10 |
| routing | no overflow, no violations | global route overflow 0; detailed route and ECO route 0 violations; signoff `routing` and `drc` pass | a0-10 |
| static IR drop | 3% per rail | 3.19% VDD, 3.18% VSS, at a payload macro | signoff `ir`, a0-10 |
| power | none set | 109.3 mW, workload test at TT | signoff `power`, a0-10 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, a0-10 |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage`, a0-10 |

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

- Slew at FF (signoff `electrical`): 15 A2 pins of AO21 gates on one net of
  a BUFx24 placement buffer with 107 loads in `u_rotate` (net4780) are up to
  2.3 ps over 0.32 ns. The routed wire takes the slew from 13.8 ps at the
  buffer to 322 ps at the far pins, and the same net carries the worst setup
  path (+11.2 ps). The ECO's `repair_design -slew_margin 5` did not split it;
  why its slew grows so much on a 22 um span was not examined (runs/a0-10).
- Static IR drop 3.19% (VDD) and 3.18% (VSS) against 3%, worst at the
  payload macro `u_payload_hi.u_macro` in the west, with the supplies ideal
  on the 60 M7 pin shapes of each rail (runs/a0-10).
- Clock skew with extracted parasitics is 85.8 ps over every clk sink,
  against 80 ps: the macro clock pins are tapped early on purpose for hold
  at their inputs (DR-14) and arrive from 226.6 ps, the latest register at
  312.4 ps; at the tree, with placement parasitics, every sink lay within
  69.2 ps.
- Setup fell from -5.5 ps at global route to -38.7 ps on the routed database
  in a0-10 (a0-09: -0.3 to +25.5 ps), on paths through the net above; the
  ECO repaired it to +11.2 ps by threshold-voltage swaps.
- The run that gave these figures restarted once, at the timing ECO, when
  e6a00d3 changed that stage while detailed routing ran; earlier stages have
  the same inputs at both commits, but no single `make signoff` invocation
  from an empty folder at one commit has yet run end to end.
- The design is about 35% above the planned 50,000 cells (67,886 at
  synthesis); the flops (9,866) are the cause, REGS_PER_PASS does not move
  size (runs/a0-01). 3,997 hold buffers went in after the tree, mostly at the
  2,080 macro inputs (50 ps hold requirement in the macro views) and the L1D
  return data inputs.
- Two mutants survive. Survivor 6 (the reset of the first-fault keep mask)
  shows only on `l1d_req0_mask` while its valid is low, after a core reset
  that follows a first-fault op with a straddling element, until the next op
  is taken in; the Interface specification does not define the mask while
  valid is low. Survivor 20 (the micro-op table read enable in reset) changes
  only the macro's read pin and read data during reset, which no output uses,
  since the return register is cleared by reset. No rule of the specification
  lets a bench check tell either apart.
- With Verilator's random initial values, the RTL assertion
  `u_intake.slots_overflow` fires at 1 ns, before reset has acted.
- The bench's clk-domain drivers change inputs at the sampling edge with
  non-blocking assignments, which Verilator orders correctly today but which
  the APB master showed to be fragile.
- Detailed routing needs about 24 GB, and so does the ECO's route of a few
  hundred nets, so two runs at those stages cannot go side by side on this
  machine.
