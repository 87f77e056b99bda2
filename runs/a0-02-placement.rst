a0-02 Placement on the designed floorplan
=========================================

``make place`` took the synthesised netlist through floorplan, scan flop swap,
power grid, timing-driven global placement, repair and detailed placement, on
8 threads in about 24 minutes (global placement 916 s, 1.3 GB).

.. image:: a0_place.png
   :width: 600

The picture is of this run's ``5_place.odb``: line-buffer banks across the north
edge with each bank's two macros facing a shared channel, micro-op tables in the
north-west, op payload on the west edge, result buffers in the south corners,
and M7 supply straps.

The outline is a 212.6 x 133.1 um core from the first synthesis, 7,995 um2 of
cells over 0.44 plus the macros, at 1.6:1. At this commit synthesis gives
8,134 um2, 44.7% of the core less macros, so the outline is derived again at
RTL freeze.

Before and after repair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - global placement
     - detailed placement
   * - WNS at SS
     - -140.4 ps
     - -1.4 ps
   * - TNS at SS
     - -39,649 ps
     - -2.1 ps
   * - placed cells
     - 67,794
     - 67,794
   * - SLVT cells
     - 0
     - 113 (0.2%)
   * - utilization, core less macros
     -
     - 49.5%

The worst paths start at the head-op pointer (``head[2]``) and end at
``u_head.next[5]`` and ``next_slot[4]``, through about 29 cells of AND, OR4/OR5,
OA211 and AO222. Repair met them by sizing and by 113 SLVT swaps. They have no
margin for the clock tree and routing, so they are the first RTL fix if the tree
shows them again::

   Startpoint: head[2]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_head.next[5]$_SDFF_PP0_
    1    1.3   29.8   57.9   57.9 v head[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    1    0.6   16.4   28.4 1113.8 ^ _119398_/Y (OA211x2_ASAP7_75t_L)

Checks on this database: the floorplan and scan check passes (macro places and
orientations, keep-outs, pin sides and order, layers, scan flops), and the
early sign-off run passes lock, placement taps, sdc, constrained and exceptions.
Not run here: clock tree, hold, routing, IR drop.
