a0-11 RTL to GDS from an empty folder, and a whole sign-off
============================================================

``THREADS=12 SIGNOFF_ARGS=--record make signoff`` in a clean checkout of
6039311, build folder empty, with no restart. The commit has the RTL change of
76537ea (a reused slot starts with an empty window), the assertion change of
c823404, the load split at placement (bab9c64), the register file straps
(004f2cd), the clock tree changes (e1d613f, 6039311) and an empty pending
list. Every stage ran at 12 threads.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 67,376 cells (the macros aside), 265 s
   * - placement
     - 633 nets split, 1,575 buffers; 67,704 cells, 8,971 um2, 49.5% of the
       core less macros; setup +35.0 ps with no repair needed; global
       placement 894 s
   * - clock tree (placement RC)
     - six gates split; 278 padding buffers in front of 224 leaves; every
       clk sink 292.0 to 341.9 ps at SS (49.9 ps); 5,181 hold buffers in the
       functional mode, 11 in shift
   * - global route after repair, routed afresh
     - overflow 0; SS setup +10.1 ps; FF hold -6.4 ps; 74,691 cells, SLVT
       1.9%; 412 s
   * - detailed route
     - 0 violations after 30 passes (31,950, 6,619, 5,568, 686, 267, 188, ...,
       24, 6, 2, then 1 for 14 passes, 0), 1 h 55 min, peak 26.3 GB;
       651,098 um of wire, 869,488 vias
   * - fill
     - 231,299 filler cells, 32 s
   * - routed, extracted (the ECO's own timing)
     - SS setup +4.5 ps, no failing endpoint; FF hold -4.8 ps on 108
       endpoints
   * - timing ECO: repair
     - 2 buffers on 1 slew violation; 108 hold buffers; no setup violation;
       110 cells added, 219 nets changed; 317 s
   * - timing ECO: route of the changed nets
     - 0 violations after 4 passes (305, 18, 12, 0), 37 min for the step,
       peak 26.6 GB; 651,318 um, 870,105 vias
   * - final database
     - SS setup +4.5 ps, FF hold +3.9 ps (flow); 74,801 cells, SLVT 1.9%;
       GDS in 25 s

Sign-off
--------

The whole ``signoff run`` (-j 12, ``--record``) took 46 minutes::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 197 pins over; worst u_rotate.u_gate.u_icg_copy3/SE 0.5204 ns (at most 0.32)
           fail slew/func/TT: 39 pins over; worst u_rotate.u_gate.u_icg_copy3/SE 0.3746 ns (at most 0.32)
   SIGNOFF FAIL vlsu-a0 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup: setup WNS +4.5 ps at SS (func); +187.4 ps at TT, +253.9 ps at FF. Hold: +0.6 ps at FF, +11.5 ps at TT, +19.7 ps at SS, both modes. Power 113.1 mW, workload test at TT (77.6 mW in the macros). Static drop 1.22%
on VDD and 1.35% on VSS. ``runs/signoff.csv`` holds the 24 recorded figures of
this run. The pending list of the commit was empty, so the electrical miss
makes the verdict FAIL and not OPEN.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift, nine chains (``make scan-sim-final``)
     - SCAN PASS
   * - four-state run (``make xprop``)
     - XPROP PASS
   * - cell check (``make check-cells-final``)
     - PASS: SLVT 1.89% of cells, utilization 54.47% of the core less macros
   * - clock check (``make check-clock``)
     - PASS: 9,825 clk sinks, 14 of them macro pins, 279.8 to 327.7 ps at SS
       with the final SPEF; insertion 327.7 ps, skew 48.0 ps

What failed or was not checked
------------------------------

- ``electrical`` failed: 197 pins at SS and 39 at TT over the 0.32 ns slew
  limit in both modes, all on the scan_en tree. scan_en is constant in the
  functional mode and no repair after placement treated its tree, although
  the flow's reports after the tree (111 violators) and at global route (260)
  showed it. 84f2ffb frees scan_en for those repairs; it is not in this run.
  The row stands in ``signoff/pending`` with these figures.
- Detailed routing needed 30 passes, 14 of them on one last violation, and
  took 1 h 55 min at 12 threads.
- The tree stage added 5,181 hold buffers in the functional mode, 30% more
  than a0-10 (runs/a0-11-clock-skew.rst).
