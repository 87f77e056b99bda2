ab-07 The seventh make signoff of both revisions, SIGNOFF PASS for each
=======================================================================

``SIGNOFF_ARGS=--record make signoff`` (both revisions) in a clean checkout
of 1e5c90d (a worktree, build folder empty), on the machine of ab-06 (15
cores, 47 GB): a0 at 12 threads, b0 at 3 up to global route, both routes
and every stage after them at 12. Beside it ran the CI command on a clean
clone of 1e5c90d with an empty HOME, niced (13 passed, 0 failed, in about
20 minutes).

The run ended after 2 h 23 min with both verdicts SIGNOFF PASS and every
own check passed::

   SIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vlsu-b0: 30 passed; not applicable: antenna, levels, faults, record
   a0: 8 passed, 0 failed; SIGNOFF PASS vlsu-a0: 29 passed; ...
   b0: 9 passed, 0 failed; SIGNOFF PASS vlsu-b0: 30 passed; ...
   signoff: 2:23 total 17 passed, 0 failed

This is the first single ``make signoff`` that signs off both revisions,
and both at the current RTL (54665f9, loads with no active byte keep the
pacing rule). It is release 1.0.

What changed since ab-06
------------------------

In ab-06 a0's detailed route of the new RTL did not converge: 282
violations after pass 16 and 1,712 after pass 17. Its late passes each took
about 8 minutes of elapsed time for as much CPU time, that is one worker,
the pattern that b0's route showed in ab-05 when its line buffer channels
were full (run b0-06). a0 had kept the placement, tree and ECO rules of
its signed-off layouts so that they would rebuild unchanged, which the RTL
change ended anyway. 1e5c90d therefore applies b0's five rules to both
revisions (Makefile, layout rules of both revisions):

- the line buffer channels at most 50% usable in global placement,
- the far-leaf rule of the tree step (60 um),
- the macro tap margin (10 ps),
- the delay cells freed only after the ECO's slew and capacitance repair,
- the extracted parasitics read before the constraints in the ECO and the
  final report.

It also sends a0's detailed route first (tests/signoff.sh): every later
revision is judged after a0's flow, so a0's route is on the run's critical
path, where in ab-06 it waited about 40 minutes behind b0's.

Schedule
--------

Times from the start of the run (23:26), stage times from each stage's
``.time`` file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - a0 (12 threads)
     - b0 (3 threads, route 12)
   * - power grid (a0 alone)
     - 0:00 to 0:02
     -
   * - synthesis, global placement
     - 102 s, 538 s
     - 115 s, 603 s
   * - tree, taps, repair, shift mode
     - 64, 163, 149, 45 s
     - 63, 183, 208, 60 s
   * - global route
     - 202 s, ends at 0:23; overflow 0, setup WNS +25.3 ps at SS
     - 318 s, ends at 0:30; overflow 0
   * - detailed route
     - 0:23 to 0:52 (1,698 s): 31,291, 5,469, 4,420, 170, 1, 1, 1, 0
       violations after passes 0 to 7
     - waited for a0's fourth pass (about 20 minutes), 0:50 to 1:22
       (1,894 s): 34,860, 7,719, 6,169, 349, 12, 7, 1, 0
   * - ECO
     - extract 44 s, repair 144 s (239 hold buffers, 14 buffers on 7 nets
       for slew), ECO route waited 25 minutes for b0's first passes, then
       866, 37, 26, 1, 0; fix stage empty (11 s)
     - extract 45 s, repair 145 s, ECO route 1,003 s: 840, 62, 42, 2, 2,
       0; fix stage empty (10 s)
   * - final stage, GDS
     - 104 s, 11 s; flow ended at 1:51
     - 115 s, 12 s; flow ended at 1:51
   * - ``signoff run`` and own checks
     - 1:51 to 2:23 (``-j 4``); slowest checks drc 1,856 s, mutants
       1,885 s
     - 1:52 to 2:16 (``-j 12``); slowest check clocks 1,430 s

The machine held at most 32.0 GB, at 2:04, while both ``signoff run``
commands ran.

a0
--

With the channels held half usable, a0's global route came out at setup
WNS +25.3 ps at SS (ab-06: +8.8 ps), and its detailed route reached 0
violations after 8 passes in 28 minutes, where ab-06's had not after 18
passes in over two hours. The tree step's far-leaf rule changed five
leaves in its first pass and found none over 60 um in its second. The
taps step's fourth and last pass, whose moves that step does not measure,
moved 4 of a0's 8 macro taps (b0's: 3 of 8; ``6_2_1_taps.log``). The flow's
final report: setup WNS +30.8 ps at SS, hold WNS +4.9 ps at FF.

Sign-off's figures::

   setup/func/SS : 0.030761 ns (at least 0), u_write0.write_pointer[1]$_SDFF_PP0_/QN to u_slots.offset[12][2]$_DFFE_PP_/D
   hold/func/FF : 0.004653 ns (at least 0), l1d_ret0_data[304] to return_data[816]$_DFF_P_/D
   slew/func/TT : 50.937 ps (at most 60), rotated[272]$_DFF_P_/CLK; 0 of 9866 pins over
   drop/VDD : 1.2936 % (at most 3), 9.05 mV at output1284 (20.385, 135.27)
   drop/VSS : 1.3509 % (at most 3), 9.46 mV at u_payload_hi.u_macro (19.44, 64.752)
   total : 110.9 mW on the run test=workload,empty_rate, mode func, corner TT

The own checks on the final database: scan shift through all nine chains,
the four-state run, the cell check (73,980 cells, SLVT 1.56%, utilization
54.07%) and the clock check (insertion 318.5 ps, skew 67.6 ps) passed.

a0's ``rtl`` check passed (7 of 7 items, 1,348 s), with ``patience = 3``,
inside a whole run. Its note says that it is not a full proof: 2 of 32,538
compare points (``u_request0.u_port.g_entry[0].value[0]`` and
``g_entry[1].value[0]``) rest on 20,000 random cycles; b0's check has the
same note for the same two points of 32,544.

b0
--

b0's inputs are those of ab-06 with f4724e4's delay cell rule, and its
stages repeated run b0-08: the same detailed route and ECO route passes,
and a final DEF (its date line aside) and netlist identical to b0-08's. The
flow's final report: setup WNS +10.0 ps at SS, hold WNS +4.0 ps at FF.
Sign-off's figures::

   setup/func/SS : 0.010003 ns (at least 0), head[1]$_SDFF_PP0_/QN to u_rotate.g_step[0].unturned[910]$_DFF_P_/D
   hold/func/FF : 0.003967 ns (at least 0), u_xbar.data[3][184]$_SDFF_PP0_/QN to u_resbuf1.u_macro/wd_in[184]
   slew/func/TT : 49.796 ps (at most 60), transfers[15]$_SDFF_PP0_/CLK; 0 of 9868 pins over
   drop/VDD : 1.2997 % (at most 3), 9.1 mV at output1303 (20.385, 135.81)
   drop/VSS : 1.4794 % (at most 3), 10.4 mV at output1303 (20.385, 136.08)
   total : 111.2 mW on the run test=workload,empty_rate, mode func, corner TT

``frozen`` passed against a0's final database of this run, and so did the
floorplan comparison with a0 and its own check (a moved macro must fail
it). The own checks: scan shift, four-state run, cell check (76,974 cells,
SLVT 1.48%, utilization 55.59%) and clock check (insertion 314.2 ps, skew
58.8 ps) passed.

Both revisions' figures are in runs/revisions.rst (``make revision-table
RUN=ab-07 COMMIT=1e5c90d``), and ``--record`` renewed runs/signoff.csv.

.. image:: ab_07_a0_route.png
   :width: 480

a0's routed layout (M5, M6, clock cells in red), from ``make route-image``
on this run's final database. b0's picture from this run is the same file,
byte for byte, as b0-08's (runs/b0_08_route.png).

Not run or unchecked
--------------------

- ``signoff run --release`` was not run. The configurations list no fault,
  so its extra bars would have had nothing of their own to judge; the
  release is the whole ``make signoff`` above.
- The SRAM macros have typical-only timing and abstract power, so the slack
  of paths through them, the power and the IR drop are estimates
  (sign-off's notes).
- The route's memory gate (flow/route_gate.sh) held a0's ECO route for 25
  minutes behind b0's detailed route; the run's length is set by that wait
  and by the sign-off checks, not by a route that converged slowly.
