a0-03 Scan chains, clock tree and a first global route
======================================================

The back half of the flow (``make scan-stitch cts`` and the global step of
``make route``) ran on a copy of the placed database of run a0-02's flow taken
before the request store-bit fix (RTL of 710ed67), with the line-buffer bank
channels at 14 um. The scripts are those committed with this record. 8 threads.

Scan. Eight chains of 1,237 or 1,238 flops on ``clk`` and one of 55 on ``pclk``,
stitched by placement. No chain mixes clocks or ends on a synchroniser's first
stage. The placed database had ``scan_en`` unbuffered, 9,973 loads at 93 ns of
slew, so the stitch step buffers the port and repair builds a tree on it.

Clock tree. A three-buffer trunk from the south-west corner to the centre of the
register mass (118 um, 97 ps), the 21 clock gates upsized to ICGx4 and moved to
their registers, and the macros' clock pins hung on the register tree through
tap buffers. The tree builder's own latency balancing put delay buffers ahead
of the ungated registers and was undone. Measured by ``flow/check_clock.tcl``
over all 9,911 ``clk`` sinks with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - tree
     - insertion
     - skew
     - limit
   * - stock balancing, five-buffer trunk
     - 503 ps
     - 91 ps
     - 350 / 80
   * - macros on nearest leaf nets
     - 408 ps
     - 129 ps
     - 350 / 80
   * - as built (6_2_cts)
     - 362.0 ps
     - 79.6 ps
     - 350 / 80

Insertion misses the limit by 12 ps, and skew meets it by 0.4 ps::

   check_clock: 9911 clk sinks with placement estimate parasitics, 14 of them macro clock pins
     earliest 282.4 ps at u_resbuf1.u_macro/clk
     latest 362.0 ps at u_request1.u_port.g_entry[0].value[87]$_DFF_P_/CLK
   FAIL insertion: 362.0 ps, at most 350
   PASS skew: 79.6 ps, at most 80

Hold (DR-14). The macros are already the earliest sinks, so an earlier macro tap
would spend skew that is not there. Hold is met by delay cells: 6,152 HB4 cells
in the functional mode and 3 in shift (3.3% area). 2,462 of them sit on scan
links between flops of different clock gates, which stitching by gate group
would remove.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 15 15

   * - stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - after the tree
     - -101.8 / -432.9 ps
     - -70.2 ps
     - 276.9 ps
     - -71.9 ps
   * - after repair, placement RC
     - 1.7 / 0.0 ps
     - 8.1 ps
     - 277.8 ps
     - 0.8 ps
   * - global route RC, before repair
     - -51.9 / -3,825 ps
     - 1.0 ps
     - 263.8 ps
     - -27.0 ps

Global route on M2 to M7 (M1 carries rails and pin access) gave an overflow of
404 gcells (M2 10, M3 67, M4 36, M5 62, M6 193, M7 36), all of it in the two
line-buffer bank channels, along the macro pin edges and across the channel
mouths (blue below, clock cells in red). Each 14 um channel carries 2 x 264
macro pins, the bank write and read data, the return registers and now the
macro hold cells, and opens only to the south. Layer adjustments can't cure
that, so no detailed route was started, and ``route.tcl`` now stops at global
route on any overflow or on setup below -10 ps.

.. image:: a0_03_overflow.png
   :width: 600

What followed: the bank channel is widened to 20 um, which the fixed outline
still allows, and the flow is run again to global route. Still open from this
run: clock insertion, the shift-mode bound that also catches ``rst_n`` (-3.7 ns,
a constraint fault in ``constraints/vlsu.shift.sdc``), a shift hold of -19 ps at
the ``rst_n`` synchroniser, and the trunk, which routes on M4 to M7 rather than
M6 and M7. The clock figures after global route (353.7 ps, 101.1 ps) were read
from parasitics that lost 135 entries of the trunk nets, which share their
buffers' names, and are not used. All figures rest on the macros' typical-only
views and are estimates.
