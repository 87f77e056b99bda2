a0-11 static drop at the register files
========================================

Run a0-10 missed the static drop limit: 3.19% on VDD and 3.18% on VSS (22.3 mV)
against 3%, worst at ``u_payload_hi.u_macro`` on the west edge. The average
drop over the block was 0.8 mV.

Diagnosis
---------

The sign-off's power for each macro is its Liberty power at the workload plus
the specification's figure: 8.4 mW for each 64x256, 7.8 mW for each 128x64 and
5.7 mW for each 32x46. The 32x46 is 6.08 um wide and 16.8 um tall, with eleven
M4 supply pins per net, each 5.9 um long. The core grid's M5 straps, at 5.4 um
per net, cross it once or twice, so each pin had one or two vias to M5, at
11.8 ohm each.

To see where the drop came from, we rebuilt the grid on a0-10's placement and
solved it with the macros' power alone, with the resistances that the sign-off
uses and every M7 strap as a source. This reproduced a0-10's figure, and the
variants below changed one thing each:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - grid, macros' power alone
     - VDD (mV)
     - VSS (mV)
   * - as in a0-10
     - 22.3
     - 22.2
   * - M7 straps at 5.4 um instead of 10.8 um
     - 19.9
     - 18.9
   * - M5 straps at 2.16 um over the register files
     - 8.5
     - 9.4
   * - M5 straps at 1.08 um over the register files
     - 6.3
     - 7.3
   * - the same, and M6 straps at 1.08 um over them
     - 3.8
     - 3.8

Twice as many M7 pins gained 3 mV. The vias into the register files' pins set
the drop.

Fix
---

``flow/pdn.tcl`` gives the two register file types a macro grid of their own
with M5 straps at 2.16 um (004f2cd), which gives each supply pin two or three
vias per net. The line buffer and result buffer macros keep the core straps.
The 1.08 um pitch would take twice the M5 tracks over the files for 2 mV more,
which the limit does not need.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0-10
     - a0-11
   * - static drop, VDD
     - 22.3 mV (3.19%)
     - 8.6 mV (1.22%)
   * - static drop, VSS
     - 22.2 mV (3.18%)
     - 9.5 mV (1.35%)
   * - worst place
     - ``u_payload_hi.u_macro``
     - ``u_payload_hi.u_macro``
   * - signoff ``ir``
     - FAIL
     - PASS

The sign-off's figure with every cell's power (VDD 8.6 mV, VSS 9.5 mV) is
within 0.1 mV of the trial with the macros' power alone, so the cells add
next to nothing at that spot. Revision b0 adds logic, not macros, so this
margin to 3% (21 mV) should hold for it.

What was not checked
--------------------

The variants were solved with the macros' power alone on a0-10's placement;
only the a0-11 figure is the sign-off's, with every cell's power.
