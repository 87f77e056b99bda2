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
(``ROUTE_MALLOC``), fails the stage if the library is missing, and takes a lock
(``build/route.lock``) around both, so that two builds never route at once.

Open
----

- The saving and the peak memory over a whole route are not measured; the
  next whole run gives both against a0-12.
- Whether the route with jemalloc gives the same wires as with the C library
  was not compared. The router's results repeat at a fixed thread count;
  nothing here shows that they do not depend on the allocator.
