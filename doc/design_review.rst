Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it. Each finding below has its failing case,
its severity, the fix that went into the plan or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their ``+test``
argument. Rows from DR-21 on are cases that the protocol models and the layout
runs showed later. Rows DR-27 to DR-33 come from the review of revision
b0's plan and specification, made in the same way before b0's RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A four-register load at 0x1010 issues lines 0x1000 and 0x1040 in cycle c
       and 0x1080 in c+1, and single-register loads follow from c+2. The next
       load reaches the write stage while the first still holds it, and a
       return can't be held.
     - serious
     - The next op's last request leaves no earlier than ceil(k/2) cycles after
       the last request of an op that makes k registers.
     - ``align`` (every alignment, mixed sizes), ``workload`` (both throughput
       figures)
   * - DR-2
     - The head op misses while 31 two-line loads stream behind it. Every later
       line then costs a bank write and a read, loads run at one every two
       cycles, and the head's own read can lose every cycle.
     - serious
     - No request is sent while a line of a younger op sits in a bank, so
       returns stop within one round trip and the banks drain.
     - ``miss`` (results checked, recovery cycles printed)
   * - DR-3
     - Under four-register streaming, one cycle of low ``vrf_wr0_ready`` leaves
       the single-port result FIFO needing a read and a write in every later
       cycle.
     - serious
     - No request is sent while the result buffer holds a register.
     - ``random`` (random VRF ready under four-register streams), ``slots``
       (each VRF port stalled for 600 cycles under streaming loads)
   * - DR-4
     - A two-line first-fault load whose upper line faults first, then the lower
       line on the first active element; and first-fault state changed by
       speculative ops with no flush.
     - serious
     - The first-fault state belongs to the op being issued and starts all ones.
       The outcome is settled at in-order completion from the lowest faulting
       line and reported on ``rob_ffr``. The core keeps the architectural FFR.
     - ``first_fault`` (both return orders)
   * - DR-5
     - A first-fault load at line offset 48 whose upper line faults, with
       predicate 0xFFFF0000 (fault on the first active element) and 0xFFFFFFFF
       (fault beyond it). The fault path had no predicate.
     - serious
     - The vector byte of the first active element is computed at intake and
       kept in the op slot's flops.
     - ``first_fault`` (both predicates)
   * - DR-6
     - A request is outstanding when ``rst_n`` pulses. The first op after reset
       reuses its tag, and the old response is taken as its line.
     - serious
     - The L1D is reset with ``rst_n``, and the block drops returns while in
       reset. The specification states the rule.
     - ``reset`` (core reset in mid-traffic, op offered in the first cycle after)
   * - DR-7
     - Chicken bits carried bit by bit into ``clk`` can resolve a cycle apart, and
       an APB reset resets the core's copy while the core runs.
     - serious
     - One word through a toggle request and a two-flop synchroniser loads a
       copy in ``clk``, reset by ``rst_n``. No request starts during ``presetn``.
     - ``reset`` (APB reset alone in mid-traffic), ``apb`` (write in mid-traffic)
   * - DR-8
     - ``l1d_req0_ready`` seen a cycle late either sends a micro-op twice or
       drops it.
     - serious
     - Each ready input only holds its own port's output register through that
       register's clock gate, with a two-entry skid register behind it.
     - ``random`` (random ready on all four ports, no loss or repeat)
   * - DR-9
     - The latency bound did not say which beat it counts from. Counted from the
       first beat, a three-line op already takes 7 cycles.
     - minor
     - The bound counts from the op's last response.
     - ``workload`` (``return_to_write_cycles``), latency assertion on every run
   * - DR-10
     - An FFR read could see the state a cycle before a clear landed.
     - minor
     - None needed, since DR-4 removed FFR read and write ops.
     - none
   * - DR-11
     - A request held by a low ready has its mask cut by a later fault after
       the micro-op table was written.
     - minor
     - The table row is written at the request transfer.
     - ``first_fault`` (stalled request port, later fault)
   * - DR-12
     - An APB counter read during a core reset waits for an acknowledge that
       never comes.
     - minor
     - The core reset state is synchronised into ``pclk``, and such reads end
       with ``pslverr``.
     - ``reset`` (counter read during core reset)
   * - DR-13
     - A stage clock gate enabled by valid alone overwrites a stalled stage.
     - minor
     - A stage is enabled by a valid input while the next stage is not stalled.
     - ``random``, ``miss``
   * - DR-14
     - The plan counted too few macro inputs that need hold delay. There are
       2,080, each short by about 30 ps at the fast corner.
     - minor
     - Count corrected. The first clock tree decides between an earlier macro
       clock tap and delay cells.
     - clock tree run (hold buffer count in runs/)
   * - DR-15
     - A block share of the IR-drop limit below 3% was asked for.
     - minor
     - None. The block is one level, and 3% per rail is its own figure from its
       supply pins. The chip's drop above them is outside the block.
     - sign-off ``ir`` check

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was worked through the RTL and given a bench run that reaches it; the runs
were seen to fail on a copy of the RTL with the weakness put in, and pass on the
design. None needed a design change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - how the design meets it
     - covered by
   * - DR-16
     - Two-line four-register loads return late and in order while an older op
       holds the crossbar. If a stalled window let only younger ops' lines go
       to the banks, the next head op's line would be overwritten in the
       return register and completion would hang.
     - serious
     - The window never stalls: a complete head op simply stays the head until
       the rotate stage takes it, and a line that is not the current head's
       goes to its bank and is read back when its op becomes the head.
     - ``late_returns`` (directed late returns with held VRF ports, then random
       in-order latency and VRF ready)
   * - DR-17
     - A load completes while its registers still wait in the result buffer;
       the core frees and reuses the destination, which the late write then
       corrupts.
     - serious
     - A load completes only once its port-register transfers are counted, so
       no earlier than the cycle after its last VRF write transfer (Interface
       specification, Completion).
     - ``vrf_hold``, and in every run a check that no ``ok`` load completes
       before its last VRF write and that no write goes to a register that no
       load in flight holds
   * - DR-18
     - With a toggle request, a reset of one domain alone leaves the chicken
       copy depending on whether the number of writes was odd or even.
     - serious
     - The core side never resets its view of the toggle; a core reset marks
       the copy stale, which resends the word once the reset ends, and an APB
       reset makes no edge and sends the zero when it ends.
     - ``chicken_reset`` (each reset alone after one to four writes, copy
       judged by NO_FF and SERIAL behaviour and by read-back)
   * - DR-19
     - A first-fault clear misses a request held by a low ready and cuts the
       mask of another op's request.
     - serious
     - The clear is kept with the op in the crack register, which a
       first-fault op leaves only once both request ports are empty, and is
       applied at the port's output even while ready is low.
     - ``ff_clear``, and in every run a check that an offered mask loses only
       bytes that a clear of its own op removed
   * - DR-20
     - Lines and ops with no active byte had no defined behaviour.
     - minor
     - The specification now says that an empty line is never requested, and
       that such an op completes ``ok`` with ``rob_ffr`` all ones, a load after
       writing zeros; a request already offered whose mask empties still
       transfers.
     - ``empty`` (loop tails, three-line images, all-zero loads and stores,
       also under VRF backpressure and after a reset)
   * - DR-21
     - A load leaves the window while the other 31 slots hold non-loads, and
       the next load takes its slot. Its first lines are ORed into the old
       load's window halves (found by the pipeline model, doc/models.rst).
     - serious
     - An advance of the head starts both halves afresh (RTL change, commit
       76537ea).
     - ``slots`` (reuse phase: the leaving load completes ``ok`` or leaves on
       a fault), ``make model`` (pipeline model), ``make test-model`` (the old
       rule is rejected)
   * - DR-22
     - The reset synchronisers power up at random in simulation, and the
       checks that are disabled by ``rst`` alone fire on the first edges.
     - minor
     - Each check waits until reset has been applied once (simulation only).
     - ``tests/cases/intake_slots_overflow.sh`` (10 seeds quiet, two bad
       inputs caught)
   * - DR-23
     - A select of the window load fans out to 1,024 inputs. One buffer of
       the placer drove 107 of them over 125 um of M2 and M3, and the routed
       slew reached 322 ps at FF (run a0-10).
     - serious
     - Nets of more than 32 loads are split by position at placement, each
       group behind its own buffer.
     - signoff ``electrical``, run a0-11
   * - DR-24
     - The register files draw 5.7 to 7.8 mW each through one or two M5
       straps, and the static drop at the payload file reached 3.19% (run
       a0-10).
     - serious
     - M5 straps at 2.16 um over the register files.
     - signoff ``ir``, run a0-11
   * - DR-25
     - Clocked 15 ps ahead for hold, the macros came out up to 19 ps earlier
       again after routing, and clk skew was 85.8 ps (run a0-10).
     - serious
     - Macros aim at the registers' middle, gates over 500 registers are
       split, and leaves more than 50 ps ahead of the latest sink get delay
       buffers.
     - ``make check-clock``, run a0-11
   * - DR-26
     - The specification said that a first-fault load waits for both request
       ports to be empty, and the RTL holds it in the crack register until
       both ports are idle (found while writing the models).
     - minor
     - The specification states the RTL's rule.
     - message and pipeline models (doc/models.rst)
   * - DR-27
     - A replicate at line offset 8 gets a faulting response. The
       specification gave the ``fault`` outcome and the zero writes for "a
       load" only, so a replicate could read as ``ok`` and write its register.
     - minor
     - Kinds 0 and 2 are both loads, and every rule for a load applies to a
       replicate.
     - ``quad_replicate`` (faults on either or both lines, no active
       element)
   * - DR-28
     - An E = 16, N = 4 load at 0xFFFF_FFFF_FFF8 touches lines 0x3FF_FFFF_FFFF,
       0x000 and 0x001. "Ascending in address" sends 0x001 first on port 1 and
       gives j = 1 to the image's lowest line. It holds for a0 too (E = 8).
     - minor
     - Lines, their order on a port and tag bit j follow image order, line
       L + 1 modulo 2 ** 42.
     - ``quad_align`` and ``quad_replicate`` (images that wrap at the top of
       the address space)
   * - DR-29
     - E = 16, N = 1 at line offset 40: element 1 spans both lines. With f = 1
       a fault on either line is ``fault``; with f = 0 an upper fault gives
       c = 16. The specification named element 0 only.
     - minor
     - Either element can span two lines (element 0 at offsets 49 to 63,
       element 1 at 33 to 47).
     - ``quad_first_fault`` (every offset, each element pattern, faults on
       either or both lines in either order)
   * - DR-30
     - 48% of the core less macros is 8,703 um2, 637 um2 above the current
       8,066 um2, not the 700 um2 that the plan gave, and the plan did not say
       at which stage 48% is measured.
     - minor
     - 48% is b0's ceiling on base utilization at the floorplan, held by the
       floorplan check. b0's trial synthesis has 8,285 um2, 45.7%.
     - ``make flow-ci REV=b0`` (floorplan check at 48%), b0 trial synthesis
   * - DR-31
     - The plan said E = 16 adds longer wires. The longest source distance is
       93 bytes for E = 1, 72 for E = 8 and 48 for E = 16; what grows is the
       select width, from 13 to 16 sources at register 0, lane 31.
     - minor
     - The risk is the select tree at the widest bytes.
     - b0 layout run (setup at the crossbar register)
   * - DR-32
     - The plan gave the op payload as 92 bits, the capacity of both register
       files, so b0's wider element size and replicate flag had no room.
     - minor
     - a0 uses 64 of the 92 bits. b0 uses 66 and no macro changes.
     - b0 trial synthesis (ten macros), bench runs of b0
   * - DR-33
     - b0's run record (WNS, TNS, utilization, SLVT share), its LEF, Liberty
       and pin order, and its SLVT limit were missing from the plan.
     - minor
     - The plan lists them for b0.
     - ``make views REV=b0``, b0 layout run
   * - DR-34
     - The tree builder hung ``u_head.half_used[1]`` on a leaf buffer 77 um
       away, beside 23 sinks within 11 um of it, although its clustering
       diameter is 40 um. The clock pin's slew reached 61.3 ps at TT against
       60 ps (run a0-12).
     - minor
     - A register more than 40 um from its leaf joins the nearest leaf of its
       tree, or a buffer of its own past 50 um.
     - signoff ``clocks``, run a0-13 (47.2 ps worst clock pin, SIGNOFF PASS)
   * - DR-35
     - b0's tree step hung a macro tap on another net in 21 of its 24 choices
       after the first pass, each on a prediction that is off by tens of ps
       for a long wire, the last move unmeasured. Bank 0's low half came out
       at 341 ps at SS, its inputs drew hold buffers into bank 0's channel,
       and global route after repair overflowed by 40 there (run b0-02).
     - major for b0
     - A macro tap moves only for a predicted gain of more than 10 ps over
       its measured arrival (b0 first; both revisions from 1e5c90d).
     - run b0-03 (every macro within 285 to 302 ps, overflow 0); b0's first
       whole run
