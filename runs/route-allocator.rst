Detailed route: memory and the allocator
========================================

Why
---

Detailed routing of a0 took 1 h 51 min and 26.5 GB at 12 threads in run
a0-12, and 1 h 43 min and 24.0 GB at 8 threads in run a0-10; the ECO route
took 35 min and 27.5 GB. Time hardly falls with threads (15 h of CPU in
1 h 45 min at 12 threads is 8.7 cores busy on average), and a0-12's route log
holds its memory at 21 GB between passes. Two routes of that size do not fit
side by side in the machine's 47 GB, so a build of both revisions must route
one after the other, and the two routes and two ECO routes alone come to
about 4 h 50 min.

The question was whether the memory, or part of the time, belongs to the C
library's allocator (freed memory kept in per-thread arenas, threads waiting
on the arenas' locks) rather than to the router.

Trial
-----

The detailed route step of ``flow/route.tcl`` was run twice on a0-12's global
route database (``6_3_global_route.odb``, commit 8350398), side by side, at 5
threads each, one with the C library's allocator and one with jemalloc
(Debian package libjemalloc2, through ``LD_PRELOAD``). Both were stopped in the
first pass, once they had passed its first 20%, since a whole route of each
could not run beside run a0-13. Resident memory was read every 30 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - C library
     - jemalloc
   * - pin access, CPU time
     - 52 min 58 s
     - 36 min 11 s
   * - pin access, elapsed
     - 8 min 00 s
     - 5 min 34 s
   * - first pass, 10%, elapsed and memory
     - 3:10, 8.1 GB
     - 2:20, 7.7 GB
   * - first pass, 20%, elapsed and memory
     - 6:53, 14.8 GB
     - 5:48, 14.1 GB
   * - resident memory after 20%
     - held at 16.7 to 16.9 GB
     - fell from 15.2 to 4.2 GB between batches, then rose again

The router's own lines:

::

   C library: [INFO DRT-0267] cpu time = 00:52:58, elapsed time = 00:08:00, memory = 892.93 (MB), peak = 938.87 (MB)
   jemalloc:  [INFO DRT-0267] cpu time = 00:36:11, elapsed time = 00:05:34, memory = 802.77 (MB), peak = 851.12 (MB)
   C library:     Completing 20% with 0 violations.
                  elapsed time = 00:06:53, memory = 14758.00 (MB).
   jemalloc:      Completing 20% with 0 violations.
                  elapsed time = 00:05:48, memory = 14055.22 (MB).

Reading
-------

The two runs differed only in the allocator, and ran at the same time on the
same database, so the time saved is time spent in allocation: a third of the
pin access CPU time and about a sixth of the first pass's elapsed time so
far. The memory within a batch of routing windows is the same with both, so
it is the router's working set; jemalloc gives it back between batches, where
the C library keeps it. Whether the peak of a whole route falls below the
26.5 GB of a0-12 was not measured: the trials were stopped at 20% of the
first pass, before the passes where a0-12 reached its peak.

Change
------

``flow/backend.mk`` runs detailed routing and the ECO route with jemalloc
(``ROUTE_MALLOC``) and fails the stage if the library is missing. It first
took a lock (``build/route.lock``) around both, so that two builds never
routed at once; the route gate below replaced it.

Whole route, run a0-13
----------------------

Run a0-13 (863fdab) routed a0 with jemalloc at 12 threads, from its own
global route. Its netlist differs from a0-12's only in the tree step (8 stray
sinks moved, 249 padding buffers against 278), so the comparison is of two
near-equal designs, not a controlled trial. Resident memory was sampled every
30 s (``ps``), and the step's peak is ``/usr/bin/time``'s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0-12, C library
     - a0-13, jemalloc
   * - detailed route, elapsed
     - 1 h 51 min
     - 1 h 51 min (6,655 s)
   * - peak memory of the step
     - 26.5 GB
     - 23.1 GB
   * - passes and violations
     - 17: 31,011, 6,567, 5,275, 884, 441, ..., 3, 3, 0
     - 17: 31,901, 7,104, 6,367, 1,033, 565, ..., 5, 5, 0
   * - wire, vias
     - 652,126 um, 868,730
     - 661,528 um, 875,469

The largest resident size in each five minutes of a0-13's route: 22.5 GB in
pass 0 (the first 40 minutes of routing), 17.5 GB in passes 1 and 2, 13.4 GB
in passes 3 and 4, and under 4 GB from pass 5 on. Within pass 0 it rose and
fell between about 5 and 22 GB with each batch of windows.

Over a whole route, jemalloc saved no time that shows: pin access, where the
trial found the gain, took 3 min 23 s of a0-13's 111 minutes, and the passes
took what a0-12's took. It cut the peak by 3.4 GB. What it shows more usefully is where the memory is: in
the first three passes. Two routes cannot both be in those passes at once,
but one can start beside another that is past them, which is what
``flow/route_gate.sh`` allows in place of the lock.

Open
----

- Whether the route with jemalloc gives the same wires as with the C library
  was not compared. The router's results repeat at a fixed thread count;
  nothing here shows that they do not depend on the allocator.
- jemalloc stays in the flow for its lower peak; its time effect over a
  whole route is nil within what two different netlists show.
