# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/ab_07_a0_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run ab-07 (commit 1e5c90d): M5 (blue) and M6
(green) routing, clock buffers and gates in red, the line buffer and micro-op
table macros along the north edge with their pins on M4, the result buffers in
the south corners.

**Status: both revisions are signed off at the current RTL, and this is release 1.0. Run ab-07, one `make signoff` of commit 1e5c90d from a clean checkout and an empty build folder, ended in 2 h 23 min with `SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record` and `SIGNOFF PASS vlsu-b0: 30 passed; not applicable: antenna, levels, faults, record`, with an empty pending list, and every own check of both passed (scan shift, four-state run, cells, clock, and for b0 the floorplan comparison with a0) (runs/ab-07-two-revisions.rst).**

The RTL was frozen at commit 152a04d. Three later changes had reasons:
1648520 for the sign-off `rtl` check, 76537ea for a data fault that the
pipeline model found (DR-21), and 54665f9 for a four-register stream that
fell behind the specification's rate when one load in four had no active
byte (bench `empty_rate`). Revision b0 (quadword elements, DR-27 to DR-33)
is written as patches in `eco/b0` and is built on a0's frozen floorplan.
Earlier sign-offs were of the RTL before 54665f9: a0 in runs a0-13 and
ab-01, ab-02 and ab-04 (the same layout each time), b0 in run b0-05.

Both revisions are built with the same five layout rules, set once in the
Makefile (LAYOUT RULES OF BOTH REVISIONS): line buffer channels at most half
usable in global placement, far leaves moved or split in the tree step, a
10 ps macro tap margin, the kit's delay cells freed only after the ECO's
slew repair, and the extracted parasitics read before the constraints in
the ECO. b0's layout picture is runs/b0_08_route.png (run b0-08, commit
f4724e4), of the same layout as b0's in run ab-07.

## Targets and results

Both revisions from run ab-07 (commit 1e5c90d), judged by `signoff` with its
own extraction and 5% derates, unless noted. runs/revisions.rst has both
revisions' figures side by side. Paths through the SRAM macros, power and IR
drop rest on the kit's typical-only macro models and are estimates.

Revision a0:

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +30.8 ps at SS (func); +186.5 ps at TT, +260.5 ps at FF | signoff `slack` |
| hold, every corner | 0 ps | +4.7 ps at FF, +9.9 ps at TT, +17.4 ps at SS, both modes | signoff `slack` |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4, also with one load in four without an active byte | bench `workload`, `empty_rate` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 66,826 at synthesis (macros aside), 73,980 placed after the ECO | signoff `size`, `check_cells.tcl` |
| die area | at most 31,294 um2 | 31,293 um2 (221.184 x 141.48 um, fixed at RTL freeze) | signoff `goals`, doc/plan.rst |
| base utilization | 44% | 44.0% at freeze, 44.5% for the current netlist | doc/plan.rst, `check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 1.56% | `check_cells.tcl` |
| clock insertion, skew | 350 ps, 80 ps | 318.5 ps; skew 67.6 ps over every clk sink, macros included, with extracted parasitics | `check_clock.tcl` |
| clock pin slew | 60 ps at TT | 50.9 ps, worst of 9,866 register clock pins | signoff `clocks` |
| slew, capacitance, fanout | Liberty's limits | no violation at any corner in either mode | signoff `electrical` |
| routing | no overflow, no violations | global route overflow 0; detailed route and ECO route 0 violations; signoff `routing` and `drc` pass | ab-07 |
| static IR drop | 3% per rail | 1.29% VDD, 1.35% VSS | signoff `ir` |
| power | none set | 110.9 mW, workload test at TT | signoff `power` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage` |
| protocol models | no error or deadlock | both pass at two slots and two ports, the pipeline model also without its reductions; the pipeline model's first run found DR-21 | `make model`, `make model-full` |

Revision b0, where it differs from a0:

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +10.0 ps at SS (func); +164.2 ps at TT, +240.2 ps at FF | signoff `slack` |
| hold, every corner | 0 ps | +4.0 ps at FF, +9.5 ps at TT, +17.1 ps at SS, both modes | signoff `slack` |
| quadword loads and replicates | as a0 | 1.0 cycle per single-register op or replicate, 2.0 per four-register 16-byte load, 6 cycles return to write | bench `quad_workload` |
| size | about 50,000 cells | 69,687 at synthesis, 76,974 placed after the ECO | signoff `size`, `check_cells.tcl` |
| base utilization | about 48%, at most 48% | 45.9% | `check_floorplan.tcl` |
| pins, outline, macros | a0's | copied from a0's database; `frozen` passes; the floorplan comparison of both final databases is empty | signoff `frozen`, `make compare-floorplan` |
| SLVT share | at most 25% of cells | 1.48% | `check_cells.tcl` |
| clock insertion, skew | 350 ps, 80 ps | 314.2 ps; skew 58.8 ps | `check_clock.tcl` |
| clock pin slew | 60 ps at TT | 49.8 ps, worst of 9,868 | signoff `clocks` |
| static IR drop | 3% per rail | 1.30% VDD, 1.48% VSS | signoff `ir` |
| power | none set | 111.2 mW | signoff `power` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants` |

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
| `make test-route-gate` | the route gate holds a second stand-in route back until the first one's fourth pass, and a route sent after another (b0's, in `make signoff`) until that one's fourth pass or the end of its flow |
| `make test-verdict` | the sign-off step of `make signoff` passes a SIGNOFF PASS run that exited 0 and fails SIGNOFF OPEN, PARTIAL, FAIL and ERROR, a missing verdict line or log and a non-zero exit |
| `make test-route-fix` | the reader of the detailed route's violation report (used by the ECO's edge strips) reads a good report and stops on a stray line, a violation without a box and a missing report |
| `make test-revision-table` | the table of both revisions' figures (`make revision-table RUN=.. COMMIT=..`, after `make signoff`) is written from stand-in inputs and stops when a figure is lost |
| `make test-slots-overflow` | the intake's slot count check: quiet from random power-up, fires on two bad inputs |
| `make model`, `make test-model` | the two Murphi protocol models (doc/models.rst), and broken variants that they must reject; outside CI |
| `make model-full` | the pipeline model with every op shape and input pauses, four hours at most; outside CI |
| `make signoff` | both revisions from RTL to GDS from an empty build folder (b0 on a0's floorplan, side by side; a detailed or ECO route starts only while no other is in its first three passes, and a0's detailed route goes before b0's), the hand-off views of each, then `signoff run` on each (`signoff/vlsu.toml`, `signoff/vlsu_b0.toml`; every check, both modes, every corner) beside the project's own checks on each final layout, and for b0 the floorplan comparison with a0; ends with passed and failed steps and both verdicts |

`REV=b0` builds revision b0: make applies the patches of `eco/b0` to a copy
of the sources in `build/src_b0`, and b0's floorplan is copied from a0's
database after its power grid (`flow/floorplan_frozen.tcl`). `make
compare-floorplan REV=b0` lists both revisions' pins and macros from their
final databases and fails on any difference. `make views` builds the
hand-off views of a revision (doc/integration.rst); `make views-abstract`
only its LEF abstract and pin order, which are committed in `views/`
(generated files) and compared by `signoff`'s `rebuilt` check.

Tools that the project needs, as installed on the build machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and rumur (Debian
package `rumur`) with a C compiler for `make model`, and jemalloc (Debian
package `libjemalloc2`), which detailed routing and the ECO route use in place
of the C library's allocator (runs/route-allocator.rst). `THREADS` (default 8)
sets the thread count of the flow stages; `make signoff` pins its own counts
(`A0_THREADS` 12 for a0's stages, `B0_THREADS` 3 for b0's stages up to global
route, `ROUTE_THREADS` 12 for the detailed route and every stage after it). Nothing of the kit is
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
| `views/` | LEF abstract and pin order of the block (generated by `make views-abstract`) |

## Open items

- a0's and b0's `rtl` checks passed inside run ab-07 (a0's with
  `patience = 3`, 1,348 s), but sign-off notes that it is not a full proof:
  2 of about 32,540 compare points of each revision
  (`u_request0.u_port.g_entry[0].value[0]` and `g_entry[1].value[0]`) rest
  on 20,000 random cycles. In ab-05, on a machine 2.2 to 2.5 times slower,
  a0's `rtl` check failed inside the run and passed alone on the same
  database (runs/ab-05-two-revisions.rst).
- b0's detailed route in ab-05 spent about 70 minutes in passes on one
  worker at a time and left 11 violations, every one from pass 5 on in the
  line buffer's two channels (run b0-06). With b0's channels kept at most
  half usable in global placement (6f1a503, both revisions from 1e5c90d)
  it routed to 0 in 9 passes (b0-07) and, in ab-06 and ab-07, in 8 passes;
  the band south of the line buffer is then 3 points fuller (57%, b0-07).
- The fix stage's strips answer violations between a net and a supply
  shape; a route that leaves violations of another kind (ab-02's b0: a V4
  cut spacing and an M5 short) gets only its nets routed again, which did
  not move ab-04's (runs/b0-04-eco.rst, runs/ab-04-two-revisions.rst).
- The design is about 34% above the planned 50,000 cells (66,826 at
  synthesis in ab-07). The flops (9,866) are the cause, and REGS_PER_PASS does not
  move size (runs/a0-01). The tree stage adds about 5,300 hold buffers
  (5,283 in a0-13; a0-10: 3,997), and a0-13's ECO 331 more
  (runs/a0-11-clock-skew.rst, runs/a0-13-signoff.rst).
- Global route still estimates the slowest routed wires short, by 6 to 36 ps
  on placement buffers with 25 or 26 loads spread far (runs/a0-11-select-net.rst).
- The pipeline model without its reductions (`make model-full`: every op
  shape, dispatch and crossbar pauses) passes in 26 to 36 minutes at two
  threads (7,727,072 states; the target itself at 82a10c2) and is outside `make
  model` and CI for its time (doc/models.rst).
- In a0's bench an unexpected VRF write with no load in flight makes the
  run spin until the tool's time-out, which fails it without a BENCH FAIL
  line. b0's bench ends the run there; a0's bench has not taken that change.
- Two mutants survive, in both revisions. Survivor 6 (the reset of the first-fault keep mask)
  shows only on `l1d_req0_mask` while its valid is low, after a core reset
  that follows a first-fault op with a straddling element, until the next op
  is taken in; the Interface specification does not define the mask while
  valid is low. Survivor 20 (the micro-op table read enable in reset) changes
  only the macro's read pin and read data during reset, which no output uses,
  since the return register is cleared by reset. No rule of the specification
  lets a bench check tell either apart.
- Detailed routing holds up to 23 GB in its first three passes, and the
  ECO route up to 24 GB (a0-13), so two routes cannot both be in their first
  passes on this machine; `flow/route_gate.sh` starts a route only when no
  other is (runs/route-allocator.rst). jemalloc cut the peak by 3.4 GB and
  saved no time over a whole route.
- The taps step's last pass of macro tap moves (pass 4) is not measured
  inside the step: in ab-07 it moved 4 of a0's 8 taps and 3 of b0's
  (runs/ab-07-two-revisions.rst; the step, runs/b0-02-macro-taps.rst).
  `check_clock.tcl` measures the finished tree (insertion 318.5 ps in a0,
  314.2 ps in b0, within the 350 ps limit).
