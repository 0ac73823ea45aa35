Run S: full rebuild with the trunk rule at legal widths
=======================================================

Run S is ``make gds THREADS=8`` from an empty build folder on a clean
checkout. Synthesis to placement ran on commit 1c4e963; the checkout was
brought to 948685d before the tree stage began, and that commit changes
only the tree stage's inputs (``flow/cts.tcl``, ``blocks/voghera_mshr/clock.tcl``)
and documents, so the stages before the tree had the same inputs at both
commits and every stage ran on the inputs of 948685d. The RTL is that of
4b0baa6.

Cause found in run Q's detailed routing
---------------------------------------

Run Q's route log gives the violations of each pass by kind and layer. From
its fifth pass to its 33rd, every violation it had left (108 to 174) was
"Rect Only" on M5; the first pass already had 303 of them on M5 and 6 on
M6. The clock trunk's rule doubled the wire width on M5 to M7, and twice
the width is not a width that these layers allow: the technology LEF's width
tables step from 0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on M6 and
M7. Run L's tree, whose rule doubled only the spacing, routed clean in
eight passes.

The trunk rule now keeps each layer's own width at double spacing
(``trunk_ndr_width_factor`` 1 and ``trunk_ndr_spacing_factor`` 2 in the
block's clock settings). Run R's global routes, detailed-routed again with
the old rule at 6 threads as a probe, had 342 "Rect Only" violations on M5
and 6 on M6 after the first pass; run S, otherwise the same up to global
routing, had none.

Placement and tree stage
------------------------

Synthesis to placement took 15 minutes. Placement reads +61.4 ps at SS
(placement estimates, worst endpoint a fill-buffer macro's ``wdata_in``) at
a utilization of 0.469. The tree stage took 18.5 minutes and gives the
figures of run R to the picosecond, since only the wire rule changed:
+5.1 ps after hold repair, 1,423 hold buffers, 13,294.5 um2, utilization
0.500. ``make check-clock-tree`` on its database: registers 313.5 to
367.8 ps at SS against 350 (fails), skew 38.7 ps, port spread 26.3 ps,
clock pin slew 40.4 ps at TT, tree 11.1 of 147.0 mW.

Global routing
--------------

Overflow cleared in 11 extra passes; the stage took 27.5 minutes. The
sizing session on the global routes took the worst setup slack from
-113.6 ps to +20.1 ps (TNS 0, on ``u_snoop.s2_entry_match[10]``), at
13,592.4 um2 and a utilization of 0.509. Hold repair at this stage added
618 buffers.

Detailed routing
----------------

Detailed routing ended with no violation after six passes: 43,777
violations after the first, then 9,710, 7,984, 227, 1 and 0. The stage took
93 minutes at 8 threads, with a peak of 18.8 GB. Run Q, with the
twice-wide trunk, had 489 left after five passes and never cleared its
"Rect Only" markers. Wire length is 1,265,930 um, with 1,220,938 vias.

On the flow's own extraction of the routed database (the ECO stage's
first reading, both corners in one session) setup reads -20.0 ps and hold
-2.2 ps, with 800 slew misses and no capacitance miss; the ECO stage
repairs from there.

Sign-off of the routed database before the ECO stage
-----------------------------------------------------

To read the losses early, a copy of the routed database went through the
final stage without the ECO repair (``make gds ECO_REPAIR=0 THREADS=4``,
``-o`` on the routed database) and ``signoff run --only
parasitics,corners,slack,electrical,clocks -j 4`` in a folder of its own;
such a run is no sign-off. Its slack and electrical groups:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, before the ECO stage)
     - run L (no ECO repair)
     - run S (no ECO repair)
   * - setup at SS, ``func``
     - -267.2 ps, 1,651 endpoints
     - -20.0 ps, 91 of 37,893 endpoints, -0.58 ns in all
   * - hold at SS, TT, FF
     - -26.0, -34.9, -39.4 ps
     - -9.5, -1.9, -0.8 ps (1, 1 and 3 endpoints)
   * - slew pins over 320 ps at SS, TT, FF
     - 485, 142, 89
     - 758, 564, 606
   * - capacitance misses
     - 1
     - 0

The flow's own extraction of the same database read -20.0 ps of setup, so
at the end of routing the flow and sign-off agree to a tenth of a
picosecond. The worst setup path runs from ``u_snoop.s2_valid`` into the
snoop pipeline's entry match; the worst slew pins are the test enables
(``SE``) of the clock-gate copies, up to 546 ps at TT.

Stage losses
------------

``flow/signoff_endpoints.tcl`` timed each stage's 200 worst endpoints with
sign-off's SS extraction of that database, and
``scripts/check_stage_margins.py`` compared them (loss = stage slack less
sign-off slack):

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - median
     - 90th percentile
     - worst
     - over the margin
   * - placement (60 ps)
     - 53.4 ps
     - 76.3 ps
     - 77.2 ps
     - 71
   * - post-clock (40 ps)
     - 33.8 ps
     - 52.6 ps
     - 55.3 ps
     - 83
   * - global routing (20 ps)
     - 18.6 ps
     - 41.1 ps
     - 47.3 ps
     - 83

At placement the loss is the capture clock that the ideal clock does not
show (median 94.6 ps, against -41.6 ps of data).

The same comparison against the whole sign-off of the final database (after
the ECO stage, ``runs/stage_margins_run_S.png``):

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - median
     - 90th percentile
     - worst
     - over the margin
   * - placement (60 ps)
     - 53.3 ps
     - 71.3 ps
     - 72.9 ps
     - 66
   * - post-clock (40 ps)
     - 33.4 ps
     - 47.4 ps
     - 50.1 ps
     - 73
   * - global routing (20 ps)
     - 18.0 ps
     - 36.0 ps
     - 51.5 ps
     - 92

The margins are set from these: the worst loss plus 10 ps for run-to-run
spread, which no pair of full runs has measured yet, rounded up to 5 ps,
which gives 85, 65 and 65 ps. Two placement runs (``make place``, each in a
build folder of its own) judged whether the RTL closes with them:

- run S's RTL placed with margins of 90, 70 and 60 ps (from the losses
  before the ECO stage) kept its longest path at +74.0 ps, and 10 endpoints
  under 90 ps. Nine start at ``u_fill_path.f1_half``, which selects the
  in-flight half of all 32 entries for the fill engine's next pick and then
  passes six levels of five-input ORs (about 440 ps at SS); the tenth starts
  at the RX DAT row pointer (+88.7 ps);
- with the engine's in-flight masks as registers (README, *RTL freeze*) and
  the margins of 85, 65 and 65 ps, the longest placed path reads +85.7 ps,
  from the RX DAT row pointer into the fill buffer's valid-bit macro, with
  no endpoint under 85 ps, at 12,238.0 um2 of cells (run S: 12,204.1).

The setup file now holds 85, 65 and 65 ps. Run S itself was built with 60,
40 and 20 ps.

Capacitance correlation
-----------------------

On the same database, 14,871 of 18,705 nets longer than 20 um (79.5%) are
estimated within 15% of sign-off's SS extraction (run L: 81.5% with the
refitted table). Nets of 21 to 50 pins reach 47.4% and nets of more than
50 pins 11.4%, with the estimate up to 175% high (M3, the scan-enable
nets of the gate copies); clock nets reach 45.9%.

ECO stage and final database
----------------------------

The ECO stage read its own extraction (-20.0 ps setup, -2.2 ps hold, 800
slew misses), tightened 2,265 minimum port delays by 20 ps (hold then
-22.2 ps), and repaired to +0.1 ps setup and +10.0 ps hold on estimates,
with 70 slew misses left. It changed 961 cells, and 1,804 nets were routed
again in one attempt with no violation (39 minutes). The stage took 49
minutes, and the final stage 6.5 minutes. ``make gds THREADS=8`` took 210
minutes from the empty build folder.

On the final database the flow reads -18.2 ps of setup and +5.6 ps of
hold, with 425 slew misses. 381 of them are the test-enable pins of clock
gate copies (up to 673 ps at SS). The scan-enable buffers drive the
copies' test enables across several leaf clusters: one BUFx16f drives 49
pins over 87 by 21 um for the copies of ``u_cam.g_victim[24]`` to
``[26]``. On the routed database before the ECO stage that pin read
320 ps on the flow's extraction (296 to 320 ps), on a net of 81 pins
(``net9501``); on Steiner estimates it read 157 ps. The ECO's
``repair_design`` split the net with a buffer (``load_slew14632``)
placed 3.8 um from the old driver, and after incremental routing the 49
pins behind it read up to 673 ps. Why the split net routes so much
worse is not yet read.

Utilization, by ``final_area.txt`` (standard cells without fill, decap and
taps, plus the macros, over the core): 13,713.2 um2 of cells and
3,979.4 um2 of macros in a core of 34,518.0 um2, 0.513. The outline of run
N (core 235.0 x 146.9 um, 1.6:1, die 239.3 x 151.2 um, 36,187 um2) is
therefore within one point of 52% and stays. ``check_cells.py``: no cell
outside its lists, SLVT 1,898 of 77,033 standard cells (2.5%).

``routed_run_S.png`` in this folder is the final database.

Clock tree on the final database
--------------------------------

``make check-clock-tree-final`` (the flow's extraction of the final
database, each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - target
   * - register arrivals
     - 287.1 to 367.3 ps
     - 221.5 to 293.6 ps
     - 184.4 to 253.3 ps
     - at most 350 ps at SS
   * - macro arrivals (mean)
     - 291.6 ps
     - 228.8 ps
     - 194.2 ps
     -
   * - skew on register paths
     - 62.7 ps, 103 of 30,619 over 50
     - 56.1 ps, 47 over 50
     - 54.4 ps, 44 over 50
     - at most 50 ps
   * - port registers about their mean
     - 36.0 ps
     - 33.3 ps
     - 32.1 ps
     - within 62.5 ps
   * - clock pin slew
     - 58.0 ps
     - 39.4 ps
     - 30.5 ps
     - at most 60 ps at TT

Insertion misses by 17.3 ps on 126 registers over 360 ps at SS, and skew
misses on CAM address registers (``cam_entry_addr[232]`` at 367.3 ps
against ``cam_entry_addr[736]``); port spread and clock pin slew meet their
targets (run L: 121 ps and 172.3 ps at sign-off). The check counts the
tree at 11.0 of 149.0 mW at TT with the default activity.

Sign-off
--------

``signoff run signoff/voghera_mshr.toml -j 8 --record`` on the final
database and GDS took 79 minutes and ended in SIGNOFF FAIL with 25 groups
passed (``runs/signoff.csv``):

- open, slack: setup -18.2 ps at SS in ``func`` on 53 of 37,893 endpoints
  (-0.31 ns in all); ``shift`` meets setup; hold is met at SS, TT and FF in
  both modes (worst +5.6 ps at FF);
- open, electrical: 393, 376 and 404 slew pins at SS, TT and FF, worst
  671 ps at SS, nearly all test enables of clock-gate copies; no
  capacitance miss;
- failed, clocks: only on its pending row, left from run L, since every
  clock item passed (clock pin slew at TT, port registers about their mean
  at SS, TT and FF); the row is removed;
- passed: lock, size, coverage, structure, design, bench, placement,
  crossings, equivalence, LVS, grid, macros, gate simulation, parasitics,
  corners, power (144.5 mW with its own simulation's activity), IR, DRC,
  mutants, exceptions, constrained paths, SDC, RTL against the netlist,
  routing and all seven goals.

``run_S_worst_paths.txt`` in this folder holds the worst setup path at SS
and the worst hold paths at SS and FF from sign-off's reports. The setup
path starts at the request skid's valid flop, which selects between the
skid and the incoming request for R2's victim compare: its select reaches
the compare through three BUFx16f repeaters (0.27 ns), and the compare's
result crosses about 0.14 ns of repeated wire before its five-input OR
tree. Cell delay is 1.18 ns of the 1.25 ns period.

Other checks of the final database
----------------------------------

- ``make check-views``: the Liberty models at SS and FF against the
  block's own timing, 6,224 arcs each, none more than 0.01 ps apart (limit
  5 ps); the views took 17 minutes;
- ``make check-scan-shift``: 16 chains shift (60 bits on ``pclk``, 1,094
  to 1,103 on ``clk``), 272 s; the check needed a model of the tree's LVT
  clock gates, which it now builds from their Liberty statetable;
- ``make power-report`` with the workload's activity: 72.67 mW for the
  block and 6.98 W for 96 copies at TT (estimates, ``doc/integration.rst``);
- ``make check-cells``: pass, SLVT 2.5%.
