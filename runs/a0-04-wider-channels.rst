a0-04 Wider bank channels, global route without overflow
========================================================

Run a0-03 overflowed in the line-buffer bank channels. This run widened each
bank's channel from 14 to 20 um (``bank_channel`` in ``flow/floorplan.tcl``) and
took the synthesised netlist of 9c3b005 from floorplan to global route
(``make .../6_3_global_route.odb``, 8 threads, about 60 minutes). The back-half
scripts were those of the working tree during the run, which 48f175a committed
with small later changes (the stitch step's chain list among them).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - a0-03, 14 um
     - a0-04, 20 um
   * - placed WNS / TNS at SS, ideal clocks
     - -1.0 / -1.1 ps
     - -14.9 / -63.3 ps
   * - cells after the clock tree
     - 74,642
     - 74,003
   * - SLVT after the clock tree
     - 1.2%
     - 1.4%
   * - clk arrivals at SS, placement RC
     - 282 to 362 ps
     - 254 to 359 ps
   * - global route overflow
     - 404
     - 0
   * - SS setup WNS / TNS at global route
     - -51.9 / -3,825 ps
     - -56.3 / -539 ps
   * - FF hold WNS at global route
     - -27.0 ps
     - -13.2 ps
   * - wire length
     - 875,537 um
     - 774,409 um

From the router::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              543184        264912           48.77%             0 /  0 /  0
   M3              733152        330818           45.12%             0 /  0 /  0
   M4              564741        226916           40.18%             0 /  0 /  0
   M5              649206        115341           17.77%             0 /  0 /  0
   M6              513781        142850           27.80%             0 /  0 /  0
   M7              512525         24681            4.82%             0 /  0 /  0
   Total          3516589       1105518           31.44%             0 /  0 /  0

The wider channels removed the overflow and 11% of the wire. The clock arrivals
spread by 105 ps in this run against 80 in a0-03, since the macro taps and gate
levelling of ``flow/cts.tcl`` were tuned on the old floorplan; the spread is
read by the stage's own survey with placement parasitics, not by
``flow/check_clock.tcl``.

Repair after global route stopped in the incremental global route::

   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (173, 47) usage=65535 limit=3400

A usage of 65,535 is a counter that went below zero, not real demand, since the
same edges had no overflow a step earlier. The database before repair is
saved. Not run: detailed route, GDS, sign-off. Next: the incremental route
fault (the clock nets' non-default rules are the first suspect), clock
insertion and skew on this floorplan, and the 22 setup endpoints.

a0-05 Global route without the clock nets' non-default rule
-----------------------------------------------------------

The same ``6_2_cts.odb`` was routed again with the non-default rule taken off
the 50 clock nets that had one, as ``flow/route.tcl`` now does. The first global
route again had no overflow, and the repair after it ran through::

   global_route slow: setup WNS -39.1 ps, TNS -342.1 ps, hold WNS -2.5 ps
   global_route fast: setup WNS 264.9 ps, TNS 0.0 ps, hold WNS -10.6 ps
   global_route_repaired slow: setup WNS -22.3 ps, TNS -31.2 ps, hold WNS 12.6 ps
   global_route_repaired fast: setup WNS 223.0 ps, TNS 0.0 ps, hold WNS 1.3 ps
   cells 74526, SLVT 1129 (1.5%)

The incremental route at the end of repair warned of congestion (GRT-0115)
without writing its congestion report, so its overflow was not measured, and
the step failed on that, as it should. Detailed routing was not started. The
clock nets now route with default spacing, which the clock check and the
detailed route's DRC have yet to judge.
