Routing
=======

Run F is the first run routed in detail. It was built with ``make`` on
8 threads from commit fabe567 (RTL of f55b046), after the probes below had
found the cause of the overflow of runs D and E.

Why global routing did not finish
---------------------------------

Run E's global routing log showed the router restarting its overflow passes
again and again::

  [INFO GRT-0102] Start extra iteration 3/4
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_snoop.g_fwd\[7\].gclk
  [INFO GRT-0102] Start extra iteration 1/4

The clock tree had put a non-default rule (double spacing) on 462 root nets.
While any overflow is left, the router drops one net's rule and runs every
pass again, so with 462 such nets it could not end. The tree is now built
with ``-apply_ndr none``. With the rules taken off, five passes on run E's
clock-tree database took 3 min 40 s and left 2,634 overflowed cells, at the
same place as before.

Where the overflow came from
----------------------------

A probe (``global_route -congestion_iterations 5 -allow_congestion`` on the
placed database, 4 threads) was run on each floorplan. Overflow in 20 um
squares of run E's placement, before the tree::

     y\x    40   60   80
    120     22  172   48
    100     98  249   90
     80     23  183   19
     60      1   39   24

The nets in the worst squares were found by their drivers: 624 of 2,230 are
driven by the entry table's address registers (``cam_entry_addr``), which sit
in the north band between x = 20 and 100 um, next to the victim address
registers (x = 80 to 180 um). Another 730 are repeater chains of long
east-west buses (``wire*``, ``load_slew*``) and 118 are port buffers of
``l2_vic_data``. At a target density of 0.62 the placer packed all of this
against the north macro row and left the south-east of the core empty.

.. list-table::
   :header-rows: 1

   * - floorplan
     - core (um)
     - density
     - placement setup WNS (ps)
     - overflow before the tree
   * - run E
     - 211.7 x 132.3
     - 0.62
     - +47.5
     - 1,035
   * - core for 13,000 um2 of cells at 52%
     - 228.5 x 142.8
     - 0.62
     - +21.6
     - 1,215
   * - the same core
     - 228.5 x 142.8
     - 0.50
     - +57.3
     - 45

A larger core alone did not help, because the placer kept the same local
density and left the new room empty. The lower target density spread the
address registers and the buses over the band. The core is now sized from
run E's measured cell area after the tree (12,690 um2, rounded up to 13,000
for routing repair) at the requirements' 52%, which is also what the
outline target asks for.

Timing at global routing
------------------------

With the clock tree's estimate (placement parasitics, clock wires at the M5
figure) the tree stage ended at +25.5 ps setup and +3.4 ps hold. The same
database, globally routed and timed on the routes' parasitics, gave
-276.0 ps setup (TNS -13,256 ps) and -55.6 ps hold, with 851 hold
endpoints failing at the fast corner. The worst hold path is a scan shift
between two victim address registers under different clock gates; its
capture clock arrived later than the tree stage had estimated, stage by
stage (fast corner, ps)::

  stage                                    tree stage   global route
  delaybuf_52_clk                               22.9          45.3
  clkbuf_leaf_21_clk (after delaybuf_39)        46.5          85.4
  clkbuf_2_2__f_u_cam.g_victim[3].gclk          22.9          28.2
  wire to cam_victim_addr[129]/CLK              10.8          27.9

while the launch side moved by less than 8 ps. The growth is in the wires,
not the cells: the leaf net's capacitance rose by 30% (24.3 to 31.6 fF) and
its wire delay by 2.6 times. The router gives clock layers (M4 to M7) only
to nets between tree buffers; a leaf net runs on the signal layers. Summed
over the global-routing guides of the routed database, the clock nets that
reach registers ran 17.7 mm on M2, 20.5 mm on M3 and 8.8 mm on M4 to M7,
while the other clock nets ran 19.6 mm on M4 to M7 and almost nothing below.
M2 and M3 have about twice the resistance of M5. The tree stage's
M5 figure is therefore right for the trunk and too low for the leaves and
for the balancing buffers' long nets, and the skew that the tree and its
hold repair were built against is not the routed skew. This is an open
weakness of the clock-tree stage.

A probe (run G, 4 threads, not committed) built the tree with clock wires
estimated at the M3 figure instead, so that the leaves' estimate matched
their routed layers. The tree stage then ended at +4.8 ps setup and +3.3 ps
hold with 11,487 hold buffers (13,036 um2 of cells), and global routing of
that tree gave -339.3 ps setup and -92.5 ps hold, worse than run F on both.
A higher wire figure alone therefore does not bring the estimate to the
routed skew; the trunk nets (``delaybuf_39_clk`` above, 46.5 to 85.4 ps)
grew as well, which points at detours of the long balancing nets as much as
at their layers. The probe was stopped after global routing and its change
was not kept.

Hold repair on the routed estimate, tried alone on this database, took
297 s and 4,604 buffers to bring hold to +10.0 ps.

Run F, stage by stage
---------------------

Run F was built from an empty build folder with ``make`` on 8 threads; the
flow's figures are its own reports (estimated parasitics up to global
routing, the flow's OpenRCX extraction after routing).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - placement
     - +57.3
     - not timed
     - core 228.5 x 142.8 um, utilization 0.470
   * - clock tree (estimate)
     - +25.5
     - +3.4
     - 10,489 hold buffers; 12,728.8 um2 of cells, 0.512
   * - global routing, before repair
     - -276.0
     - -55.6
     - no overflow after 21 passes (15 min); 851 hold endpoints
   * - global routing, after repair
     - -71.8 (TNS -186.8)
     - -11.8
     - 930 buffers for slew, 113 and 474 resized for setup, hold repair
       with 2,943 endpoints; 13,220.3 um2, 0.527; 64 min in all
   * - detailed routing
     - not timed
     - not timed
     - 47 min; markers 47,747 after the first pass, 0 after the last;
       1,206,977 um of wire, 1,231,815 vias
   * - routed, flow extraction (ECO stage)
     - +189.8
     - -74.0
     - 4,428 hold endpoints at the fast corner
   * - final, flow extraction
     - -86.2 (TNS -3,324)
     - -11.4
     - 83,675 standard cells, 2.3% SLVT

The ECO stage's own timing (first line after routing) and the final
stage's disagree, although both read the same extraction rules; the final
stage reads the SPEF into both corners, and the ECO stage times on the
extraction in memory. Sign-off's figures are those of ``runs/signoff.csv``.

Setup at global routing went from +0.7 ps after setup repair to -71.8 ps
after hold repair: the worst path ends in a hold buffer (``hold20980``,
BUFx2) that drives 64.4 fF with a 405 ps slew, so the hold repair placed a
weak buffer at the far end of a long net, and no slew repair followed it.

The ECO did not repair
----------------------

On the routed database the ECO stage repaired hold from -74.0 ps to
-16.0 ps (4,428 endpoints), after which legalization had moved cells on
12,260 nets. Three attempts to route that ECO failed:

1. ``global_route -end_incremental`` stopped with GRT-0116 (congestion);
   the stage now allows it, as the first routing does.
2. The router's command inside ``tee`` lost the stage's variables
   (STA-0574); the command is now built before ``tee`` runs it.
3. The router then ran track assignment on all 462,380 vertical wires
   and counted 5,432,751 markers after its first pass: it laid every
   net again over its existing wires instead of the 12,260 that had lost
   theirs. The run was stopped.

Run F therefore went to sign-off with ``ECO_REPAIR=0``, which keeps the
routed database as it is. Hold after routing is the largest open item.
Cures to try, in order: hold repair at global routing with a margin that
covers the routed shift (worst hold fell by 59.0 ps from the tree stage
to global routing, and by 62.2 ps from global to detailed routing), and an ECO that inserts only buffers, without legalizing the
rest of the block, so that only the buffers' nets are routed again.

Sign-off of run F
-----------------

``signoff run signoff/voghera_mshr.toml --record -j 10`` judged run F's
final database and GDS whole, in both modes. Its figures are given below;
``runs/signoff.csv``, ``routed_worst_paths.txt`` and ``routed.png`` in
this folder now hold run L's (*Rebuild*).

Passed: lock, size, design, bench, coverage, mutants, equiv, gatesim,
grid, placement, macros, parasitics, corners, power. Antenna has nothing to
judge (the kit has no antenna rules).

Failed, each with its row in ``signoff/pending``:

* slack: setup -86.2 ps at SS (156 endpoints, worst
  ``u_l2_if.u_req.skid_valid`` to ``u_alloc.r2_victim_hit``); hold
  -14.8, -14.1 and -23.0 ps at SS, TT and FF (35, 19 and 81 endpoints),
  the same in both modes. Sign-off's hold is much better than the ECO
  stage's own figure (-74.0 ps), and its setup worse than that stage's
  (+189.8 ps); the final stage's reading of the flow's extraction
  (-86.2 ps setup, -11.4 ps hold) is much nearer sign-off, so the ECO stage's
  timing of its in-memory extraction is not to be trusted as it stands.
* electrical: 1,314 pins over the 320 ps slew limit at SS, led by the hold
  buffers of the global-routing repair.
* drc and lvs: five rules that stock blocks do not break (21,902 markers on
  72 of 360 windows), and 19 M2 shapes missing from the GDS; both passed
  once the lost patches were restored (below).
* rtl: random-cycle differences between the netlist and the RTL.
* structure: 129 constant outputs and 87 unread inputs with no reason
  listed.
* clocks: clock slew at TT up to 122.2 ps against 60 ps on 65 of 15,435
  clock pins.
* ir: static drop 3.17% on VDD and 3.18% on VSS against 2.5%, at macros
  by the north and south edges (an estimate: each macro counts 2 mW).
* crossings: the core reset state crosses into the APB domain from an OR
  of two registers.

The hand-off views were written by ``flow/views.tcl`` on run F's final
database, one corner a session: abstract LEF, SDC and Liberty for the slow
and fast corners. They were run by hand with the make stage's environment,
because ``make views`` would first have rebuilt the block with the newly
fitted layer RC table.

Router's patches lost at the ECO stage
--------------------------------------

The first sign-off of run F found 50,684 markers in the router's own rules
(Min_Area on M2 24,518, Corner_Spacing on M3 10,123 and on M4 5,636 among
them), with the note that no wire had a patch. The ECO stage extracts
parasitics first, which drops the router's patches from the database in
memory, and then saved that database even with its repair left out. The
stage now copies the routed database when it repairs nothing. Run F's ECO,
final and GDS stages were run again with that fix (``make gds THREADS=8
ECO_REPAIR=0``, the earlier stages unchanged), and the flow's final
timing was unchanged (-86.2 ps setup, -11.4 ps hold). ``signoff run
signoff/voghera_mshr.toml --only routing,drc,lvs,slack --record -j 14``
then judged the new final database and GDS: routing, DRC and LVS pass
(no marker in the router's rules; no judged DRC marker on 72 of 360
windows; no shape missing from the GDS), and slack is unchanged. The DRC,
LVS and routing misses of the first run were therefore all the lost
patches. The other groups' figures are from the first, whole run.

Netlist against the RTL
-----------------------

Sign-off's ``rtl`` check failed on run F, while ``equiv`` and the
gate-level bench passed. ``signoff run signoff/voghera_mshr.toml --only
rtl`` on the final database after the ECO rerun gives the same points as
the first run::

    fail outputs: 35 of 1015 outputs differ from the RTL: fab_txdat_flit[33], ...
    fail registers: 1500 of 15838 registers' next states differ from the RTL: csr_entry_state[20], ...
    fail macros: 28 of 2448 macro inputs differ from the RTL: u_victim.g_buffer[3].u_sram.u_ram/raddr_in[0], ...
    note: 471 registers of the RTL have no partner: u_fill_path.drain[31][1], ...

The layout is not older than the RTL. Nothing in ``rtl/`` or
``design.json`` has changed since f55b046, and the synthesis script of
run F rebuilds run F's ``synth.v`` bit for bit from the current RTL.

The cause is the memory inference of synthesis. Yosys reads each unpacked
register array as a memory. In run F, ``memory_share`` and
``opt_mem_widen`` widened three of them into wide words
(``u_fill_path.drain`` by 16, ``u_alloc.u_replay_queue.slot_data`` and
``u_store_path.u_outcomes.slot_data`` by 4), and ``memory_map`` named the
flops after the word. The synthesis log says so::

    Widening base width of memory u_fill_path.drain in module voghera_mshr by factor 16.
    Mapping memory \u_fill_path.drain in module \voghera_mshr:
      created 2 $dff cells and 0 static cells of width 48.

The netlist's ``u_fill_path.drain[1][0]`` is therefore bit 0 of element
16, and ``u_alloc.u_replay_queue.slot_data[1][0]`` to ``[1][59]`` is
element 4. The check pairs flops by name first, so it paired these with the
RTL's ``drain[1]`` and ``slot_data[1]`` and found their next states
different. The 60 replay-queue points that differ are exactly
``slot_data[1][0]`` to ``[1][59]``, the netlist's ``slot_data[0][60]`` to
``[0][119]`` (the true element 1) have no partner, and neither has the
RTL's element 4. Everything that reads these flops lost its partner too.
``csr_entry_state[20]`` to ``[25]`` are entry 1's ``kind`` and
``sub_count`` in the entry table. They clear when entry 1 is freed, and
the fill path frees an entry only once its ``drain`` count is zero. In
run F's ``synth.v`` the next state of the flop ``csr_entry_state[20]``
reads ``u_fill_path.drain[0][0]`` to ``[0][5]`` (elements 0 and 1, since
the free picker gives entry 0 priority) and no flop of ``drain[1]``, while
the check had paired the RTL's ``drain[1]`` with the netlist's
``drain[1][0]`` to ``[1][2]``. ``memory_dff`` also folded 66 read-address
registers into the read ports of ``u_fill_path.sent``,
``u_fill_path.have``, ``u_victim.answer_slot`` and ``u_victim.effect``,
and ``memory_map`` rebuilt them as 39 unnamed flops (``_98256_`` and the
rest in the final netlist). The victim-buffer read addresses and the TX DAT
flit most likely lost their partners through ``u_victim.answer_head``,
one of those folded registers, but they were not traced.

For ``drain`` the mapping was checked directly. The flow's synthesis was
run up to ``memory_map``, the flops of the word ``u_fill_path.drain[1]``
were cut open, and ``sat`` was given ``taken_select`` = 1 << 16,
``drain_count`` = 5 and no reset. The next state of the word's bits [2:0]
is 101, and every other 3-bit group holds its value. The other suspects
play no part. The reset copies (``rst_alloc`` and the others) are paired
and proved in run F's points, every register's clock and reset is proved
through the inverting scan flops, and the RTL assigns no X.

The synthesis script now runs ``proc`` and ``memory -nordff -nowiden``
before ``synth``, so that each array becomes one flop per element, named
as the RTL names it (``u_fill_path.drain[16][0]``). The same RTL was
synthesised with it and taken through floorplan, scan and global placement
with the flow's stage scripts, and sign-off was run on that database with
a copy of the configuration whose ``files`` point at it.

.. list-table::
   :header-rows: 1

   * - figure
     - run F, final database
     - new synthesis, global placement
   * - rtl: outputs
     - 35 of 1,015 differ
     - 1,015 of 1,015 proved
   * - rtl: register next states
     - 1,500 of 15,838 differ
     - 15,548 of 15,554 proved, 6 on random runs
   * - rtl: macro inputs
     - 28 of 2,448 differ
     - 2,448 of 2,448 proved
   * - rtl: RTL registers without a partner
     - 471
     - none
   * - rtl: random runs
     - not reported
     - no difference in 64 runs of 20,000 cycles
   * - equiv
     - pass (15,435 registers)
     - pass (15,396 registers)
   * - gatesim
     - pass (24 of 24)
     - pass (24 of 24)
   * - flops
     - 15,435
     - 15,396
   * - cell area after synthesis (um2)
     - 12,953.2
     - 12,945.9

The six points that rest on random runs (``buffer_write_entry[5]``,
``txdat_vsnp_flit[1]``, ``txdat_wb_flit[0]``,
``u_fill_path.f1_entry[5]``, ``u_fill_path.f3_entry[5]`` and
``u_store_path.g_slot[0].entry[0]``) are not failures, but they are not
proved either. A ``[[retimed]]`` entry naming the three arrays and the
three folded address registers made run F's own layout pass the check as
well, with the same six points. It was not kept, because the arrays were
regrouped and renamed rather than moved, and a netlist whose flops keep
their names needs no entry. The new synthesis has not been placed, routed
or timed beyond global placement, so its slack is unknown.

Own checks on run F
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-cells``
     - pass: no cell outside the lists; SLVT 1,897 of 83,675 (2.3%)
   * - ``make check-scan-shift``
     - pass: all 16 chains shift through the final netlist (157 s)
   * - capacitance (``scripts/check_cap_correlation.py``, sign-off's SS
       extraction)
     - fail: 9,009 of 17,471 nets longer than 20 um (51.6%) within 15%;
       the estimate is low by a median of 12.8%
   * - stage margins (``scripts/check_stage_margins.py``, sign-off's SS
       extraction)
     - fail: worst loss 168.4 ps at placement (123 of 200 over 60 ps),
       142.4 ps after the tree (126 over 40 ps), 105.0 ps after global
       routing (116 over 20 ps)
   * - ``make fit-layer-rc`` (flow extraction)
     - table written: 22,616 nets of 10 um or more; capacitance residual
       within 15% on 84.8% of them, resistance on 100%

The fitted table is committed in ``flow/kit/layer_rc.csv``; run F itself
was built with the platform's table, so the capacitance and margin checks
above judge the platform's figures.
