a0-01 First synthesis and REGS_PER_PASS
=======================================

The full RTL of revision a0 was synthesised with ``make synth`` (Yosys, LVT at
SS, flops mapped to DFFHQN for their scan twin) at both ends of the range of
REGS_PER_PASS. The RTL also works at 3, but then misses the 7-cycle bound, since
port 0 holds two registers of the first pass. So 3 was not taken further.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - REGS_PER_PASS 4
     - REGS_PER_PASS 2
   * - cells after synthesis (macros included)
     - 68,192
     - 67,758
   * - flops
     - 9,952
     - 9,424
   * - cells after placement and repair
     - 67,794
     - 67,859
   * - placed slack at SS, ideal clocks
     - -1.4 ps
     - +13.4 ps

At 2 the crossbar register loses 528 flops, but every crossbar output then
chooses between two register pairs, and repair adds the difference back. Both
settings place about 36% above the planned 50,000 cells. The placed count
decides, and 4 comes nearest, so REGS_PER_PASS stays at 4. It also gives the
planned four-register throughput of one load every two cycles.

The flops are the main reason for the size. Four 1,024-bit stages (return,
window, rotate and crossbar registers) hold 4,096, the two VRF skid registers
1,060, and the result buffers' destination FIFOs, built from flops next to their
macros, 896. The plan estimated 6,500 flops in all.

From the synthesis log::

   === vlsu ===
    68203  1.8E+04 cells
     9952  2.9E+03   DFFHQNx1_ASAP7_75t_L
       21    5.511   ICGx1_ASAP7_75t_R
   Chip area for module '\vlsu': 17955.847460

The chip area includes the ten macros (10,102.7 um2). The REGS_PER_PASS 2 run
(``make place REGS_PER_PASS=2``, same outline) was made on the RTL of 710ed67,
one commit before the request store-bit fix, with the flow files before they
were committed in 1a82fa1. The two columns are therefore a few cells apart in
RTL as well as in the parameter.
