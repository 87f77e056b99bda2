Protocol models
===============

The L1D request and return protocol and the first-fault ordering are checked
by two Murphi models in ``model/murphi/``. Both are explicit-state models for
rumur (Debian package ``rumur``), compiled with ``cc -O2 -mcx16`` and run on
three threads with rumur's deadlock check on. ``make model`` runs both, and
fails on a missing tool, a model that doesn't compile, an error, a deadlock,
a run past five minutes or a result that can't be read. ``make test-model``
runs broken variants that each model must reject.

Both models use the smallest size at which requests collide: two op slots, two
request ports, up to three lines per op (two of them on one port, so both tag
values of a port are used), and two return ports that can answer in the same
cycle. A line is named by its op number (modulo 4) and its line in the op, and
the L1D returns that name as the line's data, so a line that lands in the
wrong place is seen. Fields of a free slot, an empty port entry, an answered
request or a read line-buffer row are undefined, so that equal states merge.

Message model
-------------

``l1d_messages.m`` has dispatch, the block, the L1D and the ROB as agents that
exchange messages in any order. Dispatch offers any legal shape of load, store,
first-fault load and illegal op. The block pushes requests into a two-entry
queue per port, in op order per port and ascending within an op, and a
first-fault load starts only on two empty ports. The L1D takes a request
whenever it likes (ready stalls), answers outstanding requests in any order,
with or without a fault, and the block takes every response at once. The
oldest op completes when all its requests are out and answered.

A message that the receiver does not expect is an error:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - receiver
     - error
   * - L1D
     - a request whose tag is outstanding on that port; a request that no op
       asked for; line 0 of a first-fault load sent with bytes that a clear
       had removed; a cut mask on a request whose op was not cleared
   * - block
     - a response for a free slot, for a line that was not requested, a second
       response, an upper tag on the far port, a line that belongs to another
       op or line
   * - ROB
     - a completion out of order, before every line was requested and
       answered, or with a status or first-fault result other than the one
       that the specification gives for the faults the L1D returned

The ROB's expected outcome is worked out from the L1D's own record of faults
and the lowest faulting line, apart from the block's bookkeeping.

Result: no error and no deadlock, 1,601,148 states and 5,662,976 rules fired in
40 s.

Pipeline model
--------------

``pipeline.m`` follows the RTL cycle by cycle. One rule firing is one core
cycle, with the inputs of that cycle as rule parameters: ``l1d_reqP_ready``,
an op offered on dispatch, and a response (tag and fault) on each return
port. The op's shape is chosen in the cycle the crack register takes it. The
registers and tables are those of the RTL:

- intake queue (two entries) and the registered ``disp_ready`` with its slot
  count;
- crack register with its pushed lines and the first-fault state;
- request ports, each an output register with a two-entry skid, and line 0 of
  a first-fault op masked again at the output;
- micro-op tables, one row per tag and port, written in every cycle of the
  offer and read with the tag from the return pins;
- return registers, op slots (issued, returned, in bank, fault, failed, done);
- head and next pointers with the RTL's load search, the window owner and the
  used halves, head-op reads and the line-buffer rows of both banks;
- in-order completion from the oldest slot.

The stalls and bypasses are the planned ones: the skid space check, ``disp_ready``
from the slot count, the backlog stop while a line sits in a bank, the
first-fault op held in the crack register until both ports are idle, a bank
read that waits for a return on its bank, and the bypass of head-op lines into
the window.

Besides the message checks, the pipeline model checks:

- no request is offered with a tag whose response is outstanding;
- every response reads a micro-op table row that holds the mask of its own
  transfer;
- a line-buffer row is written only when free, and a head-op read finds the
  line of the op and line it expects;
- a window half never merges lines of two ops, and an op that leaves the
  window has every line it did not fault on;
- if a fault beyond the first active element is on ``l1d_retP_valid`` in cycle
  t, line 0 of that op transferring in cycle t + 2 or later has lost the
  cleared bytes;
- line 0 of a first-fault op is only offered while its op holds the crack
  register, since the block keeps one first-fault state;
- the head op never leaves with an undefined next pointer;
- a load completes only after it left the window, and an op that writes
  nothing never passes it.

The first run, on the RTL's rule for the window halves at the time, found a
counterexample, "window half merges lines of two ops", after 312,279 states in
47 s. It is described below. The RTL was changed so that an advance of the
head op starts both window halves afresh, and the model follows the changed
RTL. The run now ends with no error and no deadlock, 875,969 states and
5,202,661 rules fired in 169 s.

Counterexample: window half kept across a wrap of the slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window owner (``window_slot`` in ``vlsu_head``) is a slot number, and the
RTL started a half afresh only when the merge target's slot differed from it.
When a load leaves the window while the other 31 slots hold ops that are not
loads, the head pointer moves to the tail, whose slot is the leaving load's
own. The owner did not change, so ``half_used`` kept the old load's halves.
The next load is given that same slot once the old one completes, and its
first line was merged into the old contents instead of replacing them.

In the model (two slots) the trace is: a three-line load in slot 0, a store in
slot 1, the load's lines answered (one of them with a fault, so the load
leaves at once), the load completes, and a new load in slot 0 merges its
line 0 into the half that still holds the old load's line.

At the ports, with 32 slots:

#. Dispatch load A: ``disp_kind`` 0, ``disp_nreg`` 0, ``disp_esize`` 0,
   ``disp_pred`` all ones, ``disp_addr`` 0x1000. A takes slot 0 and sends one
   request on port 0, tag 0x00. Hold its response.
#. Dispatch 31 illegal ops (``disp_kind`` 3). They take slots 1 to 31 and send
   no request. ``disp_ready`` goes low.
#. Return A's line on ``l1d_ret0`` with tag 0x00 and every byte 0xAA. A writes
   its register and completes ``ok``, then the 31 ops complete ``illegal``.
#. Dispatch load C with the same fields at ``disp_addr`` 0x2000. It takes slot
   0 again and sends tag 0x00 on port 0. Return its line with every byte 0x55.
#. Expected: C writes 32 bytes of 0x55 and completes ``ok``. The RTL's window
   half 0 was not started afresh, so C's bytes were 0xAA OR 0x55 = 0xFF.

The same happened when A left on a fault (no register written), as in the
model's trace.

The fix is in ``vlsu_head``: an advance of the head op now starts both halves
afresh, whatever the target's slot. This changes the behaviour only when the
next load has the leaving load's slot, since in every other advance the slot
compare already started the halves afresh. The bench run ``test=slots``
repeats the case at the ports, with the bench's memory data in place of 0xAA
and 0x55, once with A completing ``ok`` and once with A leaving on a fault of
its second line after its first line merged. The new load's register is
checked against the reference model. On the RTL before the change the run
failed in the first case:

.. code-block:: text

   BENCH FAIL test slots cycle 13457 time 15824844: VRF port 0 pdst 25 data
   f7d7ffdffdf3afbefdff9bffeee6fffffe3dfefd7f7f36ff6deff7effbe779cf, expected
   d6d6a7ce3c73aa9cfd9a9a6feac0f3fcec31fef9777616a865cfd3ee63e56909 (op 3040
   addr 000000002000 pred ffffffff esize 0 N 1 ff 0 register 0 clear 32)

Run on its own, the fault case failed in the same way, in the 16 bytes that
A's merged line shares with C's.

Decisions where the specification is silent
-------------------------------------------

- Tag reuse. The specification forbids reusing a tag before its response.
  Because the micro-op table row is written in every cycle of the offer, the
  pipeline model checks the stronger rule that a tag is not even offered
  while its response is outstanding.
- First-fault wait. The specification says a first-fault load waits until
  both request ports are empty before its requests are offered. The RTL
  instead keeps the first-fault op in the crack register until both ports are
  idle, so the op after it waits, and the first-fault op's own requests can
  queue behind an older op's stalled request. The message model uses the
  specification's rule and the pipeline model the RTL's. The two agree when
  every ready input is high, the condition of the Performance section, and
  both keep one first-fault state per op. The specification now states the
  RTL's rule (Performance section).
- A clear never acts on another op's requests. Checked as: a cut mask only on
  a request of the op whose fault cleared it, and line 0 of a first-fault op
  offered only while that op holds the crack register.
- Empty mask after a clear. Not modelled. With one register, line 0 always
  keeps the bytes of the first active element, since a fault that holds that
  element decides the op instead. A clear removes bytes of line 0 only when
  the element at line 1's start straddles the line boundary, which is a
  shape flag in both models.
- Timing of a clear. The message model applies a clear at once to the requests
  still queued. The pipeline model checks the specification's t + 2 bound.
- Responses. A response comes in the cycle after its transfer at the earliest,
  both return ports can answer in one cycle, and any response, a store's too,
  can fault.
- Load search. The RTL's search for the load after a pointer, started at the
  tail pointer, gives no defined result. The model leaves the next pointer
  undefined then, and fails if it is used.

What the models leave out
-------------------------

Both leave out resets, the APB slave, the chicken bits (``SERIAL``,
``NO_FF``), byte data (masks are whole or cut) and the load-result bytes after
the window. The message model has no cycles, line buffer or window.

The pipeline model also leaves out the pacing rule, the rotate and crossbar
passes, the result buffers and the VRF write ports. The op leaving the window
stands for its register writes, and the result-buffer part of the backlog stop
is not there. In ``make model``, to stay within five minutes, it runs with:

- ``INPUT_GAPS`` false: dispatch offers an op whenever ``disp_ready`` is high,
  and the crossbar always takes the head op;
- ``ALL_SHAPES`` false: a reduced set of shapes, namely a three-line load on
  either port, a load of line 1 alone, a one-line store, and a two-line
  first-fault load with a straddling element or with its first element in
  line 1. Empty and illegal ops, two-line plain loads and the other
  first-fault shapes are not run.

With every shape the run reached the five-minute limit after 2.84 million
states, with 463,015 still queued and no error up to then, which is not a
pass. ``make model-full`` runs the model without either reduction
(``ALL_SHAPES`` and ``INPUT_GAPS`` true) to its end, at two threads and four
hours at most. Both runs below used ``model/murphi/run.sh`` of commit
6d84fed, with two threads:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - setting
     - states
     - rules fired
     - result
   * - every shape, no gaps
     - 7,698,765
     - 40,529,889
     - no error, no deadlock, 1,582 s
   * - every shape, gaps (``make model-full``)
     - 7,727,072
     - 41,316,176
     - no error, no deadlock, 1,566 s

A state takes 86 bytes, so the full run holds under 1 GB. With
``INPUT_GAPS`` true, dispatch and the crossbar may also pause where the
reduced model makes them act, so its runs include every run of the
reduced model. The full run is outside ``make model`` and CI for its time.

``make model-full`` itself, at commit 82a10c2 on a new machine of the same
kind, beside a ``make signoff`` (its routes at 12 threads), gave
``model pipeline: PASS, 7727072 states, 41316176 rules fired in 2164s``:
the same states and rules as the run above, in 36 minutes.

Broken variants
---------------

``make test-model`` (``tests/cases/model_broken_block.sh``) sets the constant
``BAD_CASE`` and expects each model to stop with a trace and the named error:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - model
     - broken rule
     - expected error
   * - message
     - a clear does not reach requests waiting on a port
     - request transferred under a stale first-fault mask
   * - message
     - a completed op never frees its slot for dispatch
     - deadlock
   * - pipeline
     - the request port masks line 0 at the push only, not at its output
     - request transferred under a stale first-fault mask
   * - pipeline
     - an advance keeps the window halves when the next load has the leaving
       load's slot, the RTL's rule before the fix
     - window half merges lines of two ops
