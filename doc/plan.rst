Implementation plan
===================

The ``vlsu`` block is the vector load/store cracker of one core of a server
processor. It takes decoded vector loads and stores from dispatch, splits each
into at most three 64-byte line requests on two L1D request ports, and turns
the returned lines into up to four 256-bit registers on two VRF write ports.
There is one instance per core and 128 per processor. It is one flat level in
ASAP7, timed at 1176 ps (850 MHz) at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
specification. This note covers the structure, the sizes, the floorplan and
the budgets that follow from them.

Data flow
---------

Requests and results flow from north to south. The L1D ports are on the north
edge, the line buffer sits under them, the window, rotator and crossbar fill the
middle, and the VRF write ports leave on the south edge. Intake, cracking and
the first-fault logic sit in the north-west, next to dispatch and the request
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - work
     - ends in
   * - D0
     - dispatch capture
     - intake register
   * - D1
     - line count, line addresses, byte mask per line from predicate, element
       size and structure count; op payload write
     - crack register
   * - D2
     - port choice, mask AND first-fault state, pacing
     - request registers
   * - R0
     - L1D return capture
     - return registers
   * - R1
     - head-op lines merged into the window by byte lane; other lines written
       to their bank; head-op lines already in a bank read out
     - window register
   * - R2
     - rotate the window to the op's start
     - rotate register
   * - R3
     - de-interleave by element size and structure count, inactive elements
       zeroed
     - crossbar register, REGS_PER_PASS x 256 bits
   * - R4
     - write-port choice; result buffer write or read
     - VRF output registers

A line that belongs to the head op (the oldest op not yet aligned) goes
straight from the return register into the window. Lines of younger ops are
written to the line buffer and read back when their op becomes the head. With
in-order returns every line takes the bypass, so each single-port bank sees at
most one access a cycle. When a return and a head-op read want one bank, the
return wins.

Issue keeps the pipeline free of collisions:

- Pacing. An op that makes k registers holds the write ports for ceil(k/2)
  cycles, so the next op's last request leaves no earlier than that many cycles
  after this op's last request. A load with no request (no active byte) still
  makes its k registers: it leaves the crack register no earlier than the
  previous op's last request would allow, and the cycle in which it leaves
  counts as its last request.
- Backlog. While a line of a younger op sits in a bank, or the result buffer
  holds a register, no request leaves. Returns then stop within one L1D round
  trip and the banks and the result buffer drain.
- A stage is clocked only when it has a valid input and the next stage is not
  stalled.

The ready inputs (``l1d_req*_ready``, ``vrf_wr*_ready``) are the only inputs that
are not registered first. Each one holds only its own port's output register,
through that register's clock gate, with a two-entry skid register behind it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A line on a return port in cycle t is captured at the end of t, merged in t+1,
rotated in t+2, de-interleaved in t+3 and written to the VRF output register in
t+4. The first VRF write is therefore in cycle t+5, and the third and fourth
registers of a four-register load in t+6. The specification's bound of 7 cycles
counts from the op's last return, so one cycle is spare for a repeater stage on
the north-to-south crossing. We don't use it.

Single-register loads of one or two lines run one per cycle, one line per port.
A four-register load runs one every two cycles at REGS_PER_PASS = 4, limited by
its three lines on two ports and its four registers on two write ports.

First-fault loop
~~~~~~~~~~~~~~~~

The micro-op table is read with the tag straight from the return pins, so the
accepted mask leaves the macro in the cycle after the capture. A fault captured
at the end of cycle t updates the first-fault state and both request registers
at the end of t+1. The path runs from the tag pins through the table read into
both request registers. It is the block's tightest control loop and sits in the
north-west corner next to both.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 28 24

   * - memory
     - macro
     - count
     - organisation
     - accesses a cycle
   * - line buffer
     - fakeram7_64x256, 1RW
     - 4
     - bank p holds lines with address bit 6 = p; two macros a bank (bytes 0-31,
       32-63); row = micro-op id
     - one write from return port p, or one head-op read
   * - result buffer
     - fakeram7_64x256, 1RW
     - 2
     - one FIFO of registers for each VRF write port
     - one write or one read
   * - micro-op table
     - fakeregfile_128x64, 1R1W
     - 2
     - one for each request port; row = micro-op id; the byte mask as accepted
     - one write at the request transfer, one read at return
   * - op payload
     - fakeregfile_32x46, 1R1W
     - 2
     - row = op slot; predicate, destinations, element size and structure
       count (64 of 92 bits)
     - one write at intake, one read for the head op

A micro-op on a port is ``{slot, j}``, so the micro-op table uses 64 of its 128
rows. The fields that the fault path needs (start offset, element size,
first-fault flag and the vector byte of the first active element) also sit in
a small flop array per op slot, because the payload has one read port.

The macros have a typical view only. Their delays carry a 10% derate at every
corner, and figures that depend on them are estimates. A read takes 218 ps from
the clock, and every input needs 50 ps of setup and of hold.

Sizes
-----

REGS_PER_PASS is the parameter that the plan expected to move size most. It
barely does. At 2 the crossbar register loses 528 flops, but every crossbar
output then chooses between two register pairs, and after placement the two
settings were 65 cells apart (67,794 at 4, 67,859 at 2, trial netlist). We keep
4, which comes nearest the planned size and gives the planned throughput. The
flops are the main reason for the size: four 1,024-bit stages, two VRF skid
registers and the result buffers' destination FIFOs.

Figures of the frozen RTL (see the README for its commit):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - figure
     - source
   * - cells, synthesis (macros included)
     - 66,212
     - ``make synth``, REGS_PER_PASS = 4
   * - flip-flops
     - 9,866
     - ``make synth``
   * - standard-cell area, synthesis
     - 7,975 um2
     - ``make floorplan`` (LEF outlines)
   * - fakeram7_64x256, 33.25 x 46.80 um
     - 6 x 1,556.1 um2
     - LEF
   * - fakeregfile_128x64, 8.36 x 33.60 um
     - 2 x 280.9 um2
     - LEF
   * - fakeregfile_32x46, 6.08 x 16.80 um
     - 2 x 102.1 um2
     - LEF
   * - macros in all
     - 10,102.7 um2
     -

Utilization is standard-cell area over core area less macro area. The outline
is fixed from 44% at RTL freeze. The core is sized as

  core area = cell area / 0.44 + 10,102.7 um2

with an aspect of about 1.6:1, long edges north and south. The frozen netlist
has 7,975 um2 of cells, so the core is 7,975 / 0.44 + 10,102.7 = 28,228 um2,
212.52 x 132.83 um at 1.6:1. Rounded to whole sites (0.054 um) and rows
(0.27 um):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - outline
     - size
     - area
   * - core
     - 212.544 x 132.84 um
     - 28,234.3 um2
   * - die (4.32 um margin)
     - 221.184 x 141.48 um
     - 31,293.1 um2

Base utilization on this outline is 43.98%. The trial netlist (7,995 um2 at its
first synthesis) had given 212.598 x 133.11 um.

The outline stays as fixed at the freeze. Two later changes, made for the
sign-off ``rtl`` check, moved the netlist a little: register arrays are mapped
one element to a register, and the crossbar's port register is gone (commits
f37e1b1 and 1648520). Their synthesis has 67,629 cells (macros included) and
9,866 flops, with 8,066 um2 of cells, so the base utilization is 44.5%.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - edge
     - pins
     - content
   * - north
     - 1,278
     - L1D request 0 and 1 (2 x 117) in the north-west; L1D return 0 and 1
       (2 x 522), return port p above bank p in window byte order
   * - south
     - 530
     - VRF write 0 and 1 (2 x 265), data in crossbar output byte order
   * - west
     - 171
     - dispatch (126), ROB completion (43), ``clk`` and ``rst_n`` at the
       south-west corner
   * - east
     - 103
     - APB (83), test (20)

The north edge carries 1,278 pins over about 200 um, one every 0.16 um. They
are spread over M5 (48 nm pitch) and M7 (64 nm pitch), the vertical layers that
reach the edge, so each pin has about three tracks.

- Line buffer: bank 0 in the west half and bank 1 in the east half of the north
  band. The two macros of a bank are mirrored (R0 and MY) so that their pin
  edges (left edge, M4) face a shared channel, where write data, read data and
  the window merge sit. Macros stay in R0 or MY, since their M4 pins would be
  off track when turned.
- Micro-op tables in the north-west, pins toward the request registers.
- Window, rotate and crossbar are byte-lane columns from west to east, and the
  VRF data pins follow the crossbar's output order.
- Result buffer macros at the south-west and south-east corners, pins toward
  the centre. Op payload on the west edge. APB logic at the east edge.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - clock
     - port
     - func
     - shift
     - uncertainty (setup / hold)
   * - ``clk``
     - ``clk``
     - 1176 ps
     - 10 ns
     - 35 / 10 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 300 / 10 ps

``clk`` and ``pclk`` are asynchronous. ``clk`` enters at the south-west corner. A
placed trunk on M6 and M7 runs to the centre of the register mass and feeds a
balanced tree. The specification caps insertion at 350 ps and skew at 80 ps
over every clock pin of ``clk``, macros included. We plan 300 and 60. Leaves
that arrive more than 50 ps before the latest sink get delay buffers in front,
because routing has moved the early end by up to 20 ps (runs a0-10, a0-11). The
farthest sink, at the north-east corner, is about 330 um of Manhattan distance
from the clock pin.

Stage budget at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - period
     - 1176
   * - setup uncertainty
     - -35
   * - flop clock-to-output and setup (DFFHQN, SS)
     - about -75
   * - 5% late derate on a 1,000 ps data path, and on the uncommon clock path
     - about -60
   * - left for logic and wire
     - about 1,000

Port budgets come from the specification and count from the mean clock
arrival at the registers. Every port is registered at the edge except the ready
inputs, so an input has 1176 - 640 - 35 = 501 ps (dispatch) or 611 ps (L1D) to
its first register, and an output has 1176 - 590 - 35 = 551 ps (L1D, ROB) or
671 ps (VRF) from its last register.

Budgets that the limits leave open are set as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - value
     - reason
   * - input drivers
     - BUFx4_ASAP7_75t_L
     - the output stage of a neighbouring unit's flop
   * - clock drivers
     - BUFx8_ASAP7_75t_L
     - the last buffer of the core's clock spine
   * - output loads
     - 4 fF
     - a BUFx2 input and about 20 um of wire in the neighbouring unit
   * - ``rst_n``, ``presetn``
     - at most 1176 ps to the synchroniser, no hold
     - asynchronous; the bound keeps the first stage within one core cycle
   * - crossings between ``clk`` and ``pclk``
     - at most 1176 ps, no hold
     - every crossing ends in a two-flop synchroniser or in a word that a
       synchronised toggle loads two core cycles later
   * - scan ports in ``func``
     - the budgets of their chain's clock
     - no path through them goes untimed
   * - every port in ``shift``
     - 4.0 ns in and out
     - the tester drives and strobes at 40% of the 10 ns cycle

Hold at macro inputs. There are 2,080 macro inputs that need hold: 264 on each
fakeram7_64x256, 144 on each fakeregfile_128x64 and 104 on each
fakeregfile_32x46. Each needs 50 ps of hold plus 10 ps of uncertainty against
about 30 ps of flop clock-to-output at the fast corner. The macros are clocked
at the registers' middle arrival and hold at their inputs is met by hold
buffers, since the need (12 to 63 ps at seven of the ten macros in run a0-10)
is larger than any lead that the skew limit leaves.

Resets, modes and scan
----------------------

``rst_n`` and ``presetn`` are asynchronous inputs, each taken into its own domain
by a two-flop synchroniser. ASAP7's scan flops have no asynchronous reset, so
every other flop resets synchronously. Under ``test_mode`` each synchronised
reset follows its pin, so that scan controls it.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1,
both clocks at 100 MHz). Full scan uses eight chains on ``clk`` and one on
``pclk``, stitched by placement. No chain mixes clocks or ends on a
synchroniser's first stage. Clock gates (ICGx1) take ``scan_en`` on their test
enable.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's
supply pins. M8 and M9 belong to the chip. Straps cross each macro to reach its
M4 supply pins. Over the register files (128x64 and 32x46) the M5 straps are at
2.16 um instead of 5.4 um, because their supply pins are short and draw several
milliwatts each (run a0-11). Static IR drop must stay within 3% per rail, measured from the
block's supply pins, with the macros at 6, 3 and 1 mW. The block is one level,
so the full 3% is its own.

Timing across levels
--------------------

The block is one flat level with no hardened partition, so flat timing across a
hierarchy does not apply. Sign-off times the flat layout.

Revision b0
-----------

Revision b0 is the final RTL drop of this block. It adds 16-byte elements for
structure loads and stores (``disp_esize`` 4) and load-and-replicate-quadword
(``disp_kind`` 2), which a0 completes as illegal. The interface specification
gives the rules for both revisions. b0 keeps every port, every macro, the
pipeline, the pacing and the latency of a0.

Function
~~~~~~~~

With 16-byte elements a 256-bit register holds two elements, and element i
of register r comes from image offset ``(i * N + r) * 16``. The image is still
``32 * N`` bytes, so an op still touches one to three lines and a four-register
load still runs one every two cycles. The crossbar formula is unchanged, with
one more element size.

A replicate is a one-register load whose image is 16 bytes. Its request masks
are those of an N = 1 load with the predicate cleared above byte 15, and its
result is the lower 16 bytes of that load's register, copied into both halves.
It paces as a one-register op. The 16-byte image crosses a line boundary at
line offsets 49 to 63, so it can still use both request ports.

A first-fault load with 16-byte elements works as any other. Its first
active element is 0 or 1, and a clear point is 16 or 32.

Changes by unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - crack (D1)
     - legality of both revisions' encodings; the image shapes for E = 16 at
       N = 1 to 4 and the 16-byte replicate image; first-fault judgement at
       16-byte granularity
   * - op slot fields
     - element size as three bits and a replicate flag, where the fault path,
       the keep mask and the crossbar read them; the op payload takes them in
       two of its 28 spare bits (66 of 92 used), so no macro changes
   * - crossbar (R3)
     - E = 16 sources for each register and byte lane, and the replicate
       source (lane j takes lane ``j % 16``) in register 0
   * - keep mask
     - active bytes by 16-byte element; for a replicate, lane j follows lane
       ``j % 16``
   * - APB
     - ``VERSION`` reads 0x0000_00B0

Over the 128 output bytes of the four registers the crossbar has 784 distinct
sources in a0. E = 16 and replicate add 108 (92 and 16), at most three to any
byte, since most E = 16 sources equal one that a smaller element size already
uses. That is 14% more crossbar inputs, in the same byte-lane columns. The
widest byte (register 0, lane 31) goes from 13 sources to 16, register 0 being
the only one that sees every element shape. E = 16 sources lie at most 48
bytes from their output lane, closer than those of 1-byte elements (93) and
8-byte elements (72), so b0 adds select depth and no longer wires.

Size and layout
~~~~~~~~~~~~~~~

b0 must fit a0's outline at about 48% utilization. Utilization is measured as
for a0, by synthesis cell area over the core less the macros, when the
floorplan is made. The core less macros is 18,131.6 um2, so 48% is 8,703 um2,
637 um2 (7.9%) above a0's current 8,066 um2 (44.5%). We take 48% as b0's
ceiling, which its floorplan check holds. The added crossbar sources are 864
select inputs (108 sources of 8 bits). At about one cell each (the netlist
averages 0.119 um2 a cell) they add about 100 um2, plus select decode, the
split rules and the keep mask. We therefore expect b0 well under the ceiling,
and the trial synthesis of the patched RTL gives the figure.

b0 has its own run record with WNS, TNS, utilization and SLVT share beside
a0's, and make builds its hand-off views (GDS, LEF, Liberty at three corners,
netlist, SPEF, SDC of each mode, pin order) as for a0. The SLVT limit (25% of
cells) holds for b0 on its own, since its added select depth is in the stage
with the least slack.

b0 is built by a script on a0's final database. The script takes a0's die and
core, its rows, pin shapes and pin order, macro places and orientations, and
rebuilds the same power grid, and then implements b0's netlist in that
floorplan with a0's constraints and budgets. Its sign-off configuration
includes the same locked limits, and its ``[frozen]`` table starts from a0's
final database and keeps ports, pins, pin order and outline. The macro
placement is held by a short script that lists both revisions' pins and macros
and compares them.

b0's global placement alone keeps each of the line buffer's two channels at
most half usable, through a partial placement blockage that lives only during
global placement: with the channels as full as a0's (about 63% after the tree
and its hold buffers), b0's detailed route spent its last passes there, on
one worker at a time, and left violations in them (runs b0-06 and b0-07).

The b0 RTL is a patch set in ``eco/b0`` that make applies to a copy of a0's
sources, so a0's RTL, bench and scripts stay as they are and make still
rebuilds a0 exactly.

Risks
~~~~~

- The crossbar's select tree grows at its widest bytes (register 0, lanes 16
  to 31), in the stage with the least slack after the rotator.
- Four points more utilization in the same columns raises congestion there.
  Global route is judged before any detailed route.
- The clock tree and hold buffers are rebuilt for b0's registers, so b0's
  skew and hold figures are its own and are not carried over from a0.
