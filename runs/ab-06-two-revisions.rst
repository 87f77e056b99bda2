ab-06 The sixth make signoff of both revisions (stopped in a0's detailed route), and b0-08 b0's ECO from its routed database
==========================================================================================================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions) in a clean checkout
of 54665f9 (a worktree, build folder empty), on a new machine of the same
kind (15 cores, 47 GB) whose stages ran about 1.2 times as long as ab-04's
(a0 synthesis 107 s, ab-04 90 s): a0 at 12 threads, b0 at 3 up to global
route, both routes and every stage after them at 12. Beside it ran the CI
command on clean clones of 54665f9 (0:00 to 0:38) and of f4724e4 (2:35 to
3:14), niced, and, from b0's final database on, the sign-off checks and
runs listed below.

54665f9 is the first RTL change since 76537ea: a load with no active byte
now waits out the previous op's pacing and paces the next op (Interface
specification, Performance; doc/plan.rst, Pacing). Both revisions were
therefore laid out anew. b0's tree step also moves or splits a leaf buffer
that is over 60 um from one of its sinks (flow/cts.tcl, FAR LEAVES, b0
only).

The run was stopped at 3:15, in pass 18 of a0's detailed route, when it
was clear that neither a0's route nor its sign-off could end in the time
that was left. No ``signoff run`` of the run itself started: b0's waits
for a0's flow (tests/signoff.sh). No single ``make signoff`` has yet signed
off both revisions, and release 1.0 is not declared.

Schedule
--------

Times from the start of the run (18:46), stage times from each stage's
``.time`` file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - a0 (12 threads)
     - b0 (3 threads, route 12)
   * - power grid (a0 alone)
     - 0:00 to 0:02
     -
   * - synthesis, global placement
     - 107 s, 489 s
     - 123 s, 471 s
   * - tree, taps, repair, shift mode
     - 52, 138, 145, 39 s
     - 58, 166, 168, 51 s
   * - global route
     - 292 s, ends at 0:23; overflow 0, setup WNS +8.8 ps at SS
     - 241 s, ends at 0:26; overflow 0, setup WNS +7.9 ps at SS
   * - detailed route
     - waited at the route gate until 1:03; stopped at 3:15 in pass 18,
       after 33,855, 8,343, 7,484, 2,136, 1,545, 1,154, 990, 808, 716,
       705, 525, 449, 392, 386, 380, 321, 282 and 1,712 violations
     - 0:27 to 1:01 (2,055 s), 34,860, 7,719, 6,169, 349, 12, 7, 1, 0
       violations after passes 0 to 7
   * - ECO
     - not reached
     - extract 51 s, repair 192 s (355 hold buffers, 12 buffers on 7 nets
       for slew), ECO route 1,053 s: 786, 32, 43, 6, 6, 0; fix stage
       empty (11 s)
   * - final stage, GDS
     - not reached
     - 126 s, 12 s; flow ended at 1:52
   * - ``signoff run``
     - not reached
     - not reached in the run (below)

The machine held at most 27.3 GB, at 1:41, while a0's detailed route and
b0's ECO route ran side by side.

a0
--

a0's synthesis, placement and tree with the new RTL gave a global route of
overflow 0 and setup WNS +8.8 ps at SS, but its detailed route did not
converge as a0's routes of 76537ea's RTL did (ab-04: 31,901 after pass 0,
565 after pass 4 and 0 after pass 16; here 33,855, 1,545 and 282, and
1,712 after pass 17). The run wrote no per-pass violation report for a0, so
where the violations lay is not known. a0's global placement does not keep
the line buffer's channels half usable as b0's does (6f1a503), and a0's
tree, taps and ECO keep their old rules; those rules were kept so that
a0's signed-off layout would rebuild unchanged, which a new RTL ends
anyway.

b0
--

b0's flow ended at 1:52 with the flow's final report at setup WNS +10.0
ps at SS and hold WNS +3.9 ps at FF, 76,974 cells (1.5% SLVT). The tree
step's far-leaf rule found four leaves over 60 um and changed them in one
pass::

   cts: leaf clknet_leaf_11_u_write1.u_port.out_clk reached 71.8 um; split into 9 sinks at (95.5, 28.6) um and 2 on clkbuf_leaf_11_u_write1.u_port.out_clk_far0 at (178.9, 24.3) um
   cts: leaf clknet_4_15__leaf_u_return0.data_clk reached 82.1 um; its buffer moves to its 7 sinks at (72.8, 130.0) um
   cts: leaf clknet_4_13__leaf_u_return0.data_clk reached 61.8 um; split into 1 sinks at (47.5, 87.9) um and 6 on clkbuf_4_13__f_u_return0.data_clk_far0 at (73.2, 121.1) um
   cts: leaf clknet_4_14__leaf_u_return0.data_clk reached 77.8 um; split into 1 sinks at (34.5, 97.6) um and 6 on clkbuf_4_14__f_u_return0.data_clk_far0 at (73.0, 129.2) um
   cts: far leaves, pass 0: 4 over 60 um, 4 moved or split
   cts: far leaves, pass 1: 0 over 60 um, 0 moved or split

The project's clock check on the final database with its extracted
parasitics (``flow/check_clock.tcl``, run by hand on the run's database):
insertion 314.2 ps, skew 58.8 ps, both passed.

``signoff run signoff/vlsu_b0.toml -D rev=b0 --only slack,clocks,electrical
-j 3`` on the run's final database (its own ``--out``, beside a0's route)::

   PASS  clocks       16 of 16 items passed, 2827 s
           slew/func/TT: 49.796 ps (at most 60), transfers[15]$_SDFF_PP0_/CLK; 0 of 9868 pins over
   PASS  slack        36 of 36 items passed, 336 s
   FAIL  electrical   11 of 13 items passed, 335 s
           fail slew/func/SS: 2 pins over; worst _107523_/C 0.3345 ns (at most 0.32), wire13557/Y 0.3328 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst _107523_/C 0.3345 ns (at most 0.32), wire13557/Y 0.3328 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=0.01 hold_slack_ns=0.003906

So the clock pin slew that failed b0-07 (95.2 ps at TT at 15 pins of one
leaf of u_return0's data gate) is 49.8 ps at worst over all 9,868 clock
pins here. The two pins over the slew limit are both ends of one net:
``wire13557`` is an HB1xp67, a delay cell, that the ECO repair's slew
repair placed as a wire buffer on a 52 um net (from (117.7, 48.2) um to
``_107523_/C`` at (169.5, 48.2) um); the database of the tree, global
route and route stages has no such cell, the repair's has. The ECO repair
frees the kit's delay cells before its slew repair, so that repair may
choose them. The flow's own timing with the final SPEF shows the same
334.5 ps; its final report does not list slew.

b0-08: b0's ECO from ab-06's routed database, with f4724e4
----------------------------------------------------------

f4724e4 frees the delay cells only after the slew and capacitance repair
(``DELAY_CELLS_HOLD_ONLY``, b0 only). ``make REV=b0`` at 8 threads from
ab-06's b0 ``6_4_route.odb`` (its routed database, with its violation
report) on, in a worktree of f4724e4 whose build folder holds that database
and, linked, ab-06's earlier b0 files (from 2:26, with ab-06 stopped from
3:15): extract and repair as in ab-06 (12 buffers on 7 nets for slew, 355
hold buffers, 726 nets changed), ECO route 840, 62, 42, 2, 2, 0, fix stage
empty, final report setup WNS +10.0 ps at SS and hold WNS +4.0 ps at FF,
76,974 cells (1.48% SLVT), GDS.

``signoff run signoff/vlsu_b0.toml -D rev=b0 -j 14 --only`` every layout,
timing and RTL-equivalence check (gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals)::

   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 1441 s
   PASS  rtl          7 of 7 items passed, 589 s
   PASS  routing      5 of 5 items passed, 651 s
   PASS  drc          3 of 3 items passed, 624 s
   PASS  lvs          7 of 7 items passed, 312 s
   ERROR goals        1 of 4 items passed, 0 s
   SIGNOFF FAIL vlsu-b0 (not signed off): 22 passed; failed: goals; not applicable: antenna; not run: lock, design, bench, coverage, mutants, frozen, rebuilt, levels, faults, record
   figures: synth_cells=69687 die_area_um2=31293 core_area_um2=28234 cell_area_um2=10079 wire_length_um=6.9962e+05 power_mw=111.16 period_ns=1.176 setup_slack_ns=0.010003 hold_slack_ns=0.003967

(the other 15 checks of that run passed too). ``goals`` failed there
because three of its goals are the bench's figures and the bench was left
out; ``--only bench,goals`` then passed the bench (16 of 16) and those
three goals, and failed the fourth, die area, which only the layout run
measures (31,293 um2, at most 31,294). So no single ``signoff run`` judged
all four goals. ``frozen`` was left out because it compares with a0's final
database, which ab-06 did not reach; ``rebuilt`` because b0's views were not
written, and the function checks (lock, design, bench, coverage, mutants)
because CI ran them at f4724e4. The project's own checks on the b0-08
final database passed: scan shift through all nine chains, the four-state
run, the cell check (SLVT 1.48%, utilization 55.59%) and the clock check
(insertion 314.2 ps, skew 58.8 ps). The floorplan comparison with a0 was not
run, for want of a0's final database.

So b0 at f4724e4, from ab-06's routed database on, passes every check that
was run on it except the split ``goals``, and is not signed off: the
sign-off of a whole ``make signoff`` and ``frozen`` remain.

.. image:: b0_08_route.png
   :width: 480

b0-08's routed layout (M5, M6, clock cells in red), from ``make
route-image`` on its final database.

Open
----

- a0's detailed route at the new RTL (above); a0's flow keeps the rules of
  its earlier signed-off layouts.
- A whole ``make signoff`` of both revisions at the current commit, for
  release 1.0.
