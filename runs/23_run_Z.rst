Run Z: rebuild of the present RTL and flow, stopped in detailed routing
=======================================================================

Run Z is ``make signoff THREADS=14`` from an empty build folder on a clean
checkout of 4f9886f: every stage through the GDS, then ``signoff run
signoff/voghera_mshr.toml -j 14 --record`` and every own check. It is the
first full run of the mended RTL as it stands (the six faults of the design
review's findings 23 to 25, and the owed SnpResp I that holds only its own
table entry, 62033ac), of hold repair on the hold-buffer list, and of the
buffer that placement puts before each group of four or more pins that a
net has on one macro (409f0b7).

Placement, tree and global routing
----------------------------------

Times at 14 threads: synthesis 70 s, placement 133 s, tree 405 s, global
routing 760 s (run Y at 12 threads: 68, 150, 400 and 727 s). Synthesis
gave 63,101 cells (run Y 63,438).

.. list-table::
   :header-rows: 1

   * - flow's estimate at SS
     - run Y
     - run Z
   * - placed utilization
     - 0.471 (bound 0.478)
     - 0.468
   * - placed, worst setup
     - +75.49 ps
     - +81.96 ps (a replay queue slot from the register write fields)
   * - tree stage, worst setup / hold buffers
     - +63.63 ps / 1,669
     - +64.67 ps / 1,666, each BUFx2, BUFx3 or BUFx4
   * - global routing, saved guides, setup / hold
     - +10.44 ps / +6.35 ps
     - +59.59 ps / +1.44 ps
   * - global routing, endpoints of the 200 worst under 65 ps
     - 45
     - 4
   * - global routing utilization
     - 0.508
     - 0.507

Placement drove 74 macro pin groups from one BUFx12f each. Global routing
added 814 hold buffers, all listed ones, and ended with no overflow (M2
60.7%, M3 53.8%, M4 57.7% of capacity used); none of the 97 trunk nets took
the comb's guides (run Y 7). Its worst path is now a port path, the core
reset's second stage into ``fab_txrsp_flitv[1]`` (+59.6 ps), and the fill
bank path that limited run Y (+10.44 ps) no longer appears among the worst
endpoints.

The project's clock check on the saved global routes
(``scripts/check_clock_tree.py --global-routes``, 1 thread) meets every
target: registers 290.5 to 347.2 ps at SS, skew 43.7 ps at SS (30.0 ps at
TT, 28.6 ps at FF), port registers within 34.1 ps of their mean, clock pin
slew 48.7 ps at TT.

Detailed routing
----------------

Detailed routing began at global routing's end and went as run Y's did
through its first passes: 75,298, 25,876, 24,517, 5,733, 2,635, 1,571,
1,161, 1,000, 776, 609, 362, 267, 190, 162, 142 markers (run Y reached 93
in 12 passes), then 105 and 85, 60 and 49, and 12 by pass 31. From pass 31
on, five to eight markers stayed at one spot, and from pass 43 on the same
five: a metal spacing on M3 between ``VSS`` and ``net13000`` at (126.71,
123.14) um, and an end-of-line spacing with its keep-outs on M2 between
``_007458_`` and ``net3515`` at (126.78, 122.45 to 122.47) um. The spot lies
under the ``VSS`` strap on M5 at x 126.60 to 126.72 um, where its via stack
lands on the M2 rails of every row, among the CAM's victim compare gates
(``_073086_``, ``_099315_`` and the OA222 cells around them, with a
BUFx12f and a BUFx6f of electrical repair, read on the global-routing
database). Each pass that repaired only that spot took 6 to 10 minutes
(passes 43 and 44), and pass 51, a "guides tiles" pass, ran on one thread
for 56.6 minutes and left the same five markers, with one processor busy
(load average 1.0). Run Y's slowest pass, its 13th, took 33 minutes at 80
markers.

Pass 53, a "stubborn tiles" pass, began with the same five markers and had
not ended after 34 minutes, 4 hours and 24 minutes after detailed routing
began (run Y's detailed routing took 118 minutes in all). Run Z was
stopped there, so it has no routed database, no ECO stage, no GDS and no
sign-off.

Groups of the sign-off on the same checkout
-------------------------------------------

``signoff run signoff/voghera_mshr.toml --only
lock,design,bench,coverage,mutants,size -j 10`` with an ``--out`` of its
own, on run Z's checkout and synthesized netlist: all six groups pass
(bench 16 of 16 items, coverage 3 of 3, mutants with the one proved
survivor, the drain flag's reset value; size 63,084 cells). The bench
figures of the present RTL:

.. list-table::
   :header-rows: 1

   * - figure (per 1000 cycles)
     - RTL of 7316d2d (run W's sign-off)
     - present RTL (62033ac)
   * - ``workload``: requests, snoops, fill lines, victim lines
     - 1000, 1000, 500, 500
     - 1000, 1000, 500, 500
   * - ``shared``: snoops
     - 1000
     - 968.7
   * - ``shared``: write-back lines, L2 data answers, victim-buffer answers
     - 256.7, 159, 84.3
     - 273.7, 155, 71.3
   * - ``stress``: requests, snoops, fill lines, write-back lines
     - 967.4, 1000, 496.2, 402.8
     - 952.4, 997.6, 496.4, 413.4
   * - snoop and fill latency (cycles)
     - 5 and 4
     - 5 and 4

In the ``shared`` mix, where snoops are also answered with data by the L2
and from the victim buffer, the present RTL carries 968.7 snoops per 1000
cycles against 1000 before. The ``shared`` run alone, at seeds 1 and 2,
built by Verilator outside the sign-off with each commit's RTL:

- the bench and RTL of fdd0c8d: 1000.0 and 1000.0;
- the present bench with the RTL of 267a3c2 (the snoop unit's mend alone
  on fdd0c8d): 972.0 and 984.0; with 1533eb6's (all three mends): 968.7
  and 977.3; with 97ef6f8's: 978.7 and 982.0; with 62033ac's: 968.7 and
  977.3;
- the present bench fails on the RTL of fdd0c8d, and the bench of fdd0c8d
  fails on the present RTL, both on the answers to SnpMakeInvalid, so the
  share of the bench's changes and of the RTL's in the lower rate is not
  separated, and the cause is not read. The targets of 1000 requests
and snoops, 500 fill lines and 500 victim lines are measured on
``workload``, which still meets them.

Open
----

- Detailed routing's tail: on run Y and run Z a handful of markers at one
  spot held the router for tens of minutes a pass on one processor. A
  bound on the router's passes, followed by routing again the nets at the
  markers with their wires removed (as the ECO stage already does for the
  nets it changes), would keep the stage's time bounded; it needs a trial
  on a routed database before a rebuild uses it.
- Where: run Z's spot and both of run Y's slow spots ((83.6, 84.0) um and
  (99.6 to 100.0, 87.9 to 91.8) um) lie on one of the M5 strap pairs, a
  ``VSS`` and a ``VDD`` strap 0.072 um apart every 5.4 um (x 83.40 to 83.71,
  99.60 to 99.91 and 126.60 to 126.91 um, read on run Z's floorplan
  database), whose via stacks land on the M2 rails of every row. Whether
  the stacks are the cause, and why the router could not finish there, is
  not read.
- The rebuild with ``make signoff`` is still to be made; none of the
  layout figures of the present RTL past global routing exists.
