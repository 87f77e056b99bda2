Integration notes
=================

The ``vlsu`` block is one flat hard macro of 221.184 x 141.48 um, with signal
pins on all four edges, its supply on M7 straps, and the core clock entering
at the south-west corner. Revisions a0 and b0 share the outline, every pin,
the macro placement and the power grid, so either can be dropped into the
same slot. This note gives what the core's floorplan, clock, power and timing
need from the block. The port behaviour is in the interface specification.

Views
-----

``make views REV=a0`` (or ``REV=b0``) writes the hand-off views of a revision
into ``build/views/REV`` from its final database; ``make signoff`` writes them
for both. The LEF abstract and the pin order are also committed, as
``views/vlsu.lef`` and ``views/vlsu.pins.csv`` (generated files, written by
``make views-abstract`` from a0's final database). Both revisions share the
outline, pins and obstructions, so the sign-off's ``rebuilt`` check of each
revision fails when the abstract or pin order built from its own final
database differs from that pair. GDS, netlist, SPEF and the timing models
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``vlsu_REV.gds``
     - layout, standard cells included; the SRAM macros are empty cells that
       the chip's own macro layouts replace
   * - ``vlsu_REV.lef``
     - abstract: outline, pins, and obstructions over every used layer
   * - ``vlsu_REV_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, from the extracted layout; one corner a
       session, with the functional constraints less the driving cells
   * - ``vlsu_REV.v``
     - final netlist, scan chains included
   * - ``vlsu_REV_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics; the kit has one set of extraction rules, so the three are
       one extraction
   * - ``vlsu_REV.func.sdc``, ``vlsu_REV.shift.sdc``
     - constraints of the two modes
   * - ``vlsu_REV.pins.csv``
     - pin order: edge, order along the edge, pin, layer and centre

The timing models carry the 5% on-chip-variation derate and the 10% derate of
the SRAM macros, which have a typical view only. Figures that rest on those
macros are estimates.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - pins
     - layer
     - content, in order (west to east, or south to north)
   * - north
     - 1,278
     - M5
     - L1D request 0 and 1 over the micro-op tables in the north-west; L1D
       return 0 over line-buffer bank 0 and return 1 over bank 1, data in
       window byte order
   * - south
     - 531
     - M5
     - ``clk`` at x = 2.16 um; VRF write 0 from result buffer 0 to the middle,
       VRF write 1 from the middle to result buffer 1, data in byte order
   * - west
     - 170
     - M4
     - ``rst_n`` near the south-west corner, ROB completion, then dispatch up
       to the north-west corner
   * - east
     - 103
     - M4
     - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``), then APB

Pins are 24 nm wide on the die edge, at least two tracks apart. The exact
place of each is in the pin order file.

Clock
-----

``clk`` enters on M5 at the south edge, 2.16 um from the south-west corner,
where the core's clock spine reaches the block. The block's own tree drives
every register and macro clock pin. The core must balance its launch and
capture points against the block's insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0
     - source
   * - mean arrival at the port registers, SS / TT / FF
     - 266.4 / 210.9 / 182.2 ps
     - sign-off ``clocks``, run ab-07
   * - earliest to latest sink, SS, macros included
     - 250.9 to 318.5 ps
     - ``make check-clock``, run ab-07
   * - skew over every sink
     - 67.6 ps
     - ``make check-clock``, run ab-07

The two sources time the tree separately (sign-off with its own extraction,
the clock check with the flow's), so their figures differ by a few ps. The
port budgets below count from the sign-off's mean arrival at the registers,
so a core-side register clocked at that arrival sees exactly the budget.
b0's tree is built again for its own registers and has its own figures: on
its final database (run ab-07) the clock check reads 255.4 to 314.2 ps from
the earliest to the latest of its 9,827 ``clk`` sinks at SS, macros
included, and 58.8 ps of skew, and sign-off's mean arrival at the port
registers is 267.1 / 211.6 / 183.0 ps at SS / TT / FF. ``pclk``
has a small tree of its own. The two clocks are asynchronous.

Power
-----

The block's supply pins are 20 VDD and 20 VSS straps on M7, 0.544 um wide,
running the full height of the block at a pitch of 10.8 um, VSS first at
x = 6.048 um. The chip connects them from its M8 and M9 grid, with at least
one via stack per strap. Static IR drop inside the block is at most 3% per
rail, measured from these straps with the SRAM macros at 6, 3 and 1 mW
(fakeram7_64x256, fakeregfile_128x64, fakeregfile_32x46). The chip's drop
above M7 adds to it.

Signals route on M1 to M7. M8 and M9 are free over the block.

Port budgets
------------

In functional mode, at 850 MHz:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - driven by
     - input arrives
     - output required
   * - ``l1d_ret*``, ``l1d_req*_ready``
     - L1D
     - 530 ps
     -
   * - ``l1d_req*`` (others)
     - block
     -
     - 590 ps
   * - ``disp_*`` inputs, ``vrf_wr*_ready``
     - core
     - 640 ps
     -
   * - ``disp_ready``, ``rob_*``
     - block
     -
     - 590 ps
   * - ``vrf_wr*`` (others)
     - block
     -
     - 470 ps
   * - APB
     - APB master
     - 4.0 ns
     - 4.0 ns

Every input is registered at the edge except the ready inputs, which hold
their port's output register through its clock gate. The block was built with
a BUFx4 driving each input and 4 fF on each output. In shift mode every port
has 4.0 ns each way at 100 MHz.

Resets
------

``rst_n`` and ``presetn`` are independent and asynchronous, and each is
synchronised into its own domain. The clock of a domain must run while its
reset is asserted. The L1D must be reset with ``rst_n``, so that no response
to a request made before a core reset arrives after it. A core reset alone
loses every op in flight without completion, so the ROB and dispatch must be
reset with it. An APB reset alone leaves the core running on its copy of the
chicken bits. ``disp_ready`` rises within 4 core cycles after ``rst_n`` is
released.

Test
----

Full scan: eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and
one on ``pclk`` (bit 8). ``scan_en`` and ``test_mode`` are 1 in shift and 0 in
functional use. ASAP7's scan flop has only an inverted output, so each chain
inverts. Chains are listed in ``build/vlsu_REV/6_1_stitch_chains.txt``.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - a0
     - b0
   * - 16-byte elements (``disp_esize`` 4)
     - completes ``illegal``
     - loads and stores, N = 1 to 4
   * - load-and-replicate-quadword (``disp_kind`` 2)
     - completes ``illegal``
     - N = 1, no first fault
   * - ``VERSION``
     - 0x0000_00A0
     - 0x0000_00B0
   * - pins, outline, macros, grid, port budgets
     - as above
     - the same

Open items
----------

- Both revisions were signed off at commit 1e5c90d by one ``make
  signoff`` (run ab-07, SIGNOFF PASS for each), which is release 1.0. The
  committed abstract and pin order equal the ones that this run wrote from
  a0's final database (sign-off's ``rebuilt`` check), and b0's pins,
  outline and macros are a0's (``frozen`` and the floorplan comparison).
- The SRAM macros are the kit's abstract models with a typical view only, so
  every figure that rests on their timing or power is an estimate.
