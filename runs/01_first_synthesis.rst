First synthesis and the entry count
===================================

The full RTL was synthesized flat by ``make synth`` (Yosys with read_slang,
ABC for delay at 1,250 ps, LVT cells, ASAP7 SS Liberty), once for each entry
count. The flops of every unit are mapped to DFFHQNx1, which has a scan twin.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``MSHR_ENTRIES``
     - cells
     - flops
     - clock gates
     - cell area (um2, macros included)
   * - first complete RTL
     - 48
     - 78,815
     - 17,322
     - 240
     - 15,325
   * - payload registers of the edge units clock-gated, one skid entry
     - 48
     - 65,994
     - 16,655
     - 272
     - 13,827
   * - the same
     - 32
     - 56,945
     - 15,057
     - 224
     - 12,548

The first count was 64% over the plan's 48,000 cells. Most of the excess sat
in the edge units, whose 256-bit payload registers were written through a
hold multiplexer per bit. Gating them through ``mshr_clock_gate`` and cutting
the L2 input buffering to one skid entry behind the input register (which a
registered ready still allows at one transfer a cycle) removed 12,800 cells.

The sizing rule of the plan takes the entry count, within 32 to 64, that
comes nearest 48,000 cells, and that is 32. ``MSHR_ENTRIES`` is therefore 32.
The block still has about 57,000 cells and 15,000 flops against a plan of
48,000 cells and 10,000 flops. The rest of the difference is in the CAM
(80 line addresses of 42 bits with two search ports), the APB readback
multiplexer and the 256-bit pipeline registers of the fill, store and victim
paths, which the function needs.
