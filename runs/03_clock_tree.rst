Clock tree
==========

These runs built the clock tree on the placement of run C's flow (RTL of
d71c801) and stopped before timing repair, so that the tree could be judged
by its hold misses. Hold is checked at the fast and the slow corner with
8 ps uncertainty and a 10 ps flow margin, and the macro asks for 50 ps of
hold on every input. Each run is a diagnosis script that sources the cts
stage up to the point named; none of these databases went further.

First tree: macros hung on the leaves
-------------------------------------

The tree builder was given the 34 macro clock pins taken off the clock net,
and after the tree each pin was connected to its nearest ungated leaf net.
The first version found only one leaf, because it looked for ``DFF`` loads
and the scan swap had turned every flop into ``SDFH``. All 34 pins landed on
that net and the macros saw 1,975 ps of latency. With the leaf search fixed,
the macros still came late, because the nearest free leaf stood tens of
microns away and the last stretch of a loaded leaf net is slow::

  24  126.9   40.1   43.8  431.0 ^ clkbuf_leaf_25_clk_regs/Y (BUFx16f_ASAP7_75t_L)
              419.5  184.8  615.8 ^ u_fill_buffer.g_bank[0].g_sram[2].u_sram.u_ram/rclk

The registers sat between 355 and 450 ps. Hold repair then found 13,634
endpoints short, the worst -192 ps at macro data inputs, and was stopped.

Where the hold misses came from
-------------------------------

Sorting the fast-corner misses by endpoint pin showed three causes:

.. list-table::
   :header-rows: 1

   * - endpoint
     - misses
     - worst (ps)
     - cause
   * - ``SI`` of scan flops
     - 6,212
     - -53
     - neighbours in a chain on branches up to 80 ps apart
   * - macro data, mask and address inputs
     - 1,635
     - -138
     - macro clock later than the registers, 50 ps hold
   * - ``D`` of flops
     - 665
     - -36
     - gated and free branches apart

The tree builder balances the 224 clock gates against the free registers
with an estimate of the subtrees below the gates. At the slow corner the
branch means spread from 363 to 429 ps. The free registers hang below six
delay buffers and long wires, and wire delay does not shrink at the fast
corner while cell delay does, so there the free registers came 80 ps after
most gated ones.

Fixes
-----

- Branch balancing (``flow/clock_balance.tcl``). After the tree, each
  branch (a clock gate's subtree, or a free subtree beside the gates) is
  delayed at its root pin with BUFx4 cells until its mean register latency
  is within 12 ps of the latest branch. Balanced at the slow corner
  (291 buffers, means 417 to 450 ps) the hold misses did not fall, so the
  block balances at the fast corner: 182 buffers, means 232.5 to 248.9 ps.
- Macro clock buffers. Each macro gets a BUFx8 beside its clock pins, fed
  from the input net of the nearest branch buffer of the free tree. A buffer
  placed at the source instead drove 100 ps of wire to the macro.
- Scan chains in leaf order (``flow/scan_restitch.tcl``). Each chain keeps
  its registers and ports but takes them leaf net by leaf net, in place
  order, so that most shift paths share their clock up to the leaf buffer.
  13,020 scan inputs moved.

Result
------

.. list-table::
   :header-rows: 1

   * - tree
     - hold misses, fast
     - hold misses, slow
     - worst macro input (ps)
     - worst ``SI`` (ps)
   * - macros on leaves, slow-corner balance
     - 7,480
     - 3,454
     - -119
     - -61
   * - fast-corner balance, macro buffers, leaf-ordered chains
     - 2,096
     - 948
     - -71
     - -45

A full cts stage on the earlier tree, with hold repair, inserted 14,041 hold
buffers and stopped with RSZ-0060 (buffer limit). That run is the reason for
the changes above, and it was not repeated.

The macro clocks still arrive about 40 ps after the registers at the fast
corner, since the free tree does not reach close to every macro. Setup at
the slow corner before repair was -181 ps, at the clock gates' enable pins,
which see the clock one gate earlier than the registers. Repair closed the
same paths on the earlier trees.
