Run R: the revised tree and sizing on global routes
===================================================

Run R takes run Q's placed database through the tree stage and global
routing with two changes that came out of run Q: the tree of the run record
*Clock insertion delay* (no level stage, BUFx6f at the H-tree nodes, taps
split by count, LVT gates, macro feed from the branch input net) and the
second incremental session of global routing, which sizes for setup on
global-route parasitics. It is ``make cts grt`` at ``THREADS=6`` on the flow
of commit a0f7555, with ``-o`` on the placed database and the kit, in a
build folder of its own. It was not routed, for lack of time.

Tree stage
----------

The tree holds 1 root, 20 trunk, 54 tap, 377 branch and 193 leaf cells, 229
gates with 2,457 copies, and 17 macro buffers. The stage took 20 minutes
(run Q: 34 minutes at 8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - run Q
     - run R
   * - setup after repair (SS, placement estimates)
     - +27.8 ps
     - +5.1 ps
   * - hold buffers
     - 1,458
     - 1,423
   * - cell area
     - 13,319.5 um2
     - 13,294.5 um2
   * - registers at SS (``make check-clock-tree``)
     - 350.0 to 425.4 ps
     - 313.5 to 367.8 ps, mean 341.3 ps
   * - skew on register paths at SS
     - 61.3 ps, 6 paths over 50
     - 38.7 ps, none over 50
   * - port spread at SS
     - 34.8 ps
     - 26.3 ps
   * - clock pin slew at TT
     - 50.4 ps
     - 40.4 ps
   * - tree power at TT
     - 10.9 of 146.0 mW
     - 11.1 of 147.0 mW

Insertion delay misses its 350 ps by 17.8 ps, on 139 registers over 360 ps,
where the tree alone read 360.1 ps. The repair after the tree moves cells,
and the macros now take their clock 27 ps, not 50 ps, ahead of the mean
register (300.6 to 337.2 ps). The worst setup endpoint after hold repair is
a fill-buffer macro's ``wdata_in``, behind a hold buffer.

Global routing
--------------

Global routing cleared its overflow in 12 extra passes (run Q: 27) and 13
minutes; the stage took 30 minutes at 6 threads. The first repair session,
on Steiner estimates, ends at +20.1 ps. On the global routes that reads
-91.1 ps (288 endpoints under the 20 ps margin, -0.96 ns), close to run
Q's -113.6 ps. The second session resized 147 cells, removed 2 buffers, added 30
and swapped the pins of 28, and after the incremental route:

.. list-table::
   :header-rows: 1

   * - figure (SS, global-route parasitics)
     - run Q
     - run R
   * - overflow
     - 0
     - 0
   * - worst setup slack
     - -113.6 ps
     - +19.8 ps
   * - total negative slack
     - -1.5 ns
     - 0
   * - worst hold slack
     - -1.1 ps
     - -3.1 ps
   * - cell area
     - 13,623.0 um2
     - 13,575.1 um2
   * - utilization
     - 0.510
     - 0.509

The worst endpoints are now the write data of the fill buffer's valid-bit
macro (``u_fill_buffer.u_valids.u_ram/wdata_in[6]``, +19.8 ps), at the
route margin. Detailed routing of run R was started at 12 threads with the
violation report every five passes.

The placement that runs Q and R share is ``placed_run_Q.png`` in this
folder (written by ``flow/layout_picture.py`` at the placement stage).

Its first pass ended at 44,932 violations (run Q: 45,455) after 20
minutes. The run was stopped in its second pass (17,335 violations at 90%
of it), 41 minutes in, because it could not reach its five-pass report
within the session. Run R has no routed database.
