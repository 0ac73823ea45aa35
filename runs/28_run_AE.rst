Run AE: rebuild with timing-driven global placement
===================================================

Run AE is ``make signoff THREADS=14`` on a clean checkout of 8cb004e,
begun at 01:20 from a copy of run AD's build folder. Synthesis, floorplan
and scan twins were kept, since their inputs were unchanged (the netlist
of 69e4656's RTL, 63,412 cells), and every stage from global placement on
ran again. Global placement now sees the ports, so its timing-driven
passes run (run record *Run AD*).

Stage times: global placement 162 s, placement 68 s, tree 349 s, global
routing 671 s, detailed routing 1,607 s, route 20 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run AE
     - run AD
     - run AA
   * - repair buffers kept in global placement
     - +7.8% of cell area
     - none
     - none
   * - buffers of the placement repair
     - 26 in 13 nets
     - 7,314 in 2,111 nets
     -
   * - utilization after placement
     - 0.450
     - 0.469
     - 0.468
   * - setup and hold after the tree
     - +65.1 ps, +4.9 ps
     - +64.9 ps, +2.2 ps
     -
   * - hold buffers at the tree
     - 3,786
     - 1,708
     -
   * - setup and hold at global routing
     - +65.2 ps, +3.2 ps
     - +65.2 ps, +1.4 ps
     - +59.6 ps, +1.4 ps
   * - buffers of the global-route repair (slew, then after hold)
     - 94 and 186
     - 932 and 993
     -
   * - utilization at global routing
     - 0.481
     - 0.510
     - 0.507

More hold buffers go in at the tree, since the shorter wires leave short
paths shorter. Global routing needed 10 extra passes (run AD 15) and
gave no congestion warning.

Detailed routing ended with no marker after ten passes in 27 minutes:
50,618; 13,335; 11,263; 546; 50; 17; 8; 4; 4; 0 (run AA: 75,298 after
the first pass and 7 after 36, in 140 minutes). The route stage found no
marker to repair.
