b0-06 and b0-07 b0's detailed route in the line buffer's channels
==================================================================

Two runs of revision b0 alone, side by side, on the machine of run ab-05
(15 cores, 47 GB; every stage 2.2 to 2.5 times as long as on ab-04's):

- b0-06 routed ab-05's b0 global-route database (82a10c2) again with the
  flow's detailed route and one option more, ``-drc_report_iter_step 1``,
  which writes the router's DRC report after every pass, to find where the
  passes that ran on one worker in ab-05 spend their time.
- b0-07 built b0 from ab-05's b0 power-grid database with one change, a
  partial placement blockage in each of the line buffer's two channels
  during global placement, through the detailed route with the same
  option, and then on through the flow's later stages (below).

The counts per region come from ``flow/channel_density.tcl`` (cells in a
region, by their centres) and ``flow/drc_regions.py`` (markers of a DRC
report, by their centres). Channel 0 is bank 0's, between ``u_bank0_lo`` and
``u_bank0_hi`` (x 70.29 to 90.29 um); channel 1 is bank 1's (x 163.61 to
183.61 um); both span the macros' height, y 90.19 to 136.99 um, and open
only to the south.

b0-06: where the route's passes work
------------------------------------

The route ran at 12 threads from 03:01, beside b0-07's placement and its
route, and was stopped in its fifteenth pass (pass 14, counted from 0, as
the router does), when b0-07's route had ended. Its passes 0 to 13 gave
the counts of ab-05's passes 0 to 13 exactly (37,044, 10,008, 9,280,
1,887, 1,144, 906, 808, 697, 484, 474, 373, 297, 201, 180), so it shows
where ab-05's route worked:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - after pass
     - markers
     - channel 0
     - channel 1
     - elsewhere
     - pass time (processor)
   * - 1
     - 10,008
     - 1,537
     - 1,500
     - 6,971
     - 22.0 min (242.7)
   * - 2
     - 9,280
     - 1,640
     - 1,806
     - 5,834
     - 16.7 (180.4)
   * - 3
     - 1,887
     - 741
     - 857
     - 289
     - 11.7 (81.9)
   * - 4
     - 1,144
     - 548
     - 586
     - 10
     - 6.0 (23.7)
   * - 5
     - 906
     - 396
     - 510
     - 0
     - 4.0 (9.4)
   * - 8
     - 484
     - 289
     - 195
     - 0
     - 3.1 (6.2)
   * - 11
     - 297
     - 161
     - 136
     - 0
     - 7.5 (8.9)
   * - 12
     - 201
     - 88
     - 113
     - 0
     - 12.1 (12.3)
   * - 13
     - 180
     - 67
     - 113
     - 0
     - 13.0 (14.7)

From pass 5 on every marker lies in the two channels, most of them in the
10 um tiles at x 70 and 170 to 180 um, y 110 to 120 um: the macros'
mid-height, at the low macros' pin edges. The passes that ran on one
worker in ab-05 (12 to 17, 9 to 18 minutes each, processor time equal to
elapsed time) are those passes: passes 12 and 13 here took 12.1 and 13.0
minutes with 12.3 and 14.7 minutes of processor time, on markers that all
lie in the channels.

The channels are fuller than the band south of them and than b0's base utilization (48%). On ab-05's
databases (cell area over the region's area; hold buffers counted apart):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage
     - channel 0
     - channel 1
     - south of the line buffer
   * - a0, global route
     - 62%, 20,839 pins, 981 hold buffers
     - 63%, 21,520 pins, 1,229
     - 52%
   * - b0, global placement
     - 47%, 16,196 pins
     - 46%, 16,367 pins
     - 50%
   * - b0, after the tree and its repair
     - 63%, 21,177 pins, 923
     - 62%, 21,444 pins, 954
     - 54%
   * - b0, global route
     - 63%, 21,205 pins, 930
     - 63%, 21,652 pins, 1,004
     - 54%

a0's channels are as full, and a0's route clears them by its pass 16; b0's
extra logic raises the global route's use by 1.4 points on M2 and M3 and
3.4 on M6 (48.0%, 46.5%, 24.5% against a0's 46.6%, 45.2%, 21.1%), and in
the channels that was enough to leave the route's last passes there. The
clock tree and its hold repair add about 16 points to each channel
(47% to 63%): the macros' inputs take hold buffers beside their pins.

b0-07: the channels at most 50% usable during global placement
---------------------------------------------------------------

Change (commit 6f1a503): with ``CHANNEL_MAX_DENSITY`` set, which the
Makefile sets to 50 for b0 alone, ``flow/place.tcl`` puts a partial placement
blockage over each channel (between the low macro's east edge and the high
macro's west edge, over the macros' height) for global placement and
removes it before anything else: the placer blocks half the channel's sites
with fixed dummies, and the legaliser would take a partial blockage as a
hard one. The tree, the hold buffers and the legaliser work as before. a0
is placed as before, so that its signed-off layout rebuilds unchanged.

The run used the flow of 6f1a503 (with ``-drc_report_iter_step 1`` added to
the detailed route) and, from sign-off on, the configuration of 6cdf8b4.
It started from ab-05's b0 synthesis and power-grid database, built at
82a10c2 with the same sources, at 3 threads up to global route and 12 from
the detailed route on, as ``make signoff`` runs b0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ab-05 (b0)
     - b0-07
   * - global placement: channels 0 and 1
     - 47%, 46%
     - 25%, 24% (8,164 and 7,954 pins)
   * - global placement: HPWL, worst setup slack after it
     - 510,914 um, +67.7 ps
     - 524,568 um (+2.7%), +67.0 ps
   * - after the tree and its repair: channels 0 and 1
     - 63%, 62%
     - 36%, 35% (825 and 723 hold buffers)
   * - south of the line buffer, global route
     - 54%
     - 57%
   * - repair after the tree: hold buffers, setup WNS (SS), hold WNS (FF),
       placement parasitics
     - 4,694, +10.8 ps, -0.7 ps
     - 4,695, +8.8 ps, -3.6 ps
   * - global route: overflow, setup WNS at SS after its repair, hold WNS at FF
     - 0, -1.4 ps, +1.3 ps
     - 0, +9.8 ps, -7.0 ps (the ECO repairs hold after the route)
   * - detailed route: passes, violations at the end
     - 26, 11 (all in the channels)
     - 9, 0
   * - detailed route: time (12 threads)
     - 177 min (2:57:02), beside a0's route
     - 72 min (1:11:45), beside b0-06's route

b0-07's detailed route, pass by pass (the router moved to its guides-tiles
passes at pass 6 and to a stubborn-tiles pass at pass 8):

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - after pass
     - markers
     - channel 0
     - channel 1
     - elsewhere
     - pass time (processor)
   * - 0
     - 35,585
     - no report
     - no report
     - no report
     - 22.9 min (243.8)
   * - 1
     - 7,801
     - 102
     - 122
     - 7,577
     - 22.1 (248.3)
   * - 2
     - 6,323
     - 29
     - 45
     - 6,249
     - 14.4 (161.2)
   * - 3
     - 374
     - 1
     - 0
     - 373
     - 6.4 (66.2)
   * - 4
     - 42
     - 0
     - 0
     - 42
     - 1.5 (9.2)
   * - 5
     - 7
     - 0
     - 0
     - 7
     - 1.5 (2.0)
   * - 6, 7
     - 3, 3
     - 0
     - 0
     - 3
     - 0.8, 0.4
   * - 8
     - 0
     - 0
     - 0
     - 0
     - 1.7 (18.4)

The markers of passes 1 to 3 lie where any route starts (the centre of the
die, x 110 to 160 um, y 30 to 50 um, as in b0-06's passes 1 and 2), and
none of b0-07's passes ran on one worker. Pass 0 found 1,459 fewer
violations than ab-05's, and the route ended in 9 passes where ab-05's
left 11 after 26.

b0-07: the stages after the detailed route
------------------------------------------

From the routed database on, the run went through the flow's later stages
at 12 threads, beside a CI run from 05:26 to 06:10, and then through the
judgement that ``make signoff`` gives b0 (the views, ``signoff run
signoff/vlsu_b0.toml -D rev=b0 -j 12`` and the own checks, each by its make
target), with a0's final database from ab-05 as the frozen start and as
the floorplan comparison's reference.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - ab-05 (b0)
     - b0-07
   * - ECO repair
     - 305 s; routed setup WNS -18.1 ps (SS), hold WNS -7.5 ps (FF)
     - 407 s; routed setup WNS -3.8 ps (SS), hold WNS -9.9 ps (FF); 306
       cells added, 1 resized, 604 nets changed
   * - ECO route
     - 4,446 s; 876, 187, 147, 111, 108, 102, 87, 87, 23, 23, 23, 5, 5,
       then 3 to its pass 25
     - 1,602 s (beside CI); 899, 99, 57, 0
   * - fix stage
     - stopped in its first route
     - 21 s, nothing to fix
   * - final report (the flow's timing)
     - not reached
     - setup WNS +15.5 ps at SS, hold WNS +4.8 ps at FF; 76,394 cells,
       1.50% SLVT
   * - own checks
     - not reached
     - scan shift, four-state run, cell check, clock check (insertion
       329.4 ps, skew 74.2 ps), floorplan comparison with a0 (empty) and
       its moved-macro case: all passed
   * - ``signoff run`` (06:11 to 07:01, beside the CI run of c7f0c44 from
       06:37)
     - not reached
     - ``SIGNOFF FAIL vlsu-b0 (not signed off): 29 passed; failed: slack,
       clocks; not applicable: antenna, levels, faults``; rtl passed (7 of
       7 items, 1,141 s), and so did routing, DRC, LVS, frozen, equiv,
       gatesim, mutants and the rest; setup slack +15.5 ps, power 112.2 mW

``slack`` failed on hold alone::

   fail hold/func/SS: -0.0016 ns (at least 0), l1d_ret1_data[61] to return_data[61]$_DFF_P_/D; 1 of 21593 endpoints miss
   fail hold/func/FF: -0.004918 ns (at least 0), disp_esize[0] to u_intake.g_entry[1].value[80]$_DFF_P_/D; 44 of 21593 endpoints miss, by 0.08658 ns in all

(and the same at TT, and in the shift mode), where the flow's final report
gave +4.8 ps at FF. Every failing path starts at an input port. The port
budgets count from the clock pin of the register whose arrival is nearest
the mean (``at_mean_arrival``, read with the SDC), and the flow read the SDC
before the extracted parasitics, so it chose that register from the
estimated ones. On b0-07's final database, read in that order, the
reference was ``return_data[256]$_DFF_P_/CLK`` and the worst hold slack to
``u_intake.g_entry[1].value[80]`` +4.85 ps; read after the SPEF, the
reference was ``u_write0.u_port.g_entry[1].value[170]$_DFF_P_/CLK`` and the
slack -4.81 ps, as in sign-off (-4.9 ps). ab-04's b0 and every a0 run
passed sign-off's hold items with the same order.

Change (commit c7f0c44): with ``PARASITICS_FIRST`` set, which the Makefile
sets for b0 alone, the ECO repair and the final report read the SPEF before
the SDC (``read_constraints_and_parasitics`` in ``flow/corners.tcl``). a0
keeps the order of its signed-off layout. b0-07 was taken again from its
routed database (``6_4_route.odb``) with the flow of c7f0c44: the repair
then saw hold WNS -5.4 ps at SS and -16.9 ps at FF on the routed design,
and added 441 cells (1 resized, 874 nets changed).

``clocks`` failed on the clock pins' slew at TT::

   fail slew/func/TT 95.153 ps (at most 60), return_data[698]$_DFF_P_/CLK; 15 of 9868 pins over

``return_data[698]`` sits at (73.06, 134.73) um, at the north end of bank
0's channel, on the leaf ``clknet_4_15__leaf_u_return0.data_clk`` of the
return data's gated clock (10 sinks), whose buffer
``clkbuf_4_15__f_u_return0.data_clk`` stands at (33.91, 90.18) um, at the
south-west corner of ``u_bank0_lo``: its sinks span x 33.9 to 73.3 um and y
90.2 to 134.7 um, on both sides of the macro. The tree step's database
(``6_2_0_tree.odb``) shows the same leaf, so the tree built it so; nothing
after it moved the buffer or the register. In ab-05's b0 the same register
was on a leaf whose buffer stood 6 um from it (sinks within 76.4 to 77.3 by
130.1 to 136.1 um). The buffer's place is where the legaliser would put a
buffer placed over the macro. The tree step's log shows how the leaf
came about: the gate ``u_return0.u_data_gate`` (513 registers) was split
into four gates of 128 registers each by halving its registers' spread
twice (flow/cts.tcl), and the original gate kept a quarter whose registers
lie on both sides of ``u_bank0_lo``, west of it and in bank 0's channel;
the tree of that quarter (``Generating H-Tree topology for net
u_return0.data_clk``) hangs the far registers on a leaf whose buffer could
not stand over the macro. The flow has no change for it yet.

b0-07 again from its routed database (c7f0c44)
----------------------------------------------

The ECO route took 1,824 s (beside the CI run of c7f0c44) and 5 passes
(1,789, 146, 90, 6, 0); the fix stage had nothing to fix (18 s); the final
stage gave setup WNS +13.0 ps at SS and hold WNS +2.7 ps at FF in the flow's
report, now with the reference register that sign-off uses, and 76,529
cells (1.5% SLVT). The tree is the one above, so the clock slew of
``clocks`` stands as it was.

The whole ``signoff run`` was not repeated on this database. The make of
the views that begins ``make signoff``'s judgement, run without the option
that held the routed database, began rebuilding b0 from its tree step,
since ``flow/corners.tcl`` had changed after it: it rewrote the databases
and logs of the tree to the global route (the same stages at the same
thread count) and was stopped at 07:40 in the detailed route's pin access,
before that route wrote anything but an empty log. b0-07's detailed-route
log survives as the run's standard output, from which the pass table above
is taken; the final database of this section was not touched. In its place
``signoff run signoff/vlsu_b0.toml -D rev=b0 --only slack`` ran on the
final database:

::

   PASS  slack        36 of 36 items passed, 323 s
   figures: period_ns=1.176 setup_slack_ns=0.012989 hold_slack_ns=0.004318

so c7f0c44 removes the hold misses at the input ports: setup +13.0 ps and
hold +4.3 ps over every corner and both modes, as sign-off measures them.
The other checks were not run on this database; ``clocks`` would judge the
same tree as above.

What stays open
---------------

- b0 as built from 6f1a503 and c7f0c44 is not signed off: ``clocks`` fails
  on the slew of 15 clock pins at TT (95.2 ps, limit 60 ps) on the leaf
  above. The tree step needs a change for a leaf whose buffer lands on the
  far side of a macro from its sinks, judged on the tree step's database
  before anything after it runs.
- No whole ``make signoff`` has run with the channel blockage; the estimate
  of about 5 h 30 min on a machine like ab-05's rests on b0-07's stage
  times.
- The band south of the line buffer is 3 points fuller (57% against 54%)
  since the cells left the channels; its route converged in b0-07.
- a0 keeps its placement and its order of constraints and parasitics, so
  that its signed-off layout rebuilds unchanged.
