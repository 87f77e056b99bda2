# guymon-lsu

`vlsu` is the vector load/store cracker of a server core's scalable-vector
pipeline. It takes decoded vector loads and stores from dispatch, splits each
op into 64-byte line requests on two L1D request ports, and turns the returned
lines into up to four 256-bit registers on two VRF write ports, with
first-fault handling and in-order completion to the ROB. It is one flat block in
ASAP7 with ten SRAM macros, timed at 850 MHz at the slow corner (SS, 0.63 V,
100 C). Revision a0 is built here; revision b0 (quadword elements) follows as a
patch set.

<img src="runs/a0_13_route.png" width="480" alt="routed layout of revision a0">

Routed layout of revision a0, run a0-13 (commit 863fdab): M5 (blue) and M6
(green) routing, clock buffers and gates in red, the line buffer and micro-op
table macros along the north edge with their pins on M4, the result buffers in
the south corners.

**Status: revision a0 is signed off (commit 863fdab, and again at 34fc657, cc58c29 with the same layout, and at 36eafbc with the same sign-off figures); revision b0 is signed off at commit 6964b59, built from its fix stage on, on the ECO-route database of run ab-04. No single `make signoff` has yet signed off both, so release 1.0 is not declared. In run ab-05 (82a10c2) a0's layout rebuilt with the same figures but failed sign-off's `rtl` check inside the run; the same check alone on that database passed. From 6f1a503 and c7f0c44 the flow builds b0 differently (its line buffer channels kept at most half usable in global placement, and its ECO repair reading the extracted parasitics before the constraints); that build, run b0-07, routes in 9 detailed-route passes and 72 minutes where ab-05's took 26 and 177 and left 11 violations, but is not signed off: 15 clock pins are over the 60 ps slew limit at TT (open items); its hold misses at input ports are gone at c7f0c44 (sign-off `slack` alone: setup +13.0 ps, hold +4.3 ps).**
Run a0-13 took commit 863fdab by one `make signoff` (`REVS=a0`) from an empty
build folder with no restart, in 4 h 24 min, and gave `SIGNOFF PASS vlsu-a0:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
with an empty pending list. The project's own checks passed on its final
database: scan shift through all nine chains, the four-state run, the cell
check and the clock check (runs/a0-13-signoff.rst). The RTL was frozen at
commit 152a04d; two later changes had reasons: 1648520 for the sign-off `rtl`
check, and 76537ea for a data fault that the pipeline model found (DR-21).

The commits after 863fdab change what a0's build runs only in its schedule
(the route gate in place of the route lock, and the thread counts of b0's
stages) and add the hand-off views and the `rebuilt` check. Run ab-01, the
first `make signoff` of both revisions (commit 34fc657), rebuilt a0 to the
same final layout as a0-13: the final DEF (its date line aside) and netlist
are identical, and the abstract and pin order that it wrote equal the
committed ones. Its `signoff run` gave `SIGNOFF PASS vlsu-a0: 29 passed; not
applicable: frozen, antenna, levels, faults, record`, with `rebuilt` passed,
and the own checks passed. Run ab-02 (commit cc58c29) did the same again:
the same layout and the same verdict (runs/ab-02-two-revisions.rst).

Run ab-04 (commit 36eafbc), the fourth `make signoff` of both revisions,
on a new machine of the same kind, ended in 3 h 26 min: a0's routes took
the same passes as before, every figure that sign-off records came out
unchanged, and it gave `SIGNOFF PASS vlsu-a0: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, with the own checks passed.

Revision b0 (quadword elements) is specified, reviewed (DR-27 to DR-33),
written as patches in `eco/b0`, and passes its function checks in CI. It fits
a0's outline at 45.7% base utilization, routes globally with 0 overflow with
the tree step's tap margin (8fb5933, b0 only), and is built on a0's frozen
floorplan. In ab-04 its detailed route (25 passes, 72 min) ended at 11
violations, its ECO route at 3, and the fix stage of 30ce57c left the same
3: M3 spacings of 3 nm between two nets and the M3 pads of VDD via stacks
under M5 straps, in a column east of bank 0 where half of the M3 tracks
pass such pads. b0's `signoff run` in ab-04 passed every check but
`routing`. From 6964b59 the fix stage blocks, for its routes, every track
that passes a supply shape closer than the minimum spacing near such a
violation; built from that stage on, on ab-04's ECO-route database (run
b0-05), b0's fix route ended at 0 violations after 17 passes and gave
`SIGNOFF PASS vlsu-b0: 30 passed; not applicable: antenna, levels, faults,
record`, with the own checks and the floorplan comparison with a0 passed
(runs/ab-04-two-revisions.rst). Both revisions' figures are in one table,
runs/revisions.rst.

<img src="runs/b0_05_route.png" width="480" alt="routed layout of revision b0">

Routed layout of revision b0, run b0-05 (commit 6964b59), drawn as a0's
above.

Runs b0-06 and b0-07 (runs/b0-06-channels.rst) found where b0's detailed
route spent its time: routed again with a report after each pass, every
violation of ab-05's b0 from pass 5 on, and every pass that ran on one
worker, lay in the line buffer's two 20 um channels, which the tree and its
hold buffers fill to 63%. With each channel at most half usable during
global placement (6f1a503, b0 only), b0-07's channels held 25% after
global placement and 36% after the tree, and it routed to 0 violations in 9 passes and 72 minutes, and its ECO
route took 4 passes. Its sign-off then failed `slack` on hold at input ports
(-4.9 ps at FF), which the flow had not seen because it chose the port
budgets' reference register before reading the extracted parasitics
(c7f0c44 reads them first for b0; on b0-07 taken again from its routed
database, `slack` then passed with setup +13.0 ps and hold +4.3 ps), and
`clocks` on the slew of 15 clock
pins at TT (95.2 ps, limit 60 ps): one leaf of the return data's gated
clock drives registers at the north end of bank 0's channel from a buffer
south-west of bank 0's low macro.

<img src="runs/b0_07_route.png" width="480" alt="routed layout of revision b0, run b0-07">

Routed layout of revision b0, run b0-07 (flow of 6f1a503, before the
ECO change of c7f0c44), drawn as a0's above.

## Targets and results

Revision a0, run a0-13 (commit 863fdab), judged by `signoff` with its own
extraction and 5% derates, unless noted.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +20.5 ps at SS (func); +166.0 ps at TT, +244.6 ps at FF | signoff `slack`, a0-13 |
| hold, every corner | 0 ps | +4.5 ps at FF, +10.7 ps at TT, +17.3 ps at SS, both modes | signoff `slack`, a0-13 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4 | bench `workload` |
| L1D return to VRF write | at most 7 cycles | 6 cycles, worst uncontended op | bench `workload` |
| FFR update to next mask | 1 cycle | asserted on every bench run | bench |
| size | about 50,000 cells | 67,366 at synthesis (macros aside), 75,126 placed after the ECO | signoff `size`, a0-13 |
| die area | at most 31,294 um2 | 31,293 um2 (221.184 x 141.48 um, fixed at RTL freeze) | doc/plan.rst |
| base utilization | 44% | 44.0% at freeze, 44.5% for the current netlist | doc/plan.rst |
| SLVT share | at most 25% of cells | 1.8% | `check_cells.tcl`, a0-13 |
| clock insertion, skew | 350 ps, 80 ps | 341.3 ps; skew 60.5 ps over every clk sink, macros included, with extracted parasitics | `check_clock.tcl`, a0-13 |
| clock pin slew | 60 ps at TT | 47.2 ps, worst of 9,866 register clock pins | signoff `clocks`, a0-13 |
| slew, capacitance, fanout | Liberty's limits | no violation at any corner in either mode | signoff `electrical`, a0-13 |
| routing | no overflow, no violations | global route overflow 0; detailed route and ECO route 0 violations; signoff `routing` and `drc` pass | a0-13 |
| static IR drop | 3% per rail | 1.22% VDD, 1.35% VSS, at a payload macro | signoff `ir`, a0-13 |
| power | none set | 113.1 mW, workload test at TT (77.6 mW in the macros) | signoff `power`, a0-13 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, a0-13 |
| coverage | 90% lines and branches | 98.8% and 98.9% | signoff `coverage`, a0-13 |
| protocol models | no error or deadlock | both pass at two slots and two ports, the pipeline model also without its reductions; the pipeline model's first run found DR-21 | `make model`, `make model-full` |

Revision b0, run b0-05 (commit 6964b59, on run ab-04's ECO-route
database), judged by `signoff` as a0, unless noted:

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +0.8 ps at SS (func); +167.3 ps at TT, +249.8 ps at FF | signoff `slack`, b0-05 |
| hold, every corner | 0 ps | +3.0 ps at FF | signoff `slack`, b0-05 |
| quadword loads and replicates | as a0 | 1.0 cycle per single-register op or replicate, 2.0 per four-register 16-byte load, 6 cycles return to write | bench `quad_workload` |
| size | about 50,000 cells | 69,294 at synthesis, 76,317 placed | signoff `size`, b0-05 |
| base utilization | about 48%, at most 48% | 45.7% (8,285 um2, +2.7% over a0) | `check_floorplan.tcl`, b0-01 |
| pins, outline, macros | a0's | copied from a0's database; `frozen` passes; the floorplan comparison of both final databases is empty | signoff `frozen`, `make compare-floorplan`, b0-05 |
| SLVT share | at most 25% of cells | 1.77% | `check_cells.tcl`, b0-05 |
| clock insertion, skew | 350 ps, 80 ps | 326.4 ps; skew 65.0 ps | `check_clock.tcl`, b0-05 |
| routing | no overflow, no violations | global route overflow 0; fix route 0 violations; signoff `routing` and `drc` pass | b0-05 |
| power | none set | 113.3 mW | signoff `power`, b0-05 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants`, b0 |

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
| `make test-route-gate` | the route gate holds a second stand-in route back until the first one's fourth pass, and a route sent after another (a0's, in `make signoff`) until that one's fourth pass or the end of its flow |
| `make test-route-fix` | the reader of the detailed route's violation report (used by the ECO's edge strips) reads a good report and stops on a stray line, a violation without a box and a missing report |
| `make test-revision-table` | the table of both revisions' figures (`make revision-table RUN=.. COMMIT=..`, after `make signoff`) is written from stand-in inputs and stops when a figure is lost |
| `make test-slots-overflow` | the intake's slot count check: quiet from random power-up, fires on two bad inputs |
| `make model`, `make test-model` | the two Murphi protocol models (doc/models.rst), and broken variants that they must reject; outside CI |
| `make model-full` | the pipeline model with every op shape and input pauses, four hours at most; outside CI |
| `make signoff` | both revisions from RTL to GDS from an empty build folder (b0 on a0's floorplan, side by side; a detailed or ECO route starts only while no other is in its first three passes, and b0's detailed route goes before a0's), the hand-off views of each, then `signoff run` on each (`signoff/vlsu.toml`, `signoff/vlsu_b0.toml`; every check, both modes, every corner) beside the project's own checks on each final layout, and for b0 the floorplan comparison with a0; ends with passed and failed steps and both verdicts |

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

- Release 1.0 needs one `make signoff` from a clean checkout that gives
  SIGNOFF PASS for both revisions; none has. Run ab-04 (36eafbc) signed off
  a0 and failed b0 on `routing` alone; b0 is signed off at 6964b59 only
  from the fix stage on, on ab-04's ECO-route database (run b0-05). Run
  ab-05 (82a10c2, whose flow and design are 6964b59's) ran on a machine of this kind
  whose stages took 2.2 to 2.5 times as long as ab-04's. It rebuilt a0's
  routes pass for pass, but a0's `signoff run` failed `rtl` (below); it
  rebuilt b0's detailed route to ab-04's 11 violations and was stopped in
  b0's fix stage, before b0's sign-off
  (runs/ab-05-two-revisions.rst).
  Such a run was expected to end at about 3 h 10 min on a machine as fast
  as ab-04's and at about 7 h on one like ab-05's, over the about
  six hours that the run is given. With b0's detailed route at 72 minutes
  and its ECO route at 4 passes (b0-07), the estimate on a machine like
  ab-05's is about 5 h 30 min, a0's route and sign-off then being the
  longer branch; no whole run has shown it.
- b0 as built from 6f1a503 is not signed off. In b0-07 one leaf of the
  return data's gated clock (`clknet_4_15__leaf_u_return0.data_clk`, 10
  sinks) is driven from a buffer at (33.9, 90.2) um, south-west of bank 0's
  low macro, to registers up to (73.3, 134.7) um at the north end of bank
  0's channel, and 15 clock pins reach 95.2 ps of slew at TT (limit 60 ps,
  sign-off `clocks`). In ab-05's b0 the same register hung on a leaf
  within 6 um of it. The tree step built the leaf so (its database shows
  it as the final one does): the buffer sits at the low macro's south-west
  corner, about 40 um west and 45 um south of its farthest sink, where the
  legaliser would put a buffer placed over the macro. The tree step had
  split the return data's gate into four by halving its registers' spread,
  and the original gate kept a quarter with registers on both sides of the
  macro; no change is made yet (runs/b0-06-channels.rst).
- b0's detailed route in ab-05 spent about 70 minutes in passes on one
  worker at a time and left 11 violations. Routed again with a report after
  each pass (run b0-06), every violation from pass 5 on lay in the line
  buffer's two channels, at the macros' mid-height, which the tree and its
  hold buffers fill to 63%. From 6f1a503 b0's global placement keeps each
  channel at most half usable; b0-07 (from ab-05's b0 power-grid database)
  then routed to 0 in 9 passes and 72 minutes, and its setup WNS at SS in
  the flow's final report rose to +15.5 ps (runs/b0-06-channels.rst). The
  band south of the line buffer is 3 points fuller (57%). No whole `make
  signoff` has run with it.
- In ab-05 a0's `rtl` check failed on a layout whose synthesis and routes
  repeated those of ab-01, ab-02 and ab-04, where it passed: two registers
  of the RTL, `u_issue.register_count[0]` and `u_issue.line_address[0]`,
  found no partner in the netlist (synthesis removed or merged both), and
  251 register bits of the two L1D request ports did not match, with six
  undecided. Run alone on the same database after the run, the check
  passed (7 of 7 items, 336 s), and again with every core busy beside
  runs b0-06 and b0-07 (361 s). Its logs show that inside the run it left
  its comparison of the RTL as written after about 45 minutes and went on
  with the RTL read optimised and ABC at 100 conflicts instead of 3,000.
  From 6cdf8b4 the configuration sets `patience = 3`, every tool's time-out
  three times its default; no whole run has shown whether that is enough
  (runs/ab-05-two-revisions.rst, runs/b0-06-channels.rst).
- a0's ECO repair and final report still read the SDC before the extracted
  parasitics, so its port budgets count from a register chosen on estimated
  ones; b0 reads them the other way from c7f0c44, since that order left
  b0-07 with hold misses at input ports (-4.9 ps at FF) that the flow did not
  see. a0's signed-off layout passes sign-off's hold items, and a0 keeps the
  order so that it rebuilds unchanged (runs/b0-06-channels.rst).
- b0's setup margin is +0.8 ps at SS in sign-off (a0: +20.5 ps).
- The fix stage's strips answer violations between a net and a supply
  shape; a route that leaves violations of another kind (ab-02's b0: a V4
  cut spacing and an M5 short) gets only its nets routed again, which did
  not move ab-04's (runs/b0-04-eco.rst, runs/ab-04-two-revisions.rst).
- The design is about 35% above the planned 50,000 cells (67,366 at
  synthesis). The flops (9,866) are the cause, and REGS_PER_PASS does not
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
  line. b0's bench ends the run there; a0's bench is frozen.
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
- a0's tree keeps the old macro tap rule, which left bank 1's low half at
  340 ps at SS on the route's parasitics; b0's uses the 10 ps margin
  (runs/b0-02-macro-taps.rst). The last pass of tap moves is not measured in
  either.
