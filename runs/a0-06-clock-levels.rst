a0-06 Clock levels and the judged global route on the 20 um floorplan
=====================================================================

Runs a0-04 and a0-05 left two things open on the 20 um floorplan: clk
arrivals spread by 105 ps, and the overflow after repair's incremental route
was not measured. Both were taken up on the databases of a0-04
(``6_1_stitch.odb``) and a0-05 (``6_3_global_route.odb``), stage by stage, with
4 threads.

Clock levels
------------

The ``tree`` and ``taps`` steps of ``flow/cts.tcl`` were run on the stitched
database of a0-04, and the arrivals read by the step's own survey (slow corner,
placement parasitics, every clk sink with the 14 macro clock pins).

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - taps step
     - earliest
     - latest
     - spread
   * - a0-04 (gates and taps straight on register-tree nets)
     - 253.5 ps
     - 358.9 ps
     - 105.4 ps
   * - a branch buffer (BUFx8) beside the chosen net's driver
     - 249.9 ps
     - 338.6 ps
     - 88.7 ps
   * - and the xbar and rotate gates split in four, gates aimed at the middle
       of the ungated registers' spread, four passes
     - 245.0 ps
     - 331.3 ps
     - 86.3 ps
   * - and each branch's delay measured on the last pass, BUFx12f branch
       buffers (0b15773, renamed nets 6795a24)
     - 252.6 ps
     - 322.7 ps
     - 70.1 ps

What the survey showed at each step:

- Gates and macro taps had been hung straight on nets of the ungated register
  tree. Their long wires slowed the registers of those nets: the ungated
  registers alone spread from 253.9 to 336.2 ps, where the builder's own tree
  had spread them by 43 ps. A branch buffer beside the net's driver keeps that
  load off the net.
- The xbar and rotate gates (1,052 and 1,088 registers) arrived 50 and 29 ps
  apart from first to last register, and the xbar gate was late even from the
  trunk's end. Split in four by location, each copy has 263 or 272 registers.
- The level of a gate was predicted with 20 ps for the branch buffer and
  0.15 ps/um of wire; the return-port gate came 55 ps later than predicted.
  From the second pass the branch's delay is the one measured on the last
  pass, and the prediction held.

At the fast corner the last step's arrivals are 170.2 to 218.2 ps (48.1 ps).
These are placement-parasitic figures; ``flow/check_clock.tcl`` judges the
routed tree.

Global route after repair
-------------------------

The a0-05 database, already repaired, was routed again from scratch:

- with the platform's 0.25 adjustment on M2 to M7: 72 overflow, one track in
  68 gcells between the northern macros (x 69 to 91 um, y 108 to 129 um) on
  M3, M5 and M7, while M5 to M7 were 5 to 27% used, and the router asked for
  less adjustment (GRT-0704);
- with 0.25 on M2 and M3 and 0.10 on M4 to M7: no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              543184        257162           47.34%             0 /  0 /  0
   M3              733152        326932           44.59%             0 /  0 /  0
   M4              634307        248194           39.13%             0 /  0 /  0
   M5              743734        116028           15.60%             0 /  0 /  0
   M6              667232        134140           20.10%             0 /  0 /  0
   M7              668382         28268            4.23%             0 /  0 /  0
   Total          3989991       1110724           27.84%             0 /  0 /  0

The route without overflow still wrote a congestion report with 168 markers,
byte for byte those of a0-05's first route, so the file is no measure.
``flow/route.tcl`` now judges the last Total line of the router's table in the
route's log (e521dd1, c164b80), and fails when that table is missing or when
the router warns of congestion that the table does not show; the three logs of
this run gave 72, 0 and the failure.
