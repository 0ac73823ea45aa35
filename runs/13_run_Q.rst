Run Q: buffered gate-copy enables, first routed pass with the planned tree
=========================================================================

Run P stopped at the tree stage with -276.3 ps. Every failing endpoint was
the enable of a gate copy, and the enable came straight from an input port
through one AND gate. Placement had buffered that net for a single gate, and
the tree stage then hung one copy of the gate on it for each leaf cluster,
63 copies on a row of the RX DAT buffer::

     63  132.8  754.7  210.5 1356.2 ^ _073817_/Y (AND2x2_ASAP7_75t_SL)
                1001.7  242.6 1598.8 ^ u_fabric_if.u_rxdat.g_row[0].u_gate.u_gate_copy_1767/ENA (ICGx5_ASAP7_75t_R)
                                -276.3   slack (VIOLATED)

The gate's setup time at 1 ns of slew (170.5 ps) was half the loss.

Fix
---

The tree stage now runs ``repair_design`` once the tree and the scan
chains are in place, ahead of the setup and hold repair. It buffers the
enable nets and leaves the clock nets to the tree. On run P's placed
database it found 91 slew and 24 capacitance misses and inserted 401
buffers in those 91 nets.

Run Q is ``make cts`` and ``make grt`` at ``THREADS=8`` on run P's placed
database (RTL 4b0baa6, flow of commit b3ec0b5).

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure (SS, placement estimates)
     - run P
     - run Q
   * - worst setup slack after repair
     - -276.3 ps
     - +27.8 ps
   * - total negative slack
     - -103.9 ns
     - 0
   * - hold after repair (5 ps margin)
     -
     - +5.0 ps, 1,458 hold buffers
   * - cell area
     - 13,246.2 um2
     - 13,319.5 um2
   * - utilization
     - 0.499
     - 0.501

The worst endpoint is now a fill-buffer macro's ``wdata_in``, behind a
hold buffer of 170 ps (the macro's input hold is 50 ps at every corner).

``make check-clock-tree`` on run Q's tree stage gives the same tree as run
P: registers 350.0 to 425.4 ps at SS, skew 61.3 ps on 6 of 30,643 register
paths, port spread 34.8 ps at SS, clock pin slew 50.4 ps at TT, and the
tree at 10.9 of 146.0 mW at TT. Insertion delay and skew still miss their
targets of 350 and 50 ps.

Global routing
--------------

Global routing needed its overflow passes (the four-pass probe on the same
database left 198 overflowed gcells, 132 of them on M6, in a column at x 127
um east of the centre) and ended with none, in 34 minutes. Repair then
inserted 862 buffers on 630 slew nets, sized 33 cells for setup and put in
675 hold buffers. The stage took 46 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure (SS, global-route parasitics)
     - run O (run N's RTL)
     - run Q
   * - overflow
     - 0
     - 0
   * - worst setup slack after repair
     - -200.6 ps
     - -113.6 ps
   * - total negative slack
     - -22.0 ns
     - -1.5 ns (41 of the 200 worst endpoints)
   * - worst hold slack
     - -9.2 ps
     - -1.1 ps
   * - cell area
     - 13,508 um2
     - 13,623.0 um2
   * - utilization
     - 
     - 0.510

Repair estimates the nets that it changes from Steiner trees, and there it
closed to +4.4 ps. The re-estimate on the global routes after the last
incremental route is 118 ps worse. The worst path, from the request skid
into ``u_alloc.r2_victim_hit``, reads +74.8 ps on placement estimates and
-113.6 ps on global routes: its data part grows by 106 ps, most of it on one
AO221 that drives 55 fF over a long route into an OR5 (268 ps), while the
clock arrives about 70 ps sooner at both ends::

     1   55.45  276.40   96.32  974.59 v _082237_/Y (AO221x2_ASAP7_75t_L)
     1    0.94   35.50  268.04 1242.63 v _082239_/Y (OR5x1_ASAP7_75t_L)

The trunk reads 63.5 and 48.8 ps on global routes where the clock row of
the layer table gives 103.3 and 77.0 ps on placement estimates, so the
registers see the clock at about 300 ps instead of 390 ps. The global-route
estimate uses the layer rows of M5 to M7, the placement estimate one clock
row for every clock net.

The next failing endpoints are the snoop pipeline's victim and entry
compares (``u_snoop.s2_victim_match``, -90.6 ps).

A probe on run Q's ``grt.odb`` (a scratch session at 3 threads, not part
of the flow) ran one more incremental session after the stage: setup
repair by sizing alone with the 20 ps route margin, on global-route
parasitics. It resized 96 cells and swapped the pins of 13, in 143 s, and
after the incremental route the worst setup slack read +20.3 ps with no
negative slack left (hold unchanged at -1.1 ps). The router reported
congestion after that incremental route, which the probe did not count.
The global-routing stage now ends with that session (``flow/grt.tcl``);
run Q itself was routed without it.

Detailed routing
----------------

Detailed routing of run Q (``flow/route.tcl``, 8 threads) did not converge
in the time the session had left, and it was stopped after 33 passes and
2 h 26 min. The first four passes took 77 minutes and brought the
violations from 45,455 to 489 (run L: 46,714 to 514). Run L then reached 0
in four more passes. Run Q stayed between 108 and 174 from the fifth pass
to the thirty-third, each pass taking 1 to 3.5 minutes::

    45455 10408 8552 489 208 198 180 174 174 174 174 162 150 138 126 126 126
    169 123 121 121 121 121 121 121 163 110 110 110 108 108 108 108

The router writes its violation report only when it ends, so where these
violations sit and of what kind they are was not seen. Run Q has no
routed database, no extraction and no sign-off. The stage margins, the
routed clock check and the outline, which all wait for a routed pass of
the revised RTL, stay open.
