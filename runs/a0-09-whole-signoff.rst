a0-09 First whole sign-off run
==============================

``SIGNOFF_ARGS=--record make signoff`` in a clean checkout of 758b9a6, build
folder empty, 8 threads. The RTL is the frozen RTL with one change after the
freeze, made for the sign-off ``rtl`` check (below). Before the sign-off step
began, ``signoff/pending`` was taken from 32027f5, which drops the two ``rtl``
rows that this run's global-route netlist had cleared; no stage reads that file.

The rtl check
-------------

Run a0-08 left the ``rtl`` check failing with registers that found no partner.
Two causes were found.

- Synthesis merged the words of an unpacked register array into one wide
  word before mapping it to flops, so ``u_retire.counted`` (two 8-bit
  elements) became a 16-bit ``counted[0]`` and ``u_slots.issued`` (32 of
  4 bits) a 128-bit ``issued[0]``. f37e1b1 maps register arrays to one
  register for each element before ``synth``. On the scan database of that
  netlist the check still failed (8,083 of 9,859 registers, 13 and 17
  registers without a partner).
- The crossbar's ``port_of`` register only ever loaded a constant (a slot's
  parity, with an even number of registers a pass). Synthesis removed it, so
  ``pending``'s bits took the names of the port wires (``g_port[0].first[0]``)
  and the check could not pair the crossbar, rotate-pass and write-port
  registers. 1648520 keeps the register only for an odd pass size. Pending is
  cleared by reset and port_of was loaded with every pass before use, so the
  cycle behaviour is unchanged: bench 16 of 16, coverage 98.8% and 98.9%,
  mutants 28 of 30 and 20 of 20 with the same two survivors.

``signoff run --only rtl`` on the scan database of that netlist::

   PASS  rtl          7 of 7 items passed, 373 s
           note: not a full proof: 2 of 32538 compare points rest on 20000 random cycles

Flow
----

The stages ran without a restart up to the timing ECO, which stopped twice on
its own script faults and was started again each time from the saved routed
database, with the script of a later commit copied in before the stage began
(the files and commits are listed below). No earlier stage was redone.

- 6_5_eco, first start: hold repair put in 6 buffers, and setup repair stopped
  with ``RSZ-0089 Could not find a resistance value for any corner``. f30dd2b
  sets the wire estimates before repair.
- 6_5_eco, second start: ``STA-0562 tee -output_drc is not a known keyword or
  flag``, since the router's flags went to tee. 1b737cf passes the command as
  one list.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 67,629 cells, 9,866 flops, 8,066 um2 of cells; base utilization 44.5%
       on the fixed outline; 206 s
   * - placement
     - 66,639 cells, 8,878 um2, 49.0% of the core less macros, no SLVT; global
       placement 889 s
   * - scan
     - eight clk chains of 1,226 or 1,227 flops, one pclk chain of 55
   * - clock tree (placement RC)
     - every clk sink 243.6 to 318.6 ps at SS (75.0 ps), 170.1 to 215.0 ps at
       FF (44.9 ps); before repair, hold -58.9 ps (SS) and -66.7 ps (FF); 3,741
       hold buffers in the functional mode, 10 in shift
   * - after the tree and repair
     - SS setup +3.8 ps; FF hold -0.1 ps (func), +5.0 ps (shift)
   * - global route
     - overflow 0; SS setup -21.4 ps; FF hold -8.3 ps
   * - after repair, routed afresh
     - overflow 0; SS setup -0.3 ps; FF hold +1.9 ps; 71,579 cells, SLVT 1.1%
   * - detailed route
     - 0 violations after 8 passes (30,804, 5,778, 4,402, 224, 36, 3, 3, 0),
       2 h 12 min, peak 24.7 GB (23.5 GiB); 624,394 um of wire, 841,295 vias
   * - fill
     - 244,986 filler cells, 22 s
   * - routed, extracted (the ECO's own timing)
     - SS setup +25.5 ps; FF hold -10.1 ps on 125 endpoints
   * - timing ECO
     - 1 slew repair, 137 hold buffers, no setup repair needed; 875 nets
       changed, routed again incrementally

The timing ECO
--------------

Its third start repaired hold on the extracted routed database (125
endpoints, -10.1 ps at FF, 137 buffers, one slew repair, no setup repair
needed) and changed 875 nets. Its detailed route then read 703,312 guides,
assigned tracks to every net of the design, as a first route does, and
counted violations into the millions::

   [INFO DRT-0184] Done with 330548 vertical wires in 8 frboxes and 240289 horizontal wires in 5 frboxes.
       Completing 30% with 1154901 violations.
       Completing 60% with 1854381 violations.
       elapsed time = 00:21:32, memory = 31295.83 (MB).

It was stopped there, at 14:28, since it could not end in the time left. The
router treated the kept wires of the untouched nets as obstacles to their own
new routes, or lost them; which of the two is not found. The trial of this
stage on a global-route database (a0-08) had routed clean, so the routed
input is the difference. ``make signoff`` therefore ended at the ECO without a
GDS.

The routed database without the ECO
-----------------------------------

The routed and filled database (``6_4_route``) was taken through
``flow/finish.tcl`` and the same GDS merge as ``make gds``, in a scratch build
folder, and judged by one whole ``signoff run`` (``-j 12 --record``) on a copy
of ``signoff/vlsu.toml`` that names those files. A first such run beside the
ECO was stopped after 21 checks, when the ECO's router grew to 31 GB and the
machine had 5 GB left; the whole run started once the ECO was stopped. Its
findings:

- pass: lock, size, placement, structure, grid, design, equiv, crossings, lvs,
  corners, coverage, bench (16 of 16), routing, macros, rtl (7 of 7); N/A:
  frozen, rebuilt, antenna (the kit has no antenna rules);
- electrical failed: the four D pins of ``u_request0/1.u_port.g_entry[0/1].value[0]``
  hang on the one shared TIEHI and TIELO cells of the netlist (223 and 39 pins
  across the core) and see up to 1.94 ns of slew against 0.32 ns; at FF 33 more
  pins are up to 5.6 ps over, all AND gates on one BUFx6f placement buffer
  with 99 loads;
- parasitics failed: 36 of 74,358 loaded nets are unannotated, every one of
  them at a scan port buffer named ``scan_in[3]_port`` or ``scan_out[3]_port``,
  whose escaped brackets the SPEF reader does not find. The flow's own reads
  warned of the same names (``STA-1650 net scan_in\[6\]_port not found``);
- slack failed on hold only: ``scan_in[3]`` to ``u_xbar.data[3][158]/SI``,
  -17.2 ps at FF (52 endpoints), -10.7 ps at TT, -3.3 ps at SS, in both modes,
  on the unannotated scan-in nets. Setup passes in every mode and corner.

- power and ir stopped: ``the parasitics do not fit the layout (instance
  scan_out\[8\]_port:A not found)``, the same names;
- sdc failed on the scan ports, which had no functional budget under
  ``[[timing.port]]`` (the SDC gives them those of their clock's other ports);
- pass as well: clocks, constrained, exceptions, drc (3 of 3), gatesim
  (24 of 24), mutants (28 of 30, 20 of 20, the
  same two survivors), goals (3 of 3); N/A: levels, faults, and record, whose
  23 figures this run wrote to ``runs/signoff.csv`` (``--record``).

Setup passes everywhere: at SS the worst path is +32.1 ps, ``head[1]`` to
``u_rotate.g_step[0].unturned[590]``. The verdict::

   SIGNOFF FAIL vlsu-a0 (not signed off): 22 passed; failed: power, ir, parasitics, slack, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

33724d4 gives each constant pin its own tie cell and names the scan port
buffers without brackets, and the commit that lands this record adds the scan
ports' functional budgets to the configuration; all three are for the next
run, and this run keeps its netlist.

The project's own checks on the same final database (commands of
``make scan-sim-final``, ``check-cells-final``, ``check-clock`` and ``xprop``,
run with the scratch build folder):

- scan shift: ``SCAN PASS: 9 chains shift their patterns`` (8 clk chains of
  1,226 or 1,227 flops, one pclk chain of 55, 96 bits each);
- cell check: SLVT 1.11% of cells (at most 25%), utilization 52.22% of the core
  less macros with the tree, repair and fill cells (at most 70%);
- four-state run: ``XPROP PASS: no unknown control output in 447 clk and 49
  pclk cycles after reset acted``;
- clock check failed: insertion 313.7 ps passes (350), skew 93.6 ps does not
  (80), from the macro clock pins at 220.1 ps to the latest register at
  313.7 ps; it also fails on the 130 SPEF read warnings at the scan port
  buffers.
