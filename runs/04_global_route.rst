Global routing
==============

Run D (RTL of d71c801, tree fed before the branch buffers, 10 ps hold margin)
and run E (RTL of f55b046, leaf-fed macros, 5 ps hold margin) are the first
runs past the clock tree. Both were built with ``make`` from their commits on
8 threads; run D's routing stages were started by hand with the same scripts.

After the tree
--------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - cell area (um2)
     - utilization
   * - D
     - -117.8
     - +8.6
     - 6,438
     - 12,127
     - 0.575
   * - E
     - +6.4
     - +3.8
     - 11,489
     - 12,690
     - 0.595

In run D the macros were clocked about 180 ps before the registers at the
slow corner, and the long path from the RX DAT buffer's row select into the
byte-valid macro's write data failed setup::

  480.0  480.0   clock network delay (propagated)
  ...    1577.3  u_fill_buffer.u_valids.u_ram/wdata_in[0] (fakeregfile_64x64)
  299.5  1549.5  clock network delay (propagated)
                -117.8  slack (VIOLATED)

Run E feeds each macro buffer before the nearest free leaf buffer, so that the
macros are clocked with the registers. Setup then met with the 40 ps post-clock
margin in repair (+6.4 ps after hold repair), and the hold buffers moved to the
macro inputs. With the 10 ps hold margin the first try of run E put 14,262 hold
buffers into the placement, and detailed placement failed (DPL-0036) among the
port registers of the fabric interface. Half the margin and no placement
padding for the hold buffers gave 11,489 buffers and a legal placement.

Congestion
----------

Run D's global routing did not converge: the overflow-removal passes took one
to two minutes each and were stopped after 26. A run of the router with
overflow allowed (two passes) on the same database gave::

  Layer   Resource   Demand   Usage (%)   Total Overflow
  M2        513432   309568     60.29%      741
  M3        879762   495849     56.36%       25
  M4        679416   423156     62.28%     1631
  M5        694491   301372     43.39%       37
  M6        480262   268519     55.91%     1440
  M7        484213    89438     18.47%       24
  Total    3731576  1887902     50.59%     3898

Binned in 20 um squares, the overflowed cells lie only between x = 60 and
100 um, over the full height, with the worst at the north edge (542 in one
square at x = 60 to 80 um, y = 120 to 140 um):

::

     y\x    40   60   80  100
    120      5  542   74    0
    100     38  330   88    0
     80      1  260  162    5
     60      0  148  125    0
     40      1   53  100    0
     20      8   34  106    0

That band holds the fill-buffer banks (bank 0 north, bank 1 south) and the
byte-valid macro, with the entry table and the fill path between them. Every
horizontal layer overflows there and the vertical ones do not, so the cause is
the east-west 256-bit buses that end at those macros' pin edges (the fill
write from F2, the store write, the merge read and the return engine's read),
all crossing the same 20 um wide column. The floorplan gives that column no
more room than the others. It is the next floorplan change: spread the fill
banks over two pairs of columns, or widen the channel between the bank pairs,
and judge it at global routing before any detailed routing.

Wider channels (trial)
----------------------

A trial of the flow of commit bdf8752 with the macro channels widened from 10
to 18 um (``block(channel_um)``, ``ROUTE_QUICK=1``, 4 threads) narrowed the
centre gap, and the centre paths grew longer:

.. list-table::
   :header-rows: 1

   * - channel
     - placement setup WNS (ps)
     - after the tree, setup WNS (ps)
     - hold buffers
     - utilization after the tree
   * - 10 um (run E)
     - +47.5
     - +6.4
     - 11,489
     - 0.595
   * - 18 um (trial)
     - -56.1
     - -39.9
     - 9,535
     - 0.591

The trial is not committed as a setting. Its global routing had not finished
when this record was written.

Run E
-----

Run E was routed with ``ROUTE_QUICK=1`` (four overflow passes, no repair at
global routing, ten detailed passes), so that a congested block could still
reach detailed routing in the time of one session. Its global routing was
still in the third of its four overflow passes after 95 minutes, each pass
longer than the one before, and the 18 um trial was in the same state after
45 minutes. Neither reached detailed routing, so run E has no routed figures.
The router's time grows with the overflow, so the floorplan has to remove the
overflow itself before another routing attempt is worth its time.
