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
