ab-02 The second make signoff of both revisions
===============================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions) in a clean checkout
of cc58c29, build folder empty: a0 at 12 threads, b0 at 3 up to global
route, both routes and every stage after them at ROUTE_THREADS 12 (the
thread fix of 6d1d08b and 254e3c8), a0's ``signoff run`` at -j 4. It started
at 0:00. a0 ran to the end and signed off again; b0's detailed route ran at
12 threads as meant, but took 3 h 36 min and ended its 64 passes with two
violations left (below). b0's sign-off could not end before landing, so the
run was stopped at 5:19, three minutes into b0's ECO route, and the machine
went to a trial of a fix for the two violations on the run's databases.

Schedule
--------

Times are from the start of the run; stage times from each stage's
``.time`` file.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - a0 (12 threads)
     - b0 (3 threads, route 12)
   * - power grid (a0 alone)
     - 0:00 to 0:04
     -
   * - synthesis, global placement
     - 183 s, 673 s
     - 222 s, 728 s
   * - tree, taps, repair, shift mode
     - 92, 256, 368, 89 s
     - 110, 341, 350, 135 s
   * - global route
     - 429 s, ends at 0:38
     - 623 s, ends at 0:51
   * - detailed route
     - 0:38 to 2:13 (5,655 s), 0 violations after 17 passes
     - waited for a0's fourth pass, 0:51 to 1:32; then 1:32 to 5:08
       (12,941 s), 2 violations left after its 64 passes (9 skipped)
   * - ECO
     - extract 93 s, repair 424 s; the ECO route waited for b0's route
       (1,170 s) and ran 2:41 to 3:09 (1,673 s)
     - extract 101 s, repair 301 s; the ECO route started at 5:16 and was
       stopped at 5:19 with the run
   * - final stage, GDS, views
     - 180 s, 21 s; views 3:12 to 3:14
     - not reached
   * - ``signoff run`` and own checks
     - 3:14 to 4:16, SIGNOFF PASS
     - not reached

Every stage up to global route ran faster than in ab-01 on this machine
(global placement 673 s against 1,190 s, a0's detailed route 5,655 s against
7,219 s); a0's final layout is identical to ab-01's (below), and b0's
figures after global route are those of ab-01 and b0-03.

a0
--

a0 rebuilt to the same layout as a0-13 and ab-01: the synthesis netlist, the
final netlist and the final DEF (its date line aside) are identical to
ab-01's, the detailed route took the same 17 passes (31,901, 7,104, 6,367,
1,033, ... 5, 5, 0), and the ECO inserted the same 331 hold buffers and
resized the same 3 cells. Its ``signoff run`` (-j 4, ``--record``) took
62 minutes beside the own checks::

   SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` passed, setup +20.5 ps at SS, hold +4.5 ps at FF, and
``--record`` left ``runs/signoff.csv`` unchanged. The own checks passed: scan
shift on nine chains, the four-state run, the cell check, and the clock check
(341.3 ps insertion, 60.5 ps skew). a0 is thus signed off at cc58c29 as well.

b0's detailed route
-------------------

b0's route logged "Using 12 thread(s)" and repeated the 12-thread trial of
ab-01 in its first passes (10,008 violations after pass 0). Violations after
each pass::

37,044 (pass 0, in progress), 10,008, 9,280, 1,887, 1,144, 906, 808, 697,
   484, 474, 373, 297, 201, 180, 131, 105, 84, 84, 27, 28, 12, 11 (five
   passes), 10, 10, 5 (four passes), 3 (ten passes), 2 (to the end)

(37,044 is the first pass's figure: the log prints a pass's count after the
line that starts the next one. ab-01 and b0-02 first gave 10,008 as the
first pass's figure; both records are corrected.) Its passes were long where
few workers were left: passes 12 to 16 took 8 to 13 minutes each, with the
cpu time equal to the elapsed time, so one worker held each pass (a0's
passes after the fourth took at most 6 minutes). The router ran 55 of its
64 passes (it skipped passes 36, 47, 48, 54 to 56 and 61 to 64), and the
last 13 that it ran did not move the last two violations, both Metal
Spacing on M2::

   violation type: Metal Spacing
     srcs: inst:u_linebuf.u_bank0_lo.u_macro net:bank_write_data\[657\]
     bbox = (70.2900, 109.3860) - (70.3030, 109.4040) on Layer M2
   violation type: Metal Spacing
     srcs: inst:u_linebuf.u_bank0_lo.u_macro net:bank_write_data\[657\]
     bbox = (70.2900, 116.5140) - (70.3030, 116.5320) on Layer M2

The net joins write-data pin ``wd_in[145]`` of bank 0's low macro, on M4 at
its east edge (x = 70.29 um, y = 116.70 um), to an AND2 and an AO222 east of
it. Its route (DEF of the routed database) runs on M3 at x = 70.317 um, the
track next to the macro's edge, from y = 109.395 to 116.523 um, and leaves
that track at both ends by an M2 stub eastward (70.317 to 70.389 um); the
stubs' line ends come within 13 nm of the macro's M2 obstruction, which
covers the whole macro. An M2 stub on that M3 track always does, so the
cause is the route's choice of the edge track, in the crowded channel east
of bank 0 where b0-02's hold buffers sat. a0's route has no such wire.

b0's ECO
--------

Extraction took 101 s and the repair 301 s. On the route's extracted
parasitics b0 stood at setup -18.1 ps (TNS -22.6 ps) at SS and hold -7.5 ps
at FF. The repair inserted 68 hold buffers (hold +5.0 ps) and 16 buffers in
9 nets for slew and capacitance, and one threshold-voltage swap brought
setup to +1.8 ps, on the clock gate enable
``u_window.g_half[0].u_gate.u_icg_copy2/ENA``; 170 nets lost their wires
for the ECO route.

Trial of the edge strips (8af55ce)
----------------------------------

8af55ce makes the ECO's repair step read the route's violation report: for a
violation between a net and a macro, the net's wires go and the violation's
layer and the one above are blocked in a 0.05 um strip along the macro's
edge, over the violations' span and 0.5 um beyond; the ECO route step
removes the strips after routing. With no violations (a0's report is empty)
nothing changes. On the run's ``6_5_1_repair.odb`` the step removed the
wires of ``bank_write_data[657]`` and blocked M2 and M3 at
(70.290, 108.886) - (70.340, 117.032) um. The ECO route of 8af55ce (12
threads) then ran on that database from 5:20. Its passes ended at 933, 214
and 177 violations (a0's ECO route in this run: 1,390, 155, 107, 0), and it
was in its fourth pass at landing, which stopped it. Whether the strips
remove the two violations, and what the ECO route leaves, is not known.

Memory in use (``free``'s used, 30 s samples) peaked at 29.4 GB, with b0's
route in its later passes (6.8 GB) beside a0's ECO route (21.6 GB); b0's
route itself peaked at 23.2 GB in its first passes.

What the run showed about the schedule
--------------------------------------

b0's route is the longer of the two (about 3 h against a0's 1 h 34 min) and
ends the run, but it waited 41 minutes for a0's route to reach its fourth
pass. f12d881 sends b0's route first: a0's route waits, before it takes the
gate's lock, until b0's route logs its fourth pass or b0's flow ends. From
this run's stage times that puts b0's route at 0:51 to about 3:55 and a0's
at about 1:55 to 3:30, a0's ECO route before b0's, and the end of b0's
``signoff run`` at about 5:20 in place of about 6:10.

What stays open
---------------

- b0 has no final database, views or sign-off from any run, and no run has
  given both verdicts.
- b0's detailed route leaves two M2 spacing violations at bank 0's low
  macro edge (above). The edge strips of 8af55ce are meant to remove them;
  their trial was stopped by the landing before its ECO route ended.
- b0's setup margin after the ECO repair is +1.8 ps at SS on the flow's
  parasitics, against a0's +20.5 ps in sign-off; sign-off's extraction may
  differ by a few ps either way.
- The run order of f12d881 is estimated from this run's stage times, not yet
  run.
