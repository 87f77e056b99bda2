Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the specification's uncertainties. Before
the clock tree the clocks are ideal and the wires are estimated from placement.
The commit is the one whose files the run used.

RTL freeze: the RTL of commit 152a04d is frozen, and 37d433f derives the outline
from its synthesis (doc/plan.rst, Sizes). Runs from a0-08 on use it; a later RTL
change needs a reason from a report, a review or a failing test. Three such changes
so far: 1648520 removes the crossbar's constant port register, for the sign-off
``rtl`` check (run a0-09), 76537ea starts a reused slot's window afresh,
for a fault that the pipeline model found (run a0-11), and 54665f9 paces
loads with no active byte, for a four-register stream that fell behind the
specification's rate (bench ``empty_rate``, run ab-06). c823404 changes
assertions only.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 12 8 8 8 16

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - a0-01 synthesis, REGS_PER_PASS 4
     - 1a82fa1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,192 cells, 8,134 um2
   * - a0-01 synthesis, REGS_PER_PASS 2
     - 710ed67, see record
     - placement
     - 13.4
     - 0.0
     - not run
     - not run
     - not run
     - 67,758 cells; 67,859 placed
   * - a0-02 placement
     - 1a82fa1
     - detailed placement
     - -1.4
     - -2.1
     - not run
     - not run
     - not run
     - 67,794 placed, 9,014 um2, 49.5%

   * - a0-03 clock tree and global route, 14 um bank channels
     - see record
     - global route
     - -51.9
     - -3,825
     - -27.0 (FF)
     - 404
     - not run
     - 74,642 cells

   * - a0-04 20 um bank channels
     - see record
     - global route
     - -56.3
     - -539
     - -13.2 (FF)
     - 0
     - not run
     - 74,003 cells

   * - a0-05 clock nets without non-default rule
     - see record
     - global route and repair
     - -22.3
     - -31.2
     - 1.3 (FF)
     - not measured
     - not run
     - 74,526 cells

   * - a0-06 clock levels; global route after repair routed afresh
     - 0b15773 to c164b80
     - taps; global route
     - see record
     - see record
     - see record
     - 72, then 0
     - not run
     - clk 252.6 to 322.7 ps (placement RC)

   * - a0-07 first full pass, trial netlist
     - 4523498
     - detailed route, stopped after its first pass
     - -4.0
     - -4.1
     - -8.4 (FF)
     - 0
     - 31,047 (first pass)
     - 73,311 cells

   * - a0-08 frozen netlist
     - 37d433f, 45d8777
     - detailed route (fill stopped)
     - -24.9
     - -516.8
     - -2.8 (FF)
     - 0
     - 0 (router)
     - 70,592 cells

   * - a0-09 first whole sign-off, without the ECO
     - 758b9a6 (ECO scripts f30dd2b, 1b737cf)
     - GDS; ECO stage failed; whole signoff run
     - +32.1 (signoff)
     - 0.0
     - -17.2 (FF, signoff)
     - 0
     - 0 (router)
     - 71,579 cells

   * - a0-10 RTL to GDS with the timing ECO, whole sign-off
     - 4dc7892 to routing, e6a00d3 from the ECO
     - GDS; whole signoff run
     - +11.2 (signoff)
     - 0.0
     - +5.0 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 72,426 cells

   * - a0-11 fixes at the cause of a0-10's misses, one uninterrupted run
     - 6039311
     - GDS; whole signoff run
     - +4.5 (signoff)
     - 0.0
     - +0.6 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 74,801 cells

   * - a0-12 scan_en tree repaired after the tree, one uninterrupted run
     - 8350398
     - GDS; whole signoff run
     - +25.4 (signoff)
     - 0.0
     - +3.0 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 74,848 cells

   * - a0-13 stray clock sinks moved, one uninterrupted run: SIGNOFF PASS
     - 863fdab
     - GDS; whole signoff run
     - +20.5 (signoff)
     - 0.0
     - +4.5 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 75,126 cells

   * - b0-01 revision b0 in a0's floorplan, first build
     - 89b6b38
     - global route, stopped on overflow
     - -8.6 (before repair)
     - -8.6
     - -22.6 (FF, before repair)
     - 6
     - not run
     - 69,304 cells at synthesis, 45.7% base utilization

   * - b0-02 revision b0, to global route
     - 863fdab
     - global route, stopped on overflow after repair
     - -18.6 (after repair)
     - -49.0
     - -22.7 (FF, after repair)
     - 40
     - not run
     - 76,878 cells after repair

   * - b0-03 b0-02's tree with the macro tap margin
     - 8fb5933
     - global route
     - -1.4 (after repair)
     - -1.7
     - +1.3 (FF, after repair)
     - 0
     - not run
     - 76,233 cells after repair

   * - ab-01 a0, first make signoff of both revisions
     - 34fc657
     - GDS; whole signoff run: SIGNOFF PASS, rebuilt judged
     - +20.5 (signoff)
     - 0.0
     - +4.5 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 75,126 cells, layout as a0-13

   * - ab-01 b0, same run
     - 34fc657
     - detailed route, stopped in its first pass (3 threads in place of 12)
     - -1.4 (after repair at global route)
     - -1.7
     - +1.3 (FF, after repair)
     - 0
     - not run
     - 4,694 hold buffers, as b0-03

   * - ab-02 a0, second make signoff of both revisions
     - cc58c29
     - GDS; whole signoff run: SIGNOFF PASS
     - +20.5 (signoff)
     - 0.0
     - +4.5 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 75,126 cells, layout as a0-13

   * - ab-02 b0, same run
     - cc58c29
     - detailed route at 12 threads, 64 passes, 2 violations left; run stopped in b0's ECO route (see record)
     - -1.4 (after repair at global route)
     - -1.7
     - +1.3 (FF, after repair)
     - 0
     - 2 (router: M2 spacing at bank 0's low macro)
     - 4,694 hold buffers, as b0-03

   * - ab-03 both revisions, third make signoff
     - a2e032a
     - stopped at 1:22 in b0's detailed route (see record)
     - n/a
     - n/a
     - n/a
     - 0 (both)
     - not reached
     - b0's databases to global route byte-identical to ab-02's

   * - b0-04 ECO on ab-02's routed b0 database
     - 35aa399
     - ECO route pass 53, stopped there
     - +1.8 (flow, after repair)
     - 0.0
     - +5.0 (FF, flow)
     - n/a
     - 2 (router: V4 cut spacing, M5 short) from pass 14
     - 84 cells added by the ECO

   * - ab-04 a0, fourth make signoff of both revisions
     - 36eafbc
     - GDS; whole signoff run: SIGNOFF PASS
     - +20.5 (signoff)
     - 0.0
     - +4.5 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 75,126 cells, layout as a0-13

   * - ab-04 b0, same run
     - 36eafbc
     - GDS; whole signoff run: SIGNOFF FAIL (routing only)
     - +0.8 (signoff)
     - 0.0
     - +3.0 (FF, signoff)
     - 0
     - 3 (router and signoff: M3 spacing to VDD via-stack pads)
     - 76,317 cells

   * - b0-05 b0 from the fix stage on, on ab-04's ECO-route database
     - 6964b59
     - GDS; whole signoff run: SIGNOFF PASS
     - +0.8 (signoff)
     - 0.0
     - +3.0 (FF, signoff)
     - 0
     - 0 (router, signoff)
     - 76,317 cells

   * - ab-05 a0, fifth make signoff of both revisions, on a slower machine
     - 82a10c2
     - GDS; whole signoff run: SIGNOFF FAIL (rtl only; 28 passed)
     - +19.6 (flow's final report)
     - 0.0
     - +4.5 (FF, flow's final report)
     - 0
     - 0 (router)
     - layout as a0-13 (same route passes)

   * - ab-05 b0, same run, stopped in its fix stage
     - 82a10c2
     - fix stage (stopped)
     - not reached
     - not reached
     - not reached
     - 0
     - 11 after detailed route, 3 in the ECO route, as ab-04
     - as ab-04

   * - b0-06 ab-05's b0 detailed route again, a DRC report after each pass
     - 82a10c2's database, 2fc270a's flow
     - detailed route (stopped in pass 14)
     - n/a
     - n/a
     - n/a
     - 0
     - ab-05's counts to pass 13 (180); every marker from pass 5 on in the two line buffer channels
     - as ab-04

   * - b0-07 b0 with its line buffer channels at most 50% usable in global placement
     - 6f1a503 (from ab-05's b0 power-grid database)
     - GDS; whole signoff run: SIGNOFF FAIL (slack: hold at input ports; clocks: slew at TT)
     - +15.5 (signoff)
     - 0.0
     - -4.9 (FF, signoff; 44 endpoints)
     - 0
     - 0 after 9 detailed-route passes (72 min) and 4 ECO-route passes
     - 76,394 cells

   * - b0-07 again from its routed database, ECO repair with the parasitics read first
     - c7f0c44
     - GDS; signoff run --only slack: PASS (36 of 36); clocks not run (same tree as above)
     - +13.0 (signoff)
     - 0.0
     - +4.3 (signoff, every corner)
     - 0
     - 0 after 5 ECO-route passes (router)
     - 76,529 cells

   * - ab-06 a0, sixth make signoff of both revisions, RTL with the pacing change
     - 54665f9
     - detailed route (stopped in pass 18 at 3:15)
     - +8.8 (global route)
     - 0.0
     - n/a
     - 0
     - 282 after pass 16, 1,712 after pass 17
     - n/a

   * - ab-06 b0, same run, far leaves moved or split in the tree step
     - 54665f9
     - GDS; signoff run --only slack,clocks,electrical: FAIL (electrical: slew 334.5 ps at SS on one net)
     - +10.0 (signoff)
     - 0.0
     - +3.9 (FF, signoff)
     - 0
     - 0 after 8 detailed-route passes (34 min) and 6 ECO-route passes
     - 76,974 cells

   * - b0-08 ab-06's b0 from its routed database, delay cells freed after the slew repair
     - f4724e4
     - GDS; signoff run of the layout and timing checks (frozen left out): FAIL only on goals, split between two partial runs (bench left out); electrical, slack, clocks, routing, drc, lvs, rtl pass
     - +10.0 (signoff)
     - 0.0
     - +4.0 (FF, signoff)
     - 0
     - 0 after 6 ECO-route passes (router)
     - 76,974 cells

   * - ab-07 a0, seventh make signoff of both revisions, b0's layout rules for both
     - 1e5c90d
     - GDS; signoff run: SIGNOFF PASS (29 passed)
     - +30.8 (signoff)
     - 0.0
     - +4.7 (FF, signoff)
     - 0
     - 0 after 8 detailed-route passes (28 min) and 5 ECO-route passes
     - 73,980 cells

   * - ab-07 b0, same run
     - 1e5c90d
     - GDS; signoff run: SIGNOFF PASS (30 passed); release 1.0
     - +10.0 (signoff)
     - 0.0
     - +4.0 (FF, signoff)
     - 0
     - 0 after 8 detailed-route passes (32 min) and 6 ECO-route passes
     - 76,974 cells

Records: `a0-01 synthesis <a0-01-synthesis.rst>`_,
`a0-02 placement <a0-02-placement.rst>`_,
`a0-03 clock tree and global route <a0-03-clock-route.rst>`_,
`a0-04 and a0-05 wider bank channels <a0-04-wider-channels.rst>`_,
`a0-06 clock levels and the judged global route <a0-06-clock-levels.rst>`_,
`a0-07 first full pass <a0-07-first-pass.rst>`_,
`a0-08 frozen netlist to detailed route <a0-08-frozen-route.rst>`_,
`a0-09 first whole sign-off <a0-09-whole-signoff.rst>`_,
`a0-10 RTL to GDS with the timing ECO <a0-10-eco-signoff.rst>`_, and for
a0-11 `the whole run <a0-11-signoff.rst>`_, `select nets
<a0-11-select-net.rst>`_, `static drop <a0-11-static-drop.rst>`_, `clock skew
<a0-11-clock-skew.rst>`_ and `bench and protocol models
<a0-11-bench-models.rst>`_, `a0-12 the whole run <a0-12-signoff.rst>`_, and `a0-13 the whole run,
SIGNOFF PASS <a0-13-signoff.rst>`_.

Revision b0: `b0-01 first build <b0-01-first-build.rst>`_, `b0-02 and b0-03
bank 0's channel and the macro taps <b0-02-macro-taps.rst>`_.

Both revisions: `ab-01 the first make signoff of both revisions
<ab-01-two-revisions.rst>`_, `ab-02 the second <ab-02-two-revisions.rst>`_, `ab-03 (stopped) and b0-04
b0's ECO route <b0-04-eco.rst>`_, `ab-04 the fourth, and b0-05 b0's fix stage,
SIGNOFF PASS for each revision <ab-04-two-revisions.rst>`_, `ab-05 the fifth,
a0's rtl check failed, stopped in b0's fix stage <ab-05-two-revisions.rst>`_,
`b0-06 and b0-07 b0's detailed route in the line buffer's channels
<b0-06-channels.rst>`_, `ab-06 the sixth, stopped in a0's
detailed route, and b0-08 b0's ECO from its routed database
<ab-06-two-revisions.rst>`_, `ab-07 the seventh, SIGNOFF PASS for both
revisions in one run, release 1.0 <ab-07-two-revisions.rst>`_, and `the table of
both revisions' figures <revisions.rst>`_.
