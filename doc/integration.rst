Voghera-MSHR integration notes
==============================

``voghera_mshr`` is a flat hard block with 17 SRAM macros inside. It connects
to the core's L2 controller on its west edge, to one port of the fabric's mesh
stop on its east edge, and to APB, clocks, resets and scan on its south edge.
The ports and protocols are specified in *Voghera-MSHR interface*. These notes
list what the chip has to provide around the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what to provide
   * - ``clk``
     - 800 MHz (1.25 ns), the same clock as the L2 controller and the mesh
       stop's port
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
   * - ``rst_n``
     - active low, may be asserted asynchronously, low for at least 40 ns
   * - ``presetn``
     - active low, may be asserted asynchronously, low for at least 40 ns

Both clocks must run while the resets are low, because the block's flops
reset synchronously. Each reset may be asserted alone, or both together, at
any time.

``rst_n`` must also reset the L2 controller and this block's port on the mesh
stop, with the same assertion and release. The link credits, the victim
credits, outstanding transactions and forwarded snoops live at both ends, and
they are only consistent if both ends start from reset together. Transactions
in flight at the reset are never answered, so the fabric must also drop its
own state for this port.

Link credits
------------

Every fabric channel is credited per flit. The mesh stop sends a flit on an RX
channel only while it holds a credit, and each one-cycle pulse of
``_lcrdv`` grants one. After reset the block grants its receive credits one
per cycle, starting within eight cycles of the release of ``rst_n``.

.. list-table::
   :header-rows: 1

   * - channel
     - credits
   * - RX SNP, RX RSP
     - 4 each, granted by the block
   * - RX DAT
     - 6, granted by the block
   * - TX REQ, TX DAT, each TX RSP lane
     - granted by the mesh stop, at most 15 each

The mesh stop must grant the TX credits after reset. The block holds none
until it does. TX RSP has two lanes with their own valid and credits: lane 0
for CompAck and lane 1 for snoop responses.

Victim credits
--------------

The L2 controller starts with 32 victim credits after ``rst_n``. It offers a
victim only while it holds one, spends one on the victim's first transfer,
and gets one back for each pulse on ``l2_vic_credit``. Snoop answers with data
on the same channel need no credit. The order of victims and answers to
forwarded snoops is given in *Voghera-MSHR interface*, Snoop forward channel.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``l2_*``
     - west, spread over the whole edge
     - M4, M6
   * - ``fab_*``
     - east, spread over the whole edge
     - M4, M6
   * - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
     - south, near the middle
     - M5 and M7, alternating

Signals use M1 to M7 inside the block. ``VDD`` and ``VSS`` are pins on the
block's M8 and M9 mesh, and the chip grid connects to them from above. The
block meets a static IR drop of 2.5% per rail inside its own boundary with
each macro at 2 mW. The chip grid's own drop adds to it, so the chip's budget
must be shared out between the two levels.

Power
-----

The block's power is taken from the bench's sustained workload
(``+test=workload``). Its window A offers every path its rate at once for
4,000 cycles: a request and a snoop in every cycle, a victim whenever the L2
holds a credit, and the first data of each read 40 cycles after it. ``make
workload-activity`` builds the bench with its dump, runs the workload and
writes the activity of the block over window A alone to
``build/activity/workload.saif``. ``make power-report`` then reads it against
the final database at TT::

    make workload-activity THREADS=2
    make power-report ACTIVITY=build/activity/workload.saif SCOPE=voghera_mshr_tb/dut

The flops keep their RTL names in the flat netlist, so each flop output takes
the toggle rate and duty of its RTL bit, and OpenSTA propagates the activity
from the flops and ports through the logic. For example, the flop
``u_fabric_if.u_rxdat.g_row[3].data[297]$_DFF_P_`` takes bit 297 of ``data``
in row 3 of the RX DAT buffer, inverted because the scan flop has only a QN
output. An unpacked array is one flat vector in the netlist with element 0
at the top, as SystemVerilog packs an ascending range, so element e of an
array of n words of w bits is found at bits (n-1-e)*w to (n-1-e)*w+w-1. Every
unpacked array of the RTL is declared as ``[n]``. Where such a flop sits on a
gated clock whose name carries an index (``u_fill_path.g_entry[19].response_gclk``),
the index must be its own element. The report fails when fewer than 95% of
the netlist's flops find their bit in the activity file, when a flop found by
its flat name sits on another element's clock, or when the file holds nothing
under the given scope.

The table gives run S's final database (RTL of 4b0baa6) with the workload
activity from the same RTL (``make power-report
ACTIVITY=build/activity/workload.saif SCOPE=voghera_mshr_tb/dut`` on run
S's build). All 16,600 flops take the activity of their RTL bit. Each macro
counts at its given 2 mW in place of its Liberty power, so every figure that
includes a macro is an estimate, and so are the block and the processor.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell power (mW)
     - macros
     - total (mW)
   * - ``u_fill_buffer``
     - 2,407
     - 1.52
     - 9
     - 19.52 (estimate)
   * - ``u_victim``
     - 5,036
     - 2.11
     - 4
     - 10.11 (estimate)
   * - ``u_subentry``
     - 445
     - 0.44
     - 4
     - 8.44 (estimate)
   * - top module (``voghera_mshr``)
     - 24,419
     - 7.81
     - 0
     - 7.81
   * - clock tree
     - 678
     - 7.30
     - 0
     - 7.30
   * - ``u_l2_if``
     - 7,713
     - 5.81
     - 0
     - 5.81
   * - ``u_fabric_if``
     - 5,324
     - 4.63
     - 0
     - 4.63
   * - ``u_fill_path``
     - 7,883
     - 3.52
     - 0
     - 3.52
   * - ``u_snoop``
     - 10,099
     - 2.23
     - 0
     - 2.23
   * - ``u_alloc``
     - 7,225
     - 1.45
     - 0
     - 1.45
   * - ``u_store_path``, ``u_entry_table``, ``u_csr``, ``u_cam``, APB and resets
     - 5,804
     - 1.86
     - 0
     - 1.86
   * - block
     - 77,033
     - 38.67
     - 17
     - 72.67 (estimate)
   * - processor, 96 copies
     -
     -
     -
     - 6.98 W (estimate)

Of the 38.67 mW in cells, 0.18 mW is leakage; the clock group (tree, gates
and the flops' clock pins) is 10.64 mW, of which the tree's buffers are
7.30 mW. The macros add 34 mW. A unit is a top-level instance of the RTL.
Cells that synthesis and repair named afresh join the unit that most of
their loads belong to (the 143 that reach no unit count in the top
module), and flops named after a top-level wire (the CAM's address copies, for example) count in the top
module. On run L's database, with activity of the same RTL, the block read
74.46 mW and the processor 7.15 W.

On run T's final database (RTL of 08a4274), with the activity of that
RTL's workload run, all 16,728 flops take the activity of their RTL bit and
the block reads 72.51 mW: 38.51 mW in cells, of which 0.19 mW leakage and
7.11 mW the tree's buffers, and 34 mW for the macros; the processor reads
6.96 W (estimates, as above; ``make power-report`` on run T's build).

Note that OpenSTA gives every pin of the clock network the full activity of
its clock, gated or not. In run S's window A the clock gates pass the clock
in 10.9% of the cycles on average, so the clock tree and the flops' clock pins
are counted as if every gate were open, and both are upper bounds.

Scan
----

The block has 16 full-scan chains. Chain 0 (``scan_in[0]`` to
``scan_out[0]``) holds the ``pclk`` flops and chains 1 to 15 the ``clk``
flops. ``scan_en`` is the shift enable and the test enable of every clock
gate. It must be 0 in functional operation. Shift runs with both clocks at
10 ns. The chain order comes from the hand-off netlist.

Timing views and modes
----------------------

``make views`` writes the hand-off views into ``build/voghera_mshr/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``voghera_mshr.gds``
     - the layout, with empty macro cells because the kit has no layout for
       the macro
   * - LEF
     - ``voghera_mshr.lef``
     - the abstract with pins, power pins and routing obstructions
   * - Liberty
     - ``voghera_mshr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF: setup and hold of every input against
       its clock, clock to output on a load table, and the minimum and
       maximum clock insertion of ``clk`` and ``pclk``
   * - netlist
     - ``voghera_mshr.v``
     - the final Verilog netlist with scan chains stitched, without fill,
       decap and tap cells
   * - SPEF
     - ``voghera_mshr_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block from the flow's single extraction
       (OpenRCX with the platform's rules), the same for every corner
   * - SDC
     - ``voghera_mshr_func.sdc``, ``voghera_mshr_shift.sdc``
     - one file for each mode, as OpenSTA read it on the final layout

Each model is written in a session of its own with one corner loaded, from
the functional constraints without driving cells. The arcs carry no OCV
derate, no clock uncertainty and no port driver, so the chip adds its own.
Every path through a macro rests on the macro's typical view and is an
estimate. In the SDC files each port budget is referred to a register of
this layout near the mean clock arrival (``-reference_pin``), so they hold
for the block's own netlist and SPEF only.

``make check-views`` times the final database again at SS and FF, each in a
fresh session without derates, and compares every arc of the two models with
it. On run S all 6,224 arcs of each model (2,146 setup, 2,144 hold, 1,926
clock to output and 8 insertion arcs) lie within 0.01 ps of the block's own
timing, against the check's limit of 5 ps (run L: 6,102 arcs, the same;
run T: 6,224 arcs, the same, ``make check-views`` on run T's build).
At FF the clock to output of ``l2_req_ready`` is 464 ps, against 758 ps at
SS, so the fast model does not carry the slow corner's figures.

Read together in OpenSTA, the netlist, the SS SPEF and ``voghera_mshr_func.sdc``
give setup -267.22 ps and hold -26.00 ps at SS on run L, the figures of
sign-off, with no warning on the constraints. With
``voghera_mshr_shift.sdc`` they give +580.49 and +7.73 ps at SS.

On run S, at SS without derates, ``clk`` reaches its registers and macros
between 235 and 334 ps after the port on a rising edge (the slow model of
``make views``), and between 156 and 234 ps at FF; ``pclk`` between 99 and
135 ps at SS. On run L the spread at SS was 334 to 614 ps. The project's
clock check reads run S's registers at 287.1 to 367.3 ps at SS with its own
session (run record *Run S*), and insertion and skew are still open
(``signoff/pending``). The chip's tree should be balanced against the
models' insertion, never against a single latency.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - port budgets
   * - ``func``
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
     - 0
     - 500 ps outside the block on ``l2_*``, 650 ps on ``fab_*``, 4 ns on
       ``apb_*``
   * - ``shift``
     - both 10 ns
     - 1
     - scan ports against their own clock

The two clocks have no timed paths between them. The crossings are bounded
by maximum delays and have no hold check, and the resets are treated as
asynchronous inputs in the same way.
