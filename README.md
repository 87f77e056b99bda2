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

**Status: the RTL changed at 54665f9 (a load with no active byte now keeps the pacing rule, so four-register streams hold their two cycles per op), so the sign-offs of revision a0 (commit 863fdab, and again at 34fc657, cc58c29 and 36eafbc) and of revision b0 (commit 6964b59, from its fix stage on, on run ab-04's ECO-route database) are of the earlier RTL, and neither revision is signed off at the current one. Release 1.0 is not declared. Run ab-06 (54665f9), the first `make signoff` of the new RTL, was stopped in a0's detailed route, which did not converge (282 violations after pass 16, 1,712 after pass 17). b0's flow ended; on its final database sign-off's `clocks` passed (clock pin slew 49.8 ps at TT, limit 60 ps, where b0-07 had 95.2 ps) and `slack` passed (setup +10.0 ps, hold +3.9 ps), and `electrical` failed on the slew of one net that the ECO repair had buffered with a delay cell (334.5 ps at SS, limit 320 ps), which f4724e4 answers: built with it from ab-06's routed database on (run b0-08), b0 passed 22 layout, timing and equivalence checks of sign-off, `electrical`, `slack` (setup +10.0 ps, hold +4.0 ps), `clocks`, `routing`, `drc`, `lvs` and `rtl` among them, and the project's own checks; its `goals` were judged only across two partial runs and `frozen` not at all, since it needs a0's final database (runs/ab-06-two-revisions.rst).**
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
south-west of bank 0's low macro. From 54665f9 b0's tree step moves a leaf
buffer that is over 60 um from a sink to its sinks, or splits its sinks
between it and a second buffer (flow/cts.tcl, FAR LEAVES); in ab-06 it
changed four leaves, and `clocks` passed.

<img src="runs/b0_08_route.png" width="480" alt="routed layout of revision b0, run b0-08">

Routed layout of revision b0 of the current RTL, run b0-08 (commit
f4724e4, from the routed database of run ab-06, commit 54665f9), drawn as
a0's above.

## Targets and results

Revision a0, run a0-13 (commit 863fdab, the RTL before 54665f9), judged by
`signoff` with its own extraction and 5% derates, unless noted. The bench
rows are of the current commit.

| target | limit | measured | where |
|---|---|---|---|
| clock, slow corner | 1176 ps (850 MHz) | setup WNS +20.5 ps at SS (func); +166.0 ps at TT, +244.6 ps at FF | signoff `slack`, a0-13 |
| hold, every corner | 0 ps | +4.5 ps at FF, +10.7 ps at TT, +17.3 ps at SS, both modes | signoff `slack`, a0-13 |
| single-register loads | 1 per cycle | 1.0 cycle per op | bench `workload` |
| four-register loads | 8 / REGS_PER_PASS cycles | 2.0 cycles at REGS_PER_PASS 4, also with one load in four without an active byte | bench `workload`, `empty_rate` |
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

Revision b0, run b0-05 (commit 6964b59, the RTL before 54665f9, on run
ab-04's ECO-route database), judged by `signoff` as a0, unless noted; run
b0-08 (f4724e4, the current RTL, not signed off) measured setup +10.0 ps,
hold +4.0 ps, clock pin slew 49.8 ps at TT, 76,974 cells and 111.2 mW
(runs/ab-06-two-revisions.rst):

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
| `make test-verdict` | the sign-off step of `make signoff` passes a SIGNOFF PASS run that exited 0 and fails SIGNOFF OPEN, PARTIAL, FAIL and ERROR, a missing verdict line or log and a non-zero exit |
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
  SIGNOFF PASS for both revisions; none has. The last whole runs: ab-04
  (36eafbc) signed off a0 and failed b0 on `routing`; ab-05 (82a10c2) on a
  machine 2.2 to 2.5 times slower failed a0's `rtl` inside the run and was
  stopped in b0's fix stage (runs/ab-05-two-revisions.rst); ab-06 (54665f9,
  the current RTL) was stopped after 3 h 15 min in a0's detailed route
  (runs/ab-06-two-revisions.rst).
- a0's detailed route of the current RTL did not converge in ab-06: 33,855
  violations after pass 0, 1,545 after pass 4, 282 after pass 16 and 1,712
  after pass 17, where a0's routes of the earlier RTL reached 0 after pass
  16 (ab-04). No per-pass report was written, so where they lie is not
  known. a0's flow keeps the rules of its signed-off layouts (its global
  placement does not hold the line buffer's channels half usable, its tree
  keeps the old macro tap rule and no far-leaf rule, its ECO repair reads
  the SDC before the parasitics and frees the delay cells before its slew
  repair); they were kept so that that layout would rebuild unchanged,
  which the RTL change ends anyway. b0's forms of these rules are the first
  candidates for a0.
- b0 at 54665f9 is not signed off: in ab-06 its `electrical` check failed on
  one net, `wire13557` (an HB1xp67 delay cell that the ECO repair's slew
  repair placed on a 52 um wire) to `_107523_/C`, 334.5 ps of slew at SS
  (limit 320 ps); `clocks` (49.8 ps at TT) and `slack` (setup +10.0 ps,
  hold +3.9 ps) passed. f4724e4 frees the delay cells only after that
  repair, for b0; run b0-08 built b0 so from ab-06's routed database and
  passed `electrical` and every other layout and timing check that was run,
  but `goals` was judged only across two partial runs (the bench left out
  of one) and `frozen`, `rebuilt` and the floorplan comparison with a0 were
  not run, since a0 has no final database at the current RTL.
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
  three times its default; no whole run has yet reached a0's sign-off with
  it (runs/ab-05-two-revisions.rst, runs/b0-06-channels.rst).
- b0's detailed route in ab-05 spent about 70 minutes in passes on one
  worker at a time and left 11 violations, every one from pass 5 on in the
  line buffer's two channels (run b0-06). With b0's channels kept at most
  half usable in global placement (6f1a503) it routed to 0 in 9 passes
  (b0-07) and, in ab-06, in 8 passes and 34 minutes; the band south of the
  line buffer is then 3 points fuller (57%, b0-07).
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
- a0's tree keeps the old macro tap rule, which left bank 1's low half at
  340 ps at SS on the route's parasitics; b0's uses the 10 ps margin
  (runs/b0-02-macro-taps.rst). The last pass of tap moves is not measured in
  either.
