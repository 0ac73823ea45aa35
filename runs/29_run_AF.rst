Run AF: the default thread count
================================

Run AF is ``make signoff`` (``THREADS`` at its default of 4) from an empty
build folder on a clean checkout of e1e7e0d, begun at 18:33. Its RTL and
flow are run AE's, which was made at 14 threads. A sign-off of e1e7e0d
built from a clean checkout at the default count read setup -12.0 ps in
``func`` at SS, from ``u_csr.victim_state[7]$_DFFE_PP_/QN`` to
``txreq_wb_flit[47]$_DFF_P_/D`` (1 of 36,904 endpoints), where run AE read
+12.6 ps; run AF was made to find where the two builds part.

Stage times on this machine: synthesis 219 s (63,412 cells, as run AE),
floorplan 20 s, scan 14 s, global placement 473 s, placement 167 s, tree
1,247 s, global routing 2,080 s. Run AE took 162, 68, 349 and 671 s for
the last four at 14 threads.

The thread count changes the tree
---------------------------------

Each stage from global placement to the tree was run a second time at 10
threads on run AF's own input to it, in a second clean checkout of
e1e7e0d:

.. list-table::
   :header-rows: 1

   * - stage
     - at 10 threads against run AF's 4
   * - global placement (scan database of run AF)
     - the same database, byte for byte (438 s against 473 s)
   * - placement (that global placement)
     - the same database, byte for byte
   * - tree (that placement)
     - another database: the legalizer's starting HPWL 975,185.3 um
       against 975,185.2, the hold buffers ``hold21471`` on in another
       order with 4 of them in other places, the 17 macro clock buffers
       under other names, and the report's setup skew 144.47 ps against
       144.46; setup and area reports equal

So a run at another ``THREADS`` does not repeat the default run from the
tree on. From 7caf891 every OpenROAD step but the detailed router runs at
``FLOW_THREADS``, 4, whatever ``THREADS`` is, and the router at
``THREADS``.

Run AF's figures after the tree: setup +65.1 ps after repair, 26 buffers
and 65 cells resized; at global routing setup +65.3 ps and hold +3.2 ps
(run AE +65.2 and +3.2), 89 and 178 buffers of the global-route repair
(run AE 94 and 186), utilization 0.481 (12,607.4 um2 of cells).

Run AF's own detailed routing, on e1e7e0d at 4 threads, read the same
marker counts as run AG's router at 11 threads on the same global routes
through 80% of its second pass (run record *Run AG*), and was then stopped
to leave run AG's ECO the memory; run AF did not reach its ECO or
sign-off, so its setup at sign-off was not read here.
