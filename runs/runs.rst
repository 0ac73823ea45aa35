Runs
====

Runs A to C were made by ``make place THREADS=4`` from the commit named, on
the ASAP7 SS corner with 5% OCV, 40 ps setup uncertainty and ideal clocks.
Runs D and E went on through the clock tree (``make cts THREADS=8``), where
the clocks are propagated and hold is repaired at the fast and slow corners.
Run F is the first run to GDS: ``make gds THREADS=8 ECO_REPAIR=0`` from an
empty build folder, with the RTL of f55b046 and the flow of 255c44a (the
routing stages were restarted at the stage that changed, as the record
*Routing* tells). Its figures up to global routing are the flow's estimates;
its routed figures are sign-off's, from ``signoff run
signoff/voghera_mshr.toml --record`` (``runs/signoff.csv``). Runs H and I
were built with ``make route THREADS=8`` from synthesis on, with the fitted
layer RC table; their figures are the flow's estimates. Run J is ``make gds
THREADS=8`` from an empty build folder on commit 9b5108e's flow and RTL;
run K went on from run J's clock tree with ``make gds ROUTE_QUICK=1
THREADS=4``. Neither reached GDS. Run L is ``make gds THREADS=8`` on commit
fcc9d07 from synthesis through detailed routing, and the final stage on its
routed database without the ECO repair (``make gds ECO_REPAIR=0
THREADS=4``, commit f3de2de); its timing, DRC and area figures are
sign-off's (``runs/signoff.csv``). Run M is ``make grt`` from run L's placement
with the planned clock tree; its figures are the flow's estimates. L-eco2 is
the ECO stage with incremental routing on run L's routed database, followed
by the final stage (``make eco final THREADS=6``, commit 7ff42ce), with
sign-off's routing, slack and electrical groups. Run N is ``make place``,
``make cts`` and ``make grt`` at ``THREADS=8`` on the revised RTL (f741e4b)
with the planned tree (75e2fd0); its figures are the flow's estimates. Run O
takes run N's placement of the revised RTL through the second pass of the
planned tree and global routing, each stage's openroad command run directly;
its figures are the flow's estimates. Run P is ``make place`` and ``make
cts`` at ``THREADS=8`` on the RTL of 4b0baa6 (the pick as a register) with
the tree's second pass; its figures are the flow's estimates. Run S is
``make gds THREADS=8`` from an empty build folder on a clean checkout
(stage inputs of commit 948685d, RTL of 4b0baa6), judged whole by
``signoff run signoff/voghera_mshr.toml -j 8 --record``; its timing, slew,
DRC and area figures are sign-off's (``runs/signoff.csv``). Run T is
built and judged the same way, on the stage inputs of commit ddac49f (RTL
of 08a4274, the setup margins from run S's losses and the ECO stage's split
of spread nets); ``runs/signoff.csv`` now holds its figures. Run U takes
run T's global routes with the comb guides of the trunk (55f6b3e) through
detailed routing, the ECO stage with its detour factor and the final stage,
each stage's openroad command run directly on run T's RTL, and is judged by
``signoff run --only lock,design,parasitics,slack,electrical,clocks,routing,drc,lvs,corners``;
its timing and DRC figures are sign-off's, the rest the flow's. Run V is
``make gds THREADS=8`` from an empty build folder on a clean checkout
(stage inputs of commit 4d77dd2, RTL of 7316d2d), followed by ``make
signoff THREADS=8``; its row gives the flow's extraction of the final
database, which sign-off's timing and electrical groups matched; its
sign-off was stopped before two of its groups (routing, rtl) ended (run
record *Run V*). Run W is ``make gds THREADS=8`` from an empty build folder
on a clean checkout of 75bd5b2 (RTL of 7316d2d), followed by ``make
signoff THREADS=8``; its figures are sign-off's (``runs/signoff.csv``).
Run X is ``make gds THREADS=8`` from an empty build folder on a clean
checkout of 6e233d6, brought to 4ae15b2 before its ECO stage (which changes
only that stage's inputs); its row gives the flow's extraction of its final
database; its sign-off had not ended when the row was written (run record
*Run X*). Run Y is ``make gds THREADS=12`` from an empty build folder on a
clean checkout of 1533eb6 (the mended RTL, hold repair on the hold-buffer
list), without sign-off; its row gives the flow's extraction of its final
database (run record *Run Y*). Run Z is ``make signoff THREADS=14`` from
an empty build folder on a clean checkout of 4f9886f; its row gives the
flow's estimates at global routing, since detailed routing had not ended
when the row was written (run record *Run Z*). Run AA goes on from run Z's
build folder at the stage that changed: ``make droute`` on d095572, then
``make signoff THREADS=14`` on 68b293f from the route stage on; its
timing figures are sign-off's (``runs/signoff.csv``), the rest the flow's
(run record *Run AA*). Run AB takes a copy of run AA's build folder
through ``make signoff THREADS=14`` on a24dac1, 4625855 and ebed908; each
was stopped in the ECO's first detailed route, so its row has no timing or
area figures (run record *Run AB*). Run AC is ``make signoff THREADS=14``
from an empty build folder on a clean checkout of ad6da78; its row gives
the flow's estimates at global routing, since detailed routing had not
ended when the row was written (run record *Run AC*). Run AD is ``make
signoff THREADS=13`` from an empty build folder on a clean checkout of
69e4656; its first detailed route was stopped in its eighth pass with
8,243 markers, and it went on from its build folder on 3ed15e3 with the
same global routes. Its row gives the flow's estimates at global routing
until a later stage has ended (run record *Run AD*).
Run AE is ``make signoff THREADS=14`` on a clean checkout of 8cb004e,
from a copy of run AD's build folder with its stages through the scan
twins kept; its timing figures are sign-off's (``runs/signoff.csv``), the
rest the flow's (run record *Run AE*).
Run AF is ``make signoff`` at the default ``THREADS=4`` from an empty
build folder on a clean checkout of e1e7e0d, stopped in its detailed
routing; its row gives the flow's estimates at global routing (run record
*Run AF*). Run AG is ``make signoff THREADS=11`` on a clean checkout of
7caf891 from a copy of run AF's build folder through global routing,
stopped in its ECO's fourth round; its row gives the fourth round's input
(the third round's result) on the flow's extraction (run record *Run AG*).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core (um)
     - cell area (um2)
     - utilization
     - record
   * - A
     - 48 entries, first complete RTL
     - detailed placement
     - -94.7
     - -114,626
     - -14.9
     - not routed
     - not routed
     - 239.8 x 149.9
     - 14,183
     - 0.506
     - First placements
   * - B
     - 32 entries, edge units gated, reset distributed
     - detailed placement
     - +20.0
     - 0
     - -14.2
     - not routed
     - not routed
     - 211.7 x 132.3
     - 10,823
     - 0.529
     - First placements
   * - C
     - 7a44b44 (32 entries, all 12 bench runs pass)
     - detailed placement
     - +46.1
     - 0
     - -14.4
     - not routed
     - not routed
     - 211.7 x 132.3
     - 11,061
     - 0.537
     - this page
   * - D
     - d71c801, tree fed before branch buffers
     - clock tree, global routing stopped
     - -117.8
     - -43,254
     - +8.6
     - 3,898 (two passes)
     - not routed
     - 211.7 x 132.3
     - 12,127
     - 0.575
     - Clock tree; Global routing
   * - E
     - f55b046, leaf-fed macros
     - clock tree (global routing running)
     - +6.4
     - 0
     - +3.8
     - not yet
     - not routed
     - 211.7 x 132.3
     - 12,690
     - 0.595
     - Global routing
   * - F
     - f55b046; core for 13,000 um2 at 52%, density 0.50
     - GDS and sign-off
     - -86.2 (flow extraction); sign-off in ``runs/signoff.csv``
     - -3,324
     - -11.4 (flow extraction)
     - 0 (21 passes)
     - 0 after routing; sign-off's deck: see *Routing*
     - 228.5 x 142.8
     - 13,220
     - 0.527
     - Routing
   * - H
     - 6ddb02c; arrays one flop per element, M5 straps at 2.688 um
     - global routing, stopped during repair
     - -481.3 before repair, -128.6 when stopped
     - -201,018 when stopped
     - -110.8 before repair
     - 0 (46 passes)
     - not routed
     - 228.5 x 142.8
     - not measured
     - not measured
     - Rebuild
   * - I
     - as H, with M5 and M7 straps as in run F
     - global routing, stopped at pass 18 of 50 by a machine shutdown
     - -6.6 after the clock tree
     - not measured
     - +4.5 after the clock tree
     - not measured
     - not routed
     - 228.5 x 142.8
     - not measured
     - not measured
     - Rebuild
   * - J
     - as I, from an empty build folder
     - global routing, stopped during repair
     - -354.9 before repair
     - not measured
     - -105.4 before repair
     - 116 after 50 passes
     - not routed
     - 228.5 x 142.8
     - 13,166 after the tree
     - 0.525 after the tree
     - Rebuild
   * - K
     - as J; routing bounded (``ROUTE_QUICK=1``)
     - detailed routing, stopped in its third pass
     - -248.7 at global routing
     - not measured
     - -90.6 at global routing
     - 757 after 4 passes
     - 12,939 router violations after two passes
     - 228.5 x 142.8
     - 13,166 after the tree
     - 0.525 after the tree
     - Rebuild
   * - L
     - as J, placement density 0.43
     - GDS and sign-off (ECO repair left out)
     - -267.2
     - -116,000
     - -39.4 (FF)
     - 0 (18 passes)
     - 0 after routing; sign-off DRC and LVS pass
     - 228.5 x 142.8
     - 13,602
     - 0.539
     - Rebuild
   * - M
     - as L
     - global routing (planned clock tree)
     - -114.7
     - -2,276
     - -7.9
     - 0 (19 passes)
     - not routed
     - 228.5 x 142.8
     - 12,883
     - 0.517
     - Planned clock tree
   * - L-eco2
     - as L
     - ECO repair and incremental routing, final stage, sign-off routing, slack and electrical
     - -171.3
     - -40,500
     - -73.4 (FF)
     - as L
     - 0 after routing; sign-off routing passes
     - 228.5 x 142.8
     - not measured
     - not measured
     - Incremental ECO routing
   * - N
     - revised: replays on fill transfers, fill-write skip and skid, registered R2 choice
     - global routing (planned clock tree)
     - -244.0
     - -34,000
     - -6.2
     - 0 (14 extra passes)
     - not routed
     - 235.0 x 146.9
     - 13,464
     - 0.505
     - Revised RTL with the planned clock tree
   * - O
     - revised, as run N
     - global routing (clock gates at the leaf level)
     - -200.6
     - -22,003
     - -9.2
     - 0
     - not routed
     - 235.0 x 146.9
     - 13,508
     - 0.507
     - Clock tree, second pass
   * - P
     - revised, with the free-entry pick as a register
     - clock tree (second pass)
     - -276.3
     - -103,925
     - +4.1
     - not routed
     - not routed
     - 235.0 x 146.9
     - 13,246
     - 0.499
     - Revised RTL with the planned clock tree
   * - Q
     - revised, with the free-entry pick as a register
     - detailed routing, stopped after 33 passes
     - -113.6
     - -1,500
     - -1.1
     - 0
     - 108 (unfinished)
     - 235.0 x 146.9
     - 13,623
     - 0.510
     - Run Q
   * - R
     - revised, with the free-entry pick as a register
     - global routing
     - +19.8
     - 0
     - -3.1
     - 0
     - not routed
     - 235.0 x 146.9
     - 13,575
     - 0.509
     - Run R
   * - S
     - revised, with the free-entry pick as a register
     - GDS and sign-off
     - -18.2
     - -307
     - +5.6
     - 0
     - 0
     - 235.0 x 146.9
     - 13,713
     - 0.513
     - Run S
   * - T
     - revised, with the fill engine's in-flight masks as registers
     - GDS and sign-off
     - -25.7
     - -56
     - +3.0
     - 0
     - 0
     - 235.0 x 146.9
     - 13,780
     - 0.514
     - Run T
   * - U
     - run T's, from run T's global routes with the trunk's comb guides
     - sign-off groups of timing and layout
     - -1.6
     - -2
     - +6.6
     - 0
     - 0
     - 235.0 x 146.9
     - 13,808
     - 0.515
     - Run U
   * - V
     - 7316d2d: key copies for each CAM half, store slots' valid words,
       the receiver's pointer copy
     - GDS and sign-off
     - -0.7
     - -0.7
     - -0.1
     - 0
     - 0
     - 235.0 x 146.9
     - 13,970
     - 0.520
     - Run V
   * - W
     - 7316d2d
     - GDS and sign-off
     - +31.5
     - 0
     - +7.0
     - 0
     - 0
     - 235.0 x 146.9
     - 13,961
     - 0.520
     - Run W
   * - X
     - 7316d2d
     - GDS (sign-off not ended)
     - +6.1
     - 0
     - +10.0
     - 0
     - 0
     - 235.0 x 146.9
     - 13,955
     - 0.520
     - Run X
   * - Y
     - 1533eb6
     - GDS (no sign-off)
     - -18.9
     - -29.5
     - +10.0
     - 0
     - 0
     - 235.0 x 146.9
     - 13,828
     - 0.516
     - Run Y
   * - Z
     - 62033ac
     - detailed routing, stopped in pass 53
     - +59.6 at global routing
     - 0 at global routing
     - +1.4 at global routing
     - 0
     - 5 router markers from pass 43 on
     - 235.0 x 146.9
     - 13,534 at global routing
     - 0.507 at global routing
     - Run Z
   * - AA
     - 62033ac
     - sign-off (FAIL: setup, slew)
     - -75.8
     - -179.1
     - +10.0
     - 0
     - 0 router markers
     - 235.0 x 146.9
     - 13,809
     - 0.515
     - Run AA
   * - AB
     - 62033ac
     - ECO, stopped in its first round's detailed route (three forms)
     - 
     - 
     - 
     - 
     - 1,525 to 4,826 router markers when stopped
     - 235.0 x 146.9
     - 
     - 
     - Run AB
   * - AC
     - 62033ac
     - detailed routing, not ended when written
     - +29.3 at global routing
     - 
     - -1.4 at global routing
     - 0
     - 
     - 235.0 x 146.9
     - 13,724 at global routing
     - 0.513 at global routing
     - Run AC
   * - AD
     - 69e4656
     - detailed routing, stopped once in its eighth pass (8,243 markers), again under way
     - +65.2 at global routing
     - 
     - +1.4 at global routing
     - 0
     - 
     - 235.0 x 146.9
     - 13,616 at global routing
     - 0.510 at global routing
     - Run AD
   * - AE
     - 69e4656
     - sign-off (OPEN: slew)
     - +12.6
     - 0
     - +10.0
     - 0
     - 0 router markers, sign-off DRC passes
     - 235.0 x 146.9
     - 12,874
     - 0.488
     - Run AE
   * - AF
     - 69e4656
     - global routing (detailed routing stopped)
     - +65.3
     -
     - +3.2
     - 0
     -
     - 235.0 x 146.9
     - 12,607 at global routing
     - 0.481 at global routing
     - Run AF
   * - AG
     - 69e4656
     - ECO round 4 (stopped)
     - -14.7 after ECO round 3
     -
     - +10.0 after ECO round 3
     - 0
     - 0 router markers
     - 235.0 x 146.9
     -
     -
     - Run AG

Run C
-----

Run C is the placement of the RTL that passes every bench run. It has
63,308 logic cells after repair (2.6% of them SLVT) plus 4,421 taps and tie
cells, a die of 216.0 x 136.6 um, and 16 scan chains (60 flops on the ``pclk`` chain, about 1,000 on
each ``clk`` chain). ``signoff run --early`` on its global placement passes
lock, placement, constrained, exceptions and sdc. The picture is
``placed.png`` in this folder, and ``place_worst_paths.txt`` has the report
lines. The worst paths are the request pipeline's victim compare into R2
and the entry table's read-to-send pick into the TX REQ flit, both with
46 ps to spare.

The utilization of 0.537 is judged on placed cells. The routed figure, with
the clock tree and hold buffers, is the one that fixes the outline, and it
does not exist yet.
