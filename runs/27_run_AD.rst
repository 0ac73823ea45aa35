Run AD: rebuild of 69e4656
==========================

Run AD is ``make signoff THREADS=13`` from an empty build folder on a
clean checkout of 69e4656, begun at 22:09. Its RTL carries every mend of
the design review's findings 23 to 26, S2's SnpResp ahead of the L2's
dataless answers on TX RSP lane 1 among them. The global-route repair on
the saved routes is left unset, as on run AA, since on run AC it slowed
detailed routing past the flow's time (run record *Run AC*). The bench
and records of the later commits do not change the layout.

Stage times: synthesis 74 s (63,412 cells against run Z's 63,101),
floorplan 9 s, scan 7 s, global placement 39 s, placement 126 s, tree
386 s, global routing 857 s. Detailed routing began at 22:53.

At global routing (the flow's estimates on the saved guides):

- the repair session: 932 buffers in 617 nets for slew, 792 hold buffers
  (all BUFx2, BUFx3 or BUFx4 in LVT), then 993 buffers in 568 nets;
- setup +65.2 ps, hold +1.4 ps (run AA +59.6 and +1.4 ps);
- cell area 13,615.7 um2, utilization 0.510 (run AA 13,534.5 um2 and
  0.507);
- no congestion warning from the incremental routes.
