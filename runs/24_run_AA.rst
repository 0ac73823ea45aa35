Run AA: run Z's rebuild, routed in bounded passes with marker repair
=====================================================================

Run AA goes on from run Z's build folder (``make signoff THREADS=14`` from
an empty build folder on a clean checkout of 4f9886f) at the stage that
changed. Detailed routing now runs in two stages: ``droute`` stops after
``block(route_passes)`` = 36 passes and saves its routes with the markers
left, and ``route`` routes the nets at those markers again (doc/flow.rst,
*Stages*). A copy of run Z's build folder was taken; every stamp up to
global routing matched the new checkout's inputs by content, so synthesis,
placement, the tree and global routing were not run again, and their
figures are run Z's (run record *Run Z*).

- ``make droute THREADS=14`` on a clean clone of d095572, 03:53 to 06:13;
- ``make signoff THREADS=14`` on the same clone brought to 1d2fa4c, whose
  ``route`` stage (a round with a margin of 1 um) was stopped 46 minutes
  in;
- ``make signoff THREADS=14`` on the clone brought to 68b293f, from the
  ``route`` stage on.

Detailed routing
----------------

The first 36 passes repeated run Z's exactly (the router is deterministic
at a fixed thread count): 75,298 markers after pass 0, 85 after pass 19,
and the same 7 markers after pass 35 as run Z's report of that pass. The
stage took 8,388 s (140 minutes) and saved ``droute.odb`` with these
markers:

- a short on M2 between ``_034419_`` and ``_034463_`` at (117.54, 95.18) um;
- a metal spacing on M3 between ``_054071_`` and ``VSS`` at (115.91, 96.68) um;
- a metal spacing on M3 between ``VSS`` and ``net13000`` at (126.71, 123.14) um;
- an end-of-line spacing on M2 between ``_007458_`` and ``net3515`` at
  (126.78, 122.45 to 122.47) um, with its three keep-out markers.

Both ``VSS`` spacings lie on the M3 landing of an M5 ``VSS`` strap's via
stack (straps at x 115.80 to 115.92 and 126.60 to 126.72 um).

The first form of the marker repair dropped the wires of every net with a
guide within 1 um of a marker on the marker's layer or a neighbouring one,
461 nets, and routed them again in 20 passes. The router's passes came back
with 11,952, 4,328, 3,530, 2,377, 1,852, 1,351, 877, 627, 499, 381, 234,
166, 107, 81 and 52 markers, at up to 9 minutes a pass, and the stage was
stopped 46 minutes in. (The message of 68b293f gives 81 after eleven
passes; 81 came after the fourteenth.)

The repair now begins with round 0, which routes again only the nets that
the markers name: 6 nets (``VSS`` is a supply net and keeps its wires). The
router's passes read 178, 64, 27, 25, 25, 4, 4, 2, 2 and 0 markers, and
round 0 ended with no marker after 1,184 s; the stage took 1,206 s. Detailed
routing took 160 minutes in all, against run Y's 118 (run Y routed to no
marker in one stage) and run Z's 4 hours and 24 minutes without an end.
Final database
--------------

The ECO took 5,560 s, and the final stage and the GDS followed. On the
flow's extraction of the final database (``reports/final_setup.txt``,
``final_hold_paths.txt``, ``final_electrical.txt``, ``final_area.txt``):

- setup -75.8 ps at SS, from ``u_entry_table.g_entry[1].read_to_send``
  through the entry table's AND chain, the CAM's victim compare and three
  long-wire buffers (``wire15714`` to ``wire15712``, 98 to 111 ps each)
  into ``txreq_rd_flit[44]``; the number of failing endpoints was not
  read;
- hold +10.0 ps at FF;
- 15 pins over the 320 ps slew limit, worst 708.7 ps at the ``SE`` pins of
  the CAM's clock gate copies (``u_cam.g_victim[22].u_gate``), the scan
  enable's tree; no capacitance miss;
- cell area 13,808.9 um2, utilization 0.515 (core 34,518.0 um2, macros
  3,979.4 um2); the layout picture is ``runs/routed_run_AA.png``.

As on runs X and Y, the ECO's first incremental route sent some new nets
the long way (setup -147.7 ps on the extraction of its result), and the
later rounds repaired most of it but not all.

Sign-off
--------

``make signoff`` began at 08:56 with ``signoff run
signoff/voghera_mshr.toml -j 14 --record`` (``runs/signoff.csv``), which
ended at 09:26 in SIGNOFF FAIL with 26 groups passed (clocks, drc, lvs,
routing, ir, power, gatesim, rtl, equiv, crossings and bench among them;
antenna, frozen, rebuilt, levels, faults and record not applicable):

- slack fails 1 of 42 items: setup in ``func`` at SS, -75.8 ps, the path
  above, 6 of 37,399 endpoints missing by 179.1 ps in all; hold and
  ``shift`` pass;
- electrical is open on the pending slew row: 15 pins at SS, 8 at TT and
  7 at FF in both modes, worst 708.7 ps at SS at
  ``u_cam.g_victim[22].u_gate.u_gate_copy_1833/SE``.

The own checks of ``make signoff`` were run beside the sign-off command on
the same database, each with ``make CHECKS=build/checks_par THREADS=2``
(``make signoff`` then ran them again after it; that pass had not ended
when this was written):

- ``check-clock-tree-final``: FAIL on skew, 51.3 ps at SS between
  ``u_core_reset.stage2`` and ``u_fabric_if.u_rxrsp.owed[0]``, 9 of 30,364
  register paths over 50 ps; registers 274.6 to 340.5 ps at SS, port
  registers within 37.1 ps of their mean;
- ``check-scan-shift``: PASS (16 chains, 108 s);
- ``check-four-state``: PASS, 21 of 21 control outputs known;
- ``check-cells``: PASS, SLVT 1,846 of 79,019 standard cells (2.3%);
- ``check-cap-correlation``: FAIL, 13,017 of 20,201 long nets within 15%
  (64.4%, target 90%), 1,433 of them without an estimate (mostly the
  ECO's split nets);
- ``check-stage-margins``: FAIL, one endpoint over at placement
  (``u_alloc.r2_hit[29]``, 86.3 ps against 85) and one at routing
  (``txreq_rd_flit[37]``, 87.4 ps against 65); the tree stage's worst loss
  is 54.1 ps;
- ``check-views``: PASS, no difference over 5 ps;
- ``check-floorplan`` and ``check-utilisation``: PASS, routed utilization
  0.515 against 0.52 within 0.01.

The shared mix's snoop rate
---------------------------

Run Z's record left open whether the lower snoop rate of the ``shared``
mix (968.7 snoops per 1000 cycles against 1000) comes from the bench's
changes or the RTL's. A probe outside the tree narrows it: the present
bench, with SnpMakeInvalid replaced by SnpUnique in the fabric model's
invalidating snoops (``pick_snoop_op``; the draw of the mix is unchanged),
built by Verilator with the RTL of fdd0c8d and with the present RTL, and
run with ``+test=shared`` at seeds 1, 2 and 3:

- the RTL of fdd0c8d: 1000.0 snoops per 1000 cycles at each seed (BENCH
  PASS);
- the present RTL: 1000.0 at each seed (BENCH PASS).

So the present RTL loses the 3% only when the mix holds SnpMakeInvalid.
That is the opcode whose handling changed: a SnpMakeInvalid that a victim
crosses now owes a SnpResp I on TX RSP lane 1, its entry of the
forwarded-snoop table is released only once that SnpResp has left, and
while one is owed the L2's dataless answers wait (``snprsp_ready`` in the
snoop unit). Which of these holds RX SNP back, and for how many cycles,
has not been measured. The targets are measured on ``workload``, which
meets them.

ECO
---

The ECO stage ran its three rounds (block(eco_rounds) = 3), each with its
detailed route bounded by ``block(route_passes)``; none of them left a
marker, so no round needed the marker repair.

.. list-table::
   :header-rows: 1

   * - round (flow's extraction of its input)
     - setup / hold with the port margin
     - slew misses
     - repair
     - nets routed, routing time
   * - 1
     - +14.7 ps / -21.2 ps
     - 644 (4,029 pins over the 256 ps threshold)
     - 69 spread nets split by 364 buffers; estimate after repair +16.1 ps,
       +10.0 ps, no slew miss; 2,223 cells new, resized or moved
     - 3,565, 1,716 s
   * - 2
     - -147.7 ps / +5.5 ps
     - 70
     - 5 nets split by 17 buffers, 40 more by 49; estimate +9.9 ps, +10.0
       ps, 15 slew misses; 225 cells
     - 411, 1,431 s
   * - 3
     - -71.3 ps / +9.1 ps
     - 17
     - 1 net split, 2 more; estimate +8.4 ps, +10.0 ps, 15 slew misses; 29
       cells
     - 71

Open
----

- Setup at SS (-75.8 ps, 6 endpoints), the slew pins, the clock check's
  skew (51.3 ps on 9 paths), the capacitance correlation and the stage
  margins, all on run AA's final database.
- Setup (-75.8 ps) and slew (15 pins) on the flow's extraction: the
  ECO's rounds leave long-wire buffers on the worst path and the scan
  enable's clock-gate pins over the limit; neither cause has been read
  further.
- Whether the M5 ``VSS`` straps' via stacks cause the markers that stay in
  detailed routing has not been tried.
