a0-07 First full pass of the trial netlist, stopped in detailed routing
=======================================================================

``make signoff`` in a clean checkout of 4523498 (RTL of the trial netlist,
before the freeze), build folder empty, 8 threads. It ran from synthesis
through global route and repair and into detailed routing, and was stopped
by hand 49 minutes into detailed routing, after the router's first pass, to
give the machine's memory (21 GB for this router) to the frozen netlist's run
a0-08. It reached no GDS and no sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 8,134 um2 of cells on the trial outline (44.7%), 256 s
   * - placement
     - 67,643 cells, 49.5% of the core less macros, SLVT 0.2%; global
       placement 1,106 s
   * - clock tree (placement RC)
     - every clk sink 252.6 to 322.7 ps at SS (70.1 ps); 4,567 hold buffers
       in the functional mode, 5 in shift; 73,089 cells
   * - after the tree and repair
     - SS setup +2.0 ps; FF hold -0.9 ps (func), +5.0 ps (shift)
   * - global route
     - overflow 0; SS setup -48.4 ps, TNS -359.7 ps; FF hold -13.9 ps
   * - after repair, routed afresh
     - overflow 0; SS setup -4.0 ps, TNS -4.1 ps; FF hold -8.4 ps;
       73,311 cells, SLVT 1.5%
   * - detailed route, first pass
     - 31,047 violations after 37 minutes, 20.7 GB (peak 22.4 GB); stopped in
       the second pass

From the router, after its first pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0    288      0    247      0     36      0      4      0
   EOL                  0   1874      0    379      0    210      0     49      0      3      0      0
   Metal Spacing       72    690      0   1499      0    477      0     46      0      5      0      4
   Recheck              6   5102      0   2954      0    617      0    116      0     15      0      0
   Short                0   2720     86    656     19    610     14    224      7     43      1      3
   eolKeepOut           0   9258      0   1275      0   1074      0    348      0     15      0      0

What it decided:

- The flow runs unattended from an empty build folder through global route on
  this design, with the clock tree of a0-06 and the global-route judgement
  on the router's table.
- The FF hold that global routing leaves (-8.4 ps) needs repair on the routed
  database; the timing ECO stage (``flow/eco.tcl``, 4ff49b3) was added for it.
- Two detailed routes do not fit in this machine's memory side by side, so
  runs at detailed routing go one at a time.

An earlier detailed route of the a0-05 database (a separate trial, also
stopped) had 30,790 violations after its first pass, in 41 minutes.
