Run AG: the rebuild at pinned thread counts, with the judged ECO
================================================================

Run AG is ``make signoff THREADS=11`` on a clean checkout of 7caf891,
begun at 19:44 from a copy of run AF's build folder through global
routing. From 7caf891 every OpenROAD step but the detailed router runs at
4 threads whatever ``THREADS`` is, so run AF's stages through global
routing, made at 4 threads, are this commit's at any ``THREADS``, and their
stamps kept them; detailed routing ran again, since its script changed,
with the router at 11 threads. The ECO stage judges the last round's
routes and keeps the best database that it judged, with up to four rounds
and a setup margin of 15 ps in the rounds after the first (9430dc2,
7caf891).

Detailed routing
----------------

The router ended with no marker after nine passes in 5,450 s: 49,876;
13,275; 11,276; 519; 106; 17; 7; 7; 0. The route stage (68 s) found no
marker to repair.

Run AF's own detailed route of the same global routes, at 4 threads on
e1e7e0d, read the same counts at every report of its first two passes
(49,876 after the first; 39,789, 31,171 and 21,326 within the second) and
was then stopped. With run AD's first pass at 13 and 14 threads (84,530
both), this is the evidence that the router's result does not depend on
its thread count; a whole route at two counts has not been compared.

ECO
---

Round 1 read, on the extraction of the routed database, setup +12.5 ps,
hold -13.8 ps (-33.8 ps with the port margin) and 523 slew misses. It
split 85 spread nets with 357 buffers and one more net with 4, repaired
to setup +12.5 ps and hold +10.0 ps on its estimates, and changed 2,455
cells, whose 4,436 nets it routed again.
Its incremental routes again went the long way: the round took 4,323 s,
2,526 s of them in one attempt of detailed routing, which ended with no
marker.

.. list-table::
   :header-rows: 1

   * - round
     - its input on the extraction: setup, hold with the port margin, slew misses
     - after its repair (changed nets estimated): setup, hold
     - nets routed again
     - time
   * - 1 (margin 5 ps)
     - +12.5 ps, -33.8 ps, 523
     - +12.5 ps, +10.0 ps
     - 4,439
     - 4,323 s
   * - 2 (margin 15 ps)
     - -304.9 ps, -7.4 ps, 54
     - +17.1 ps, +10.0 ps
     - 328
     - 2,614 s
   * - 3 (margin 15 ps)
     - -22.4 ps, +9.1 ps, 1
     - +18.3 ps, +10.0 ps
     - 38
     - 2,519 s
   * - 4 (margin 15 ps)
     - -14.7 ps, +9.9 ps, 1
     - +17.0 ps, +10.0 ps
     - 30
     - was routing when the run was stopped

The second round's routes gave back 39.5 ps against its estimate (+17.1 ps
estimated, -22.4 ps extracted) and the third's 33.0 ps (+18.3 ps, -14.7
ps), about three times what run AE's late rounds gave back (11.5 and 13.9
ps), so the late margin of 15 ps does not cover them. The 38 nets of the
third round needed 290 s of pin access and most of its 2,519 s in their
route. The run was stopped in the fourth round's route, before the judge
and before sign-off.

So far none of the databases judged meets both setup and hold with the
port margin: the routed database misses hold (-33.8 ps with the port
margin, -13.8 ps without), and each round's result has read a setup miss
on the extraction. The setup of a rebuild at the default thread count
stands open in ``signoff/pending``.
