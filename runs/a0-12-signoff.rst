a0-12 RTL to GDS from an empty folder, and a whole sign-off
============================================================

``THREADS=12 SIGNOFF_ARGS=--record make signoff`` in a clean checkout of
8350398, build folder empty, with no restart. Against a0-11 (6039311) the
flow adds one change: the slew repairs after the tree, at global route and in
the ECO run with scan_en free (84f2ffb), so that its tree is repaired with
each stage's parasitics. Every stage ran at 12 threads.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 67,376 cells (the macros aside), 186 s
   * - placement
     - 633 nets split, 1,575 buffers; 67,704 cells, 8,971 um2, 49.5%;
       setup +35.0 ps; global placement 864 s
   * - clock tree (placement RC)
     - as in a0-11: 278 padding buffers, latest sink 341.9 ps; 5,181 hold
       buffers in the functional mode, 11 in shift; after repair SS setup
       +14.5 ps, FF hold -5.2 ps
   * - global route, before and after repair
     - overflow 0; SS setup -18.9 ps before and -5.0 ps after repair; FF
       hold +0.6 ps; no slew, capacitance or fanout violator in the flow's
       report; 494 s
   * - detailed route
     - 0 violations after 17 passes (31,011, 6,567, 5,275, 884, 441, ...,
       8, 5, 3, 3, 0), 1 h 51 min, peak 26.5 GB; 652,126 um of wire,
       868,730 vias
   * - routed, extracted (the ECO's own timing)
     - SS setup -16.9 ps on 3 endpoints (the enable of a window clock gate);
       FF hold -9.7 ps
   * - timing ECO
     - 2 cells resized for setup, 102 hold buffers, 2 buffers on 1 slew
       violation; route of 218 nets to 0 violations, 35 min, peak 27.5 GB
   * - final database
     - SS setup +25.4 ps, FF hold +4.9 ps (flow); 74,848 cells, SLVT 1.9%

Setup fell 11.9 ps from global route (-5.0 ps) to the extracted route
(-16.9 ps), against 5.6 ps in a0-11. The worst endpoints are the enable of a
window clock gate, which the ECO mended by resizing two cells.

Sign-off
--------

The whole ``signoff run`` (-j 12, ``--record``) took 55 minutes::

   FAIL  electrical   13 of 14 items passed, 562 s
           fail pending/*: nothing fails under the pending row vlsu:electrical: remove the row
   PASS  slack        36 of 36 items passed, 564 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  routing      5 of 5 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1196 s
   FAIL  clocks       14 of 16 items passed, 3115 s
           fail slew/func/TT: 61.344 ps (at most 60), u_head.half_used[1]$_SDFF_PP0_/CLK; 1 of 9866 pins over
           fail slew/shift/TT: 61.344 ps (at most 60), u_head.half_used[1]$_SDFF_PP0_/CLK; 1 of 9866 pins over
   SIGNOFF FAIL vlsu-a0 (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew, capacitance and fanout item passed: the scan_en tree is clean
now. ``electrical`` fails only on its pending row, which named a0-11's miss
and should have been taken out with the fix. Setup WNS +25.4 ps at SS
(func), +184.6 ps at TT, +253.0 ps at FF; hold +3.0 ps at FF, +10.1 ps at TT,
+17.8 ps at SS, both modes. Power 113.1 mW at TT on the workload (77.6 mW in
the macros). Static drop 1.35% (9.5 mV). ``runs/signoff.csv`` holds the 24
recorded figures of this run.

Clock pin slew
--------------

``clocks`` failed on one register of 9,866: ``u_head.half_used[1]`` at
(128.7, 85.1) um hangs on leaf buffer ``clkbuf_leaf_55_clk_trunk_2_out_regs``
at (205.5, 86.1) um, with 23 APB counter registers that lie within 11 um of
the buffer. The tree builder made that cluster, although its diameter is set
to 40 um, and the flop never moved after the tree. Its 77 um wire gives
71.5 ps of slew at SS in the flow's extracted timing, and 61.3 ps at TT in
sign-off. The flow checks no clock pin slew at TT, and the same leaf was in
a0-11, whose route kept it under 60 ps.

The tree step now moves a register that lies more than 40 um from its leaf
buffer to the nearest leaf buffer of the same tree, and gives it a buffer of
its own beside it when that one is more than 50 um away. Clock gates are left
to the level step, which hangs each of them again. A trial of the tree step
on this run's tree (``CTS_STEP=taps`` from its ``6_2_0_tree.odb``) moved 8
registers, one of them behind its own buffer:

::

   cts: stray sink u_head.half_used\[1\]$_SDFF_PP0_/CLK, 77.8 um from clkbuf_leaf_55_clk_trunk_2_out_regs, joins clk_stray_0_out at 58.0 um
   cts: stray sink vrf_wr1_data\[180\]$_DFF_P_/CLK, 68.7 um from clkbuf_leaf_11_u_write1.u_port.out_clk, joins clknet_leaf_0_u_write1.u_port.out_clk at 10.2 um
   cts: 8 stray sinks moved to a nearer leaf, 1 of them behind a buffer of their own

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - after the tree step, SS, placement parasitics
     - a0-12
     - trial
   * - slew at ``u_head.half_used[1]/CLK``
     - 69.4 ps
     - 15.7 ps
   * - slew at ``vrf_wr1_data[180]/CLK``
     - 60.0 ps
     - 37.8 ps
   * - every clk sink
     - 292.0 to 341.9 ps (49.9 ps)
     - 294.6 to 342.9 ps (48.3 ps)
   * - padding buffers
     - 278
     - 249
   * - setup before repair
     - -62.0 ps
     - -66.1 ps

A first version also moved clock gates. The level step then hung one gate
129 um from its new branch buffer with no delay buffer between, and that gate's
clock pin went from 11.5 to 87.7 ps of slew, so gates were taken out of the
step.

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
     - PASS: SLVT 1.9% of cells, utilization 54.51% of the core less macros
   * - clock check (``make check-clock``)
     - PASS: 9,825 clk sinks, 14 of them macro pins; insertion 320.8 ps, skew
       41.6 ps at SS with the final SPEF

What failed or was not checked
------------------------------

- ``clocks`` failed on one clock pin's slew at TT (61.3 ps against 60 ps).
  The fix in the tree step was tried on this run's tree only; no whole run
  has used it yet. The row stands in ``signoff/pending``.
- ``electrical`` failed only because its pending row outlived the miss. The
  row is gone from the pending list.
- Setup lost 11.9 ps from global route to the extracted route, more than the
  5.6 ps of a0-11.
- Item 6 of the closure, SIGNOFF PASS from one ``make signoff``, is not met.
