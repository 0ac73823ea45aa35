Clock insertion delay
=====================

The planned tree of run O reached the registers at 354 to 422 ps at SS,
against a target of 350 ps for the latest register. This record follows the
delay through the tree stage by stage on run Q's placement (RTL of commit
4b0baa6) and changes the tree's structure where the table shows the time.

Every figure here comes from the tree stage with ``TREE_ONLY=1`` (``make -o
build/voghera_mshr/placed.odb -o build/kit/kit.json -o build/kit/kit.tcl -o
build/kit/layer_rc.tcl cts TREE_ONLY=1 THREADS=3``, each run from run Q's
placed database) and from ``make clock-stages`` on the saved
``clock_tree.odb``, at SS on placement estimates. The ``-o`` options keep
``make`` from synthesizing and placing again, because the build folder holds
run Q's placed database without the databases before it.

Where the time goes
-------------------

``make clock-stages`` walks up from every register clock pin and reports
each depth of the tree once. On run Q's tree with the flow of commit b3ec0b5
(the tree of run O):

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - wire into the cell (ps)
     - cell (ps), median and max
     - fan-out
     - output at (ps), latest
   * - root at the pin, BUFx16f
     - 1
     - 10.8 (port driver)
     - 29.7
     - 4
     - 40.4
   * - H-tree centre, BUFx16f
     - 4
     - 55.0
     - 48.0
     - 4
     - 143.4
   * - H-tree quarters, BUFx16f
     - 16
     - 36.1
     - 40.5
     - 1
     - 220.1
   * - taps, BUFx16f
     - 16
     - 8.2
     - 36.1, 40.8
     - 9 to 12
     - 269.1
   * - branches
     - 135
     - 6.1, up to 16.0
     - 35.0, 65.9
     - 5 to 9
     - 331.2
   * - level buffers
     - 731
     - 0.7, up to 5.8
     - 40.1, 53.7
     - 4
     - 382.4
   * - leaf buffers and gates
     - 193 and 2,686
     - 0.4, up to 2.6
     - 43.6, 61.1 (gates)
     - 4 to 16
     - 423.1

The trunk takes 228 ps to the tap inputs, of which 99 ps is wire after the
root buffer, at the clock row's 25.4 ohm/um. The four buffers at each H-tree
node load the end of the arm above them with 9 fF, and at 3.2 kohm for the
124 um from the pin to the centre that load alone costs about 28 ps by
Elmore. Below the taps every register passes three cells of about 40 ps
each. The latest register (``u_fabric_if.u_rxdat.g_row[3].data[297]``, 423.2
ps) sits behind a branch that sizing had stepped down to BUFx4 (58.0 ps) and
a BUFx2 level buffer (53.7 ps), because the mean of the registers below each
cell was early.

Short probes on the saved tree sorted the trunk options. Each swapped or
added cells in one OpenROAD session on a copy and estimated the parasitics
again, without sizing. The probe commands are not kept in the project.

.. list-table::
   :header-rows: 1

   * - change on run Q's tree
     - tap inputs (ps)
     - registers, median and latest (ps)
   * - none
     - 226.6 to 228.3
     - 389.5, 423.2
   * - repeater halfway from the pin to the centre
     - 222.0 to 223.7
     - not taken
   * - and a repeater halfway along each centre arm
     - 225.6 to 227.9
     - not taken
   * - BUFx6f at the quarter nodes
     - 216.8 to 218.1
     - 381.7, 415.5
   * - BUFx6f at the quarter nodes and the centre
     - 209.2 to 210.0
     - 374.0, 407.6
   * - gates in LVT (ICGx2 to ICGx5)
     - unchanged
     - about 10 ps earlier

Repeaters gain less than 5 ps, as the Elmore estimate in the clock settings
had said, and lose it again on the arms. A smaller node cell helps because
each node buffer drives only its own arm while its input loads the arm
above. BUFx6f has half the input capacitance of BUFx16f. The gates were
RVT, the Vt that the RTL names for ICGx1, and LVT cuts about 13 ps from the
gate's delay at SS for the same load and slew.

Changes
-------

The changes below were made together, each from the table above or from
the next trial's table.

- The H-tree nodes hold BUFx6f at both depths (``trunk_cells``, with the
  tap cell set apart as ``tap_cell``).
- The level buffers are left out (``tap_levels`` now lists the stages
  between tap and leaf, here the branches alone). The branches drive the
  leaf buffers and gates directly, at most 8 within 30 um. At 12 (first
  trial) the branches took up to 77 ps with 100 ps of slew at the gates.
- A region gets as many taps as its branches need, at most 8 branches each
  (``tap_fanout``), all at the region's centre. In the first trial one tap
  drove all of a region's branches (a median of 18, up to 26) and took up
  to 57 ps, with 27 ps of wire behind it.
- The gates are LVT (ICGx2 to ICGx5).
- The macros' feed buffers take the input net of the nearest branch, since
  there are no level buffers. The macro lead stays at 50 ps.
- Sizing runs three passes instead of six. On run Q's tree the latest
  register went from 407.6 ps after the third pass to 423.2 ps after the
  sixth while the median stayed at 389 ps.

Trials
------

Four trials ran on run Q's placed database. The first two were working
states of the files that commit 7490a42 holds, the third is that commit, and
the fourth added one step to it. Each took about 13.5 minutes at three
threads, against 26.5 for the tree of b3ec0b5 with six sizing passes.

.. list-table::
   :header-rows: 1

   * - trial
     - tree below the taps
     - registers after sizing (ps)
     - latest register's path below its tap (ps)
   * - b3ec0b5
     - 16 taps, 135 branches, 731 levels
     - 341.7 to 423.2, median 389.6
     - tap 36.1, branch 58.0, level 53.7, gate 44.4
   * - 1
     - 16 taps, 268 branches of 12
     - 308.2 to 376.3, median 356.4
     - tap 56.7 (26 branches), wire 13.5, branch 47.2, gate 46.4
   * - 2
     - 39 taps of 12, 377 branches of 8
     - 302.0 to 364.8, median 340.6
     - tap 34.1, wire 34.7, branch 44.1, gate 35.3
   * - 3 (7490a42)
     - 54 taps of 8, 377 branches of 8
     - 300.2 to 360.1, median 339.3
     - tap 35.6, wire 26.9, branch 42.3, gate 33.8
   * - 4, not taken
     - as 3, H-tree node buffers sized by arrival (BUFx6f up to BUFx16f)
     - 303.6 to 363.2, median 338.0
     - not reported

The register ranges of the sizing log include the macro clock pins, so
their lower ends read earlier than the check's.

Trial 1 took the level stage out and moved the time into the tap, which then
drove up to 26 branches. Splitting the taps by count (trial 2) brought the
tap back to 34 ps but left the wire from the region centre to the farthest
branch group, up to 35 ps. Eight branches per tap (trial 3) cut that to 27
ps, while the quarter arms, now ending in 2 to 5 tap inputs, took 15 to 18
ps instead of 8. Trial 4 let sizing step the node buffers up, so that the
regions whose quarter arm ends in four or five taps could catch up. Two
quarter buffers stepped to BUFx12f in the first pass and the latest register
came 3.1 ps later, so the trial was dropped. Its stage table was not taken.
The likely cause is the BUFx12f's input, twice that of BUFx6f, at the end of
the centre arm above. A probe on trial 2 that moved each tap to the centre
of its branches made the latest register 3 ps later before sizing, because
the extra wire then loads the shared quarter arm, and it was not taken.

Result
------

``scripts/check_clock_tree.py --odb`` on the saved tree, before and after,
on run Q's placement with placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - b3ec0b5
     - 7490a42
   * - tap inputs at SS (ps)
     -
     - 226.6 to 228.3
     - 212.7 to 222.7
   * - cell below the taps at SS, median (ps)
     -
     - tap 36.1, branch 35.0, level 40.1, gate 43.6
     - tap 36.4, branch 41.0, gate 32.3
   * - register arrival at SS (ps)
     - max 350
     - 352.9 to 423.2, mean 389.4
     - 310.3 to 360.1, mean 339.5
   * - registers later than 350 ps at SS
     -
     - all but 22 of 16,538
     - 775
   * - macro clock arrival at SS (ps)
     -
     - 341.7 to 391.3, mean 358.3
     - 300.2 to 335.7, mean 312.5
   * - skew on register paths, SS and FF (ps)
     - 50
     - 63.8 (6 of 30,631 over), 33.5
     - 38.7, 37.9
   * - port registers from their mean, SS (ps)
     - 62.5
     - 34.1
     - 26.4
   * - clock pin slew at TT (ps)
     - 60
     - 50.6
     - 40.4
   * - tree power at TT (Clock group, default activity)
     -
     - 11.0 of 145.0 mW (7.6%)
     - 11.6 of 146.0 mW (7.9%)

The latest register moved from 423.2 to 360.1 ps and the median from 389
to 339 ps. Skew, port spread and clock pin slew are within their targets,
and the skew at SS now passes (it failed on six paths before). Insertion
delay still misses by 10.1 ps::

    FAIL: SS: insertion delay 360.1 ps at u_store_path.g_slot[0].data[238]$_DFF_P_/CLK, target 350 ps

The latest path of trial 3, from the stage report::

    kind      master    input_ps  wire_ps  cell_ps  slew_in_ps  fanout  span_um
    root      BUFx16f   10.8      10.8     29.6     26.1        4       128
    trunk     BUFx6f    84.0      43.6     47.8     133.7       4       96
    trunk     BUFx6f    161.3     29.5     42.4     102.8       4       47
    tap       BUFx16f   218.9     15.1     35.6     63.7        8       51
    branch    BUFx16f   281.4     26.9     42.3     86.6        8       21
    gate      ICGx5     326.0     2.2      33.8     28.3        8       11
    register  SDFHx1    360.1     0.4

Every cell on it is at the top of its size list, so sizing cannot move it
further. The 775 registers over 350 ps spread over 24 of the 54 taps. They
sit behind the farthest branches of a tap (the wire from the region centre)
and, in the regions whose quarter arm ends in four or five taps, behind tap
inputs up to 10 ps later than in the regions with two.

The macro lead is 27 ps on the mean at SS (312.5 against 339.5 ps), short of
the 50 ps that sizing aims at, as in run O. Every macro buffer is at
BUFx16f, because the branch input net that feeds it arrives only one branch
and one gate ahead of the registers.

Open
----

- Insertion delay misses by 10.1 ps at SS on placement estimates. The
  trunk's wire is 88 ps of the latest path at the clock row's 25.4 ohm/um,
  and the path from the pin to the farthest tap is as short as the pin's
  place allows (270 um either way). The trunk nets are routed at double
  width on M5 to M7, whose layer rows read 12 to 19 ohm/um before the
  width is counted. Placement estimates apply the clock row to every clock
  net, so only an extracted trunk can tell how much of the 88 ps is real.
- Every change left on the trunk trades the load at the end of an arm
  against the load on a tap net, and the probes and trial 4 moved the
  latest register by 5 ps or less either way. Taps with a lighter input
  than BUFx16f at the arm ends are untried.
- Only the tree was built (``TREE_ONLY=1``). The stage's repair after the
  tree, global routing and the routed clock check were not run with these
  changes. The branch nets now carry up to 8 gates and the taps 8 branches,
  so the gate enables and the hold repair at the macros should be looked at
  again on the full stage.
- The gates are now LVT ICGx2 to ICGx5. The kit's don't-use list bars
  ``ICG*`` and the check of cell lists lets only ``ICGx1_ASAP7_75t_R``
  through, so ``make check-cells`` would flag the tree's gates in either
  Vt, as it already did with RVT. The leaf size list still holds BUFx2 and
  BUFx3, which are not on the kit's clock-buffer list (4 BUFx3 leaves in
  trial 3).
- The tree's power at TT rose from 11.0 to 11.6 mW with the extra taps and
  branches and the LVT gates.
- The trials ran with ``make -o`` on run Q's placed database, because the
  build folder held no earlier databases.
