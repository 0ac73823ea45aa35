Routing
=======

Run F is the first run routed in detail. It was built with ``make`` on
8 threads from commit fabe567 (RTL of f55b046), after the probes below had
found the cause of the overflow of runs D and E.

Why global routing did not finish
---------------------------------

Run E's global routing log showed the router restarting its overflow passes
again and again::

  [INFO GRT-0102] Start extra iteration 3/4
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_snoop.g_fwd\[7\].gclk
  [INFO GRT-0102] Start extra iteration 1/4

The clock tree had put a non-default rule (double spacing) on 462 root nets.
While any overflow is left, the router drops one net's rule and runs every
pass again, so with 462 such nets it could not end. The tree is now built
with ``-apply_ndr none``. With the rules taken off, five passes on run E's
clock-tree database took 3 min 40 s and left 2,634 overflowed cells, at the
same place as before.

Where the overflow came from
----------------------------

A probe (``global_route -congestion_iterations 5 -allow_congestion`` on the
placed database, 4 threads) was run on each floorplan. Overflow in 20 um
squares of run E's placement, before the tree::

     y\x    40   60   80
    120     22  172   48
    100     98  249   90
     80     23  183   19
     60      1   39   24

The nets in the worst squares were found by their drivers: 624 of 2,230 are
driven by the entry table's address registers (``cam_entry_addr``), which sit
in the north band between x = 20 and 100 um, next to the victim address
registers (x = 80 to 180 um). Another 730 are repeater chains of long
east-west buses (``wire*``, ``load_slew*``) and 118 are port buffers of
``l2_vic_data``. At a target density of 0.62 the placer packed all of this
against the north macro row and left the south-east of the core empty.

.. list-table::
   :header-rows: 1

   * - floorplan
     - core (um)
     - density
     - placement setup WNS (ps)
     - overflow before the tree
   * - run E
     - 211.7 x 132.3
     - 0.62
     - +47.5
     - 1,035
   * - core for 13,000 um2 of cells at 52%
     - 228.5 x 142.8
     - 0.62
     - +21.6
     - 1,215
   * - the same core
     - 228.5 x 142.8
     - 0.50
     - +57.3
     - 45

A larger core alone did not help, because the placer kept the same local
density and left the new room empty. The lower target density spread the
address registers and the buses over the band. The core is now sized from
run E's measured cell area after the tree (12,690 um2, rounded up to 13,000
for routing repair) at the requirements' 52%, which is also what the
outline target asks for.

Timing at global routing
------------------------

With the clock tree's estimate (placement parasitics, clock wires at the M5
figure) the tree stage ended at +25.5 ps setup and +3.4 ps hold. The same
database, globally routed and timed on the routes' parasitics, gave
-276.0 ps setup (TNS -13,256 ps) and -55.6 ps hold, with 851 hold
endpoints failing at the fast corner. The worst hold path is a scan shift
between two victim address registers under different clock gates; its
capture clock arrived later than the tree stage had estimated, stage by
stage (fast corner, ps)::

  stage                                    tree stage   global route
  delaybuf_52_clk                               22.9          45.3
  clkbuf_leaf_21_clk (after delaybuf_39)        46.5          85.4
  clkbuf_2_2__f_u_cam.g_victim[3].gclk          22.9          28.2
  wire to cam_victim_addr[129]/CLK              10.8          27.9

while the launch side moved by less than 8 ps. The growth is in the wires,
not the cells: the leaf net's capacitance rose by 30% (24.3 to 31.6 fF) and
its wire delay by 2.6 times. The router gives clock layers (M4 to M7) only
to nets between tree buffers; a leaf net runs on the signal layers. Summed
over the global-routing guides of the routed database, the clock nets that
reach registers ran 17.7 mm on M2, 20.5 mm on M3 and 8.8 mm on M4 to M7,
while the other clock nets ran 19.6 mm on M4 to M7 and almost nothing below.
M2 and M3 have about twice the resistance of M5. The tree stage's
M5 figure is therefore right for the trunk and too low for the leaves and
for the balancing buffers' long nets, and the skew that the tree and its
hold repair were built against is not the routed skew. This is an open
weakness of the clock-tree stage: the next run estimates leaf nets at the
signal layers' figure (or routes the leaves on M4 and up) before its hold
repair.

Hold repair on the routed estimate, tried alone on this database, took
297 s and 4,604 buffers to bring hold to +10.0 ps.
