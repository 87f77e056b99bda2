Interface specification
=======================

The ``vlsu`` block is the vector load/store cracker of one core. It takes
decoded vector memory ops from dispatch, splits each op into 64-byte line
requests on two L1D request ports, and turns the returned lines into 256-bit
registers on two VRF write ports. Every op completes in order on the ROB
completion port. An APB slave holds chicken bits and event counters.

This document is what is seen at the ports and registers. It is the source
for the reference model and the testbench. Internal structure is in the plan.

Ports
-----

Every port except ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr`` and the reset
``rst_n`` is synchronous to the rising edge of ``clk``. The APB ports are
synchronous to ``pclk``. ``P`` in a name stands for 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``disp_valid``
     - in
     - 1
     - an op is offered
   * - ``disp_ready``
     - out
     - 1
     - the block takes the offered op
   * - ``disp_kind``
     - in
     - 2
     - 0 load, 1 store, 2 load-and-replicate-quadword, 3 reserved
   * - ``disp_addr``
     - in
     - 48
     - byte address of the first element of the first structure
   * - ``disp_pred``
     - in
     - 32
     - byte predicate, one bit per byte of a 256-bit vector
   * - ``disp_esize``
     - in
     - 3
     - element size, log2 of the bytes (0 to 3 for 1 to 8 bytes, 4 for 16)
   * - ``disp_nreg``
     - in
     - 2
     - registers per structure less one (N = ``disp_nreg`` + 1)
   * - ``disp_ff``
     - in
     - 1
     - first-fault load
   * - ``disp_pdst``
     - in
     - 28
     - destination of register r in bits [7r+6:7r]
   * - ``disp_rob_id``
     - in
     - 8
     - returned with the completion
   * - ``rob_valid``
     - out
     - 1
     - one op completes (no ready, the ROB always takes it)
   * - ``rob_id``
     - out
     - 8
     - the op's ``disp_rob_id``
   * - ``rob_status``
     - out
     - 2
     - 0 ``ok``, 1 ``fault``, 2 ``illegal``
   * - ``rob_ffr``
     - out
     - 32
     - first-fault result, one bit per vector byte
   * - ``l1d_reqP_valid``
     - out
     - 1
     - a line request is offered on port P
   * - ``l1d_reqP_ready``
     - in
     - 1
     - the L1D takes it
   * - ``l1d_reqP_line``
     - out
     - 42
     - line address (byte address bits [47:6]); bit 0 equals P
   * - ``l1d_reqP_mask``
     - out
     - 64
     - bytes of the line that the op needs
   * - ``l1d_reqP_store``
     - out
     - 1
     - the request is for a store (address and mask only)
   * - ``l1d_reqP_tag``
     - out
     - 8
     - request tag, returned with the response
   * - ``l1d_retP_valid``
     - in
     - 1
     - a response is on return port P
   * - ``l1d_retP_tag``
     - in
     - 8
     - the tag of the request it answers
   * - ``l1d_retP_fault``
     - in
     - 1
     - the line could not be accessed
   * - ``l1d_retP_data``
     - in
     - 512
     - the line, byte b in bits [8b+7:8b]
   * - ``vrf_wrP_valid``
     - out
     - 1
     - a register write is offered on port P
   * - ``vrf_wrP_ready``
     - in
     - 1
     - the VRF takes it
   * - ``vrf_wrP_pdst``
     - out
     - 7
     - physical register
   * - ``vrf_wrP_data``
     - out
     - 256
     - register value, vector byte j in bits [8j+7:8j]
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB control
   * - ``paddr``
     - in
     - 12
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - APB write data
   * - ``prdata``
     - out
     - 32
     - APB read data
   * - ``pready``
     - out
     - 1
     - the access ends in this cycle
   * - ``pslverr``
     - out
     - 1
     - the access failed (valid while ``pready`` is high)
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs (8 on ``clk``, bit 8 on ``pclk``)
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs

Handshakes
~~~~~~~~~~

A transfer on a valid/ready port happens in a cycle where both are high. Once
the block raises a valid it keeps it high, with the same payload, until the
transfer. The one exception is ``l1d_reqP_mask``, which can lose bytes under the
first-fault rule while it waits, and never gains any. ``disp_ready`` does not
depend on ``disp_valid`` in the same cycle. Dispatch may withdraw or change its
offer while ``disp_ready`` is low. The block may hold any of its valid outputs
low for any number of cycles.

The L1D return ports and ``rob_valid`` have no ready. The block takes a
response in every cycle in which ``l1d_retP_valid`` is high.

Ops
---

An op is one vector load or store of N registers per structure. Its elements
are E = 2 ** ``disp_esize`` bytes wide, so a register holds 32 / E elements.
Memory holds the structures one after the other, so element i of register r
lies at byte offset ``o = (i * N + r) * E`` from ``disp_addr``. The op's memory
image is the 32 * N bytes from ``disp_addr`` on. Addresses wrap at 2 ** 48.

Element i is active when ``disp_pred[i * E]`` is set. The other predicate bits
are not used. Byte ``o`` of the memory image is active when its element is
active, so an element's N registers share one predicate bit.

In revision b0, ``disp_esize`` 4 gives E = 16. A register then holds two
elements, and element i of register r lies at ``o = (i * N + r) * 16`` by the
same rule. A load-and-replicate-quadword (kind 2, N = 1)
is the one exception to the image rule. Its memory image is the 16 bytes from
``disp_addr`` on, its elements are those of the first 16 vector bytes (i below
16 / E), and its result is described under Load results. Kinds 0 and 2 are
both loads, and every rule for a load applies to a replicate.

Legality
~~~~~~~~

An op is illegal, and completes with ``rob_status`` = ``illegal``, if any of
these holds. Revision b0 makes the quadword encodings legal, and revision a0
keeps them illegal so that b0 needs no new pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - encoding
     - a0
     - b0
   * - ``disp_kind`` 3
     - illegal
     - illegal
   * - ``disp_kind`` 2 (load-and-replicate-quadword)
     - illegal
     - legal if N is 1 and the first-fault flag is clear
   * - ``disp_esize`` 4 (16-byte elements), load or store
     - illegal
     - legal
   * - ``disp_esize`` 5 to 7
     - illegal
     - illegal
   * - ``disp_ff`` set, and the op is a store or has N above 1
     - illegal
     - illegal

An illegal op sends no request and writes no register. Chicken bit ``NO_FF``
is applied before these rules, so a replicate with ``disp_ff`` set is legal in
b0 while ``NO_FF`` is set.

Cracking
--------

The op touches every 64-byte line that holds a byte of its memory image: one to
three lines, in image order. The line after line L is L + 1 modulo 2 ** 42, so
an image that wraps at 2 ** 48 keeps its order. Line L has the byte mask ``M[L]``, with bit b
set when byte b of the line is an active byte of the image.

- A line whose mask is empty is not requested.
- Line L goes to request port ``P = L[0]`` (address bit 6), so all requests to
  one line use one port.
- ``l1d_reqP_tag`` is ``{2'b00, slot[4:0], j}``. The slot is the op's slot number,
  0 to 31, and j is 1 only for the later, in image order, of two lines of one
  op's image on one port, whether or not the earlier one is requested.
  The L1D needs no meaning of the tag; it returns it.
- ``l1d_reqP_store`` is set for a store. A store's requests carry address and
  mask only.
- ``l1d_reqP_mask`` is ``M[L]``, less the bytes that the first-fault rule has
  cleared when the transfer happens.

Each port carries its requests in op order, and an op's requests on one port in
image order. The order between the two ports is free. A tag is never
reused on a port before its response has returned. A slot is given to a new
op only after its old op has completed, and the new op starts with an empty
aligner window, so none of the old op's returned bytes reach its registers.

An op with no active byte sends no request. A load of that kind writes its N
registers with zeros. A legal op of that kind, first-fault or not, completes
``ok`` with ``rob_ffr`` all ones, a load after its last zero write.

L1D rules
~~~~~~~~~

These are rules that the L1D keeps, and the testbench's L1D model with it.

- Each request gets exactly one response, on the return port of its own
  number, no earlier than the cycle after its transfer, at any later time and
  in any order.
- ``l1d_retP_fault`` is set when any byte of the line can't be accessed. The
  data of a faulting response, and of bytes outside the mask, are not used.
- The L1D is reset with ``rst_n``, so no response to a request made before a
  core reset arrives after the reset.

Load results
------------

For a load that completes ``ok``, byte j of register r is

- the memory image byte ``o = ((j / E) * N + r) * E + j % E`` if element
  ``j / E`` is active and ``j`` lies below the first-fault clear point ``c``;
- zero otherwise.

``c`` is 32 except for a first-fault load that saw a fault beyond its first
active element.

A load-and-replicate-quadword (revision b0) makes one register. Byte j of it
is image byte ``q = j % 16`` if element ``q / E`` is active, and zero
otherwise, so both 16-byte halves of the register are equal. Only
``disp_pred[15:0]`` is used, at bits ``i * E``.

Register r goes to ``disp_pdst[7r+6:7r]`` on VRF write port
``r % 2``. Each port writes in op order, and an op's registers on one port in
ascending r. A load that completes ``fault`` writes no register.

The core gives a destination to at most one op in flight. If it did not, the
order of two writes to one register on different ports would be free.

Completion
----------

Every accepted op, legal or not, completes exactly once, in the order in which
the ops were accepted, with ``rob_valid`` high for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``rob_status``
     - when
   * - ``ok`` (0)
     - no fault decides the op
   * - ``fault`` (1)
     - a load without the first-fault flag, or a store, saw a fault on any of its
       requests; or a first-fault load saw a fault on its first active element
   * - ``illegal`` (2)
     - the op is illegal

A load completes in the cycle of its last VRF write transfer or later. A store,
and a load that completes ``fault``, completes in the cycle after its last
response or later. ``rob_ffr`` is all ones except for a first-fault load that
completes ``ok`` with ``c`` below 32. Then bits ``[c-1:0]`` are ones and bits
``[31:c]`` are zeros.

First-fault loads
-----------------

A first-fault load has ``disp_ff`` set, N = 1, and is legal. Its first active
element is the lowest active element ``f``. Its vector bytes ``f * E`` to
``f * E + E - 1`` are always requested. With N = 1 the vector byte and the image
offset are equal, and the image spans at most two lines.

In revision b0 a first-fault load can have 16-byte elements. Then f is 0 or 1,
and either element can span two lines (element 0 at line offsets 49 to 63,
element 1 at 33 to 47), so a fault on either line can decide it.

A faulting response of a first-fault load is judged by its line's image bytes,
the range ``[lo, hi)`` of offsets that the line holds.

- If the range holds a byte of element ``f``, the op completes ``fault``.
- Otherwise the fault is beyond the first active element, and clears the
  first-fault state from byte ``e * E`` on, where ``e = lo / E`` is the element
  that holds ``lo``.

Faults can return in any order. The outcome is settled at completion from the
faulting line with the lowest ``lo``, so an upper line that faults first can't
change the outcome of a lower one. ``c`` is then that line's ``e * E``, or 32
when no line faulted.

A clear also acts on the op's requests that have not transferred yet. If a
fault beyond the first active element is on ``l1d_retP_valid`` in cycle t, every
request of that op that transfers in cycle t + 2 or later carries no mask byte
at or above the op's image offset ``e * E``. A request that transfers in cycle
t + 1 or earlier carries its full mask. A request whose mask becomes empty
before it is offered is not sent; one already offered still transfers, with the
empty mask, and its response changes nothing. A clear never acts on another
op's requests. Requests that already transferred still get their responses,
and the cleared bytes are zeroed in the result.

Chicken bit ``NO_FF`` makes every op behave as if ``disp_ff`` were clear. Such an
op is legal if it would be legal without the flag.

Performance
-----------

These hold with every ready input high, with in-order responses of a fixed
latency of at most 22 cycles, and with REGS_PER_PASS registers made per
crossbar pass (read from ``CONFIG``).

- Single-register loads of one or two lines are accepted and completed one per
  cycle, in steady state.
- Four-register loads run one every two cycles, at REGS_PER_PASS 2 and at 4,
  up to a fixed latency of 50 cycles.
- In revision b0 the same figures hold for 16-byte elements, and a
  load-and-replicate-quadword counts as a single-register load.
- A first-fault load is held in the crack register until both request ports
  are idle, so first-fault loads don't overlap each other and the op after a
  first-fault load waits for it. With every ready input high its requests are
  offered on empty ports. Under a low ready they can queue behind an older
  op's stalled request.
- An op that is uncontended ends its VRF writes at most 7 cycles after the cycle
  of its last response. Uncontended means that all its lines arrive while it is
  the oldest op not yet aligned, no line of an older op waits in the block, and
  the VRF ports are ready. Counted from the last response, a load of one or two
  registers writes in cycle t + 5 and one of three or four in t + 6.

APB registers
-------------

APB accesses follow the AMBA 3 APB protocol. Register reads and writes of
``CHICKEN``, ``VERSION`` and ``CONFIG`` take no wait state. An address not in the
table, and a write to a read-only register, end with ``pslverr`` high and change
nothing; such a read returns zero.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``CHICKEN``
     - RW
     - bit 0 ``NO_FF``, bit 1 ``SERIAL``; other bits read zero
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0000_00A0 in revision a0, 0x0000_00B0 in revision b0
   * - 0x008
     - ``CONFIG``
     - RO
     - bits [2:0] REGS_PER_PASS; other bits read zero
   * - 0x010
     - ``OPS_DONE``
     - RO
     - ops completed on the ROB port
   * - 0x014
     - ``UOPS_SENT``
     - RO
     - request transfers on both L1D ports (0, 1 or 2 a cycle)
   * - 0x018
     - ``LB_FILLS``
     - RO
     - returned load lines without a fault written into the line buffer, not
       bypassed; faulting and store responses never count
   * - 0x01C
     - ``FAULTS``
     - RO
     - responses taken with ``l1d_retP_fault`` set

Chicken bits
~~~~~~~~~~~~

- ``NO_FF`` (bit 0): the first-fault flag is ignored, as above.
- ``SERIAL`` (bit 1): an op sends its first request no earlier than the cycle
  after every older op has completed on the ROB port.

The core uses a copy of ``CHICKEN`` that is carried from ``pclk`` as one word. An
op samples the copy once, when it is accepted, so a change never splits an op.
A write to ``CHICKEN`` reaches the copy within 4 ``pclk`` and 4 ``clk`` cycles of
the write's last APB cycle. The copy is zero while ``rst_n`` is asserted. When
either reset ends, the register's value is sent to the copy again, so the copy
always ends equal to the register. After a core reset the resend takes up to
4 ``pclk`` and 6 ``clk`` cycles, and ops accepted before it arrives use zero. A
write whose transfer had started when ``presetn`` was asserted can still reach
the copy during the APB reset, ahead of the zero.

Event counters
~~~~~~~~~~~~~~

The counters are 32 bits wide, count in the ``clk`` domain, wrap, are cleared by
``rst_n`` and can't be written. A read of a counter holds ``pready`` low while the
value is copied across, which takes at most 4 ``pclk`` and 4 ``clk`` cycles, and
returns the count at one ``clk`` edge between the access's first cycle and its
last. ``pclk`` sees the core reset through two synchronisers: from the second
rising ``pclk`` edge after the second rising ``clk`` edge after ``rst_n`` falls,
until the second rising ``pclk`` edge after the second rising ``clk`` edge after
it rises. A counter read that starts in that time ends with no wait state and
``pslverr`` high; one that is waiting when that time begins ends in the next
``pclk`` cycle with ``pslverr`` high.

Resets
------

``rst_n`` and ``presetn`` are independent. Each is taken into its own clock
domain by a two-stage synchroniser, so it acts two edges of that clock after it
changes. The clock of a domain must run while its reset is asserted. A reset
held low across one rising edge of its domain's clock (one cycle) resets that
domain fully.

Core reset (``rst_n``)
   While the core is in reset, ``disp_ready``, ``rob_valid``, ``l1d_reqP_valid``
   and ``vrf_wrP_valid`` are low and responses are dropped. Every op in flight is
   lost, without completion. The counters and the chicken-bit copy are cleared.
   ``disp_ready`` rises within 4 cycles of the reset ending. An APB access to
   ``CHICKEN``, ``VERSION`` or ``CONFIG`` is served as usual.

APB reset (``presetn``)
   ``CHICKEN`` returns to zero and an access in progress is dropped. The core
   runs on with its copy, which takes no new word during the reset except a
   write already in transfer. When the reset ends the zero is sent to it, and
   reaches it within 6 ``pclk`` and 4 ``clk`` cycles of ``presetn`` rising. An
   access that starts before the synchronised reset has released is held with
   ``pready`` low until it has, and then served, so an access in the first cycle
   after ``presetn`` rises takes up to three wait states. An access that the
   master keeps up across the reset is served after release.

The testbench applies each reset alone in mid-traffic and makes an access in
the first cycle after it ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two ops on one line or address
     - each op gets its own requests; one line always uses one port, so the L1D
       sees them in op order; the block keeps no memory state between ops
   * - a store and a later load on one address
     - requests leave in op order on that line's port; data ordering is the
       L1D's
   * - responses on both return ports in one cycle
     - both taken; each port fills only its own line buffer bank
   * - a response and a line-buffer read on one bank
     - the response is written and the read waits; latency grows, results don't
       change
   * - 32 ops in flight
     - ``disp_ready`` stays low until the oldest completes, and can be high in
       the cycle of that completion
   * - ops that make registers faster than a VRF port takes them
     - registers wait in the result buffer and requests stop; nothing is lost
   * - two ops with one destination
     - excluded by the core; on different ports the order is free
   * - a ``CHICKEN`` write during traffic
     - ops accepted before the copy changes use the old word, later ones the new
   * - a counter read and a count in one cycle
     - the value read is the count before or after that cycle's events
