a0-08 Frozen netlist from RTL to detailed route
================================================

``make signoff`` in a clean checkout of the RTL freeze (37d433f), build folder
empty, 8 threads, started beside run a0-07. The scripts of later commits were
taken in as they landed, each before its stage began: the timing ECO stage
(4ff49b3) before the back half, and the 30 ps gate of 45d8777 after the first
global route had stopped on the old 10 ps gate (-24.9 ps). For that gate alone
the saved global-route database was kept (its date renewed, since the step's
work does not depend on the gate) and ``make signoff`` was started again. Its
detailed route reached no violations after 103 minutes, and fill then stopped
with ``DPL-0050 No fillers found for SLVTN``, before the routed database was
saved. The run reached no GDS and no sign-off verdict; 6aff367 mends fill and
saves the route as a stage of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - synthesis
     - 66,212 cells, 9,866 flops, 7,975 um2 of cells; base utilization 44.0%
       on the derived outline; 220 s
   * - placement
     - 65,188 cells, 48.4% of the core less macros, no SLVT; global placement
       1,081 s
   * - scan
     - eight clk chains of 1,226 or 1,227 flops, one pclk chain of 55
   * - clock tree (placement RC)
     - every clk sink 247.5 to 310.8 ps at SS (63.3 ps), 169.3 to 210.3 ps at
       FF; 4,118 hold buffers in the functional mode, 8 in shift
   * - after the tree and repair
     - SS setup +13.2 ps; FF hold 0.0 ps (func), +5.2 ps (shift)
   * - global route
     - overflow 0; SS setup -60.6 ps, TNS -5,937 ps; FF hold -5.5 ps
   * - after repair, routed afresh
     - overflow 0; SS setup -24.9 ps, TNS -516.8 ps; FF hold -2.8 ps;
       70,592 cells, SLVT 1.1%
   * - detailed route
     - 0 violations after 8 passes (29,116, 5,065, 3,584, 117, 7, 1, 1, 0),
       1 h 43 min, peak 23.6 GB; 618,397 um of wire, 819,411 vias
   * - fill
     - stopped: DPL-0050, no SLVT fillers in the list

From the router, after repair::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              542002        246989           45.57%             0 /  0 /  0
   M3              733254        317719           43.33%             0 /  0 /  0
   M4              633857        237596           37.48%             0 /  0 /  0
   M5              743553        109392           14.71%             0 /  0 /  0
   M6              665684        127886           19.21%             0 /  0 /  0
   M7              668135         15894            2.38%             0 /  0 /  0
   Total          3986485       1055476           26.48%             0 /  0 /  0

The worst setup path after repair runs from the head pointer to a line-buffer
macro's chip enable (-24.9 ps). The macro is clocked at 223.6 ps, 70.6 ps before
the launching register (294.2 ps): the macro taps aim 15 ps before the middle of
the ungated registers, for hold at the 2,080 macro inputs, and this register
lies late in its tree. A trial of the taps step on this run's tree with the
macros aimed at the middle, without the lead, spread the arrivals to 247.1 to
331.5 ps (84.5 ps, over the limit), so the lead stays and these paths are left
to repair after routing. The ten worst endpoints are five paths into three line-buffer macros
(-24.9 to -16.0 ps), a window clock gate's enable (-16.9 ps) and five rotate
data registers (-9.7 to -9.1 ps).

Sign-off checks run on the global-route database
------------------------------------------------

``signoff run`` on a copy of ``signoff/vlsu.toml`` whose ``odb`` names this
run's ``6_3_global_route.odb`` (the netlist that detailed routing keeps),
``--only size,structure,crossings,equiv,rtl,gatesim``:

- size, equiv (final against synthesised netlist, scan held off), crossings
  (9 of 9) and gatesim (24 of 24) passed;
- structure failed on the fixed tag bits and unused APB write data; with
  them listed under ``[[allow]]`` (6c6915f) it passed 7 of 7 items on the same
  database;
- rtl failed: 6,116 of 9,610 registers and 570 of 2,094 macro inputs differ
  from the RTL. The check found registers of the netlist with no partner in
  the RTL (``pass[0]``, ``pass[1]``, ``u_retire.counted[0][0]`` to ``[0][15]``,
  four ``u_xbar`` registers) and RTL registers with none in the netlist (218 of
  ``u_slots.issued``), and the differences follow those registers' cones. The
  RTL as read by the check's own script (``read.ys`` in its folder, run again
  by hand) has nets of the same names, ``pass`` and a 16-bit
  ``u_retire.counted[0]``. Synthesis with ``splitnets`` and
  ``rename -wire t:*DFF*`` before mapping, or with ``--keep-hierarchy`` in
  ``read_slang``, named these registers as before. The cause is not found;
  gatesim and equiv agree with the netlist's function.
