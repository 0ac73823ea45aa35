Run W: full rebuild with global routing's repairs on the comb and the ECO's slew split
=====================================================================================

Run W is ``make gds THREADS=8`` from an empty build folder on a clean
checkout of 75bd5b2 (RTL of 7316d2d), followed by ``make signoff
THREADS=8``. It is the first full run in which global routing repairs in a
second session that reads the saved comb guides (ba85456), and in which
the ECO stage splits the nets that repair leaves over the slew threshold,
repairs hold on the unscaled wire and sizes setup to a 5 ps margin
(b06f7da). Synthesis, placement and the tree stage have the inputs of run
V. The two trials below ran beside it on run V's databases; their changes
(5083e48, 54650a5) are not in run W.

Placement with the macros' clock lead: trial on run V's scan database
----------------------------------------------------------------------

Run V's placement lost 86 to 90 ps to sign-off on three endpoints, two of
them macro inputs, against its margin of 85 ps. Most of each loss was the
capture clock: placement reads the clocks as ideal, while the tree feeds
the macros' clock pins ahead of the registers (on run V's final database
the macros came 25 ps before the registers' mean at SS, 288.7 against
313.9 ps). Global placement and placement now give the macros' ``rclk`` and
``wclk`` pins a clock latency of -25 ps (``ideal_macro_latency_ps`` in the
block's setup file). The tree stage sets none: with a pin latency set,
OpenSTA keeps that pin ideal after the clocks are propagated (on run V's
tree database the subentry macro's ``raddr_in[5]`` read -217.6 ps with the
latency and +76.2 ps without it).

Trial: ``flow/global_place.tcl`` and ``flow/place.tcl`` of 5083e48 on run
V's ``scan.odb``, each openroad command run directly at 3 threads:

.. list-table::
   :header-rows: 1

   * - placed database, placement estimates at SS
     - run V
     - trial
   * - worst endpoint against the margin of 85 ps
     - +85.5 ps, ``u_subentry.g_sram[0]`` ``raddr_in[5]``
     - +84.4 ps, a replay-queue slot
   * - the two macro inputs over their margin on run V
     - +85.5 and +96.8 ps
     - not among the 200 worst
   * - macro inputs among the 200 worst endpoints
     - 77
     - 99
   * - area added by setup repair
     - +0.2%
     - +0.2%

Whether the loss to sign-off falls below the margin is measured only on a
full run.

Tap buffers at their branches' centre: trial on run V's placement
-----------------------------------------------------------------

Run V's latest registers (up to 367.2 ps at SS) hang below two tap
buffers with long routed nets. All four tap buffers of a region stood at
the region's centre, and each drove a group of up to eight branch buffers
cut by count alone. One group lay together 20 to 38 um east of the centre:
39 ps of routed wire and 122 ps of slew at its branches. Another spanned
54 um and had 147 um of routed net (median of the 54 tap nets 60 um). The
tap groups now span at most 40 um (``tap_span_um``), and each tap buffer
stands at its group's centre, so the long wire is on the trunk arm, which
has the non-default rule and the comb guides.

Trial: ``flow/cts.tcl`` of 54650a5 on run V's ``placed.odb`` at 4 threads,
then the first session of the global routing stage (route and comb guides,
no repair) at 3 threads; the same session on run V's own tree for
comparison. A second trial did the same with the tap nets in the trunk
(``trunk_kinds``), so that they take its rule and, when they run long,
the comb's guides. ``scripts/check_clock_tree.py`` on the saved global
routes:

.. list-table::
   :header-rows: 1

   * - global routes of the tree, SS unless named
     - run V's tree
     - trial tree
     - tap nets in the trunk
   * - register arrivals
     - 286.1 to 369.4 ps, mean 319.1 ps
     - 284.3 to 352.7 ps, mean 320.0 ps
     - 284.8 to 351.0 ps, mean 320.0 ps
   * - worst skew on a register path
     - 60.3 ps, 15 paths over 50 ps
     - 49.1 ps, none over 50 ps
     - 49.4 ps, none over 50 ps
   * - worst skew at FF
     - 45.4 ps
     - 39.0 ps
     - 31.2 ps
   * - port registers about their mean
     - 35.5 ps
     - 36.7 ps
     - 36.4 ps
   * - clock pin slew at TT
     - 40.7 ps
     - 44.5 ps
     - 44.5 ps
   * - tap buffers
     - 54
     - 75
     - 75
   * - first global route, overflow, wire
     - 37 minutes, none, 1,453,579 um
     - 25 minutes, none, 1,441,675 um
     - 23 minutes, none, 1,441,702 um

On the tree stage's placement estimates the trial reads as run V did
(latest register 366.0 against 364.1 ps, skew 38.5 against 40.2 ps): the
gain is in the routed shape of the tap nets, which the Steiner estimate
does not show. The first trial's latest register was still 2.7 ps over
the target. Its tap net (``clknet_clk_tap_15``, four branches within
20 um) ran 139 um on the router's route, with 28 ps of wire to its latest
branch. As a trunk net it took the comb (41.6 um), its wire fell to 3 ps,
and those registers came at 314.9 ps. Six of the 96 trunk nets took the
comb, two of them tap nets.

The latest registers of the second trial (351.0 ps) are the write-back
data flit behind a gate copy of ``u_victim.u_wb_data_gate`` (ICGx2, eight
registers), whose branch buffer the tree's sizing had stepped down to
BUFx4 on placement estimates: on the global routes it takes 60 ps, and
the clock pins see 60 ps of slew at SS. Sizing reads the tree on
placement estimates only; the global routes can read it later.

The next run's stages through global routing: trial on run V's scan database
----------------------------------------------------------------------------

The flow of 9c46015 (the macros' clock lead at placement, tap buffers at
their branches' centre, tap nets in the trunk) ran global placement,
placement, the tree stage and global routing on run V's ``scan.odb``,
each openroad command run directly at 6 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run V
     - trial
   * - placement, setup on estimates (margin 85 ps)
     - +85.5 ps
     - +84.4 ps
   * - tree stage, setup after repair (margin 65 ps), hold buffers
     - -9.7 ps, 1,234
     - +65.0 ps, 1,015
   * - global routing: extra passes, overflow, trunk nets with the comb
     - 24, none, 2 of 21
     - 18, none, 6 of 96
   * - global routing, saved database read afresh: setup, hold
     - +41.9 ps, -3.7 ps
     - +60.8 ps, +10.3 ps
   * - utilization after global routing
     - 0.514
     - 0.513

``scripts/check_clock_tree.py`` on the trial's global routes passes every
target: registers 284.3 to 343.5 ps at SS (mean 318.0 ps), worst skew on a
register path 38.9, 26.8 and 24.5 ps at SS, TT and FF, port registers
within 34.7 ps of their mean, clock pin slew 44.5 ps at TT.

The stage's own last setup repair read +30.8 ps with 25 endpoints under
the margin, against +60.8 ps on the saved database. Within the session,
after the second electrical repair and its incremental routing, the
estimate lost the routes of two comb nets to three pins (EST-0026 on
``clknet_clk_trunk_5`` and ``clknet_clk_trunk_1``), so that repair read a
quarter of the tree wrongly. The saved guides reach those pins, and a fresh
estimate has no such warning. Run W's global routing (one comb net) shows
no EST-0026. The cause within the session is not read yet.

Synthesis, placement and tree stage
-----------------------------------

These stages had run V's inputs and gave run V's results to the figure:
63,906 cells at synthesis, +85.5 ps at placement against its margin of
85 ps, and after the tree -9.7 ps of setup, hold +5.0 ps and 1,234 hold
buffers. ``make gds`` took 281 minutes (run V 265): the tree stage 22,
global routing 53, detailed routing 125 and the ECO stage 62.

Global routing
--------------

The first global route ended with no overflow after 23 extra passes
(M5 35%, M6 44% of capacity used). One trunk arm ran the long way and took
the comb's guides (``clknet_clk_trunk_10``, 145.9 um for 98.0 um, as on
run V). The repairs then ran in the second session on the saved guides,
so they saw the comb: 669 buffers of electrical repair, setup repair to
+65.2 ps, 646 hold buffers, 757 more buffers of electrical repair, and a
last setup repair that ended at +58.5 ps with three endpoints under the
margin of 65 ps (one of them the output ``fab_txreq_flitv``).
Utilization 0.513. No EST-0026 warning was written.

Detailed routing took 14 passes and 125 minutes (run V 9 and 108): 65,137,
19,076, 16,790, 1,530, 411, 158, 67, 51, 49, 49, 28, 18, 18 and 0
violations.

ECO stage
---------

On the flow's extraction of the routed database setup read +31.3 ps (run
V -10.7 ps), hold -2.4 ps, with 571 slew and no capacitance misses. The
port budgets were tightened by 20 ps (hold -21.9 ps); 3,422 pins over
256 ps led to 56 nets split by 309 buffers with 53 further levels;
electrical repair inserted 1,017 buffers in 408 nets; 89 pins were left
over the threshold and 13 of their nets were split by 15 buffers; setup
needed no repair; hold took 334 buffers. On the ECO's estimates: setup
+32.0 ps, hold +10.0 ps, no slew miss. 1,782 cells changed and 2,706 nets
were routed again. The incremental global route ended with congestion
(GRT-0115, with ``-allow_congestion``); detailed routing was clean in one
attempt, 8 passes and 46 minutes.

Final database, flow's extraction
---------------------------------

Setup +31.5 ps at SS (worst a fill bank's ``ren_in``), hold +7.0 ps: both
are met. Eight pins on eight nets break the slew limit of 320 ps at SS,
the worst at 1,109.6 ps. Seven of the nets have one or two loads within
19 to 39 um (half-perimeter) and were routed over 233 to 466 um; they
are long-wire and split buffers of the ECO's repair (BUFx4f and BUFx6f),
all in the block's centre between x = 84 and 132 um and y = 63 and 102 um,
the CAM's region. The eighth, a BUFx16f split driver with 53 loads over
82 um, reads 327.2 ps at a split buffer's input.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - half-perimeter (um)
     - routed (um)
     - slew at SS (ps)
   * - ``net15438``
     - ``wire15471`` (BUFx4f)
     - 2
     - 25.5
     - 462.4
     - 1,109.6
   * - ``net15477``
     - ``wire15510`` (BUFx6f)
     - 2
     - 25.4
     - 447.5
     - 1,068.4
   * - ``net15681``
     - ``wire15714`` (BUFx4f)
     - 1
     - 25.4
     - 444.8
     - 984.7
   * - ``net15570``
     - ``load_slew15603`` (BUFx4f)
     - 2
     - 18.8
     - 466.4
     - 969.5
   * - ``eco_split_net_20114682``
     - ``eco_split_20114715`` (BUFx4f)
     - 1
     - 39.4
     - 332.5
     - 669.7
   * - ``net15155``
     - ``wire15188`` (BUFx4f)
     - 1
     - 27.1
     - 274.0
     - 525.2
   * - ``net15466``
     - ``wire15499`` (BUFx4f)
     - 1
     - 26.7
     - 232.8
     - 364.9

The cause is the ECO's incremental global route: it ended with congestion
in the centre, where the repair had put most of its 1,017 buffers, and
sent these nets the long way; the ECO estimated every changed net at 1.5
times its Steiner wire and so did not see the detours. The stage has no
check of the rerouted nets' lengths before detailed routing.

Utilization, by ``final_area.txt``: 13,961.3 um2 of cells and 3,979.4 um2
of macros in a core of 34,518.0 um2, 0.520. ``routed_run_W.png`` in this
folder is the final database.

Clock tree on the final database
--------------------------------

``make check-clock-tree-final`` (flow extraction) fails on insertion and
skew, on run V's tree:

.. list-table::
   :header-rows: 1

   * - item
     - run W
     - run V
     - target
   * - register arrivals at SS
     - 284.6 to 359.2 ps, mean 314.9 ps
     - 278.3 to 367.2 ps
     - at most 350 ps
   * - skew on register paths, SS / TT / FF
     - 53.7 (8 paths over 50) / 44.9 / 41.2 ps
     - 68.7 (51 over) / 64.1 / 55.8 ps
     - at most 50 ps
   * - port registers about their mean
     - 34.2 ps
     - 43.5 ps
     - within 62.5 ps
   * - clock pin slew at TT
     - 38.7 ps
     - 38.1 ps
     - at most 60 ps

The latest registers are those of run V: the fill buffer's write data
behind ``u_fill_path.u_f2_gate.u_gate_copy_1307``. Its branch buffer
``clkbuf_clk_branch_218`` takes the clock 25.5 ps after its tap buffer's
output (slew 84.3 ps) and drives eight gate copies in 57.3 ps; the gate
copy's output reaches 358.3 ps at SS. That tap buffer
(``clkbuf_clk_tap_12``) stood at its region's centre and drove branches
spread over 54 um; the trials above move the tap buffers to their
branches' centre and route their nets as trunk nets.

Own checks
----------

``check_cells.py``: no cell outside its lists, SLVT 2,025 of 78,822
standard cells (2.6%). ``make check-scan-shift``: 16 chains shift through
the final netlist (279 s). ``make power-report`` with the workload run's
activity: 73.00 mW for the block at TT, 39.00 mW of it in cells (7.37 mW
the clock tree) and 34.0 mW in the 17 macros at their given 2 mW, an
estimate; 7.01 W for 96 copies. ``make check-views``: the Liberty views at
SS and FF match the block's own timing on the final database, with no
difference over 5 ps.

Stage margins and capacitance against sign-off's extraction
-----------------------------------------------------------

``flow/signoff_endpoints.tcl`` on sign-off's SS extraction and
``scripts/check_stage_margins.py`` pass: no endpoint of any stage's 200
worst loses more than its stage's margin (``stage_margins_run_W.png``).

.. list-table::
   :header-rows: 1

   * - stage, margin
     - median loss
     - 99th percentile
     - worst loss, run W
     - worst loss, run V
   * - placement, 85 ps
     - 23.1 ps
     - 57.7 ps
     - 65.3 ps
     - 90.1 ps
   * - tree stage, 65 ps
     - -4.9 ps
     - 26.8 ps
     - 42.5 ps
     - 76.9 ps
   * - global routing, 65 ps
     - 1.2 ps
     - 36.8 ps
     - 42.2 ps
     - 66.8 ps

Placement's losses are still mostly the clock (median 56.3 ps), which the
macros' clock lead of 5083e48 addresses for the next run. Run W's
placement and tree stage are run V's, so the gain is in sign-off's slack:
the three endpoints over their margin on run V are met with 31.5 to 52.6 ps to spare on
run W.

``scripts/check_cap_correlation.py`` fails: 70.2% of the 19,613 nets longer
than 20 um are within 15% of the extraction (``cap_correlation_run_W.png``);
1,180 nets that the ECO stage made have no estimate and count as outside,
and 74.7% of the rest are within (run V 74.6% and 79.5%).

Sign-off
--------

``signoff run signoff/voghera_mshr.toml -j 8 --record`` (``make signoff
THREADS=8``) on the final database and GDS took 83 minutes and ended in
``SIGNOFF FAIL voghera_mshr (not signed off): 26 passed; failed: slack;
open: electrical``. Its figures are in ``runs/signoff.csv``.

- slack (fail): every timing item passes, setup +31.5 ps at SS and hold
  +7.0 ps at FF in both modes. Its one failure is ``fail pending/*:
  nothing fails under the pending row voghera_mshr:slack: remove the
  row``; the row is removed;
- electrical (open): 8 slew pins at SS, TT and FF in both modes, worst
  1.11 ns at ``_074553_/C2``, the nets above;
- lock, size, structure, coverage, bench, placement, design, crossings,
  equivalence, LVS, grid, parasitics, corners, macros, gatesim, power,
  mutants, DRC, IR drop, exceptions, clocks (16 of 16 items), constrained,
  sdc, routing, rtl and goals pass.

``run_W_worst_paths.txt`` in this folder holds sign-off's worst setup path
at SS and hold paths at SS and FF.
