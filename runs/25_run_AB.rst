Run AB: guides of their own for the ECO's detoured nets, stopped
================================================================

Run AB goes on from a copy of run AA's build folder: every stamp up to
detailed routing matched by content, so its ECO stage started from run
AA's ``routed.odb`` (run record *Run AA*). Each form below was ``make
signoff THREADS=14`` on a clean clone of the commit named; each was stopped
in the ECO's first round, during its detailed route, so the run has no
final database, GDS or sign-off.

What run AA's ECO did to its nets
---------------------------------

Read on run AA's databases before the change (OpenSTA on the flow's
extractions; the routes' extents from each database's DEF, each pin taken
at its cell's origin):

- On the extraction of ``eco_round1.odb`` (round 2's input), the path at
  -147.7 ps runs from ``u_entry_table.g_entry[1].read_to_send`` through the
  entry table's AND chain into ``txreq_rd_flit[30]``. Its last net, from
  ``_073816_`` (NAND2x1), reaches the register through the round's
  long-wire buffers ``wire15700`` (48.1 fF) and ``wire15699`` (188.3 ps
  with its input wire).
- On the final database, 177 signal nets run more than three times their
  pins' half perimeter plus 20 um, against one on ``routed.odb``. The worst
  run 266 to 357 um for half perimeters of 26 to 36 um. Among them are the
  nets of every slew pin of run AA's sign-off that was read: the split net
  of the CAM's clock gate copies' scan enables
  (``eco_split_net_7615379``, 9 pins 30 um apart, 331 um of wire, 60.4 fF,
  708.7 ps) and the flop outputs ``_009026_`` and ``_007464_`` (188.8 and
  162.0 um of wire for half perimeters of 21.0 and 18.2 um).
- Those routes climb to M5 and M7. Five of the six nets read run within
  x 105 to 172 um and y 57 to 150 um, in the block's centre, where the
  CAM's registers stand (the sixth at x 45 to 96 um); the macros stand
  along the top and bottom edges.
- The ECO's load comes from the routed database: 644 pins over the 320 ps
  limit and 4,029 over the split threshold of 256 ps on its extraction.
  1,093 of those 4,029 pins are scan enables (``SE``) of flops and clock
  gates; the ECO's first round added 364 split buffers, 1,074 repair
  buffers and 704 hold buffers, and changed 2,223 cells in all.
- The clock check's skew (51.3 ps) is the tree's: ``u_core_reset.stage2``
  is clocked at 323.4 ps on ``routed.odb`` and at 327.0 ps on the final
  database (SS), behind ``clkbuf_clk_branch_8`` and
  ``clkbuf_clk_leaf_5`` (both BUFx4).

The change
----------

``flow/eco_guides.tcl`` (a24dac1 and on) gives a changed signal net whose
global route runs longer than a factor times its comb, plus a length, new
guides along the comb: a bar on the pins' median row, a column from each
pin's row to it, and each pin's own gcell, widened by a halo of gcells.
The gcell is 0.57 um. Three forms were run; the router's markers after
each pass of the first round's detailed route, against run AA's on the
same round:

.. list-table::
   :header-rows: 1

   * - form
     - nets rebuilt in round 1
     - markers after passes 1 to 6 (and on)
   * - run AA, the global route's guides
     - none
     - 28,241; 3,843; 2,718; 520; 271; 180 (0 after 13)
   * - a24dac1: over 1.5 times the comb plus 10 um, comb on M4 and M5,
       halo 1
     - 632 of 3,220 (70,537 um of global route for 17,615 um of combs)
     - 33,786; 11,116; 9,103; 5,897; 5,097; 4,565
   * - 4625855: the same nets, the comb on every layer from M2 to M7
     - 632 of 3,220
     - 34,870; 10,591; 8,832; 6,279; 5,345; 4,826; then 4,399; 3,993;
       3,774; 3,344; 2,806; 2,456 after twelve passes (about 5.5 minutes a
       pass)
   * - ebed908: over the comb by more than 100 um, M2 to M7
     - 156 of 3,220 (33,048 um for 5,407 um)
     - 29,007; 5,856; 4,454; 2,008; 1,525

Twelve passes of the second form left mostly shorts and spacings on M2
to M4 (448 shorts on M2). Each form was stopped; at the rate of the
third, the ECO's three rounds and the sign-off would not have ended in the
time left. The markers were not read by place, so whether the corridors
cross real want of tracks in the centre or the guides themselves hinder
the router is not known. The guides are left unset for this block
(``blocks/voghera_mshr/eco.tcl`` keeps the last form's settings in a
comment), and the ECO runs as on run AA.

The scan enables before routing
-------------------------------

On run AA's global-route estimate (``grt.odb``, OpenSTA with the global
routes' parasitics) 238 scan enable pins are over 256 ps and none over the
limit, worst 311.5 ps; on the routed extraction 1,093 are over 256 ps and
563 over 320 ps, worst 524.5 ps. Pin by pin the routed slew is a median
1.10 times the estimate and 1.39 times at the 90th percentile; the pins
over the limit after routing read a median 246.5 ps on the estimate, under
the threshold of the global-route stage's repair (15% under the limit,
272 ps).

A split of spread nets before routing was tried on run AA's
``grt_routes.odb`` (the global-route stage's repair session run directly,
6 threads; the change was not kept): after the stage's last repair, the
ECO's split (nets of 16 loads or more, 30 um squares, BUFx4f) applied to
the pins that the repair's estimate read over 230 ps, that is, the limit
over the 90th percentile above. It split 31 nets by 152 buffers (4,883 pins
over 230 ps, most of them on nets of fewer loads), and left setup and hold
at +59.6 and +1.4 ps at global routing and the cell area at 13,552.3 um2
(13,534.5 before). The scan enable pins over 230 ps on the global-route
estimate fell from 532 to 308 and those over 256 ps from 238 to 166, but
the worst, the clock gate copies of ``u_fabric_if.u_rxdat.g_row[3]`` at
311.0 ps, are on a net of 22 pins driven by a long-wire buffer
(``wire14542``, BUFx16f) behind another (``wire10870``), which the split
does not take. Which part of that slew is the wire's and which the
driver's input was not read.

The same estimate was then read by the repair itself: the global-route
stage's repair session estimates every net from its Steiner tree, and the
pins above sit on nets that the global routes lay longer than their trees
(the worst, from ``wire14542``, reads 101.9 ps of wire delay and 305.8 ps
of slew at its far pin on the global-route estimate, with 15.7 ps at the
driver). A ``repair_design`` on the saved global routes, 28% under the
limits, was added at the start of the stage's sizing session (the limit
over the 90th percentile above) and tried on run AA's
``grt_repaired.odb`` (that session and the report session run directly,
14 threads):

- 852 pins over the margin; 1,417 buffers in 734 nets, 118 cells resized;
- scan enable pins over 256 ps on the global-route estimate: none (238
  before), over 230 ps 27 (532), worst 253.7 ps (311.5 ps); no pin over a
  slew limit (2 before);
- cell area 13,724.3 um2 (13,534.5), utilization 0.513 at global routing
  (0.507);
- setup +29.3 ps and hold -1.4 ps at global routing (+59.6 and +1.4 ps).

That change is kept for the next rebuild (``block(grt_route_slew_margin_percent)``
= 28); it has not been routed, and what it gives after detailed routing
and the ECO is not known.

Open
----

- Run AA's figures stand: setup -75.8 ps at SS, 15 slew pins, the clock
  check's skew 51.3 ps, the capacitance correlation 64.4% and the stage
  margins.
- The causes read above point before the ECO: the scan enables and the
  other pins over the limit on the routed database, which make the ECO's
  first round change 2,223 cells in the centre, and the tree's branch that
  clocks ``u_core_reset.stage2`` late. Neither has been changed.
- The repair on the global routes (kept): its effect after detailed
  routing and the ECO, and the 30 ps of setup and the hold that it costs
  at global routing.
