a0-11 bench and protocol models
===============================

Reset-qualified checks
----------------------

Under Verilator's random initial values the reset synchronisers' two flops can
read released on the first one or two edges while ``rst_n`` is already low.
Checks that were disabled by ``rst`` alone then looked at random state: from
200 seeds of ``+test=workload`` with ``+verilator+rand+reset+2``, 86 runs
stopped at the first edge (``slots_overflow`` 41, the skid checks of the four
port registers 42, ``writes_settled`` 3). Each check in the six RTL files that
carry them now waits until reset has been applied once, in code that synthesis
does not read (c823404). After the change 200 of 200 seeded runs pass, and the
twelve bench runs pass with random and all-ones starts (48 of 48).

``tests/cases/intake_slots_overflow.sh`` (``make test-slots-overflow``, in CI)
builds the reset synchroniser and the intake alone. It passes when the slot
count check stays quiet over 10 random power-ups with 31 ops taken, and fires
on a retire with no slot taken (at 14 ns) and on a copy of the RTL whose ready
limit lets 40 ops in (at 52 ns). Against the RTL before c823404 the same script
fails at seed 2 on the first edge.

Drivers off the sampling edge
-----------------------------

The bench's core clock inputs changed on the rising edge that the design
samples (3,814 such changes in ``workload``). They now change a quarter period
after it. The APB master and both resets already changed on falling edges.
Every run log is identical to the one before, so the design sees the same
inputs in the same cycles.

Protocol models
---------------

Two Murphi models (doc/models.rst) check the L1D request and return protocol
and first-fault ordering at two op slots, two ports and three lines per op.
The message model passed from the start (1,601,148 states, 40 s). The pipeline
model failed on the RTL:

::

   error: window half merges lines of two ops

A load that leaves the window while the other 31 slots hold non-loads gives
its slot to the next load, which ORed its first lines into the old load's
halves. The bench's ``slots`` run got a reuse phase, which failed on that RTL:

::

   BENCH FAIL test slots cycle 13457 time 15824844: VRF port 0 pdst 25 data f7d7ffdf...,
   expected d6d6a7ce... (op 3040 addr 000000002000 pred ffffffff esize 0 N 1 ...)

76537ea starts both window halves afresh on every advance of the head. The
reuse phase then passes (2 of 2 cases), and so does the pipeline model
(875,969 states, 169 s). ``make test-model`` rejects four broken variants,
among them the old rule.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before (b95d51b)
     - after (76537ea)
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - line and branch coverage
     - 98.8%, 98.9%
     - 98.8%, 98.9%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - surviving mutants
     - 6 (``vlsu_issue.sv``, ``rst`` stuck at 0 feeding ``ffr_keep``), 20
       (``vlsu.sv``, ``rst`` stuck at 0 feeding ``u_uoptab1.re``)
     - the same two

What was not checked
--------------------

The pipeline model with every op shape ran past five minutes (2.84 M states,
463 k still queued) and counts as not passed; ``make model`` runs the reduced
set of shapes that doc/models.rst lists. The two surviving mutants are still
not distinguished by any specified behaviour. Gate-level runs of the fixed RTL
are those of the whole sign-off of run a0-11.
