Run X: full rebuild with the tree's tap changes, the macros' clock lead in placement and the ECO in rounds
=========================================================================================================

Run X is ``make gds THREADS=8`` from an empty build folder on a clean
checkout of 6e233d6 (RTL of 7316d2d), brought to 4ae15b2 before its ECO
stage began, followed by ``make signoff THREADS=8``. 4ae15b2 changes only
the ECO stage's inputs (``flow/eco.tcl``, ``flow/eco_extract.tcl``, the
block's ``eco.tcl``) and ``doc/flow.rst``, so every stage ran with the
inputs of 4ae15b2. It is the first full run with placement's clock lead on
the macros (5083e48), the tap buffers at their branches' centre (54650a5),
the tap nets in the trunk (9c46015) and the ECO in rounds (4ae15b2). It does
not have the tie split of 344a832.

ECO in rounds: trial on run W's ECO result
------------------------------------------

Run W's ECO stage repaired against the extraction of its routed database in
one round, and left 8 pins over the 320 ps slew limit at sign-off (worst
1.11 ns). Seven were nets of its own repair, with one or two loads within 19
to 39 um: its incremental global route ended with congestion (GRT-0115)
after the repair had put most of its 1,017 buffers in the block's centre,
and sent them 233 to 466 um round it. The repair estimates changed nets at
1.5 times their Steiner wire, so it could not see such detours.

The ECO stage now runs in rounds (4ae15b2): each round is a session of its
own that extracts its input, repairs and routes again what it changed; a
round after the first reads the routes of the round before as extracted,
and changes nothing when its input meets every slew and capacitance limit
and has no negative setup or hold slack (with the port margin). The block
allows three rounds (``block(eco_rounds)``).

Trial: run W's ``eco.odb`` taken as the routed database of a build folder
of its own, ``flow/eco.tcl`` of 6e233d6 (one round) and then
``flow/final.tcl``, each openroad command run directly at 4 threads. That
round is what a second round of 4ae15b2 does. Then ``signoff run
signoff/voghera_mshr.toml --only electrical`` on its final database, with
an ``--out`` of its own.

.. list-table::
   :header-rows: 1

   * - 
     - run W (one round)
     - trial (one more round)
   * - slew misses on the flow's final extraction (SS)
     - 8, worst 1.11 ns
     - 0
   * - capacitance misses
     - 0
     - 0
   * - sign-off's electrical group
     - fails on the 8 slew pins
     - every item passes but the stale pending row (13 of 14)
   * - setup, flow's final extraction (SS)
     - +31.5 ps
     - +30.2 ps
   * - hold, flow's final extraction (FF)
     - +7.0 ps
     - +7.6 ps
   * - the round's repair
     - 324 split buffers, 1,017 buffers, 334 hold buffers
     - 26 split buffers, 76 buffers, 21 hold buffers; 228 nets rerouted
   * - incremental global route
     - ended with congestion (GRT-0115)
     - no congestion warning
   * - time of the round
     - 62 min at 8 threads (detailed routing 45)
     - 71 min at 4 threads (detailed routing 58)

The detailed router's first pass runs over the whole block however few
nets are open, so a round costs about the same routing time whatever it
changed.

Tie cells beside their loads: trial on run W's scan database
-------------------------------------------------------------

Of the 571 slew misses on run W's routed extraction (the ECO's count), 72
were output ports (``fab_txrsp_flit`` 44, ``fab_txdat_flit`` 18,
``fab_txreq_flit`` 10), up to 1.23 ns. The two read in full,
``fab_txrsp_flit[51]`` and ``[23]``, were driven straight by a tie cell at
the block's west edge, about 325 um of wire away (84 fF). The
floorplan splits the tie cells before the pins have their places; global
placement's ``remove_buffers`` then joins the output ports to those tie
cells, and global placement runs with ``-skip_io``, so nothing pulled the
ties towards their ports: 76 tie-driven ports stood over 50 um from their
tie on run W's and run X's placement. Global placement now splits the ties
again after it has placed the cells, one beside each load (344a832).

Trial: ``flow/global_place.tcl`` and ``flow/place.tcl`` of 344a832 on run
W's ``scan.odb``, at 2 threads: no tie-driven port over 50 um from its tie
(76 before); 550 tie cells as before; the placed worst slack is +84.42 ps,
as on run X's placement at 8 threads. Run X does not have this change.

Global routing's estimates within a session
-------------------------------------------

Run X's global routing reported +42.15 ps of setup at SS in its own
session (``grt_setup.txt``), while its saved ``grt.odb``, read afresh with
``estimate_parasitics -global_routing``, reads +65.03 ps and -2.89 ps of
hold, with no warning. Read on run X's ``grt_routes.odb``: a
``global_route -start_incremental`` and ``-end_incremental`` with nothing
changed between them rerouted two nets of the trunk with comb guides and
lost their routes to two pins (EST-0026 on ``clkbuf_clk_trunk_1/Y`` in
``clknet_clk_trunk_1``, and ``clkbuf_clk_branch_225/A`` in
``clknet_clk_tap_15``), so every estimate after the stage's first
incremental route read part of the tree wrongly. The router's incremental
mode also reroutes nets that cross overflowed gcells, by its change notes;
that this is why these two nets were rerouted is not checked.

Global routing now sizes and reports each in a session of its own, on the
saved guides (cc00512). Trial: ``flow/grt.tcl`` of cc00512 from its repair
session on, on run X's ``grt_routes.odb`` at 4 threads: the sizing session
starts from +2.21 ps on the saved guides, its own incremental route again
loses the two pins, and the report session reads the saved ``grt.odb`` at
+59.80 ps and -2.89 ps (run X's saved database +65.03 ps and -2.89 ps,
made at 8 threads). The repair itself is not improved by this; the stage's
reports and the estimates of the correlation scripts now read what
detailed routing is given.

Run X so far
------------

Times at 8 threads: synthesis 171 s, placement 388 s, tree 1,134 s, global
routing 2,508 s, detailed routing 8,278 s; the ECO's first round 5,046 s
(its detailed routing 3,796 s).

.. list-table::
   :header-rows: 1

   * - database, flow's estimate or extraction at SS
     - run W
     - run X
   * - placed, worst setup (placement estimate)
     - 
     - +84.42 ps
   * - tree stage, worst setup
     - -9.71 ps
     - +64.58 ps
   * - global routing, its own session's report
     - +58.51 ps
     - +42.15 ps
   * - global routing's saved database, read afresh
     - 
     - +65.03 ps, hold -2.89 ps
   * - routed, before the ECO (extraction)
     - +31.3 ps, 571 slew misses
     - +18.3 ps, hold -2.1 ps, 533 slew misses
   * - the ECO's first round: repair
     - 324 split buffers, 1,017 buffers, 334 hold buffers
     - 349 split buffers, 1,007 buffers, 356 hold buffers
   * - after the first round (extraction)
     - +31.5 ps, 8 slew misses
     - -62.9 ps, hold +9.4 ps, 25 slew and 1 capacitance misses

The first round's incremental global route ended with congestion
(GRT-0115) as on run W. Its worst path after routing starts at
``cam_entry_addr[531]``, whose flop drives 82.8 fF to a long-wire buffer
that the round added (``wire15216``): 1.08 ns of slew and 353 ps at the
flop, so the round's route took that net the long way, as it did the slew
nets of run W. The second round repairs it: 40 split buffers, 96 buffers of
``repair_design`` and 17 hold buffers, 154 changed cells in all; on its
estimates setup +8.0 ps by sizing, hold +10.0 ps, 1 slew miss. Its routing and any third round had not
ended when this record was written.

The project's clock check (``scripts/check_clock_tree.py``) on run X's
tree and global routes, at SS:

.. list-table::
   :header-rows: 1

   * - 
     - tree database (placement estimate)
     - global routing's database (global routes)
   * - registers
     - 307.1 to 366.0 ps (target 350)
     - 289.5 to 358.9 ps
   * - worst skew on a register path
     - 38.5 ps
     - 48.5 ps
   * - port registers about their mean (clk)
     - 39.0 ps (bound 62.5 ps)
     - 34.2 ps
   * - clock pin slew at TT
     - 41.9 ps
     - 44.5 ps
   * - verdict
     - FAIL (insertion)
     - FAIL (insertion)

On the global routes 273 registers read over 340 ps, spread over some 20
branch buffers, each 340 to 351 ps, but for twelve registers below one
gate copy of ``u_fill_path.u_f2_gate`` (up to 358.9 ps). Their branch
net (``clknet_clk_branch_218``, 8 loads, 122 um of global route, mostly
on M4 and M5) reaches that gate 14 um from its buffer with 33.9 ps of
wire and 109 ps of slew, where its other loads take 3 to 4 ps. The branch
nets route as signals, without the trunk's rule or comb.

Branch nets in the trunk: trial on run X's placement
----------------------------------------------------

Trial: ``clock(trunk_kinds)`` of ``{root trunk tap branch}``, so that the
377 branch nets also take the trunk's rule and, when they run long, the
comb's guides; ``flow/cts.tcl`` and ``flow/grt.tcl`` of cc00512 on run X's
``placed.odb`` at 4 threads. The tree database's check equals run X's
(366.0 ps; the placement estimate does not see the rule). On the global
routes the check meets every target: registers 282.8 to 343.5 ps at SS,
worst skew 40.2 ps, port registers within 36.1 ps of their mean, clock
pin slew 44.5 ps at TT. Global routing's report session reads +65.10 ps
of setup and +0.45 ps of hold. 29 of 473 trunk nets took the comb's
guides after the first route and 18 at the end. But the saved guides miss
twelve gate clock pins of the branch nets (EST-0026 in the report session,
on ``clknet_clk_branch_180``, ``_372`` and others), so the check's arrivals
at those gates are read without their last wire, and detailed routing has
not been tried. The change is not in the flow.

Run X to GDS
------------

The ECO's second round took 3,422 s; the third and last 2,654 s. Each
round's extraction, read by the next round:

.. list-table::
   :header-rows: 1

   * - after
     - setup
     - hold
     - slew misses
     - capacitance misses
     - the next round's changes
   * - routing
     - +18.3 ps
     - -2.1 ps
     - 533
     - 0
     - 1,726 cells
   * - round 1
     - -62.9 ps
     - +9.4 ps
     - 25
     - 1
     - 154 cells
   * - round 2
     - -2.4 ps
     - +9.8 ps
     - 1
     - 0
     - 17 cells
   * - round 3 (the final stage's extraction)
     - +6.06 ps
     - +10.01 ps
     - 1 (``eco_split_6814253/A``, 366.9 ps)
     - 0
     - 

Setup and hold are the worst over the slow and fast corners, hold without
the ECO's port margin. The third round's repair left that pin over the limit on its own estimate
too, so a fourth round would have had the same pin to mend; the block
allows three. ``make gds`` ended 400 minutes after it began (ECO 185
minutes, final 333 s). On the final database: utilization 0.520, SLVT
2.6% of 78,629 cells (``make check-cells`` passes), and the project's
clock check (``make check-clock-tree-final``) meets every target for the
first time on a final database: registers 281.9 to 345.5 ps at SS, worst
skew 41.9 ps, port registers within 31.1 ps of their mean, clock pin slew
40.2 ps at TT. Run X's sign-off (``make signoff THREADS=8``) began when
GDS was written and had not ended when this record was written.

.. image:: routed_run_X.png
