Run AC: rebuild of ad6da78, to global routing
=============================================

Run AC is ``make signoff THREADS=14`` from an empty build folder on a
clean checkout of ad6da78, begun at 19:25. It is the first run whose
global-route stage repairs slew on its saved routes
(``block(grt_route_slew_margin_percent)`` = 28, run record *Run AB*).

Stage times: synthesis 72 s (63,101 cells, as on run Z), floorplan 9 s,
scan 7 s, global placement 39 s, placement 131 s, tree 402 s, global
routing 838 s. Detailed routing began at 19:51 and had not ended when this
was written.

At global routing (the flow's estimates on the saved guides):

- the repair session: 604 slew misses repaired with 950 buffers in 550
  nets, 54 cells resized (as on run AA);
- the sizing session's repair on the global routes: 852 pins over the
  margin, 1,417 buffers in 734 nets, 118 cells resized;
- setup +29.3 ps, hold -1.4 ps;
- cell area 13,724.3 um2, utilization 0.513;
- no congestion warning from the incremental routes.

Each figure equals the trial on run AA's repaired routes in run record
*Run AB*, so the stages before global routing repeated run Z's.
