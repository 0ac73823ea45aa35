Run V: full rebuild of the key-copy RTL with the comb guides, the ECO's detour factor and split levels
=====================================================================================================

Run V is ``make gds THREADS=8`` from an empty build folder on a clean
checkout, followed by ``make signoff THREADS=8``. Synthesis to detailed
routing ran on commit ce22f48 (RTL of 7316d2d: the snoop's and the request
skid's key copies for each CAM half, the store slots' valid words and the
data receiver's pointer copy; the trunk's comb guides at the end of global
routing; the ECO's detour factor of 1.5). The checkout was brought to
4d77dd2 while global routing ran, before the ECO stage began; that commit
changes only the ECO stage's split of spread nets (``flow/eco_route.tcl``,
``flow/eco.tcl``) and the flow guide, so every stage ran on the inputs of
4d77dd2. ``make gds`` took 265 minutes (run T 216): global routing 58
minutes (run T 36) and detailed routing 108 (run T 89).

Split levels: trial on run U's routed database
----------------------------------------------

Run U's five slew pins were the inputs of the far buffers that the split
of spread nets put on one net. On the flow's extraction of run U's final
database, ``net13872`` (a BUFx16f at (178.5, 82.8)) drives six split
buffers 30 to 118 um away (x plus y) and six gate copies' test enables;
the far buffer reads 447.8 ps. The ECO's estimate of the same net (the
placement estimate at 1.0, 1.5 and 2.0 times the signal wire) gives that
pin 110.7, 217.0 and 361.7 ps: the routed star of 312.6 um is slower than
any scaled Steiner estimate of it, so the fix is in the net's shape and
not in the estimate.

The split now goes on by levels (``split_spread_nets``): while the
driver's net still reaches a load more than twice the span (60 um) away,
its loads are split again over squares of twice the span, and so on; a
square with a single load gets its buffer half way from the driver.

Trial: the ECO stage and the final stage of 4d77dd2's flow on run U's
routed database, each openroad command run directly at 6 threads:

.. list-table::
   :header-rows: 1

   * - ECO stage on run U's routed database
     - run U (one level)
     - trial (levels)
   * - spread nets split, buffers, further levels
     - 60, 245, -
     - 60, 325, 56
   * - after repair on estimates, setup / hold (ps), slew misses
     - +1.2 / +10.0, 4
     - +1.2 / +10.0, 4
   * - cells changed, nets rerouted, routing
     - 1,662, 2,600, 32 min at 10 threads, no violation
     - 1,733, 2,590, 60 min at 6 threads, no violation
   * - final database, flow's extraction: setup (ps), hold (ps), slew pins
     - -1.6, +6.6, 5
     - -0.9, +6.9, 0

Global routing in two sessions: trial on run V's tree database
--------------------------------------------------------------

Run U's global routing stage repaired against the router's detoured trunk,
since the router estimates from its own routes while its session lasts
and the comb guides only replace the saved ones. In the trial the stage
routes, gives the detoured trunk nets the comb's guides, saves, and runs
its repairs in a second session that reads the saved guides
(``flow/grt.tcl`` with ``GRT_SESSION``), at 4 threads on run V's
``cts.odb``. Both runs' first global route sent the same two north arms
the long way (145.9 and 114.0 um for combs of 98.6 and 98.0 um).

Read afterwards in a fresh session from each database's saved guides, so
that both carry the comb:

.. list-table::
   :header-rows: 1

   * - global routing database, estimated from its saved guides
     - run V (repairs read the router's routes)
     - trial (repairs read the comb)
   * - setup at SS (ps), against the stage's margin of 65 ps
     - +41.9
     - +65.1
   * - hold (ps)
     - -3.7
     - -6.8

The repairs that read the comb close the stage to its margin; run V's
reads 23 ps short of it once the trunk is read as it will be routed. In
the trial's second session one comb net (``clknet_clk_trunk_10``) was
estimated without its driver (EST-0026): its driver pin straddles a gcell
line, and the comb took the pin's centre while the router takes its
access point. The comb now takes each pin's first preferred access point;
rebuilt that way on the trial's database, a fresh estimate has no
EST-0026 and reads -89.0 ps before repair (-88.8 ps with the warning).
The trial took 63 minutes (run V's stage 58).

Synthesis, placement and tree stage
-----------------------------------

Synthesis gives 63,906 cells (13,598 um2) in 193 s. Placement reads
+85.5 ps at SS on placement estimates against its margin of 85 ps,
utilization 0.474, as the trial placement of the same RTL at 4 threads
did. The tree stage took 20 minutes: -9.7 ps of setup after repair on one
endpoint (the data receiver's head row into a fill bank's ``wdata_in``),
hold +5.0 ps, 1,234 hold buffers, utilization 0.505.
``scripts/check_clock_tree.py`` on the tree stage's database: registers
310.5 to 364.1 ps at SS against 350 ps (fails, 29 registers over 360 ps),
skew 40.2 ps at SS, port registers within 24.6 ps of their mean, clock pin
slew 38.7 ps at TT; the tree is 11.0 mW of 148.0 mW at TT (7.4%).

Global and detailed routing
---------------------------

The first global route took 38 minutes with 24 extra passes to no
overflow (M5 35%, M6 44%, M7 11% of capacity used). Its routes sent two
north arms of the trunk the long way, and both took the comb's guides
(``clknet_clk_trunk_10``, 145.9 um for 98.6; ``clknet_clk_trunk_15``,
114.0 um for 98.0). The stage ends at +64.5 ps of setup on the router's
own routes, -7.6 ps of hold, 539 more hold buffers, utilization 0.514;
read from its saved guides with the comb it is +41.9 ps (the trial above).
Detailed routing ended clean in nine passes (44,884, 9,841, 8,763, 373,
11, 8, 7, 7, 0 violations) in 108 minutes.

ECO stage
---------

On the flow's extraction of the routed database: setup -10.7 ps (run T
-6.6, run U -19.1), hold -6.0 ps, 689 slew and 2 capacitance misses. The
port budgets were tightened by 20 ps (hold -21.5 ps); 3,716 pins over
256 ps led to 61 nets split by 342 buffers with 60 further levels; repair
ended at +1.9 ps of setup and +10.0 ps of hold on estimates with 24 slew
misses. 1,829 cells changed and 2,759 nets were routed again, clean in one
attempt (46 minutes of routing). The stage took 58 minutes, the final
stage 6.

On the flow's extraction of the final database:

- setup -0.7 ps on one endpoint, from the data receiver's
  ``read_row[4]`` through the row decode and six BUFx4f on the wire to the
  west edge into ``u_subentry.g_sram[0]``'s ``raddr_in[5]``; the macro's
  clock arrives 93 ps ahead of the launching register, the early feed
  that covers the macros' input hold (an estimate: the macro's timing view
  is typical only);
- hold -0.1 ps at FF, a store slot's data into a fill bank's ``wdata_in``
  (library hold 50 ps) through a long-wire buffer of the ECO's repair: the
  ECO repaired hold to +10.0 ps on estimates that scale every changed net
  by the detour factor, which reads a hold path slower than a short route
  lays it;
- 24 slew pins on 15 nets, worst 488.7 ps, and no capacitance miss. 14
  of the nets are driven by long-wire buffers of repair (``wire*``, BUFx6f
  to BUFx16f) with one to six loads over 47 to 116 um (half-perimeter):
  these are the 24 misses that the ECO's repair left on its estimates.
  Repair does not buffer a net whose estimate reads the wire as short
  enough for its driver, and the routed wire is slower than that estimate.
  The worst, ``net5391`` (``wire5424``, BUFx12f), drives six loads over
  73 um at up to 488.7 ps. The fifteenth is a logic net
  (``fill_data[220]``'s D, 320.6 ps).

Utilization, by ``final_area.txt``: 13,970.4 um2 of cells and 3,979.4 um2
of macros in a core of 34,518.0 um2, 0.520. ``check_cells.py``: no cell
outside its lists, SLVT 2,032 of 78,945 standard cells (2.6%).
``make check-scan-shift``: 16 chains shift through the final netlist
(285 s). ``make power-report`` with the workload run's activity (every one
of the 16,744 flops carries its RTL bit's activity): 73.04 mW for the
block at TT, 39.04 mW of it in cells (7.38 mW the clock tree) and 34.0 mW
in the 17 macros at their given 2 mW, an estimate; 7.01 W for 96 copies. ``routed_run_V.png`` in this folder is the final database.

Clock tree on the final database
--------------------------------

``make check-clock-tree-final`` (flow extraction) fails:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
     - target
   * - register arrivals
     - 278.3 to 367.2 ps
     -
     - 179.0 to 249.0 ps
     - at most 350 ps at SS
   * - skew on register paths
     - 68.7 ps, 51 of 30,923 over 50 ps
     - 64.1 ps, 42 over 50 ps
     - 55.8 ps, 9 over 50 ps
     - at most 50 ps
   * - port registers about their mean
     - 43.5 ps
     - 40.6 ps
     - 39.5 ps
     - within 62.5 ps
   * - clock pin slew
     -
     - 38.1 ps
     -
     - at most 60 ps at TT

The latest registers (``buffer_write_data[214]`` at 367.2 ps, and the
other fill-buffer write-data registers behind the same gate copy) hang on
``u_fill_path.u_f2_gate``'s copy at (88.6, 11.6) um, which is fed by
``clkbuf_clk_branch_218`` at (102.2, 5.9) from ``clkbuf_clk_tap_12`` at
(89.7, 20.8): the branch buffer sits 13 um east and 15 um south of its
tap, away from the gate copy it feeds, so the branch runs out and back. The
worst skew pairs them with the F3 stage's ``fill_data`` registers under
another tap. The tree stage's estimate already read 364.1 ps. The branch
buffer drives eight gate copies and eight registers spread over 16 um
along the south edge; how much of the late arrival is this detour and how
much the gate copy's own load is not yet read. Run U's
final database (run T's tree) read 271.3 to 347.7 ps and 52.5 ps.
The tree is 10.9 mW of 150.0 mW at TT (7.3%).

ECO changes after run V: trial on run V's routed database
---------------------------------------------------------

The three misses each have a cause in the ECO stage, and b06f7da changes
it for each:

- slew: after ``repair_design`` the pins still over 256 ps on the ECO's
  estimates name their nets, which are split whatever their load count
  (a lone load's buffer half way from the driver), and ``repair_design``
  runs again;
- hold: repaired with the signal wire at the kit's table rather than the
  detour factor, which reads a hold path slower than a short route lays it;
- setup: sized to ``block(eco_setup_margin_ps)``, 5 ps, from the 2.6 ps
  that run V's changed nets gave back (run U 2.8 ps).

Trial: ``flow/eco.tcl`` of b06f7da on run V's routed database at 7
threads. On its estimates, 132 pins over 256 ps after repair led to 34
nets split by 42 buffers (4 further levels), and repair ended at setup
+5.3 ps, hold +10.0 ps and no slew miss (run V's stage: +1.9 ps, +10.0 ps
on the scaled estimate, 24 slew misses); 1,893 cells changed and 2,931
nets were routed again. The trial was stopped during its detailed
routing, so it gives no routed figure.

Views
-----

``make check-views``: each Liberty model at SS and FF, written in a
session of its own corner, against the block's own timing in a session of
that corner: 2,146 setup, 2,144 hold and 1,926 clock-to-output arcs and
the insertion delays at each corner, none more than 0.01 ps apart (PASS).

Correlation and stage margins
-----------------------------

Against sign-off's SS extraction of the final database
(``check_cap_correlation.py``): 74.6% of 19,553 nets longer than 20 um
within 15% (run T 76.8%). 1,201 of them, mostly the nets that the ECO stage
made, have no estimate and count as outside; of the rest 79.5% are within.
Nets of 21 to 50 pins reach 34.5% and of 51 pins or more 3.6%.

``flow/signoff_endpoints.tcl`` and ``scripts/check_stage_margins.py`` on
each stage's 200 worst endpoints (loss = stage slack less sign-off slack):

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - median loss
     - worst loss
     - endpoints over the margin
   * - placement
     - 85 ps
     - 2.0 ps
     - 90.1 ps
     - 3
   * - post-clock
     - 65 ps
     - -6.9 ps
     - 76.9 ps
     - 1
   * - global routing
     - 65 ps
     - 12.3 ps
     - 66.8 ps
     - 1

The check fails. Over their margins are, at placement, a fill bank's
``ren_in`` (90.1 ps, 84.9 of it the capture clock), a replay-queue slot
(88.6 ps, 101.2 the clock) and the subentry macro's ``raddr_in[5]`` (86.2
ps); after the tree and at global routing only that read address (76.9
and 66.8 ps). The macros' clock pins are fed early to cover their input
hold, and placement reads the clocks as ideal, so paths into the macros
lose most of that lead between placement and sign-off. The replay-queue
slot is a register whose capture clock placement also read early. The read
address is the worst endpoint at sign-off (-0.7 ps).

``stage_margins_run_V.png`` and ``cap_correlation_run_V.png`` in this
folder are the two analyses; ``run_V_worst_paths.txt`` holds sign-off's
worst setup path at SS and worst hold paths at SS and FF.

Sign-off
--------

``signoff run signoff/voghera_mshr.toml -j 8 --record`` (``make signoff
THREADS=8``) on the final database and GDS. Its groups of timing and
electrical rules agree with the flow's extraction to the tenth of a
picosecond:

- slack (open): setup -0.691 ps at SS in ``func`` on 1 of 38,082
  endpoints, the subentry macro's read address; hold -0.104 ps at FF in
  ``func`` and ``shift`` on one endpoint, the fill bank's write data;
  setup at TT and FF and hold at SS and TT pass;
- electrical (open): 24, 23 and 22 slew pins at SS, TT and FF in both
  modes, worst 488.7 ps, the nets above;
- lock, size, design, bench, coverage, structure, placement, crossings,
  equivalence, grid, LVS, macros, parasitics, corners, gatesim, power,
  DRC, mutants and IR drop pass;
- clocks (16 of 16 items), constrained, exceptions and sdc pass, 80.2 to
  80.3 minutes in, as the run was being stopped. An earlier version of
  this record counted these four as not ended, since its log had been read
  before those lines were written.

The routing and rtl groups had not ended when the sign-off run was
stopped (run T's took up to 94 minutes), so this run has no verdict line
and wrote nothing to ``runs/signoff.csv``; the figures above are read from
its log.
