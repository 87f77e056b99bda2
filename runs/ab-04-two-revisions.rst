ab-04 The fourth make signoff of both revisions
===============================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions) in a clean checkout
of 36eafbc, build folder empty, on a new machine of the same kind (15
cores, 47 GB): a0 at 12 threads, b0 at 3 up to global route, both routes
and every stage after them at 12, a0's ``signoff run`` at -j 4 and b0's at
-j 12. Nothing else ran beside it until b0's fix stage; from there a
trial of the fix (below) ran beside it. The run ended at
3:26 with

::

   a0: 8 passed, 0 failed; SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   b0: 8 passed, 1 failed; SIGNOFF FAIL vlsu-b0 (not signed off): 29 passed; failed: routing; not applicable: antenna, levels, faults, record

b0 failed only ``routing``: three M3 spacings of 3 nm between two signal
nets and VDD (below). Every other check of b0 passed, the frozen floorplan
among them, and so did its own checks and the floorplan comparison.

Schedule
--------

Times from the start of the run, stage times from each stage's ``.time``
file. This machine ran every stage about twice as fast as the one of
ab-02 (a0's detailed route 2,327 s against 5,655 s).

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
     - 90 s, 368 s
     - 109 s, 427 s
   * - tree, taps, repair, shift mode
     - 47, 136, 173, 40 s
     - 52, 159, 161, 49 s
   * - global route
     - 195 s, ends at 0:19
     - 244 s, ends at 0:24
   * - detailed route
     - waited 1,950 s for b0's fourth pass; 0:52 to 1:31 (2,327 s),
       0 violations after 17 passes
     - 0:24 to 1:36 (4,314 s), 11 violations after its passes 0 to 25
   * - ECO
     - extract 36 s, repair 162 s, ECO route 1:36 to 1:45 (658 s,
       1,390, 155, 107, 0); fix stage empty (9 s, after a 750 s wait at
       the route gate)
     - extract 38 s, repair 150 s, ECO route 1:45 to 2:19 (2,057 s, 3
       violations left); fix stage 2:19 to 3:01 (2,522 s, 3 left)
   * - final stage, GDS, views
     - 99 s, 10 s; views 1:59 to 2:00
     - 105 s; views 3:03 to 3:04
   * - ``signoff run`` and own checks
     - 2:00 to 2:27, SIGNOFF PASS
     - 3:04 to 3:26, SIGNOFF FAIL (routing)

The route order of f12d881 held: b0's detailed route started first at
0:24, and a0's waited for its fourth pass. The 25-pass limit of 38fb9ec
ended b0's detailed route at 72 minutes (ab-02: 216 minutes for 64 passes,
ending at 2).

a0
--

a0 rebuilt to the same figures as a0-13, ab-01 and ab-02: the detailed
route took the same 17 passes (31,901, 7,104, ... 5, 5, 0), the ECO route
the same four (1,390, 155, 107, 0), the fix stage found an empty report and
saved the database as it was, and ``signoff run`` (``--record``) gave

::

   SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` passed (the committed abstract and pin order equal the
ones written here), setup +20.5 ps at SS, hold +4.5 ps at FF, 67,366 cells
at synthesis and 663,278 um of wire, all as recorded in
``runs/signoff.csv`` before the run (``--record`` left a0's lines
unchanged). The own checks passed: scan shift, the four-state run, the cell
check and the clock check. a0 is signed off at 36eafbc as well.

b0
--

b0's stages to global route repeated ab-02's figures. Its detailed route
ended after its passes 0 to 25 at 11 violations (37,044, 10,008, 9,280,
1,887, ... 27, 28, 12, 11, 11, 11, 11, 11), as estimated from ab-02's log.
The ECO's repair step read them: two M2 spacings between
``bank_write_data[657]`` and bank 0's low macro (the net's wires went, and
M3 was blocked at the macro's east edge up to its track at x = 70.317 um,
(70.290, 108.652) - (70.326, 116.924) um), and nine others left to the ECO
route. On the route's parasitics b0 stood at setup -18.1 ps at SS and hold
-7.5 ps at FF; the repair resized 3 cells and added 84 (68 hold buffers, 16
for slew and capacitance), and 170 nets lost their wires.

The ECO route (25 passes) went 876, 187, 147, 111, 108, 102, 87, 87, 23,
23, 23, 5, 5, then 3 from its fourteenth pass to its last. All three are
M3 spacings of 3 nm between a net and VDD::

   net:bank_write_data\[714\] net:VDD  (75.0570, 117.9730) - (75.0600, 118.0070) on Layer M3
   net:bank_write_data\[714\] net:VDD  (75.0570, 118.5130) - (75.0600, 118.5470) on Layer M3
   net:_017029_ net:VDD                (177.6570, 119.0530) - (177.6600, 119.0870) on Layer M3

Read from the database: the VDD shapes are the M3 pads (74.967 to 75.057 um,
0.034 um tall) of the via stacks that join the M2 rails to the M5 strap at
x = 74.952 - 75.072 um, one in every other row, and the nets' wires run on
the first M3 track east of the pads (x = 75.069 um, wire edge 75.060 um)
past two pads (``bank_write_data[714]``, from y = 117.603 to 118.908 um) or
one (``_017029_``, at the strap at x = 177.55 um). The column east of bank 0
that holds the first net is one global-route cell wide (74.67 to 75.24 um)
and carries both a VSS and a VDD strap; of its 16 M3 tracks, eight pass
the stacks' pads, and the DEF shows wire on nearly all of them between
y = 117 and 119.5 um. The net's guide keeps it in that column for 12 um,
from its driver at y = 119.07 um to the AO222 at y = 107.73 um.

The fix stage of 30ce57c removed the two nets' wires and routed again, two
rounds: both ended with the same three violations (the second round's
report lists each twice), in 2,522 s. The sign-off's ``routing`` check then
failed on those three, and passed its other four items; ``drc`` passed.

b0's sign-off figures (``signoff run``, ``--record``): setup +0.8 ps at SS,
hold +3.0 ps at FF, 69,294 cells at synthesis, 702,434 um of wire, power
113.3 mW. The own checks: scan shift, the four-state run, the cell check
(SLVT 1.77% of 76,317 cells; 55.45% of the core less macros) and the clock
check (insertion 326.4 ps, skew 65.0 ps) passed; so did the floorplan
comparison with a0's final database (empty difference) and its case on a
moved macro, which failed as it must.

Memory in use (``free``'s used, 60 s samples) peaked at 27.7 GB within the
run before its fix stage (b0's fix route, 23.3 GB at its peak, beside a0's
``signoff run``; b0's detailed route peaked at 23.2 GB). A fix trial
(below) started beside the run's b0 sign-off raised it to 44.2 GB.

Fixing b0's last three violations
---------------------------------

Each trial ran the fix stage alone on the run's ``6_5_eco.odb`` (a copy of
the run's b0 folder, ``make ... -o 6_5_eco.odb gds``, 12 threads), with the
ECO route's report of the three violations above. Violations after each
pass of the fix stage's route:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - fix stage
     - result
   * - 30ce57c (the run): the two nets' wires go, two rounds
     - round 1: 42, 19, 10, 5, 5, then 3 to its end; round 2 the same
       three; 2,522 s
   * - also the wires of every net whose guides pass the violations'
       cells (96 nets)
     - 1,040, 481, 387, 358, 285, 255, 238, 225, 217, 217; stopped after
       ten passes
   * - the M3 track beside the pads blocked (75.057 to 75.078 um, from
       the pads' edge)
     - 53, 33, 35, 30, 30; stopped after five passes: the strip came 15 nm
       from the wires that run between the pads on the track under the
       pads' edge (x = 75.033 um)
   * - that track blocked as wide as its wire (75.060 to 75.078 um)
     - 47, 27, 29, 24, 24, then 2 to its 25th pass: ``_017029_`` clean;
       ``bank_write_data[714]`` moved to the track beside the VSS pads of
       the column's other strap (x = 74.889 um), 15 nm from two of them
       (M3 spacing). The stage's second round dropped the first round's
       strip and was stopped in its first pass.
   * - every track that passes a supply shape closer than M3's minimum
       spacing (18 nm), within 0.6 um across and 0.5 um along the
       violations, blocked as wide as its wire, the strips kept through
       both rounds (four strips: x = 75.069, 74.889, 177.669 and 177.489
       um)
     - 52, 32, 22, 17, 17, 7, 7, 3, 2, 2, 2, 2, 2, 1, 1, 1, then 0 at its
       seventeenth pass, in one round (1,281 s, 19 minutes of route);
       antenna check 0 net and 0 pin violations; commit 6964b59 (run
       b0-05, below)


b0-05: b0 from the fix stage on
-------------------------------

With the fix of 6964b59, b0 was built on from the run's ECO-route database
in the same way (``make REV=b0 ... -o build/vlsu_b0/6_5_eco.odb gds``, so
that make took the run's databases up to the ECO route as they were), and
then judged as ``make signoff`` judges: the hand-off views, ``signoff run
signoff/vlsu_b0.toml -j 12 --record`` and, beside it, the own checks and
the floorplan comparison. The fix stage took 1,281 s (peak 24.0 GB), the
final stage and GDS 3 minutes, the views 1 minute and ``signoff run``
18.5 minutes::

   SIGNOFF PASS vlsu-b0: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed: scan shift, the four-state run, the cell check
(SLVT 1.77% of 76,317 cells; 55.45% of the core less macros), the clock
check (insertion 326.4 ps, skew 65.0 ps, as in ab-04), the floorplan
comparison with a0's final database (empty difference) and its case on a
moved macro, which failed as it must. b0's sign-off figures: setup +0.8 ps
at SS, +167.3 ps at TT and +249.8 ps at FF, hold +3.0 ps at FF, 69,294 cells
at synthesis and 76,317 placed, 702,437 um of wire and 113.3 mW
(``runs/signoff.csv``, renewed by this ``--record``; ``runs/revisions.rst``
gives both revisions side by side). The routing check passed all five items,
and ``drc`` passed.

.. image:: b0_05_route.png
   :width: 480

Routed layout of b0, run b0-05 (commit 6964b59): M5 (blue) and M6 (green)
routing, clock buffers and gates in red, on a0's floorplan.

This is b0's first final database without violations. It is not the
result of one ``make signoff``: the stages up to the ECO route are run
ab-04's at 36eafbc, and the fix stage and everything after it are
6964b59's. Between 36eafbc and 6964b59 the flow changed, besides the fix
stage, only by a procedure that the ECO route does not call and by the
route gate's reading of the pass lines (8f2a8cd), which orders the routes
and changes none; so a clean build at 6964b59 is expected to reach the
same ECO-route database, as ab-03 reached ab-02's databases. That is not
yet shown by a run.

The first trial showed a fault of the route gate: it took a route's fourth
pass only from the line "Start 3rd optimization iteration", and the fix
route's fourth pass starts as "Start 3rd guides tiles iteration", so a
second fix route waited through the whole of the run's first. 8f2a8cd reads
either, and the gate's case now fails a gate that waits for such a route's
end.

What stays open
---------------

- Release 1.0 needs one ``make signoff`` from a clean checkout that gives
  SIGNOFF PASS for both revisions. ab-04 gave it for a0 and not for b0;
  b0-05 gave it for b0 from the fix stage on, at 6964b59. The next
  ``make signoff`` at 6964b59 or later is expected to end at about 3:10 on
  this machine (ab-04's 3:26 less the 21 minutes of the old fix stage's
  second round).
- b0's setup margin is +0.8 ps at SS in sign-off (a0: +20.5 ps).
- a0's fix stage waited 750 s at the route gate for b0's ECO route while
  it had nothing to route. Harmless for the run's end, which b0 sets.
- The fix stage's strips are chosen from the violations that the ECO route
  leaves; a different route can leave violations of another kind (ab-02's
  trial: a V4 cut spacing and an M5 short), which the stage routes again
  without strips, as in 30ce57c.
