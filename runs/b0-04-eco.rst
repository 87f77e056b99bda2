ab-03 and b0-04 b0's ECO route on ab-02's routed database
=========================================================

ab-03: the third make signoff, stopped
--------------------------------------

``SIGNOFF_ARGS=--record make signoff`` (both revisions) started on a clean
checkout of a2e032a, build folder empty. It ran 1 h 22 min and was stopped
then, by hand, for the reason below. What it showed before the stop:

- The route order of f12d881 works as meant: a0's detailed route logged
  ``route_gate: build/vlsu_a0/6_4_0_droute.log waits for
  .../vlsu_b0/6_4_0_droute.log to start its fourth pass``, and b0's route
  started first and logged "Using 12 thread(s)".
- b0's synthesis netlist, placed database, tree database and global route
  database are byte for byte those of ab-02 (``cmp``), and so is a0's
  global route database. b0's detailed route therefore starts from ab-02's
  input at the same thread count.
- Stage times were longer than in ab-02 (b0's global placement 1,029 s
  against 728 s; b0's global route ended at 1:05, not 0:51), since a trial
  of the edge strips ran beside it at low priority for its first hour (below).

Why it was stopped: the edge-strip trial on ab-02's databases (the ECO of
8af55ce) showed b0's ECO route at 92 violations after 12 passes, so the
run's b0 would not have reached its sign-off within six hours. Its ECO
route was the same computation as the trial's. The machine went to the ECO
on ab-02's routed b0 database instead (b0-04), which gives the same answer
two and a half hours sooner.

The 0.05 um strips of 8af55ce
-----------------------------

On ab-02's repaired b0 database with the strips on M2 and M3 (70.290 to
70.340 um along the east edge of ``u_linebuf.u_bank0_lo.u_macro``), the ECO
route (12 threads) ended its passes at 933, 214, 177, 154, 145, 140, 118,
107, 105, 105, 104 and 92 violations, and was stopped. The routed DEF of
that database shows why the strips were too wide: three nets
(``bank_write_data[579]``, ``net11048``, ``net608``) run on the next M3
track, x = 70.353 um, whose wire edge (70.344 um) is 4 nm from the strip's.
35aa399 blocks only the layer above the violation, from the macro's edge
to the far side of that layer's first track outside it (M3, 70.290 to
70.326 um), which leaves the next track at the layer's spacing.

b0-04: ECO of 35aa399 on ab-02's routed database
------------------------------------------------

Build folder: ab-02's b0 folder up to ``6_5_0_extract.spef`` (the route and
the extraction are unchanged by 35aa399), then ``make REV=b0 gds`` at 12
threads with those two files held (``-o``).

- Repair (346 s): as in ab-02, setup -18.1 to +1.8 ps at SS and hold -7.5
  to +5.0 ps at FF on the route's extracted parasitics, 3 cells resized,
  84 added, 170 nets touched; the strip step removed the wires of
  ``bank_write_data[657]`` and blocked M3 at (70.290, 108.886) -
  (70.326, 117.032) um.
- ECO route (12 threads): violations after each pass, with the cumulative
  time::

     922 (12.9 min), 203 (23.9), 166, 145, 139, 134, 115, 114, 115,
     83 (40.9), 81, 81, 9 (55.9), 9, 2 (63.7 min), then 2 through pass 52

  Pass 14 left two violations, a V4 cut spacing and an M5 short, and the
  router's passes 15 to 52 did not move them: passes 25 to 52 took two
  hours, most of it in three passes with one busy worker (pass 43
  19.4 min, pass 46 17.4 min, pass 51 56.6 min), the rest of the machine
  idle. The two violations' nets are not known: the router writes its
  report at its end, and the route was stopped in pass 53, 3 h
  35 min after the start).

So the edge track is no longer the cause (the M2 violations are gone from
pass 14 on), but b0's ECO route leaves two others and spends its last
passes on them.

What changed from it
--------------------

- 30ce57c adds the stage ``6_5_fix`` between the ECO route and the final
  database. If the ECO route's report lists violations, the wires of the
  signal nets that they name are removed and the router runs again with
  those nets as the only unrouted ones (their guides stay), up to two
  rounds; an empty report changes nothing (a0). Not yet run on a design
  with violations.
- 38fb9ec ends the detailed route and the ECO route after 25 passes. At 12
  threads a route's first passes do not depend on how many follow, so from
  ab-02's log b0's detailed route ends at 11 violations after 165 minutes
  (against 2 after 210), and from b0-04's its ECO route at 2 after about
  75 minutes (against more than 3 h 35 min); a0's routes end at 0 after 17
  and 4 passes, within the limit. The eleven violations go to the ECO: its
  edge strips for those between a net and a macro, its route and the fix
  stage for the rest. None of this has run yet.

What stays open
---------------

- b0 has no final database, sign-off or views from any run.
- Whether the fix stage removes the two violations of b0's ECO route, and
  what b0's detailed route's eleven violations after 25 passes do to the
  ECO, is not known.
- From ab-02's stage times and the two limits, the next ``make signoff``
  would end b0's sign-off at about 5:45 to 6:05 (b0's global route at
  0:51, its route to 3:36, the ECO to about 5:00, views, and about 40
  minutes of ``signoff run``), an estimate at the edge of six hours.
