Run AE: rebuild with timing-driven global placement
===================================================

Run AE is ``make signoff THREADS=14`` on a clean checkout of 8cb004e,
begun at 01:20 from a copy of run AD's build folder. Synthesis, floorplan
and scan twins were kept, since their inputs were unchanged (the netlist
of 69e4656's RTL, 63,412 cells), and every stage from global placement on
ran again. Global placement now sees the ports, so its timing-driven
passes run (run record *Run AD*).

Stage times: global placement 162 s, placement 68 s, tree 349 s, global
routing 671 s, detailed routing 1,607 s, route 20 s, ECO 2,985 s, final
141 s, picture 9 s, GDS 14 s; the sign-off command then took 36 minutes.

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

ECO
---

The ECO ran its three rounds (50 minutes), each on the block's own
extraction:

.. list-table::
   :header-rows: 1

   * - round
     - before it: setup, hold, slew misses
     - after its repair (changed nets estimated)
     - nets routed again
   * - 1
     - -3.5 ps, -16.5 ps, 491
     - +21.1 ps, +10.0 ps, 0
     - 4,607
   * - 2
     - -281.7 ps, +9.2 ps, 39
     - +7.3 ps, +10.0 ps, 3
     - 340
   * - 3
     - -6.6 ps, +9.3 ps, 3
     - +24.1 ps, +10.0 ps, 3
     - 11

As on runs X and AA, round 1's incremental route sent some repaired nets
the long way, and rounds 2 and 3 repaired those routes as extracted.

Final database
--------------

The flow's extraction of the final database reads setup +12.6 ps, hold
+10.0 ps, three pins over the slew limit (``hold26551/A`` 351.4 ps,
``wire24905/A`` 339.2 ps, ``place12736/A`` 322.8 ps) and utilization
0.488 (12,873.7 um2 of cells). The picture is ``routed_run_AE.png``.

Sign-off (``signoff run signoff/voghera_mshr.toml -j 14 --record``,
``runs/signoff.csv``) ended in SIGNOFF OPEN: 27 groups passed, electrical
is open on the slew row of ``signoff/pending`` (11 of 13 items, the slew
items of ``func`` and ``shift`` at SS), and frozen, antenna, rebuilt,
levels, faults and record do not apply. Its figures: setup +12.6 ps, hold
+10.0 ps, 75,740 timed endpoints, 63,395 cells at synthesis by its own
count, 140.15 mW at TT with its own simulation's activity, and IR drop
2.49% on VDD and 2.28% on VSS.

The own checks ran beside the sign-off at two threads each:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (final database)
     - pass: registers 265.0 to 341.2 ps at SS, skew 46.7 ps, port
       registers within 26.8 ps of their mean, clock pin slew 41.2 ps at TT
   * - scan shift
     - pass: 16 chains, 16,477 flops, 110 s
   * - four-state reset
     - pass: 21 of 21 control outputs known
   * - cell lists
     - pass: 6,200 hold cells, all BUFx2; SLVT 0.4% of 79,288
   * - capacitance correlation
     - fail: 68.5% of 17,821 nets within 15%, against 90%
   * - stage margins
     - pass: worst loss 78.1, 56.7 and 59.2 ps against 85, 65 and 65 ps
   * - views
     - pass: no difference over 5 ps
   * - floorplan (placed)
     - pass: 0.450 against the bound of 0.478, 16 chains
   * - utilisation (routed)
     - fail: 0.488 against 0.51 to 0.53

The routed utilization falls below the outline's target because the
placer's own repair needs about 5% less cell area than the placement
repair of the earlier runs, for which the outline was drawn.
