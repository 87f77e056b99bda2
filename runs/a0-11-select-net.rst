a0-11 select nets: slew and the routed wire delay
==================================================

Run a0-10 missed the slew limit at FF on 15 pins, and setup fell from -5.5 ps at
global route to -38.7 ps on the routed database before the ECO. Both came from
one kind of net: a select that the placer's own buffering had left with up to
123 loads on one buffer.

Diagnosis
---------

The worst setup paths of a0-10 ran from ``head[0/1]`` through ``place4878`` and
``place4876`` (BUFx24) to the window load registers
``u_rotate.g_step[0].unturned[*]``. ``place4876`` drove net4780, with 107 AO21
inputs spread over 25.3 x 7.6 um and the driver at the west end of them. The
routed wire was 125.6 um long (M2 56.3 um, M3 58.0 um, M4 10.3 um, M5 1.1 um)
with 377 vias. At 46 and 36 ohm/um on M2 and M3 and 17 ohm per via, that
wire is an RC line of about 2 kohm into 80 fF.

We timed the same stage of the same path at SS with the parasitics of global
route (before its repair) and with the extraction of the routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``place4876/Y`` to ``_067864_/A2``
     - global route estimate
     - extracted, routed
   * - wire delay
     - 62.1 ps
     - 95.9 ps
   * - slew at the far pin
     - 190.1 ps
     - 288.8 ps

The same comparison over all 966 nets of 20 or more loads showed the pattern:
the 15 slowest wires at global route took 63 to 90 ps, and the 15 slowest
routed wires took 82 to 106 ps with slews of 261 to 322 ps at SS, every one a
placement buffer with 30 to 123 loads. Global route sees the Steiner length on
its layer grid. It misses the detours that the router takes to reach a hundred
pins packed in a few rows, and the vias that go with them, and on M2 and M3
these cost more than on any other layer. The ECO's ``repair_design`` with a 5%
margin did not split net4780, and its threshold-voltage swaps took setup from
-38.7 ps to +11.2 ps.

Fix
---

We first set a fanout limit of 32 for ``repair_design`` after placement
(d3d6617). The resizer found 649 fanout violations and put 1,501 buffers on 650
nets, in chains of up to eight buffers behind the placer's own:

::

   retire_slot[1]$_SDFF_PP0_/QN -> place7659 (27) -> place7656 (3) -> fanout8617 (32)
   -> place7655 (1) -> fanout8279 (24) -> place7654 (3) -> fanout8028 (32) -> fanout8027 (32)
   ... -41.6   slack (VIOLATED)   rob_ffr[0]$_DFF_P_/D, after detailed placement

That run was stopped at the clock tree. ``flow/place.tcl`` now splits every
signal net of more than 32 loads itself (bab9c64): the loads are halved along
the longer side of their spread until each group has 32 or fewer, and each
group gets a BUFx6f at its centre. The driver's net is split again while it has
more than 32 loads. Clock pins are left to the tree, and the limit stays set so
that timing repair does not merge the groups again. No RTL change was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - a0-10
     - trial on bab9c64
     - a0-11
   * - nets over 32 loads after placement
     - up to 123 loads on one buffer
     - none (648 split, 1,600 buffers)
     - none (633 split, 1,575 buffers)
   * - setup WNS after placement
     - +29.4 ps
     - +32.6 ps
     - +35.0 ps
   * - setup WNS at global route, after repair
     - -5.5 ps
     - +0.4 ps
     - +10.1 ps
   * - setup WNS, routed and extracted, before the ECO
     - -38.7 ps (425 endpoints)
     - not reached
     - +4.5 ps (none failing)
   * - slowest routed wire of 20 or more loads, SS
     - 106.0 ps, slew 321.8 ps (64 loads)
     - not reached
     - 93.6 ps, slew 290.3 ps (25 loads)
   * - slew repairs in the ECO (5% margin)
     - 7 nets, 8 buffers
     - not reached
     - 1 net, 2 buffers
   * - signoff ``electrical``
     - FAIL: 15 pins at FF, up to 2.3 ps over, on net4780
     - not reached
     - FAIL: 197 pins at SS and 39 at TT, all on the scan_en tree (up to
       520 ps); no other net

Wires of 20 or more loads, slowest five at SS, routed database before the ECO
(a0-11):

::

   net6222   place6318  BUFx5_ASAP7_75t_L   loads 25  wire 93.6 ps  slew 289.0 ps
   net6388   place6484  BUFx5_ASAP7_75t_L   loads 25  wire 93.5 ps  slew 288.6 ps
   net6567   place6663  BUFx5_ASAP7_75t_L   loads 26  wire 92.1 ps  slew 290.3 ps
   net5592   place5688  BUFx6f_ASAP7_75t_L  loads 27  wire 82.5 ps  slew 254.7 ps
   net6416   place6512  BUFx6f_ASAP7_75t_L  loads 30  wire 78.3 ps  slew 241.9 ps

The slowest wires left are BUFx5 placement buffers with 25 or 26 loads, below
the fanout limit, at about the delay that net4780 had. Global route estimated
them at 80.8, 87.4 and 55.7 ps: the estimate is still short, by 6 to 36 ps,
on nets whose loads spread far. A limit on the spread as well as the count
would take these too.

What failed
-----------

The select nets pass, but ``electrical`` still fails, on another net. The
``scan_en`` port drives its net straight, with no port buffer, so the split,
which needs a cell driver, skipped that net, and the resizer built its tree of
376 buffers after placement, with placement parasitics.
scan_en is constant in the functional mode, and the resizer leaves a constant
net alone, so no later repair looked at that tree again, although the flow's
own reports showed 111 violators after the clock tree and 260 at global
route. 84f2ffb frees scan_en for every later slew repair. On a0-11's routed
database the ECO's repair then finds 12 slew violations instead of 1 and adds
24 buffers on 12 nets; the whole effect waits for the next run.

What was not checked
--------------------

The trial on bab9c64 was stopped in detailed routing to free the machine for
run a0-11, so its routed figures are missing. The comparison of estimate and
extraction uses the global route parasitics written before that stage's repair,
so nets that the repair changed are left out of it.
