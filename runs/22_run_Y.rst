Run Y: trial of the mended RTL with hold repair on the hold-buffer list
=======================================================================

Run Y is ``make gds THREADS=12`` from an empty build folder on a clean
checkout of 1533eb6: the RTL with the return engine's F0 turn, SnpMakeInvalid
answered with SnpResp I, the victim port without its skid buffer, the Comp
beside an unexpected flit, two ERR_SNPRSP counts a cycle and ENTRY_STATE of a
returned entry, and the flow whose hold repair keeps to the hold-buffer list
(BUFx2, BUFx3 and BUFx4 in LVT) with the delay cells barred. It was started
to judge the new RTL and the hold-buffer list at placement and global
routing, and it went on to GDS in 214.6 minutes. It has no sign-off: the
time left was shorter than a whole sign-off takes.

Two RTL commits came after 1533eb6 and are not in run Y: the victim port's
ready no longer waits for an owed SnpResp I (62033ac, which removes a
registered term), and an owed SnpResp I holds only its own table entry.
Both change a few registers in the snoop unit.

Placement, tree and global routing
----------------------------------

Times at 12 threads: synthesis 68 s, placement 150 s, tree 400 s, global
routing 727 s (run X at 8 threads: 171, 388, 1,134 and 2,508 s). Synthesis
gave 63,438 cells (run W 63,906).

.. list-table::
   :header-rows: 1

   * - flow's estimate at SS
     - run X
     - run Y
   * - placed utilization
     - 
     - 0.471 (bound 0.478)
   * - placed, worst setup
     - +84.42 ps
     - +75.49 ps
   * - tree stage, worst setup / hold
     - +64.58 ps / +5.0 ps
     - +63.63 ps / +2.48 ps
   * - tree stage hold buffers
     - HB delay cells
     - 1,669, each BUFx2, BUFx3 or BUFx4 (the stage's own check)
   * - tree stage utilization
     - 
     - 0.500
   * - global routing, saved guides, setup / hold
     - +65.03 ps / -2.89 ps
     - +10.44 ps / +6.35 ps
   * - global routing utilization
     - 
     - 0.508

A placement of 84be078 (the RTL of 7316d2d with the same flow) read 0.474,
so the mended RTL does not grow the placed area. Hold closes with the listed
buffers at both stages: the tree stage added
1,669 hold buffers and global routing 640 more, and the stage checks found
no other cell among them.

Global routing ended with no overflow after 9 extra passes (M2 60.7%, M4
57.8%, M6 44.1% of capacity used); 7 of 97 trunk nets took the comb's
guides. Setup on the saved guides with the comb read -47.48 ps before
repair, against +2.21 ps on run X's. The repair stopped on one endpoint
(``RSZ-0062``), the fill bank write mask ``u_fill_buffer.g_bank[0].g_sram[0]
... /wmask_in[47]`` from the RX DAT buffer's head row, and ended at +10.44
ps, 55 ps under the stage's margin of 65 ps:

::

  Startpoint: u_fabric_if.u_rxdat.g_head.row[0]$_SDFFE_PP1P_
  Endpoint: u_fill_buffer.g_bank[0].g_sram[0].u_sram.u_ram
                      332.4  332.4   clock network delay (propagated)
     ...
     1   17.3   79.7   47.6 1121.8 v _065965_/Y (AO21x2_ASAP7_75t_SL)
     ... seven buffers of electrical repair in series ...
                 8.7    1.1 1398.5 ^ .../wmask_in[47] (fakeregfile_64x64)
                      241.9 1491.9   clock network delay (propagated)
                              10.4   slack (MET)

This is the path family that limits every run (run W's sign-off: the same
head row into that bank's read enable, +31.5 ps), here into the write mask.
The launching register's clock arrives 90 ps after the bank's (run W: 74 ps).
The path's last 107 ps are a daisy chain of seven BUFx12f, each driving one
pin of ``wmask_in[40]`` to ``wmask_in[47]`` and the next buffer, read on the
global-routing database:

::

  load_slew3571 BUFx6f  (36.0,143.6) -> rebuffer11749/A, load_slew3570/A
  load_slew3570 BUFx12f (35.9,143.9) -> .../wmask_in[42], load_slew3569/A
  ...
  load_slew3565 BUFx12f (35.7,144.2) -> .../wmask_in[47]

The eight pins lie within 0.7 um of each other on the bank's west edge
(y 143.0 to 143.7 um), 3 um from the NAND2 that drives them, so the chain
buys no wire. It is already in the placed database, made by placement's
electrical repair (``repair_design``) on the 8-pin mask net. Why the repair
chains the loads instead of sizing the driver or driving them from one
buffer is not read; ``repair_design -buffer_gain`` stops with EST-0104 in
this OpenROAD (the option is deprecated). The tree stage's worst path has
the same shape into ``g_sram[3]`` (seven BUFx3 in series, 190 ps).

The project's clock check on the saved global routes
(``scripts/check_clock_tree.py --global-routes``) meets every target:
registers 289.6 to 346.6 ps at SS, skew 48.2 ps, port registers within
31.4 ps of their mean, clock pin slew 46.6 ps at TT.

One buffer for a macro's pins: trial
------------------------------------

The chains are general: run Y's placed database has 484 ``load_slew``
buffers that each drive one macro pin and the next buffer of a chain, all
on nets that drive several pins of one macro. Placement now inserts one
kit buffer (BUFx12f in LVT) beside each group of four or more pins that a
net has on one macro, before its electrical repair (409f0b7); 74 groups
get one.

Trial: run Y's ``global_place.odb`` in a build folder of its own, then
``place.tcl``, ``cts.tcl`` and ``grt.tcl`` of 409f0b7 run directly at 3
threads. The same placement without the change, also at 3 threads, gives
run Y's placed figures exactly, so the columns differ by the change alone.

.. list-table::
   :header-rows: 1

   * - flow's estimate at SS
     - run Y
     - trial (409f0b7)
   * - placed, worst setup
     - +75.49 ps (a fill path register)
     - +67.52 ps (a port path, ``l2_fill_ready`` into ``drain``)
   * - placed, worst macro endpoint
     - +82.12 ps
     - +92.79 ps
   * - tree stage, worst setup / endpoints under 65 ps
     - +63.63 ps / 11
     - +64.80 ps / 3
   * - global routing, saved guides, setup
     - +10.44 ps
     - +40.20 ps
   * - global routing, endpoints of the 200 worst under 65 ps
     - 45
     - 35
   * - global routing, hold
     - +6.35 ps
     - -2.29 ps
   * - global routing utilization
     - 0.508
     - 0.506

Setup at global routing gains 30 ps, and the worst path is the same head
row into the same bank, now with one buffer before the pins. Hold at
global routing is -2.29 ps, as on run X (-2.89 ps), whose ECO stage closed
it. Placement's own worst moved to a port path that its setup repair left
at +67.52 ps; the tree stage's repair recovers it.

Detailed routing
----------------

Detailed routing took 35 passes and 7,060 s at 12 threads (run X 8,278 s at
8 threads; run W 14 passes): 65,410, 20,527, 17,711, 2,692, 1,363, 1,016,
744, 585, 567, 339, 195, 163, 93, then 80 for three passes, 10 for three,
and 5 down to 0 over the last sixteen. It ended with no violation. The slow
tail was four markers at pass 20, shorts on M2 and M3 and one M3 spacing
to a supply net, near (83.6, 84.0) and (99.6 to 100.0, 87.9 to 91.8) um;
why those spots took twenty passes was not read.

ECO stage
---------

On the flow's extraction of the routed database the ECO stage read setup
-1.6 ps, hold +0.1 ps and 823 slew misses (run X +18.3 ps and 533). Its
first round tightened 2,265 port delays by 20 ps (hold -16.7 ps), repaired
452 slew violations, left setup at -1.6 ps on 12 endpoints (``RSZ-0062``)
and repaired hold with 354 hold buffers, every added cell one of the
listed hold buffers. Its incremental route took one attempt and 1,455 s and ended with no
violation; the round took 2,127 s (run X's first round 5,046 s at 8
threads). After it the extraction read -144.1 ps, hold +9.2 ps and 91 slew
misses. The worst path is the register readback into ``csr_rdata[8]``,
where a BUFx6f of the round's repair (``wire16109``) drives 71.3 fF and the
gate behind it takes 466 ps, the same kind of detour that run X's first
round left (-62.9 ps) and its second round repaired. The second round (1,201 s) repaired 195 cells and
routed 354 nets again; its own estimate read -1.0 ps and 29 slew misses,
but its extraction read -183.5 ps and 34 slew misses. The worst path is the
same net: ``wire16109`` drives six loads that all lie within 14 by 5 um of it
(x 93.6 to 107.5 um, y 87.5 to 92.6 um), and the routed net reads 72.5 fF
and about 420 ps of wire to ``_099935_/C1``. Both rounds' incremental
global routes ended with congestion (``GRT-0115``), as run W's did, and
the stage estimates changed nets at 1.5 times their Steiner wire, so it
cannot see such a detour before routing. The third round estimated -0.3 ps
and, as extracted by the final stage, the block reads -18.9 ps. The ECO
stage took 4,242 s in all (run X 185 minutes at 8 threads).

Final database
--------------

On the flow's extraction of the final database (``make gds`` ended
214.6 minutes after it began):

.. list-table::
   :header-rows: 1

   * - figure
     - run X
     - run Y
   * - setup WNS / TNS at SS
     - +6.06 ps / 0
     - -18.9 ps / -29.5 ps
   * - hold at FF
     - +10.01 ps
     - +9.96 ps
   * - slew misses
     - 1
     - 34, worst 1.28 ns
   * - capacitance misses
     - 0
     - 0
   * - utilization (``make check-utilisation``)
     - 0.520
     - 0.516, pass (0.51 to 0.53)
   * - cell lists (``make check-cells``)
     - pass, SLVT 2.6%
     - pass, SLVT 3.3%; 3,121 hold cells, 3,120 BUFx2 and one BUFx4
   * - clock check (``make check-clock-tree-final``)
     - every target met
     - fails skew: 59.1 ps at SS on 7 of 30,369 register paths
       (``u_alloc.vic_addr[18]`` to ``cam_victim_addr[396]``); registers
       262.1 to 328.4 ps at SS, port registers within 31.1 ps, clock pin
       slew 43.0 ps at TT

The worst setup path runs from the core reset pipeline's second stage
through the snoop unit's replay logic into ``u_snoop.replay_addr[20]``,
and ends in three wire buffers of 75 to 79 ps each. The slew misses are
the detoured nets of the ECO's rounds (``_099935_/C1`` among them, 911 ps).
The picture is ``routed_run_Y.png``.

The ECO's rounds do not converge here: each round's repair reads its
changed nets at 1.5 times their Steiner wire, and each incremental global
route ends with congestion and sends some of them the long way. Run Y's
placement has the write-mask chains that 409f0b7 removes, so the next run
will place differently; the ECO's detours are the open cause to read on
it.

Sign-off's electrical group on the routed database (before the ECO, ``signoff
run --only electrical`` with an ``--out`` of its own) named its items
``slew/MODE/CORNER``, ``capacitance/MODE/CORNER`` and ``port_buffers``: 727
to 790 slew pins over 320 ps in each mode and corner, worst 0.558 ns at the
scan enables of the fill path's F1 gate copies, no capacitance miss, and
every port buffered.

Three more own checks ran on the final database, against the flow's own
extraction (``build/voghera_mshr/final.spef``), since there is no
sign-off extraction:

- ``make check-scan-shift``: pass, every chain shifts through the final
  netlist (102 s);
- ``make check-stage-margins``: fails at placement, 3 of its 200 worst
  endpoints lose more than its 85 ps (worst 97.1 ps, the write mask
  ``wmask_in[46]`` behind the chain above); the tree stage (worst 64.6 ps
  of 65) and routing (59.7 ps of 65) have none over;
- ``make check-cap-correlation``: fails, 67.7% of 19,789 nets longer than
  20 um within 15% (1,383 nets of the ECO stage have no estimate and count
  as outside).

Not run
-------

Sign-off, four-state, the views and power were not run on run Y. The full rebuild of the landed
commit, with ``make signoff``, is the next run.
