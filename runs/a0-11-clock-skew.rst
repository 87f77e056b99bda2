a0-11 clock skew over every clk sink
====================================

Run a0-10 met insertion (312.4 ps) and missed skew: 85.8 ps over every clk sink
at SS with extracted parasitics, against 80 ps. The earliest sink was
``u_linebuf.u_bank1_hi.u_macro/clk`` at 226.6 ps and the latest register
``u_xbar.destination[1][0]`` at 312.4 ps.

Diagnosis
---------

The macros aimed 15 ps before the middle of the ungated registers, for hold at
their inputs. Their taps then came out earlier after routing than the
placement estimate had them, by up to 19 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - macro clock pin, a0-10
     - clock tree (ps)
     - extracted (ps)
   * - ``u_linebuf.u_bank1_hi``
     - 245.8
     - 226.6
   * - ``u_payload_hi`` (wclk)
     - 261.1
     - 242.8
   * - ``u_payload_lo`` (wclk)
     - 253.3
     - 239.0
   * - ``u_linebuf.u_bank1_lo``
     - 273.0
     - 260.6
   * - ``u_uoptab0`` (wclk)
     - 281.2
     - 282.5

The lead did not remove the hold need at the macro inputs. Before hold repair,
with placement parasitics at FF, the worst hold slack at seven of the ten
macros was -11.5 to -62.7 ps (``u_uoptab0``). Of a0-10's 3,997 hold buffers,
34 fed a macro input, 2,062 a register and 2,084 a gate in front of a
register. The registers themselves spread over 62.7 ps at the tree (252.3 to
315.0 ps), and their early end also moved earlier after routing.

Fix
---

Three changes in ``flow/cts.tcl``, each tried on the bab9c64 placement with
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - clock tree
     - every clk sink (ps)
     - skew (ps)
   * - macros at the register middle, gates over 500 registers split
     - 254.5 to 331.5
     - 77.0
   * - the same, without the tree builder's dummy loads
     - 248.8 to 330.3
     - 81.5
   * - leaves more than 60 ps ahead padded (24 buffers)
     - 274.7 to 334.7
     - 60.0
   * - leaves more than 50 ps ahead padded (138 buffers)
     - 284.9 to 334.7
     - 49.8

- The macros aim at the middle of the ungated registers (e1d613f). The lead
  cannot cover a hold need of up to 63 ps inside the 80 ps limit, so hold at
  the macro inputs is left to hold repair.
- Clock gates of more than 500 registers are split into four (e1d613f). This
  took the window and return data gates, whose 512 registers had 15 to 19 ps
  of spread below them. The gate that keeps its name still spread over up to
  30 ps, its registers covering 43 x 32 um; this is not solved.
- Leaf buffers and macro taps whose earliest sink arrives more than 50 ps
  before the latest sink get delay buffers in front, two passes (6039311).
  The dummy loads stay: without them the spread grew.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - a0-10
     - a0-11
   * - every clk sink at the tree, placement parasitics
     - 245.8 to 315.0 ps (69.2 ps)
     - 292.0 to 341.9 ps (49.9 ps)
   * - every clk sink, extracted, final database
     - 226.6 to 312.4 ps (85.8 ps)
     - 279.8 to 327.7 ps (48.0 ps)
   * - earliest sink, extracted
     - ``u_linebuf.u_bank1_hi.u_macro/clk``
     - ``u_uoptab1.u_macro/wclk``
   * - latest sink, extracted
     - ``u_xbar.destination[1][0]``
     - ``u_xbar.data[0][181]``
   * - ``check_clock.tcl`` on the final database
     - FAIL (skew)
     - PASS
   * - padding buffers
     - none
     - 278 in front of 224 leaves
   * - hold buffers after the tree (func, shift)
     - 3,997, 7
     - 5,181, 11
   * - of those, feeding a register, a gate, a macro input
     - 2,062, 2,084, 34
     - 2,455, 2,867, 88

The tree met its aim after routing too: skew changed from 49.9 ps to 48.0 ps,
where a0-10 went from 69.2 ps to 85.8 ps. The price is in hold. The padded
leaves capture later than before, the macros lost their lead, and insertion
rose by about 15 ps, so the tree stage added 1,184 more hold buffers than in
a0-10. They sit where a0-10's did, before registers and the gates in front of
them. Of the 1,753 whose load keeps a unit's name, 914 are in the VRF write
ports and 413 in the request ports.

What was not checked
--------------------

The tree trials ran on the bab9c64 netlist, before the RTL change of 76537ea;
run a0-11 rebuilt the tree on its own netlist. The hold buffer counts come
from the tree stage's repair in the functional mode.
