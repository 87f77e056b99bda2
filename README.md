# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_12_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run a0-12 (commit 8350398): M5 (blue) and M6
(green) routing, clock buffers and gates in red, the line buffer and micro-op
table macros along the north edge with their pins on M4, the result buffers in
the south corners.

**Status: not signed off.** The RTL was frozen at commit 152a04d. Two later
changes had reasons: 1648520 for the sign-off `rtl` check, and 76537ea for a
data fault that the pipeline model found (DR-21). Run a0-12 took commit
8350398 by one `make signoff` from an empty build folder with no restart. It
reached GDS with 0 routing violations, and every timing, slew, drop, DRC, LVS,
equivalence and bench item passed, as did the project's own checks. Two items
failed: `clocks`, on the slew of one register's clock pin at TT (61.3 ps
against 60 ps, a sink that the tree builder left 77 um from its leaf buffer),
and `electrical`, only because the pending row of a0-11's scan_en miss was
still listed after the fix had cleared it. The verdict is `SIGNOFF FAIL
vlsu-a0 (not signed off): 26 passed; failed: clocks, electrical; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. The tree step
now moves such stray sinks (runs/a0-12-signoff.rst), and the next whole run
judges it.

Revision b0 (quadword elements) is specified, reviewed (DR-27 to DR-33),
written as patches in `eco/b0`, and passes its function checks in CI. It fits
a0's outline at 45.7% base utilization and has reached global route in a0's
floorplan, where it overflows by 6 in bank 0's channel (runs/b0-01). Its
layout, views and sign-off are not made yet.

## Targets and results

Revision a0, run a0-12 (commit 8350398), judged by `signoff` with its own
extraction and 5% derates, unless noted.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +25.4 ps at SS (func); +184.6 ps at TT, +253.0 ps at FF | signoff `slack`, a0-12 |
| hold, every corner | 0 ps | +3.0 ps at FF, +10.1 ps at TT, +17.8 ps at SS, both modes | signoff `slack`, a0-12 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,376 at synthesis (macros aside), 74,848 after the ECO | signoff `size`, a0-12 |
| die area | at most 31,294 um2 | 31,293 um2 (221.184 x 141.48 um, fixed at RTL freeze) | doc/plan.rst |
| base utilization | 44% | 44.0% at freeze, 44.5% for the current netlist | doc/plan.rst |
| SLVT share | at most 25% of cells | 1.9% | `check_cells.tcl`, a0-12 |
| clock insertion, skew | 350 ps, 80 ps | 320.8 ps; skew 41.6 ps over every clk sink, macros included, with extracted parasitics | `check_clock.tcl`, a0-12 |
| clock pin slew | 60 ps at TT | **61.3 ps** at one register of 9,866 (a sink 77 um from its leaf buffer) | signoff `clocks`, a0-12 |
| slew, capacitance, fanout | Liberty's limits | no violation at any corner in either mode | signoff `electrical`, a0-12 |
| routing | no overflow, no violations | global route overflow 0; detailed route and ECO route 0 violations; signoff `routing` and `drc` pass | a0-12 |
| static IR drop | 3% per rail | 1.22% VDD, 1.35% VSS, at a payload macro | signoff `ir`, a0-12 |
| power | none set | 113.1 mW, workload test at TT (77.6 mW in the macros) | signoff `power`, a0-12 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, a0-12 |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage`, a0-12 |
| protocol models | no error or deadlock | both pass at two slots and two ports; the pipeline model's first run found DR-21 | `make model` |

Revision b0, run b0-01 (commit 89b6b38), to global route only:

| target | limit | measured | where |
|---|---|---|---|
| quadword loads and replicates | as a0 | 1.0 cycle per single-register op or replicate, 2.0 per four-register 16-byte load, 6 cycles return to write | bench `quad_workload` |
| base utilization | about 48%, at most 48% | 45.7% (8,285 um2, +2.7% over a0) | `check_floorplan.tcl`, b0-01 |
| pins, outline, macros | a0's | copied from a0's database; the floorplan check passes | `floorplan_frozen.tcl`, b0-01 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, b0 |
| routing | no overflow | 6 overflows in bank 0's channel, before repair | b0-01 |

## Building and testing

The test command is `make ci`. It runs the function checks of `signoff`
(lock, design, bench, coverage, mutants) of a0 and then b0 beside the flow
through global placement, then the early sign-off run on the placed database and the project's
own checks, and ends with a line of passed and failed steps.

| target | what it does |
|---|---|
| `make synth floorplan scan pdn place` | one flow stage each, a database after each in `build/vlsu_a0/` |
| `make image` | PNG of the placed layout |
| `make function` | `signoff run signoff/vlsu.toml --only lock,design,bench,coverage,mutants` (with `REV=b0`, `signoff/vlsu_b0.toml`) |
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
| `make signoff` | both revisions from RTL to GDS from an empty build folder (b0 on a0's floorplan, side by side, the detailed routes one at a time), then `signoff run` on each (`signoff/vlsu.toml`, `signoff/vlsu_b0.toml`; every check, both modes, every corner) beside the project's own checks on each final layout, and for b0 the floorplan comparison with a0; ends with passed and failed steps and both verdicts |

`REV=b0` builds revision b0: make applies the patches of `eco/b0` to a copy
of the sources in `build/src_b0`, and b0's floorplan is copied from a0's
database after its power grid (`flow/floorplan_frozen.tcl`). `make
compare-floorplan REV=b0` lists both revisions' pins and macros from their
final databases and fails on any difference. `make views` builds the
hand-off views of a revision (doc/integration.rst).

Tools that the project needs, as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and rumur (Debian
package `rumur`) with a C compiler for `make model`, and jemalloc (Debian
package `libjemalloc2`), which detailed routing and the ECO route use in place
of the C library's allocator (runs/route-allocator.rst). `THREADS` (default 8)
sets the thread count of the flow stages; `make signoff` pins its own counts
(`A0_THREADS` 12, `B0_THREADS` 3, `ROUTE_THREADS` 12). Nothing of the kit is
copied into the repository.

## Contents

| folder | content |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes, protocol models |
| `eco/` | revision b0 as patches to a0's RTL and bench, and the script that applies them |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the kit macros, for simulation |
| `model/`, `tb/` | reference model and self-checking bench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow, one file per stage, and the floorplan and cell checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `tests/` | CI driver, four-state check, scan shift check, bad-input cases |
| `runs/` | table of runs, run records, layout picture |

## Open items

- Clock pin slew (signoff `clocks`, pending row): 61.3 ps at TT against
  60 ps at `u_head.half_used[1]` in run a0-12, a register that the tree
  builder hung on a leaf buffer 77 um away. The tree step now moves sinks
  more than 40 um from their leaf to a nearer leaf, or behind a buffer of
  their own (runs/a0-12-signoff.rst); the next whole run judges it.
- No `make signoff` has yet reached SIGNOFF PASS. Run a0-12 failed on the
  slew above and on a pending row that had outlived its miss; the commit
  after it changes the tree step, so the next whole run must be from that
  commit.
- `make signoff` builds revision a0 only. b0's layout stops at global route
  with 6 overflows in bank 0's channel, where the tree and its hold repair
  put 249 more buffers than in a0 (runs/b0-01); its layout, views and
  sign-off are open.
- The design is about 35% above the planned 50,000 cells (67,376 at
  synthesis in a0-11). The flops (9,866) are the cause, and REGS_PER_PASS
  does not move size (runs/a0-01). The tree stage of a0-11 added 5,181 hold
  buffers (a0-10: 3,997). 2,455 of them feed a register, 2,867 a gate in
  front of one, and 88 a macro input (runs/a0-11-clock-skew.rst).
- Global route still estimates the slowest routed wires short, by 6 to 36 ps
  on placement buffers with 25 or 26 loads spread far (runs/a0-11-select-net.rst).
- The pipeline model with every op shape runs past five minutes and is not
  part of `make model` (doc/models.rst).
- In a0's bench an unexpected VRF write with no load in flight makes the
  run spin until the tool's time-out, which fails it without a BENCH FAIL
  line. b0's bench ends the run there; a0's bench is frozen.
- Two mutants survive, in both revisions. Survivor 6 (the reset of the first-fault keep mask)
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
