a0-13 RTL to GDS from an empty folder, and a whole sign-off
============================================================

``REVS=a0 A0_SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record make signoff`` in a clean
checkout of 863fdab, build folder empty, with no restart. Against a0-12
(8350398) the flow adds two changes: the tree step's stray-sink rule (f856752),
and jemalloc with the route lock for detailed routing and the ECO route
(863fdab). Every stage ran at 12 threads; the ``signoff run`` at -j 8. The
flow took 3 h 23 min to GDS and the whole run 4 h 24 min.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 67,376 cells, 10 of them macros (signoff `size`: 67,366), 188 s
   * - placement
     - 67,704 cells, 8,971 um2, 49.5% of the core less macros; global
       placement 864 s
   * - tree step
     - 8 stray sinks moved to a nearer leaf, 1 of them
       (``u_head.half_used[1]``, 77.8 um from its leaf) behind a buffer of
       its own at 58.0 um; 249 padding buffers; every clk sink 294.6 to
       342.9 ps at SS (48.3 ps), placement parasitics
   * - repair after the tree
     - 5,283 hold buffers in the functional mode, 9 in shift; SS setup
       +3.8 ps, FF hold -5.2 ps
   * - global route, before and after repair
     - overflow 0; SS setup -20.0 ps before and -0.1 ps after repair
       (16 buffers on 8 slew violations, 27 hold buffers); FF hold -5.6 ps;
       516 s
   * - detailed route
     - 0 violations after 17 passes (31,901, 7,104, 6,367, 1,033, 565, ...,
       5, 5, 0), 1 h 51 min, peak 23.1 GB; 661,528 um of wire, 875,469 vias
   * - routed, extracted (the ECO's own timing)
     - SS setup -11.0 ps, FF hold -13.0 ps
   * - timing ECO
     - 3 cells resized, 9 buffers on slew, 331 hold buffers; route of 675
       nets to 0 violations (1,390, 155, 107, 0), 31 min, peak 23.8 GB
   * - final database
     - SS setup +19.6 ps, FF hold +4.5 ps (flow); 75,126 cells, SLVT 1.8%

Setup fell 10.9 ps from global route (-0.1 ps) to the extracted route
(-11.0 ps), against 11.9 ps in a0-12.

Sign-off
--------

The whole ``signoff run`` (-j 8, ``--record``) took 61 minutes, most of it
in ``clocks``::

   PASS  electrical   13 of 13 items passed, 479 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  routing      5 of 5 items passed, 1451 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 2023 s
   PASS  clocks       16 of 16 items passed, 3652 s
   PASS  sdc          21 of 21 items passed, 3656 s
   SIGNOFF PASS vlsu-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that has something to judge passed, with no pending row. The
six not applicable: nothing is frozen in a0's configuration, the kit has no
antenna rules, no view was listed under ``[[rebuilt]]`` at this commit, no
macro is a hardened block, no fault case is listed, and ``record`` wrote the
24 figures of ``runs/signoff.csv`` instead of comparing them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0-12
     - a0-13
   * - setup WNS, func, SS / TT / FF
     - +25.4 / +184.6 / +253.0 ps
     - +20.5 / +166.0 / +244.6 ps
   * - hold WNS, SS / TT / FF (both modes)
     - +17.8 / +10.1 / +3.0 ps
     - +17.3 / +10.7 / +4.5 ps
   * - clock pin slew at TT, worst of 9,866
     - 61.3 ps (``u_head.half_used[1]``)
     - 47.2 ps (``return_data[48]``)
   * - port skew of clk, SS, worst against the mean
     - not in its record
     - 29.8 ps (at most 58.8), mean arrival 280.6 ps
   * - static drop, VDD / VSS
     - 1.22% / 1.35%
     - 1.22% / 1.35% (8.6 / 9.5 mV, at ``u_payload_hi``)
   * - power, TT, workload
     - 113.1 mW (77.6 mW macros)
     - 113.1 mW (77.6 mW macros)
   * - cells placed, cell area
     - 74,848, 9,883 um2
     - 75,126, 9,907 um2
   * - wire, vias
     - 652,127 um, 868,730
     - 663,278 um, 878,315

The clock pin slew miss of a0-12 is gone: the sink that the tree builder had
left 77 um from its leaf now has a buffer of its own, and the worst clock pin
of the run is at 47.2 ps. ``runs/signoff.csv`` holds this run's 24 recorded
figures.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift, nine chains (``make scan-sim-final``)
     - SCAN PASS: 9 chains shift their patterns
   * - four-state run (``make xprop``)
     - XPROP PASS: no unknown control output in 447 clk and 49 pclk cycles
       after reset acted
   * - cell check (``make check-cells-final``)
     - PASS: SLVT 1.8% of cells, utilization 54.64% of the core less macros
   * - clock check (``make check-clock``)
     - PASS: 9,825 clk sinks, 14 of them macro pins; 280.8 to 341.3 ps at SS
       with the final SPEF, skew 60.5 ps (earliest
       ``vrf_wr1_data[79]``, latest ``u_request0.u_port.g_entry[0].value[98]``)

The clock check's insertion rose from 320.8 ps (a0-12) to 341.3 ps, and its
skew from 41.6 to 60.5 ps. Both stay inside the specification's 350 ps and
80 ps. The latest sink is a request port register, not the moved sink.

Layout picture
--------------

``runs/a0_13_route.png``: this run's final database, M5 (blue) and M6 (green)
routing, clock buffers and gates in red.

What stays open
---------------

- The route lock and jemalloc of this commit gave no time saving over a
  whole route (runs/route-allocator.rst); the lock has since given way to
  the route gate, which this run did not use.
- The ECO added 331 hold buffers (a0-12: 102), for FF hold of -13.0 ps on
  the extracted route against -5.6 ps at global route. Hold buffers are
  still the largest cell class that the flow adds (5,283 after the tree).
- The SRAM macros have a typical timing view only, so every slack through
  them is an estimate (signoff's own note).
