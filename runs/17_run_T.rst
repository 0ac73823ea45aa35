Run T: full rebuild with the registered in-flight masks, the margins from run S and the split of spread nets
=========================================================================================================

Run T is ``make gds THREADS=8`` from an empty build folder on a clean
checkout. Synthesis to detailed routing ran on commit f33fa1e (RTL of
08a4274: the fill engine's in-flight masks as registers; setup margins of
85, 65 and 65 ps). The checkout was brought to ddac49f while detailed
routing ran, before the ECO stage began; the commits between change only
the ECO stage's inputs (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``blocks/voghera_mshr/eco.tcl``), a bad case, make targets and documents,
so every stage ran on the inputs of ddac49f.

Split of spread nets: trials on run S's routed database
--------------------------------------------------------

Run S's slew misses were test enables of clock-gate copies behind a buffer
that the ECO's ``repair_design`` had placed beside the driver of a net of
81 pins spread over 88 um. On sign-off's SS extraction of run S's final
database that net (``net14599``, 49 pins) has 301 um of wire from M2 to M7,
62.1 fF of wire and 12.0 kohm of resistance in all, and its far pins read
671 ps: the net is slow through its wire, not through its driver.

The ECO stage now splits such nets before repair (``flow/eco_route.tcl``,
``split_spread_nets``): every pin over 256 ps on the routed extraction (the
320 ps limit less repair's 20% margin) names its net; a net whose loads lie
in more than one 30 um square about its driver gets a BUFx4f for each other
square, at the centre of that square's loads.

- Trial 1, every spread net (a copy of run S's build, ``make gds
  THREADS=4`` from the ECO stage): 3,441 pins over 256 ps, 349 nets split
  by 683 buffers; after repair, setup +0.1 ps and hold +10.0 ps on
  estimates; 1,118 cells changed and 1,916 nets routed clean in one
  attempt (74 minutes of routing at 4 threads). On the flow's extraction of
  the final database: setup -9.3 ps (run S -18.2 ps), hold +7.7 ps, and
  816 slew misses (run S 425): one test enable of a gate copy (run S 381),
  but 199 inputs of the new buffers, 367 logic pins, 125 flop outputs and
  124 scan inputs. A split weak output now drove the long wire to a far
  buffer: ``cam_entry_addr[428]`` (SDFHx1) drives 212 um of rerouted wire
  (40.7 fF) to a buffer 61 um away (x plus y), 648 ps at its input. New nets of the
  split routed at a median of 1.30 times their half-perimeter (158 nets over
  20 um), the block's other nets at 1.12.
- The split is now limited to nets of 16 loads or more
  (``block(eco_split_min_loads)``): on the same database 65 nets and 294
  buffers, with 193 slew misses left on estimates before repair. Trial 2
  with this setting was stopped during its routing to keep memory for run
  T's ECO stage; it gives no figure.

Synthesis, placement and tree stage
-----------------------------------

Synthesis gives 62,803 cells (13,500 um2) in 185 s. Placement reads
+85.7 ps at SS on placement estimates against its margin of 85 ps (worst
endpoint a fill-buffer valid macro's ``wmask_in[18]``), utilization 0.470.
The tree stage took 20 minutes: +24.4 ps of setup after repair against its
margin of 65 ps (``read_row`` of the data receiver into a fill bank's
``wdata_in``, through a hold buffer of 121 ps), hold +4.5 ps, 1,225 hold
buffers, utilization 0.499. ``scripts/check_clock_tree.py`` on the tree
stage's database: registers 314.8 to 363.1 ps at SS against 350 ps (fails,
47 registers over 360 ps), skew 40.0 ps at SS, port spread 27.2 ps at SS,
clock pin slew 39.7 ps at TT.

Global and detailed routing
---------------------------

Global routing took 36 minutes with 12 extra passes to no overflow, and its
sizing session ends at +65.2 ps of setup, within the margin of 65 ps, hold
-17.7 ps (repaired in the ECO stage), utilization 0.509. Detailed routing
ended clean in ten passes (44,477, 10,309, 8,615, 350, 11, 4, 3, 2, 2, 0
violations) in 89 minutes.

ECO stage
---------

On the flow's extraction of the routed database: setup -6.6 ps (run S
-20.0 ps), hold -18.4 ps, 642 slew misses. The port budgets were tightened
by 20 ps (hold -18.4 ps); 3,696 pins over 256 ps led to 62 nets split by
259 buffers; repair ended at +10.6 ps of setup and +10.0 ps of hold on
estimates with 17 slew misses. 1,572 cells changed and 2,668 nets were
routed again.
The stage took 52 minutes (41 of them routing, clean in one attempt), the
final stage 6 minutes; ``make gds THREADS=8`` took 216 minutes from the
empty build folder.

On the flow's extraction of the final database: setup -25.7 ps (TNS
-50.6 ps), hold +3.0 ps, 50 slew misses (run S 425), none of them on a
test enable of a clock-gate copy (run S 381): 33 logic pins, 16 inputs of
the new buffers (worst ``eco_split_2714629/A``, 411 ps) and one flop
output. The worst setup path runs from ``u_snoop.s2_valid``, the select of
the snoop pipeline's S1 key, through the key's broadcast to the CAM (five
BUFx16f on nets of 66 to 157 um, one with 159 ps of delay to its far loads)
into ``u_snoop.s2_victim_match[1]``; run S's worst path, the request skid's
select into R2's victim compare, has the same form. Before the ECO stage
this path stood at -6.6 ps; the repair reached +10.6 ps on estimates of
the changed nets, and their routes gave back 36 ps.

Utilization, by ``final_area.txt``: 13,780.1 um2 of cells and 3,979.4 um2
of macros in a core of 34,518.0 um2, 0.514 (within one point of 52%).
``check_cells.py``: no cell outside its lists, SLVT 2,282 of 77,599
standard cells (2.9%). ``routed_run_T.png`` in this folder is the final
database.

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
     - 271.4 to 406.1 ps
     -
     - 175.9 to 281.0 ps
     - at most 350 ps at SS
   * - skew on register paths
     - 103.5 ps, 1,343 of 30,908 over 50 ps
     -
     - 84.2 ps, 792 over 50 ps
     - at most 50 ps
   * - port registers about their mean
     - 77.2 ps, 32 of 3,830 beyond
     - 69.4 ps, 9 beyond
     - 64.6 ps, 3 beyond
     - within 62.5 ps
   * - clock pin slew
     -
     - 39.3 ps
     -
     - at most 60 ps at TT

The tree stage's database (placement estimates) read 314.8 to 363.1 ps at
SS with 40.0 ps of skew, and so did the global-routing database (314.7 to
363.1 ps, 40.0 ps); the routed database on the ECO stage's extraction reads
271.6 to 407.1 ps and 105.6 ps, so the spread opens in detailed routing, not
in the ECO stage. Run S's final database read 287.1 to 367.3 ps and 62.7 ps
with the same tree. The clock wire is about the same in both runs (52,364
um against 52,734 um, with the same share on each layer), and the trunk nets
are about as long as run S's (``clknet_clk_trunk_17`` 49 um in both); one trunk segment on the path to the latest
register, ``clkbuf_clk_trunk_17`` (BUFx6f), takes 106.7 ps at SS behind an
input slew of 84.7 ps from ``clkbuf_clk_trunk_20``, whose net runs 171 um
(run S: 146 um). The cause of the bimodal arrivals (280 to 320 ps and 340
to 380 ps) is not yet read in full.

Correlation and stage margins
-----------------------------

Against sign-off's SS extraction of the final database
(``check_cap_correlation.py``): 76.8% of 19,521 nets longer than 20 um
within 15% (run S 76.9%). 791 of them, mostly the nets that the ECO stage
made, have no estimate and count as outside; of the rest 80.1% are within.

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
     - 22.4 ps
     - 55.5 ps
     - 0
   * - post-clock
     - 65 ps
     - 0.6 ps
     - 58.0 ps
     - 0
   * - global routing
     - 65 ps
     - 2.9 ps
     - 60.1 ps
     - 0

Every endpoint stays within its stage's margin, the target of the
requirements' *Stage margins*. The worst loss at placement is a fill bank's
``wdata_in`` (52.8 ps of it the capture clock), and at global routing
``u_alloc.r2_victim_hit`` (60.1 ps).

``stage_margins_run_T.png`` and ``cap_correlation_run_T.png`` in this
folder are the two analyses; ``run_T_worst_paths.txt`` holds sign-off's
worst setup path at SS and worst hold paths at SS and FF.

Sign-off
--------

``signoff run signoff/voghera_mshr.toml -j 8 --record`` (``make signoff
THREADS=8``) on the final database and GDS took 95 minutes and ended in
SIGNOFF FAIL with 25 groups passed (``runs/signoff.csv``):

- open, slack: setup -25.7 ps at SS in ``func`` on 7 of 37,943 endpoints
  (-55.5 ps in all), the path above; ``shift`` meets setup; hold is met at
  SS, TT and FF in both modes (worst +3.0 ps at FF, into a fill bank's
  write data);
- open, electrical: 50, 42 and 42 slew pins at SS, TT and FF, worst
  411 ps at SS on ``eco_split_2714629/A``; no capacitance miss;
- failed, clocks: port registers about their mean at SS in ``func``,
  ``l2_snp_addr[28]`` at 63.7 ps from the mean against 62.5 ps (3 of 3,829);
  the other 15 items pass. Run S met this item; it is now in
  ``signoff/pending``;
- passed: lock, size, coverage, structure, design, bench (all seven
  goals), placement, crossings, equiv, lvs, grid, macros, parasitics,
  gatesim, corners, power (144.3 mW with sign-off's own activity), ir,
  drc, mutants (one control survivor, the drain flag's reset value, as on
  run S), exceptions, constrained, sdc, routing and rtl. Synthesis counts
  62,786 cells.

Views, power and scan on the final database
-------------------------------------------

``make check-views``: 6,224 arcs of each model at SS and FF within
0.01 ps of the block's own timing. ``make power-report`` with the activity
of 08a4274's workload run: 72.51 mW for the block, 6.96 W for 96 copies
(estimates; each macro at 2 mW). ``make check-scan-shift``: 16 chains shift
through the final netlist (60 bits on ``pclk``, 1,110 to 1,111 on ``clk``),
264 s.

What the run decided
--------------------

- The split of spread nets cures the test enables of clock-gate copies
  (365 pins to none); the slew class falls from 393 to 50 pins at SS. Of
  the 50 misses on the flow's extraction, 16 are the inputs of the split's
  own buffers and 33 logic pins (run S: 28 logic pins).
- The margins from run S's losses hold: no endpoint loses more than its
  stage's margin.
- Setup is set by valid-selected keys broadcast over the CAM, in the snoop
  pipeline here and in R2's victim compare on run S; the ECO's estimates
  of rerouted nets gave 36 ps back.
- The routed clock tree spreads far wider than its estimates (271 to
  406 ps against 315 to 363 ps at SS), unlike run S's; this now fails one
  port-register item of sign-off's clock group.
