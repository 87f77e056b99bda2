a0-10 RTL to GDS with the timing ECO, and a whole sign-off
==========================================================

``SIGNOFF_ARGS=--record make signoff`` in a clean checkout of 4dc7892, build
folder empty, 8 threads. That commit gives every constant pin its own tie cell
and names the scan port buffers without brackets (33724d4), and gives the scan
ports functional budgets in the sign-off configuration.

While the run was in detailed routing, e6a00d3 rewrote the timing ECO as three
steps of their own (below). Its files were checked out in the run's folder; the
running make had read the old ECO rule, which stopped at once on the new script
(``can't read "::env(ECO_STEP)"``), as intended. A second
``SIGNOFF_ARGS=--record make signoff`` at e6a00d3 then went on from the routed
database. Between the two commits only ``flow/eco.tcl`` and the ECO rules of
``flow/backend.mk`` differ, so no earlier stage was redone, and a clean checkout
of e6a00d3 has the same inputs for every stage up to the routed database.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 67,886 cells, 9,866 flops; base utilization 44.6% on the fixed outline;
       253 s
   * - placement
     - 66,933 cells, 8,895 um2, 49.1% of the core less macros, no SLVT; global
       placement 817 s
   * - scan
     - eight clk chains of 1,226 or 1,227 flops (9,811), one pclk chain of 55
   * - clock tree (placement RC)
     - every clk sink 245.8 to 315.0 ps at SS (69.2 ps), 172.7 to 212.9 ps at
       FF (40.2 ps); 3,997 hold buffers in the functional mode, 7 in shift
   * - after the tree and repair
     - SS setup +2.1 ps; FF hold +0.2 ps (func), +5.3 ps (shift)
   * - global route
     - overflow 0; SS setup -12.1 ps; FF hold -12.0 ps
   * - after repair, routed afresh
     - overflow 0; SS setup -5.5 ps; FF hold +0.3 ps; 72,233 cells, SLVT 1.1%
   * - detailed route
     - 0 violations after 6 passes (30,768, 5,329, 4,452, 139, 4, 0), 1 h 52
       min, peak 24.5 GB; 626,275 um of wire, 842,234 vias
   * - fill
     - 242,948 filler cells, 30 s
   * - routed, extracted (the ECO's own timing)
     - SS setup -38.7 ps (TNS -5,672 ps, 425 endpoints, all ``head[0/1]`` to
       ``u_rotate.g_step[0].unturned[*]``); FF hold -6.8 ps on 182 endpoints
   * - timing ECO: extraction
     - 80 s
   * - timing ECO: repair
     - 8 buffers on 7 slew violations; 185 hold buffers (FF hold to +5.0 ps);
       setup by 5 threshold-voltage swaps and 1 pin swap (flow's SS WNS +8.4
       ps); 193 cells added, 5 resized, 405 nets changed; 296 s
   * - timing ECO: route of the changed nets
     - 0 violations after 4 passes (898, 65, 35, 0), 32 min of routing
       (2,475 s for the step), peak 24.9 GB; 627,109 um, 843,614 vias
   * - final (flow's extraction)
     - SS setup +11.2 ps; FF hold +5.0 ps; 72,426 cells, SLVT 1.1%
   * - GDS
     - 17 s

The setup loss from global route to the routed database (-5.5 to -38.7 ps) is
the opposite of run a0-09 (-0.3 to +25.5 ps). The worst path runs from
``head[1]`` through two placement buffers (``place4878``, BUFx6f, then
``place4876``, BUFx24 with 107 loads in ``u_rotate``) to an AO21 gate whose
row takes 136.8 ps at SS: the routed wire of that 107-load net, not a cell, is
slow. The same net has the slew misses of the ``electrical`` check below. Its
routing was not examined further in this run.

The timing ECO
--------------

Run a0-09's ECO extracted, repaired and routed in one session and let the
legaliser move every cell; its route assigned tracks to every net and counted
violations into the millions. A trial on a0-09's routed database, with no
extraction in the session and only new cells free to move, ended its first
pass at 6,612 violations and was stopped there. e6a00d3 splits the stage:
``ECO_STEP=extract`` writes the SPEF in a session of its own;
``ECO_STEP=repair`` reads it, repairs, locks every unchanged cell while the
legaliser runs, removes the wires of the nets whose pins changed or moved, and
saves the database (``6_5_1_repair``) with the list of those nets;
``ECO_STEP=route`` routes. On this run's database the route kept the wires of
every other net::

   eco repaired: 75288 signal nets, 74809 with wires, 75212 with guides
   [INFO DRT-0199]   Number of violations = 898.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   eco routed: 75288 signal nets, 75212 with wires, 75212 with guides

76 nets carry neither a wire nor a guide, as many as on the routed database
before the ECO (75,019 of 75,095 with wires); which nets they are was not
listed.

The whole sign-off
------------------

``signoff run signoff/vlsu.toml -D rev=a0 -j 8 --record`` from
``tests/signoff.sh``, on the final database. Every timing item passes in both
modes and at every corner:

- setup at SS +11.2 ps (``head[0]`` to ``u_rotate.g_step[0].unturned[820]``),
  +164.3 ps at TT, +237.6 ps at FF; shift mode +700.7 ps at SS;
- hold at FF +5.0 ps (``u_issue.line_address[30]`` to
  ``u_request1.u_port.g_entry[1].value[31]``), +11.8 ps at TT, +24.5 ps at
  SS, the same in the shift mode;
- parasitics: 0 of 75,212 loaded nets unannotated at every corner;
- power 109.3 mW (workload test, func, TT), 100% of 259,875 pins annotated;
- pass as well: lock, size (61,413 cells, buffers and ties aside), placement,
  structure, grid, design, equiv, crossings (9 of 9), bench (16 of 16),
  corners, lvs (7 of 7), coverage, macros, routing (0 opens, shorts or rule
  violations), rtl (7 of 7), gatesim (24 of 24), drc (3 of 3), mutants (the
  same two survivors), exceptions, clocks (16 of 16), constrained (19 of 19),
  goals; N/A: frozen, antenna, rebuilt, levels, faults, record (24 figures
  written to ``runs/signoff.csv``).

Two misses, both on the pending list of that run with a0-09's text:

- electrical: 15 pins at FF in both modes up to 2.3 ps over the 0.32 ns slew
  limit, worst ``_069024_/A2`` at 0.3223 ns, all A2 inputs of AO21 gates on
  the 107-load net of ``place4876`` (net4780). The flow's own extracted
  timing of the final database shows the same 15 pins (322.29 ps at
  ``_069024_/A2``, 13.8 ps at the buffer's output). The ECO's
  ``repair_design -slew_margin 5`` found 7 other nets and did not split this
  one;
- ir: static drop 3.19% on VDD and 3.18% on VSS against 3% (22.3 mV), worst
  at the payload macro ``u_payload_hi.u_macro`` at (19.4, 65.5) um, with the
  supplies ideal on the 60 M7 pin shapes of each rail.

The verdict of that run::

   SIGNOFF FAIL vlsu-a0 (not signed off): 22 passed; failed: power, parasitics, slack, sdc; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

power, parasitics, slack and sdc failed only on their ``pending/*`` item:
``nothing fails under the pending row ...: remove the row``. Every other item
of the four passed. a8aa307 removes those rows and gives the ir, electrical
and clock-check rows this run's figures. One more whole run on the same final
database, in a checkout of a8aa307
(``signoff run signoff/vlsu.toml -D rev=a0 -j 12``, own output folder, no
``--record``), gave the same figures and::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN vlsu-a0 (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run with ``runs/signoff.csv`` from the
first run and found all 26 items equal.

The project's own checks on the final database (``tests/signoff.sh``):

- scan shift: ``SCAN PASS: 9 chains shift their patterns``;
- four-state run: ``XPROP PASS: no unknown control output in 447 clk and 49
  pclk cycles after reset acted``;
- cell check: SLVT 1.09% of cells (at most 25%), utilization 52.64% of the
  core less macros (at most 70%);
- clock check failed: insertion 312.4 ps passes (350); skew 85.8 ps does not
  (80), from ``u_linebuf.u_bank1_hi.u_macro/clk`` at 226.6 ps (macro clock
  pins tapped early for hold at their inputs) to
  ``u_xbar.destination[1][0]`` at 312.4 ps.

``tests/signoff.sh`` ended ``4 passed, 2 failed`` (check-clock, signoff).

The picture ``runs/a0_10_route.png`` is this run's final DEF through
``flow/stage_image.py`` (M5 and M6, clock buffers and gates in red).
