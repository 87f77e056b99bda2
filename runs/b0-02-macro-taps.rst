b0-02 Bank 0's channel and the macro taps
=========================================

Revision b0 was built to global route at commit 863fdab, at 3 threads, in
a0's floorplan taken from the power-grid database of run a0-13 (``make REV=b0
THREADS=3 FROZEN_DB=... build/vlsu_b0/6_3_global_route.odb``), beside that
run. Then the tree step was run again on its tree database with one change,
and the stages after it to global route (b0-03).

b0-02: commit 863fdab
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis and placement
     - 69,726 cells placed, 9,204 um2, 50.8% of the core less macros,
       global placement 918 s
   * - tree step
     - 16 stray sinks moved to a nearer leaf; 284 padding buffers; every clk
       sink 286.8 to 336.6 ps at SS (49.8 ps), 190.9 to 228.9 ps at FF,
       placement parasitics
   * - repair after the tree
     - 5,156 hold buffers; SS setup +13.4 ps, FF hold -5.2 ps
   * - first global route
     - overflow 0; SS setup -7.7 ps, FF hold -17.2 ps
   * - repair, then the whole route again
     - 82 buffers and 57 resized cells on 74 slew violations, 2 cells
       resized for setup, 1 hold buffer; **overflow 40** (M2 4, M4 22, M5 6,
       M6 8), SS setup -18.6 ps, FF hold -22.7 ps; the step stops
       ("not ready for detailed routing")

Every one of the 19 congested gcells lies on an edge of bank 0's channel,
the 20 um between line-buffer macros ``u_bank0_lo`` (x 37.04 to 70.29 um) and
``u_bank0_hi`` (x 90.29 to 123.54 um), at x 68.4 to 70.1 um and 90.1 to
91.8 um, y 103 to 117 um, where the macros' M4 pins are reached. The nets
there are the banks' write data, L1D return 0's data and hold buffers.

Cause
-----

Cells in the window x 60 to 100 um, y 95 to 125 um, on the global route
database (its free part is the channel, 20 x 30 um):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - cells
     - a0-13
     - b0-02
     - b0-03
   * - hold buffers
     - 404, 41.2 um2
     - 580, 58.9 um2
     - 358, 36.5 um2
   * - repair buffers
     - 314, 25.9 um2
     - 439, 35.2 um2
     - 376, 30.5 um2
   * - clock padding and taps
     - 16, 4.2 um2
     - 39, 10.2 um2
     - 21, 5.5 um2
   * - logic
     - 1,874, 262.2 um2
     - 1,909, 270.3 um2
     - 1,896, 270.1 um2
   * - all
     - 350.9 um2
     - 394.3 um2
     - 362.2 um2

The logic grew by 8 um2 there; hold, repair and clock buffers by 35 um2.
The clock arrival at each macro clock pin, with the parasitics of the
first global route:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro, SS / FF (ps)
     - a0-13
     - b0-02
     - b0-03
   * - ``u_bank0_lo``
     - 316.4 / 217.5
     - 341.3 / 240.6
     - 298.8 / 207.2
   * - ``u_bank0_hi``
     - 308.5 / 213.7
     - 312.0 / 217.9
     - 296.4 / 205.2
   * - ``u_bank1_lo``
     - 340.1 / 246.1
     - 303.5 / 210.0
     - 293.1 / 202.5
   * - ``u_bank1_hi``
     - 302.5 / 210.4
     - 318.2 / 224.5
     - 301.3 / 214.5
   * - other six macro taps
     - 295.9 to 318.5 / 206.7 to 216.8
     - 291.1 to 326.6 / 200.6 to 225.7
     - 284.6 to 301.9 / 197.1 to 208.4

The ungated registers' median was 299.9 ps at SS and 202.1 ps at FF in b0-02
(placement parasitics). A macro clocked late takes in data launched on time,
so each input needs hold buffers for the difference: b0-02 clocked bank 0's
low half at 240.6 ps at FF with the route's parasitics (224.2 ps on the
placement estimate, 22 ps after the registers' median), and its hold buffers
sat in the channel beside it. a0 had its late macro at bank 1's low half, whose channel
had room.

The tree step hangs each macro tap on the net of the tree whose predicted
arrival is nearest the middle of the ungated registers, four times from fresh
arrivals. Its log shows b0's taps on another net 21 times in the 24 tap choices
of passes 2 to 4, the last move of each unmeasured: ``clk_macro_tap_1`` (bank 0's low half) moved to
``clknet_3_0_0_clk_trunk_2_out_regs`` in pass 4, predicted 271.1 ps for an
aim of 273.1 ps, and came out at 321.4 ps on the placement estimate after
padding, where the registers had moved by about 27 ps. The prediction of a
new net (the net's arrival, the measured branch stage, and 0.15 ps for every
um of new wire) is off by tens of ps where the wire is long, and the aim
itself moves by up to 14 ps from pass to pass as the clock gates move.

Change (b0-03)
--------------

A macro tap now changes nets only when the best net is predicted to come
nearer to the aim than the tap's measured arrival by more than
``TAP_MOVE_MARGIN`` (flow/cts.tcl, GATE AND MACRO LEVELS). The Makefile sets
it to 10 ps for b0 only: a0's tree is built as before, so that a0's
signed-off layout rebuilds unchanged. Commit 8fb5933.

The trial ran the tree step and every stage after it to global route, at 3
threads, from b0-02's ``6_2_0_tree.odb``, with the flow of 8fb5933:

::

   cts: pass 2, clk_macro_tap_1 stays, measured 279.5 ps for 279.8; best other clknet_leaf_1_clk_trunk_2_out predicted 279.2
   cts: pass 3, clk_macro_tap_1 stays, measured 286.1 ps for 285.0; best other clknet_leaf_1_clk_trunk_2_out predicted 285.8
   cts: pass 4, clk_macro_tap_1 on clknet_1_1_0_clk_trunk_2_out, 1 delay buffers, predicted 262.4 ps for 270.8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - b0-02
     - b0-03
   * - taps that changed nets in passes 2 to 4 (a0-13: 22 of 24)
     - 21 of 24
     - 11 of 24 (pass 4: the aim fell by 14 ps)
   * - padding buffers
     - 284
     - 248
   * - every clk sink, SS / FF (placement)
     - 286.8 to 336.6 / 190.9 to 228.9 ps
     - 279.3 to 328.9 / 186.4 to 219.4 ps
   * - hold buffers after the tree (func, shift)
     - 5,156, 3
     - 4,694, 23
   * - first global route: overflow, SS setup, FF hold
     - 0, -7.7 ps, -17.2 ps
     - 0, -7.3 ps, -10.3 ps
   * - after repair: overflow, SS setup, FF hold
     - 40, -18.6 ps, -22.7 ps
     - 0, -1.4 ps, +1.3 ps
   * - global route demand
     - 32.69%
     - 29.96%

Every macro pin now arrives within 284.6 to 301.9 ps at SS with the route's
parasitics, and the channel holds 32 um2 fewer cells than in b0-02.

What stays open
---------------

- The margin keeps a tap from chasing a moving aim, but pass 4's moves are
  still unmeasured; in b0-03 they happened to land well. A last measuring
  pass, or an aim fixed before the gates move, would make the step sure.
- a0 keeps the old rule. Its own late macro (bank 1's low half, 340.1 ps at
  SS) costs hold buffers in a channel with room; a0's layout is signed off
  with it.
- b0's detailed route has not finished. A trial on b0-03's global route at
  3 threads, run inside an 18 GB memory limit beside a0-13's ECO route so
  that it, not a0-13, would be stopped first, was stopped by that limit at
  70% of the first pass (18.3 GB resident, 72 minutes into the step, 17,059
  violations so far). A second trial at 6 threads, with a 26 GB limit, ended
  its first pass after 47 min 33 s with 37,044 violations (a0-13 at 12
  threads: 31,901; corrected after run ab-02, this record first gave
  10,008, the second pass's figure) at up to 21.5 GB resident, and was in its second pass
  when this record landed; the stop ends it. b0's ECO and sign-off follow
  from its route.
