b0-01 First build of revision b0
================================

Revision b0 was built from a0's sources and the patches of ``eco/b0`` (commit
89b6b38), with ``make REV=b0``, in a0's floorplan. The floorplan came from the
power-grid database of run a0-12 (``FROZEN_DB``), which was running at the
same time. The run went to global route, at 3 threads, to judge size,
placement and timing before any detailed route.

Function
--------

``make function REV=b0`` (lock, design, bench, coverage, mutants):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 493 s
   figures: ... bench_quad_ld1_cycles_per_op=1 bench_replicate_cycles_per_op=1
            bench_quad_ld4_cycles_per_op=2 bench_quad_return_to_write_cycles=6

b0's bench keeps every a0 run and adds ``quad_align``, ``quad_replicate``,
``quad_first_fault`` and ``quad_workload``. The quadword figures match a0's:
one 16-byte single-register load or replicate a cycle, one four-register
16-byte load every two cycles, and 6 cycles from the last response to the last
VRF write. Before b0's RTL existed, every b0 run failed on a0's RTL (first at
the ``VERSION`` read; with that expectation set back, at the first quadword op,
which a0 completes ``illegal``).

Three mutants survived: 6 and 20, the same two as in a0 (reset of request
port 0), and 28, a fault bit of slot 23's outcome stuck at 1. In the mutated
netlist that bit marks a fault on line 2 of a three-line load whose line 0 is
on port 1, and a load in slot 23 with only that fault completes ``fault`` but
still writes its registers. The ``slots`` run made only line 1 fault. The new
run ``fault_lines`` (c454f08) sends 128 plain loads over every slot, with line
0 on either port and a single fault on line 1 or line 2, and fails on any VRF
write. It fails on mutant 28 ("VRF port 0 wrote pdst 14, which no load in
flight holds"), and the mutation check then gives 28 of 30 and 20 of 20 with
6 and 20 left, for the reasons that the README gives for a0.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - a0 (a0-12)
     - b0
     - change
   * - cells, macros included
     - 67,376
     - 69,304
     - +2.9%
   * - flops
     - 9,866
     - 9,868
     - +2
   * - standard-cell area
     - 8,067 um2
     - 8,285 um2
     - +2.7%
   * - base utilization
     - 44.5%
     - 45.7%
     - ceiling 48%

Synthesized module by module, the crossbar grew by 1,780 cells (188 um2,
+14.5%), the split rules and intake by 299 cells (28 um2) and the rotator by
63 (7 um2). b0 adds 2.7% of cell area, where the requirements expected about
8%. Nothing was added to reach a size, so b0 sits at 45.7%, under its 48%
ceiling.

``flow/floorplan_frozen.tcl`` copied a0's outline, 1,249 rows, 2,082 signal
pins and 10 macros:

::

   frozen: 10 macros, 1249 rows and 2082 ports from .../vlsu_a0/4_pdn.odb
   floorplan: cells 8285 um2, macros 10103 um2, core 212.5 x 132.8 um, utilization 45.7%

``make flow-ci REV=b0`` passed the floorplan and scan check with 0 failures
(macro places and orientations, pin edges and order, layers, supply pins,
9,868 scan flops, base utilization 45.7% against 48%).

Placement and global route
--------------------------

Placement, the clock tree and global route ran with a0's scripts and settings
unchanged. Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - a0 (a0-12)
     - b0
   * - global placement, ideal clocks
     - +36.3 ps
     - +67.7 ps
   * - detailed placement
     - +35.0 ps
     - +68.9 ps
   * - after the tree and its repair
     - +14.5 ps, 5,181 hold buffers
     - +3.5 ps, 5,239 hold buffers
   * - global route, before repair
     - -18.9 ps, overflow 0
     - -8.6 ps, overflow 6
   * - global route, after repair
     - -5.0 ps, overflow 0
     - not run

The b0 route stopped at the flow's judgement, which lets no overflow through
to the repair and the detailed route:

::

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M4       633857  285836  45.09%     1 / 0 / 1
   M5       741931  157186  21.19%     0 / 1 / 1
   M6       665777  168319  25.28%     1 / 0 / 2
   M7       668135   45582   6.82%     0 / 1 / 2
   Total   3984895 1257071  31.55%     2 / 2 / 6
   Error: route.tcl, 115 global route: overflow 6, not ready for detailed routing

The router's marker lies at (89.5, 118.6) um, on the west edge of bank 0's
high-half macro, where its M4 pins face the bank channel. a0's route of the
same floorplan ended with 0 overflow after the same extra iterations. Cell
density in the bank channels after the clock tree (cell area over the
channel's area, 20 x 47 um, from each database):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - area
     - a0 (a0-12)
     - b0
   * - bank 0 channel
     - 4,112 cells, 60.9%
     - 4,428 cells, 66.4%
   * - bank 1 channel
     - 4,280 cells, 62.2%
     - 4,325 cells, 62.5%
   * - band under bank 0
     - 7,016 cells, 51.9%
     - 7,142 cells, 52.8%

b0's flow put 316 more cells into bank 0's channel, where the macros' M4
pins already take most of the vertical tracks, and that channel overflowed.
By name, 171 of them are hold buffers (1,138 against 967), 78 clock buffers
(255 against 177), 41 logic cells and 14 rotator cells, so the tree and its
hold repair, not b0's new logic, filled the channel. The worst setup path before
repair is a dispatch input (``disp_valid`` to ``u_intake.ready_register``),
not the crossbar.

Open
----

- b0's global route overflows by 6 in bank 0's channel, where placement put
  5.5 points more cell density than in a0. Which cells moved in, and a
  density limit for the channels in b0's own placement, are the next step;
  no b0 detailed route has been made.
- Mutants 6 and 20 survive on b0, as on a0.
- In a0's bench an unexpected VRF write with no load in flight makes the run
  spin until the tool's time-out, which fails it without a BENCH FAIL line.
  b0's bench ends the run there; a0's bench is frozen with the flaw.
- b0's layout, views and sign-off are not made yet.
