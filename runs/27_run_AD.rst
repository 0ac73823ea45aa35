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
386 s, global routing 857 s. Detailed routing began at 22:53 and was
stopped at 23:35 in its eighth pass.

At global routing (the flow's estimates on the saved guides):

- the repair session: 932 buffers in 617 nets for slew, 792 hold buffers
  (all BUFx2, BUFx3 or BUFx4 in LVT), then 993 buffers in 568 nets;
- setup +65.2 ps, hold +1.4 ps (run AA +59.6 and +1.4 ps);
- cell area 13,615.7 um2, utilization 0.510 (run AA 13,534.5 um2 and
  0.507);
- no congestion warning from the incremental routes.

Detailed routing
----------------

The router's markers after each pass, against run AA's first detailed
route on run Z's global routes (run record *Run AA*):

- run AD: 84,530; 33,875; 32,636; 13,947; 10,761; 9,238; 8,545; 8,243;
- run AA: 75,298; 25,876; 24,517; 5,733; 2,635; 1,571; 1,161; 1,000.

After pass 5, 7,873 of run AD's 9,238 markers lie in one box of the
block's centre (x 80 to 125 um, y 80 to 110 um), where run AA had 817
of its 1,571. They are Short (2,791 in all) and end-of-line keep-out and
spacing errors (4,978) on M2 to M4, between nets of the CAM's key fanout:
the nets with most markers are the placement repair's BUFx12f and BUFx16f
outputs into the key's OA222x2 and OA22x2 select gates. With seven passes
taking 4 to 10 minutes each and the count falling by 4% a pass, the stage
could not end near run AA's 7 markers, so it was stopped.

The box is fuller than on run AA, but not by much at placement:

.. list-table::
   :header-rows: 1

   * - stage
     - run AD, share of the box's area
     - run AA
   * - global placement
     - 0.34
     - 0.33
   * - placement (after repair)
     - 0.50
     - 0.46
   * - global routing
     - 0.55
     - 0.50

By 5 um bins of the placed database, bins between 0.60 and 0.65 of their
area held 120 markers each on run AD and 7 on run AA, so density alone
does not explain the difference. Two placement changes read at the
placement stage were not kept: routability-driven global placement left
the global placement unchanged (no congestion crossed its threshold), and
one more site of padding for every cell in a bin over 0.55 after the
repair moved cells by at most 4.8 um and left the bins over 0.55 at 48
against 54.

Further readings on run AD's databases, none kept:

- The global routes ask the same of the box on both runs: the saved
  guides of 6,409 nets (run AA 6,490) cross it, with 37,318 um of M2
  guide (37,450), 33,505 um of M3 (34,235) and 24,693 um of M4 (24,422).
- The box holds other registers on run AD: 268 CAM entry address bits
  (231 on run AA), 46 ENTRY_STATE snapshot bits (3) and 24 of the L2
  request port's skid and stage registers (none), where run AA had 37
  counter bits.
- Detailed routing of run AD's global routes at 14 threads gave 84,530
  markers after its first pass, as at 13 threads, so the thread count
  does not explain the difference.
- Twice the track reserve on M2 to M5 over the box (0.5) gave global
  routing 25 and more extra passes at up to two minutes each (run AD's
  needed 15), and the trial was stopped there.
- A placement blockage of 30% density over the box emptied it in global
  placement, which took it for a full blockage, and placement then
  failed.

Run AD then went on from its own build folder on 3ed15e3 (``make signoff
THREADS=14``, 00:44): synthesis ran again for the changed design file and
wrote the same netlist, and the stages through global routing were kept,
so detailed routing began again at 00:46 on the same global routes.

The cause found on run AD's scan database is in global placement: with
``-skip_io`` the placer ran none of its timing-driven passes, and gave
the same placement with and without ``-timing_driven`` or
``-routability_driven``. It left the ports out of view and the
placement repair's buffers to land in spots that it had already filled.
Without ``-skip_io`` (8cb004e), on the same scan database at one
thread:

.. list-table::
   :header-rows: 1

   * - figure
     - run AD
     - without ``-skip_io``
   * - worst slack after global placement
     - -74.5 ns
     - +21.7 ps
   * - buffers of the placement repair (slew and load)
     - 7,314 in 2,111 nets
     - 26 in 13 nets
   * - cell area after placement
     - 12,158 um2
     - 11,495 um2
   * - CAM key box after placement
     - 0.470 of its area
     - 0.395
   * - wire length (HPWL) after placement
     - 969.6 mm
     - 919.7 mm
   * - worst placement slack (margin 85 ps)
     - +85.4 ps
     - +87.0 ps

The placer's timing-driven passes kept their own repair's buffers, 7.8%
more area, and spread them. Run AE takes that change through the flow
(run record *Run AE*).

Run AD's second detailed route was stopped at 01:19 in its fourth pass,
with the same markers as the first (84,530, 33,875, 32,636).
