Rebuild
=======

Runs H and I rebuild the block with every fix that run F's sign-off asked
for before layout. Both were built with ``make route THREADS=8`` on the
commits named below, from synthesis on. Each change and the report that
called for it:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason on run F
   * - ``rst_state``, a register of its own, carries the core reset state
       to the APB side
     - 6ddb02c
     - crossings: the state crossed from ``rst = rst_sync || rst_pipe[1]``,
       an OR of two registers
   * - constant outputs and unread inputs listed under ``[[allow]]``, each
       with its reason from the interface description
     - 6ddb02c
     - structure: 129 constant outputs and 87 unread inputs without a reason
   * - synthesis maps every register array to one flop per element
     - 236299e
     - rtl: widened words gave flops the names of other elements (*Routing*,
       section *Netlist against the RTL*)
   * - leaf nets whose sinks span more than 45 um are split in two
     - eaf8792
     - clocks: 122 ps of clock slew at TT on leaf nets 80 to 100 um long
   * - slew and load repaired again after the hold buffers at global
       routing
     - eaf8792
     - electrical: 1,314 slew misses, from hold buffers on long nets
   * - denser power grid: M8 at 5.44 um and M9 at 10.8 um (both runs),
       M5 at 2.688 um (run H only)
     - 4c27945, 8ad005e
     - ir: 3.17% and 3.18% against 2.5%
   * - layer RC table fitted to run F's extraction
     - bfc805b
     - layer_rc_fit: 51.6% of nets within 15%

Run H
-----

Run H had the grid with M5 straps at 2.688 um. It was stopped during the
repairs of global routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +42.2
     - -14.9 (before the tree)
     - run F: +57.3
   * - clock tree
     - -6.6
     - +4.5
     - 161 leaf nets split, 391 balance buffers, 11,302 hold buffers; run F:
       +25.5 and +3.4
   * - global routing
     - -481.3 before repair
     - -110.8 before repair
     - 46 passes and 64 min to reach 0 overflow; run F: 21 passes, 15 min,
       -276 and -55.6 before repair

The router's final report shows what the grid took from M5::

    Layer  Resource  Demand  Usage (%)      run F: Resource  Usage (%)
    M5       763041  350277     45.91                817070     38.70
    M7       578285  118389     20.47                564947     13.47

Repair then added 2,060 buffers for slew and load, and setup repair moved
slowly. After 1,440 moves the worst slack was -128.6 ps and the total
-201 ns over 1,688 endpoints, so the run was stopped there.

A probe separated the two changes that could explain the jump at global
routing. It loaded run H's clock-tree database, routed it with only three
congestion passes (overflow left), and timed it with the fitted layer table
and then with the platform's table:

.. list-table::
   :header-rows: 1

   * - global routing, 3 passes
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - fitted table
     - -158.2
     - -26.5
     - -37.1
   * - platform table
     - -130.0
     - -22.4
     - -38.9

The fitted table reads 28 ps worse than the platform's, but the three-pass
routes are 320 ps better than the 46-pass routes of the same database. The
detours that cleared M5's overflow cost most of the slack, so run I keeps
M5 and M7 as run F had them and only M8 and M9 dense. In the power-grid
model on run F's placement that grid drops 2.26% on ``VDD`` and 2.18% on
``VSS``, against 1.54% and 1.45% with the dense M5 (estimates, see the plan's
power section).

Run I
-----

Run I was started from the floorplan with commit 8ad005e. Its placement
and clock tree came out as run H's (setup +42.2 ps after placement, -6.6 ps
and hold +4.5 ps after the tree, the flow's estimates). Global routing was
at pass 18 of 50 when the machine was shut down, which ended the run and
lost its build folder; no figure of its routing was kept.

Run J
-----

Run J is ``make gds THREADS=8`` from an empty build folder on a new
machine, with the RTL and flow of commit 9b5108e. Synthesis, placement and
the clock tree repeated run H's figures exactly (59,837 cells at synthesis,
setup +42.2 ps after placement, -6.6 ps and hold +4.5 ps after the tree;
13,166 um2 of cells, 0.525), so the stages repeat at a fixed thread count.

Global routing did not clear its overflow. After all 50 congestion passes
(about 95 minutes) 116 overflowed gcells were left, and the detours had
taken the estimate to setup -354.9 ps and hold -105.4 ps before repair::

    Layer   Resource   Demand  Usage (%)  Max H / Max V / Total Overflow
    M2        623635   397448     63.73%      2 /  0 /  14
    M3       1046197   623363     59.58%      0 /  4 /   5
    M4        805697   485143     60.21%      6 /  0 /  62
    M5        817070   362883     44.41%      1 /  2 /   7
    M6        557426   238233     42.74%      2 /  0 /  28
    M7        564947    93911     16.62%      0 /  0 /   0
    Total    4414972  2200981     49.85%     11 /  6 / 116
    [INFO GRT-0018] Total wirelength: 1495676 um

The grid left M5 and M7 with run F's resources (817,070 and 564,947), so
the overflow comes from the placement and the netlist, not the straps. Of
the 109 overflow units in the congestion report, 79 regions are horizontal,
and 70 units lie between x = 60 and 100 um and y = 100 and 140 um: the east
end of the north row of macros, where the placement packs logic against the
third macro. The vertical layers M5 and M7 are 44% and 17% used while the
horizontal ones are at 43 to 64%.

The first ``repair_design`` after the router then ran for more than an
hour without finishing its first row. A stack taken from the running
process showed the cause: every repeater it inserts makes its nets dirty,
and the parasitics of a dirty net come from an incremental global route
that runs the congestion passes again (``ensureWireParasitic`` into
``GlobalRouter::updateDirtyRoutes`` into ``FastRouteCore::run``). On a
congested block each repeater so costs a pass of the router. The run was
stopped in that repair, since it could no longer reach sign-off in the
time left; the probes below found the fixes for the next run.

Run K
-----

Run K took run J's clock-tree database and went on with ``make gds
ROUTE_QUICK=1 THREADS=4``: four congestion passes and no repair at global
routing, ten passes of detailed routing. Global routing took 11 minutes and
left 757 overflowed gcells, 491 of them on M4, 149 on M6 and 109 on M2;
the estimate read setup -248.7 ps and hold -90.6 ps, better than run J's
after 50 passes, since fewer detours were made. Detailed routing of that
overflow was slow: its first pass took 50 minutes and left 47,718
violations, the second 52 minutes and left 12,939. The run was stopped in
the third pass, since sign-off could no longer follow in the time left.

Probes on run J's databases
---------------------------

Each probe loaded a database of run J in a session of its own and routed it
globally with four congestion passes (overflow left), so that the stages
compare at equal router effort.

.. list-table::
   :header-rows: 1

   * - database
     - overflow
     - wire length (um)
     - setup WNS (ps)
     - hold WNS (ps)
   * - global placement
     - 28
     - 1,236,486
     - not comparable (ideal clocks)
     - -14.0
   * - detailed placement, after its repair
     - 286
     - 1,273,036
     - -89.8
     - -14.1
   * - clock tree, hold repair with buffers (run K)
     - 757
     - 1,390,949
     - -248.7
     - -90.6
   * - clock tree, hold repair with HB delay cells
     - 722
     - 1,371,962
     - -198.6
     - -40.3

The overflow grows at each stage after global placement. Global placement
with ``-routability_driven`` added gave the same placement as without it
(the same wire length to the micron), so the placer's congestion mode never
started. The tree and its hold repair add most, and hold buffers are about
a sixth of the cells: 11,302 at the tree, most of them at the macros'
write inputs, which need about 50 ps of hold at every corner. With the HB
delay cells freed for hold repair alone (the platform bars them through its
``*xp*`` pattern), the same repair placed 3,996 cells (12,727 against
13,166 um2 of cells after the tree, utilization 0.512 against 0.525), with
setup -10.7 ps and hold +4.3 ps after the tree against -6.6 and +4.5. The
overflow fell only by 35, but the estimate gained 50 ps of setup and of
hold, so the flow now frees the delay cells for every hold repair (commit
b3b1187).

The second probe timed the repair of global routing on run K's routes with
the nets that repair changes estimated from Steiner trees and every other
net on its global route, in one incremental session, as the ECO stage does.
``repair_design`` then took 54 s (741 buffers on 506 nets) where run J's
had not finished its first row after an hour, and setup repair took 22
minutes (-199.6 to -47.4 ps on those estimates, 1,098 endpoints at the start). The flow's global-routing
stage now repairs that way (commit fa15dc7).

A last probe ran the committed global-routing stage (commits fa15dc7 and
b3b1187) on the tree built with the delay cells, with its congestion passes
cut from 50 to 4 in a scratch copy of the script. The whole stage took 25
minutes at eight threads: 775 buffers for slew and load, setup repair,
2,786 hold cells, 679 more buffers for slew after them. Once the changed
nets were routed, the stage's report read setup -110.8 ps (TNS -11.0 ns)
and hold -13.2 ps, with 13,267.8 um2 of cells; the Steiner estimates of the
changed nets had promised -47.4 ps of setup on run K's routes, so the
rerouted nets still detour.

What the probes leave open is the congestion itself: four-pass global
routing of the tree's database overflows by 722 to 757, mostly on the
horizontal layers (M4, M6, M2), while M5 and M7 are 40% and 15% used.

Run L
-----

Run L is ``make gds THREADS=8`` on commit fcc9d07, which changes only the
placement density, so every stage ran again from synthesis (59,837 cells,
as in run J).

A map of cell area in 6 um bins on run J's tree showed the cause of the
congestion. The north band between the macro rows was packed at 0.5 to 0.7,
while the south centre (x 130 to 190 um, y 0 to 40 um) held no cells at
all. Global placement had spread the cells to the target density of 0.50,
but they filled only 38.8% of the free core::

    [INFO GPL-0019] Utilization:                    38.824 %
    [INFO GPL-0023] Placement target density:       0.5000
    [INFO GPL-1007]     - For 90% usage of free space: 0.4314

From global placement to global routing the cells grew by a third
(10,789 to 13,602 um2: timing repair, hold cells, the tree), and all of
that growth landed in the band that was already full. Run L places at a
density of 0.43, which the placer itself suggests for 90% use of the free
core. Its placement covers the core apart from a strip at the south pins,
and after the tree the bins read 0.4 to 0.5 with a few at 0.6 to 0.8.

.. list-table::
   :header-rows: 1

   * - database
     - 4-pass overflow
     - full global routing
     - setup WNS before repair (ps)
   * - run J, tree with hold buffers (density 0.50)
     - 757
     - 116 left after 50 passes (95 min)
     - -354.9 (50 passes)
   * - run J's placement, tree with HB delay cells
     - 722
     - not run
     - -198.6 (4 passes)
   * - density 0.46 (probe, 4 threads)
     - 296
     - not run
     - -255.3 (4 passes)
   * - run L, density 0.43
     - 359
     - 0 after 18 passes (28 min)
     - -196.7 (4 passes), -269.7 (18 passes)

Placement read setup +53.4 ps (run J +42.2), 11,545 um2 of cells and 0.476
utilization. The tree read setup -6.2 ps and hold +4.0 ps, with 860 hold
cells in its last repair, 12,847 um2 and 0.515. Global routing cleared its
overflow::

    M2              623901        404439           64.82%             0 /  0 /  0
    M4              805697        490100           60.83%             0 /  0 /  0
    M6              557426        263930           47.35%             0 /  0 /  0
    Total          4415238       2156975           48.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1449324 um

Its repair added 1,018 buffers for slew and load, took setup from -269.7 to
+2.2 ps on the Steiner estimates of the changed nets, and left hold at
-35.2 ps (RSZ-0064). Once the changed nets were routed the stage read setup
-215.4 ps (TNS -62.1 ns) and hold -34.8 ps, with 13,602 um2 of cells (0.539).
The whole stage took 62 minutes.

The worst paths all start at ``u_alloc.r2_prev_match``, whose clock arrives
at 718 ps against 505 ps at the entry-table registers it feeds. Of the
1,198 failing endpoints, 775 start there and 331 at
``u_fabric_if.u_rxdat.read_row``. The gated branch of the R2 registers hangs
14 buffers on one net that spans 80 by 60 um (``clknet_0_u_alloc.r2_gclk``),
and the buffer that serves ``r2_prev_match`` alone adds 165 ps, most of it
wire. A probe on the global routes gave six north-west loads of that net a
buffer of their own. Setup TNS went from -62.1 to -13.3 ns and the failing
endpoints from 1,198 to 536. The worst path then runs from
``u_l2_if.u_req.skid_valid`` into the R2 registers (-163.1 ps), now clocked
earlier, through ten slew buffers on one long net. The ECO stage makes that
edit before its repairs (commit b215454). The tree builder's long nets in
gated branches are a wider fault: 30 clock nets span more than 100 um, and
the balancing at the tree was judged on placement estimates.

Detailed routing took 83 minutes at eight threads and ended clean after
eight passes, with 46,714, 11,422, 10,377, 514, 49, 12, 12 and 0 violations
after each. On the flow's own extraction of the routed block the ECO stage
read setup -267.2 ps, hold -39.4 ps, 486 slew misses and one capacitance
miss before its repair.

The ECO stage (commit f3de2de; two earlier starts stopped on the name of
the new clock net, which ``insert_buffer`` numbers) made the r2 branch
edit and its repairs. On its estimates, with the changed nets on Steiner
trees, it read setup +0.3 ps, hold -27.7 ps and 56 slew misses, with 1,890
new, resized or moved cells and 3,846 nets to route again. Its detailed
routing stopped twice on DRT-1231, each time on a pin of an untouched
register (``u_fill_path.f2_addr[26]``/SE at the start, then
``u_fill_path.f1_data[255]``/SI in the third pass), and the stage's retry
starts the router again from its first pass. The second attempt had reached
32,067 and then 2,643 violations, about ten minutes a pass; the third began
again at 34,534, and the stage was stopped there. A retry that keeps the
routes already made, or a check of every pin's access before the first
attempt, is the fix still to make. Sign-off could not have followed it in
the time left, so the final stage
and sign-off were run on the routed database with the ECO repair left out
(``make gds ECO_REPAIR=0 THREADS=4`` in a second checkout of the same
commit, on run L's routed database). On the flow's extraction that final
database reads setup -267.2 ps (TNS -116.0 ns) and hold -39.4 ps, with
13,602 um2 of cells (0.539).

Sign-off of run L
-----------------

``signoff run signoff/voghera_mshr.toml --record -j 6`` judged run L's
final database and GDS whole, in both modes (``runs/signoff.csv``). Routing,
DRC, LVS, the power grid, IR drop, structure, crossings, the netlist against
the RTL, equivalence, the gate simulation, mutants, placement, parasitics and
the constraints pass. The run ended in SIGNOFF FAIL. Rtl, structure,
crossings and IR passed for the first time and failed only on their pending
rows from run F ("nothing fails under the pending row"), so those rows are
gone. Rtl rests on 20,000 random cycles for 6 of its 50,089 compare points. The misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - run F
     - run L
   * - setup at SS
     - -86.2 ps, 156 endpoints
     - -267.2 ps, 1,651 endpoints
   * - hold at FF
     - -23.0 ps, 81 endpoints
     - -39.4 ps, 119 endpoints
   * - slew at SS
     - 1,314 pins, worst 1,045 ps
     - 485 pins, worst 760 ps
   * - clock slew at TT
     - 122.2 ps, 65 pins
     - 172.3 ps, 52 pins
   * - static IR drop
     - 3.17% and 3.18%
     - passes

The worst setup and hold paths are in ``routed_worst_paths.txt``. Setup is
the r2 branch above, which the ECO stage's edit addresses; hold, slew and
port skew are what its repair was meant to take, and it was left out. The
own checks on the final database: ``check_cells.py`` passes (3.2% SLVT of
81,191 cells), ``four_state.py`` passes (20 of 20 control outputs known), and
``scan_shift.py`` shifts all 16 chains through the final netlist (177 s).
