ab-05 The fifth make signoff of both revisions (a0 failed rtl; stopped in b0's fix stage)
=========================================================================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions) in a clean checkout
of 82a10c2 (a worktree, build folder empty), on a new machine of the same
kind as ab-04's (15 cores, 47 GB) whose stages ran 2.2 to 2.5 times as long
as ab-04's, as on ab-02's machine: a0 at 12 threads, b0 at 3 up to global
route, both routes and every stage after them at 12. Beside it ran only
``make model-full`` (two threads, 0:01 to 0:38) and the CI command on a
clean clone of 013dbf0 (3:29 to 4:09, below). The run was
stopped at 5:29, with b0 in the first route of its fix stage, since b0's sign-off could not
end within the time that was left. a0's ``signoff run`` ended at 5:29 with
``SIGNOFF FAIL vlsu-a0 (not signed off): 28 passed; failed: rtl; not
applicable: frozen, antenna, levels, faults, record``: it failed ``rtl``
alone, on a final layout whose 24 recorded figures equal those of ab-04,
where ``rtl`` passed (below)::

   FAIL  rtl          5 of 6 items passed, 3169 s
           fail registers: 251 of 9867 registers' next states differ from the RTL: l1d_req0_line[0], l1d_req0_line[10], l1d_req0_line[11], l1d_req0_line[12], l1d_req0_line[13] and 246 more
           note: 2 registers of the RTL have no partner: u_issue.register_count[0], u_issue.line_address[0]
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

b0 rebuilt to ab-04's figures as far as it went (below). No single
``make signoff`` has yet signed off both revisions, and release 1.0 is not
declared.

Schedule
--------

Times from the start of the run, stage times from each stage's ``.time``
file; ab-04's times (commit 36eafbc, the faster machine) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - a0 (12 threads)
     - b0 (3 threads, route 12)
   * - power grid (a0 alone)
     - 0:00 to 0:04
     -
   * - synthesis, global placement
     - 202 s, 694 s (90, 368)
     - 210 s, 853 s (109, 427)
   * - tree, taps, repair, shift mode
     - 87, 259, 360, 92 s (47, 136, 173, 40)
     - 119, 350, 321, 89 s (52, 159, 161, 49)
   * - global route
     - 408 s, ends at 0:38 (195 s)
     - 501 s, ends at 0:49 (244 s)
   * - detailed route
     - waited for b0's fourth pass; 1:49 to 3:22 (5,589 s; 2,327), 0
       violations after 17 passes
     - 0:50 to 3:51 (10,860 s; 4,314), 11 violations after its passes 0
       to 25
   * - ECO
     - extract 127 s, repair 540 s, ECO route 3:33 to 3:58 (1,480 s;
       658), 1,390, 155, 107, 0; fix stage empty, after a wait at the
       route gate for b0's ECO route (1,320 s), 20 s
     - extract 98 s, repair 305 s, ECO route from 3:58: 876, 187, 147, 111, 108, 102, 87, 87, 23, 23, 23,
       5, 5, then 3 from its thirteenth pass to its last (25), as in ab-04;
       4,446 s (2,057), ended at 5:12; fix stage from 5:12, stopped in
       its first route at 5:29
   * - final stage, GDS, views
     - 239 s, 20 s; views 4:24 to 4:27
     - not reached
   * - ``signoff run`` and own checks
     - 4:27 to 5:29, SIGNOFF FAIL (rtl); own checks passed by 4:31
     - not reached

a0
--

a0 rebuilt to the same routes as a0-13, ab-01, ab-02 and ab-04: the
detailed route took the same 17 passes (31,901, 7,104, 6,367, 1,033, 565,
423, 373, 202, 202, 158, 78, 35, 32, 31, 5, 5, 0) and the ECO route the
same four (1,390, 155, 107, 0), and the final report gave setup +19.6 ps
and TNS 0.0 ps at SS and hold +4.5 ps at FF. The own checks passed on its final database: scan shift
through all nine chains, the four-state run, the cell check and the clock
check. In ``signoff run`` (-j 4, ``--record``) ``rebuilt`` passed (the
committed abstract and pin order equal the ones written here), and so did
size, structure, placement, design, grid, crossings, LVS, parasitics,
electrical, corners, slack, equiv, power, coverage, routing, IR drop,
bench, macros, exceptions, clocks, constrained, SDC, gate simulation,
DRC, mutants and goals; ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` were not applicable. ``--record`` wrote a0's 24 figures to
``runs/signoff.csv`` unchanged: 67,366 cells at synthesis, 663,278 um of
wire, setup +20.5 ps at SS, hold +4.5 ps at FF, 113.1 mW, and the bench's
figures.

``rtl`` failed. Its ``points.txt`` lists 259 points not proved: six
registers undecided (``head[1]``, ``head[2]``, ``next_slot[0..2]`` and
``u_request0.u_port.g_entry[0].value[0]``), 251 unmatched (the line
registers of both L1D request ports, 84 bits, and their entry registers,
167), and two registers only in the RTL, ``u_issue.register_count[0]`` and
``u_issue.line_address[0]``: neither name is in the final netlist (bit 1
of ``register_count`` and bits 1 to 41 of ``line_address`` are, as
``u_issue.register_count[1]$_DFF_P_`` and so on), so synthesis removed or
merged both. The same netlist is expected to have been checked in ab-01,
ab-02 and ab-04, where ``rtl`` passed: this run's synthesis, placement and
routes repeated theirs (the same cell count and wire length, and the same
passes with the same counts in both routes); the netlists themselves were
not compared, since ab-04's build folder is gone with its machine. Why the check found partners for those two
registers there and not here is not known; this machine ran every step
about 2.5 times as long, and the check's proofs rest on effort limits
(``signoff help logic``: an undecided point in ``rtl`` rests on random
runs). a0 is not signed off by this run.

After the run was stopped, ``signoff run signoff/vlsu.toml --only rtl
--out /var/cache/rtl-probe`` on this run's a0 database, with nothing else
running, gave::

   PASS  rtl          7 of 7 items passed, 336 s
           note: not a full proof: 2 of 32538 compare points rest on 20000 random cycles (u_request0.u_port.g_entry[0].value[0], u_request0.u_port.g_entry[1].value[0])

So on the same netlist the check passes alone in under six minutes and
failed inside the whole run (-j 4, beside b0's ECO route at 12 threads,
after 3,169 s, with one item fewer). Its verdict on this design depends on
the load it runs under; that is not yet shown by a second whole run.

b0
--

b0's detailed route took the same 26 passes as in ab-04 and ended at the
same 11 violations: 37,044, 10,008, 9,280, 1,887, 1,144, 906, 808, 697,
484, 474, 373, 297, 201, 180, 131, 105, 84, 84, 27, 28, 12, 11, 11, 11,
11, 11. All eleven lie in the two 20 um channels between the line buffer's
macros, at the macros' mid-height (y = 109 to 120 um; the macros span 90.2
to 137.0 um): six at the supply straps in the channel between bank 0's
low and high macros (x = 74.0 to 75.0 um; three shorts on M2, M3 and M5,
three M3 spacings), two M2 spacings at the low macro's east edge (x =
70.29 um, as in ab-04), and three at the straps in bank 1's channel (x =
177.5 to 179.1 um; two M3 spacings and a V4 cut spacing).

Where b0's time goes
--------------------

b0's detailed route's passes 12 to 17 (counted from 0, as the router
does) ran on about one core: each took 9 to
18 minutes, with the processor time equal to the elapsed time (pass 14:
18 min 14 s of processor time in 17 min 42 s), while the violations fell
only from 297 to 84. a0's passes 12 to 16, its last, took 0.5 to 7.5
minutes. b0's passes 18 to 25 (the router's guides-tiles passes) ran in
under four minutes each and took it from 84 to 11. So about 70 of b0's 181 minutes of detailed route are one
worker at a time, which no thread count shortens; the machine stood at a
load of about 3 while both routes were in such passes. Which region those
workers held was not logged; the eleven violations that the passes left
suggest the two channels above.

On this machine the run would have ended at about 7 h, estimated from
b0-05's stage times at the 2.5 times that b0's routes took here: the fix
stage (1,281 s in b0-05) to about 6:05, the final stage and views to about
6:15, and b0's ``signoff run`` (18.5 minutes in b0-05) to about 7:00. That
is above the about six hours that the run is given, by the serial passes
above more than by anything else.

Memory in use (``free``'s used, 60 s samples) peaked at 30.1 GB, during
b0's ECO route (24.4 GB at its peak) beside a0's ``signoff run``.

CI on a clean clone
-------------------

Beside the run (3:29 to 4:09), ``.ci/run`` on a fresh clone of 013dbf0 with
an empty HOME gave ``12 passed, 0 failed`` in 40 minutes: the flow to global
placement, a0's and b0's function checks, the early sign-off run and the
nine own checks and bad-input cases.

What stays open
---------------

- a0's ``rtl`` check failed in this run on a layout that passed it three
  times before, and passed when run alone on this run's database; the
  failure follows the load it ran under, not the design, as far as these
  two runs show.
- Release 1.0: no single ``make signoff`` has signed off both revisions.
  On a machine whose cores run as fast as ab-04's, the run is expected to
  end at about 3 h 10 min; on one like this run's, at about 7 h.
- b0's detailed route spends about 70 minutes here (28 on ab-04's machine,
  estimated) in passes that run on one worker at a time, and leaves its
  eleven violations in the line buffer's two channels at the macros'
  mid-height. Which region those workers held is not yet known: a
  detailed route of b0 alone with a report at each pass
  (``-drc_report_iter_step``) would show it. Thinning the cells there for
  b0 (a partial placement blockage inside a0's frozen floorplan) is the
  change to try then, judged on b0's detailed route alone; neither has
  been run.
- a0's empty fix stage waits at the route gate for b0's ECO route
  (1,320 s here), which delays a0's sign-off and not the run's end.
