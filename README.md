# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_09_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run a0-09 (commit 758b9a6): M5 (blue) and M6
(green) routing, clock buffers and gates in red, the line buffer and micro-op
table macros along the north edge with their pins on M4, the result buffers in
the south corners.

**Status: not signed off.** The RTL was frozen at commit 152a04d; one later
change, for the sign-off `rtl` check, is in 1648520. Run a0-09 took it from an
empty build folder through detailed routing (0 violations) and fill. The
timing ECO stage then failed on the routed database, so `make signoff`
stopped there. The routed database was finished and streamed to GDS without
the ECO, and one whole `signoff run` judged it: SIGNOFF FAIL, 22 checks
passed, 6 failed (slack on hold, parasitics, electrical, power, ir and sdc),
6 not applicable. The misses stand in `signoff/pending` and below.

## Targets and results

Revision a0, run a0-09 (routed database without the ECO, commit 758b9a6),
judged by `signoff` with its own extraction and 5% derates, unless noted.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +32.1 ps at SS (func); +177.2 ps at TT, +247.2 ps at FF | signoff `slack`, a0-09 |
| hold, every corner | 0 ps | -17.2 ps at FF, -10.7 ps at TT, -3.3 ps at SS, 52 endpoints at FF, all on scan-in paths whose nets lack parasitics | signoff `slack`, a0-09 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,619 at synthesis (macros aside), 71,579 after routing | signoff `size`, a0-09 |
| base utilization | 44% | 44.0% at freeze; 44.5% on the same outline after 1648520 | doc/plan.rst |
| SLVT share | at most 25% of cells | 1.11% | `check_cells.tcl`, a0-09 |
| clock insertion, skew | 350 ps, 80 ps | 313.7 ps; skew 93.6 ps over every clk sink with extracted parasitics (macros 220.1 ps, clocked early on purpose) | `check_clock.tcl`, a0-09 |
| routing | no overflow, no violations | global route overflow 0; detailed route 0 violations; signoff `routing` passes | a0-09 |
| static IR drop | 3% per rail | not measured: signoff `power` and `ir` stopped on the scan port buffer names in the parasitics | signoff `ir`, a0-09 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, a0-09 |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage`, a0-09 |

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

- The timing ECO on the routed database (`flow/eco.tcl`) failed in run a0-09.
  After hold repair (137 buffers, 875 nets changed) its incremental detailed
  route assigned tracks to every net again and reached 1,854,381 violations
  at 70% of its first pass (31 GB), and was stopped. The cause is not found.
  The routed database without the ECO was judged instead (runs/a0-09).
- Hold misses at every corner (-17.2 ps at FF) on scan-in paths, the 36 nets
  around the scan port buffers that have no parasitics (their names held
  escaped brackets, which also stopped signoff's `power` and `ir`), and 4 D pins with up to 1.94 ns of slew behind one shared
  tie cell, plus 33 pins up to 5.6 ps over at FF on one placement buffer.
  33724d4 names the port buffers without brackets and gives every constant
  pin its own tie cell; it is not yet through a run.
- Clock skew with extracted parasitics is 93.6 ps over every clk sink, against
  80 ps: the macro clock pins are placed 15 ps early on purpose for hold at
  their inputs (DR-14) and arrive at 220.1 ps, the latest register at 313.7 ps.
- The design is about 35% above the planned 50,000 cells (67,619 at
  synthesis); the flops (9,866) are the cause, REGS_PER_PASS does not move
  size (runs/a0-01). 3,741 hold buffers went in after the tree, mostly at the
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
- Detailed routing needs about 24 GB, so two runs at that stage cannot go side
  by side on this machine.
