# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_place.png" width="480" alt="placed layout of revision a0">

Placed layout of revision a0, run a0-02 (commit 1a82fa1).

**Status: not signed off.** The design has been placed within the timing mark
(runs/a0-02), and the clock tree and global route have run (runs/a0-03,
runs/a0-04).
Detailed routing, GDS and the whole sign-off run are not done yet.

## Targets and results

Revision a0, commit 1a82fa1. Timing before the clock tree uses ideal clocks and
placement wire estimates.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | WNS -1.4 ps, TNS -2.1 ps after placement | runs/a0-02 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,794 placed cells | runs/a0-01 |
| base utilization | 44% | 44.7% at synthesis, outline from the first synthesis | runs/a0-02 |
| SLVT share | at most 25% of cells | 0.2% after placement | runs/a0-02 |
| clock insertion, skew | 350 ps, 80 ps | 362.0 ps (missed), 79.6 ps, placement parasitics | runs/a0-03 |
| static IR drop | 3% per rail | not measured yet | |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage` |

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
| `make scan-stitch cts route gds` | back half of the flow, through GDS |
| `make scan-sim` | shift simulation through all nine chains of the stitched netlist |
| `make check-clock` | clock insertion and skew over every `clk` sink |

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

- Global route overflowed (404 gcells) in the 14 um line-buffer bank channels
  (runs/a0-03). At 20 um it routes without overflow (runs/a0-04), and with
  the clock nets' non-default rule taken off, repair reaches -22.3 ps of setup
  at SS (runs/a0-05). The overflow after repair's incremental route is not
  measured yet. Detailed route, GDS and the whole sign-off run have not run.
- Clock insertion is 12 ps over its limit, and skew is within 0.4 ps of it.
- In shift mode one hold path at the `rst_n` synchroniser was 19 ps short
  (runs/a0-03).
- The head-op search paths have no slack margin after placement (runs/a0-02).
- The design places about 36% above the planned 50,000 cells; REGS_PER_PASS does
  not move size (runs/a0-01).
- Mutant survivors that no test catches: a reset of the first-fault keep mask
  that no output shows until the next op, a table read enable during reset that
  nothing uses, and a slot outcome bit that only moves completion timing.
- The bench's clk-domain drivers change inputs at the sampling edge with
  non-blocking assignments, which Verilator orders correctly today but which
  the APB master showed to be fragile.
