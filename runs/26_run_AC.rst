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

Detailed routing
----------------

The router's markers after its first fourteen passes, against run AA's
first detailed route on run Z's global routes (run record *Run AA*):

- run AC: 96,289; 34,468; 30,971; 8,770; 5,177; 3,729; 3,090; 2,544;
  2,213; 1,690; 1,280; 1,014; 787; 688 (19:51 to 21:25, the last passes
  about 10 minutes each);
- run AA: 75,298; 25,876; 24,517; 5,733; 2,635; 1,571; 1,161; 1,000; 776;
  609; 362; 267; 190; 162.

The stage was stopped there, since its 36 passes could not end within the
session. Its routing converges more slowly than run AA's: the repair on
the global routes adds 1,417 buffers before routing, which the router lays
where run AA's ECO added its own later. Whether it ends with fewer markers
and a lighter ECO is not known.
