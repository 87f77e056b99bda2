ab-01 The first make signoff of both revisions
==============================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions, the default) in a
clean checkout of 34fc657, build folder empty: a0 at 12 threads, b0 at 3,
both routes at ROUTE_THREADS 12, a0's ``signoff run`` at -j 4. It started at
0:00 and was meant to end with both verdicts. It did not: b0's detailed
route ran at 3 threads, not 12, and was stopped in its first pass (below),
so b0 has no final database from this run. a0 ran to the end.

A first start at d7914a6 was stopped after 14 minutes: ``make signoff``
exports its own REV and BUILD_DIR (a0's), so b0's make took them from the
environment and built in ``build/vlsu_a0`` beside a0's own make. 34fc657
clears them in ``tests/signoff.sh`` and names each flow's build folder; the
build folder was emptied and the run started again.

Schedule
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - a0 (12 threads)
     - b0 (3 threads)
   * - power grid (a0 alone)
     - 0:00 to 0:06
     -
   * - synthesis, global placement
     - 289 s, 1,190 s
     - 338 s, 1,264 s
   * - tree, taps, repair, shift mode
     - 200, 457, 536, 134 s
     - 192, 469, 490, 154 s
   * - global route
     - 580 s, ends at 1:02
     - 852 s, ends at 1:15
   * - detailed route
     - 1:02 to 3:02 (7,219 s)
     - waited for a0's fourth pass, 1:15 to 2:28; stopped at 3:57
   * - ECO
     - extract 70 s, repair 423 s; the ECO route waited for b0's route
       from 3:10 and started at 3:57, once b0's route had been stopped
     -

a0's stages took longer than in a0-13, where a0 ran alone (global placement
1,190 s against 864, detailed route 7,219 s against 6,655), with b0's three
threads beside them.

The route gate did what it is for: b0's route waited 3,810 s (counted in
polls) until a0's route logged its fourth pass, and a0's ECO route waited
until no route was in its first passes. Memory in use (``free``'s used, 30 s
samples) peaked at 23.0 GB in a0's route alone, 21.6 GB while both routes
ran (b0's at 3 threads), and 24.0 GB in a0's ECO route.

b0's route at 3 threads
-----------------------

``flow/setup.tcl`` sets the thread count from THREADS, and the route
recipes gave openroad ``-threads 12`` but left THREADS at b0's 3, so the
route's log read "Using 3 thread(s)". After 90 minutes it was still in
its first pass (its log ends at 30% of that pass; the figure of 37,044
violations first given here is the end of the 12-thread trial's first pass
below), and a0's ECO route was waiting
for it, so it was stopped at 3:57 and b0's flow failed there. 6d1d08b gives
the routes THREADS=ROUTE_THREADS, and 254e3c8 runs every stage after the
detailed route at ROUTE_THREADS too. a0's counts are unchanged (12).

a0 against a0-13
----------------

a0's flow repeats a0-13 (863fdab), as the commits between them change only
its schedule: the synthesis netlist is byte for byte the same, the logs of
placement, the tree and global route give the same figures (two placement
wire lengths differ by 0.1 um in the last printed digit), the detailed route
took the same 17 passes (31,901, 7,104, 6,367, 1,033, ... 5, 5, 0) to
875,469 vias, and the ECO inserted the same 331 hold buffers and resized
the same 3 cells.

a0's views took 2 minutes, and its ``signoff run`` (-j 4, ``--record``)
61 minutes, beside the own checks::

   SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed, the first whole run to judge it: the LEF abstract and
pin order written from the final database equal ``views/vlsu.lef`` and
``views/vlsu.pins.csv`` byte for byte. The figures equal a0-13's: setup
+20.5 / +166.0 / +244.6 ps at SS / TT / FF, hold +17.3 / +10.7 / +4.5 ps,
75,126 cells, 113.1 mW, and ``--record`` left ``runs/signoff.csv``
unchanged. The own checks passed: scan shift on nine chains, the four-state
run, the cell check, and the clock check (341.3 ps insertion, 60.5 ps
skew). The run ended at 5:32 with ``a0: 5 passed, 0 failed`` and b0's flow
and judgement failed.

b0 up to global route
---------------------

b0's stages up to global route repeat b0-03 (8fb5933) at the same count:
4,694 hold buffers after the tree, and after repair at global route overflow
0, setup -1.4 ps at SS and hold +1.3 ps at FF (flow's estimate).

A trial of b0's route at 12 threads on ab-01's global route database
(nice 5, beside a0's ``signoff run``) ended its first pass in 22 min 19 s
with 37,044 violations, at a peak of 22.8 GB; it was in its second pass at
landing and was stopped there. (Corrected after run ab-02: this record first
gave 10,008 for the first pass, which is the second pass's figure; the log
prints a pass's count after the line that starts the next pass.)

What stays open
---------------

- b0 has no final database, no views and no sign-off from any run.
- No single run has yet given both verdicts. From this run's times, with
  b0's route and the stages after it at 12 threads, a whole run is estimated
  at about 6 h: both revisions reach global route in 1 h 15 min; a0's
  route reaches its fourth pass at about 2 h 30 min; b0's route then takes
  about 1 h 50 min beside the end of a0's route and a0's ECO, b0's ECO and
  final stages about 45 min, and b0's ``signoff run`` about 1 h.
