Flow library
============

``flow/`` takes one flat block on ASAP7 from RTL to GDS and hand-off views
with Yosys, OpenROAD and KLayout. Every stage is one make target that runs one
script in a fresh tool session, reads the database of the stage before it
from ``build/BLOCK/`` and writes its own. What belongs to the block (outline,
macros, pins, power grid, clock tree settings, ECO edits and constraints)
lives in ``blocks/BLOCK/``, and the library itself should name no block,
port, instance or run. ``make check-flow-generic`` checks that.

A stage runs again only when the content of one of its inputs changes. Each
stage depends on a stamp in ``build/BLOCK/stamps/`` that holds the sha256 of
its inputs (the previous database, its scripts, the block's files and the
kit set-up), and ``flow/stamp.py`` rewrites a stamp only when a hash differs.
A comment edit in ``setup.tcl`` therefore reruns every stage. To work on a
later stage of an existing build, tell make that the earlier output is current
(``make views -o build/BLOCK/final.odb -o build/BLOCK/final.gds``).

Stages
------

``BLOCK`` defaults to ``voghera_mshr`` and ``THREADS`` to 4. Logs go to
``build/BLOCK/logs/``, with each stage's run time appended to ``times.txt``,
and reports to ``build/BLOCK/reports/``.

Every OpenROAD step but detailed routing runs at ``FLOW_THREADS``, 4,
whatever ``THREADS`` is, since its result can depend on the thread count:
the tree stage on one placement gave other hold buffers and macro clock
buffers at 4 threads than at 10, while global placement and placement gave
the same database (run record *Run AF*). The detailed router runs at
``THREADS`` (``ROUTE_THREADS`` in its sessions), in ``droute`` and in the
routing of the ``route`` and ``eco`` stages; ``THREADS`` also sets the
sign-off command's and the own checks' parallel jobs.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it does
     - writes
   * - ``kit``
     - ``kit/generate_kit.py``
     - kit set-up from the installed platform (see below)
     - ``build/kit/``
   * - ``synth``
     - ``synth.tcl``
     - flat synthesis with read_slang, one flop per element of each register
       array, flops named after their registers, LVT mapping for delay at the
       block's period, tie cells, port buffers
     - ``synth.v``
   * - ``floorplan``
     - ``floorplan.tcl``
     - outline from the block's core size, tracks, tie fanout, then the
       block's ``floorplan.tcl`` (macros, keep-outs, pins), taps, the block's
       ``pdn.tcl``, and the settings file for the floorplan check
     - ``floorplan.odb``
   * - ``scan``
     - ``scan.tcl``
     - every flop swapped for its scan twin, scan enable tied to ``scan_en``
     - ``scan.odb``
   * - ``global_place``
     - ``global_place.tcl``
     - timing-driven global placement with the ports in view (its
       electrical repair's buffers kept and spread), tie cells split again beside their
       loads, chains stitched in placement order by clock domain, port
       buffers, legalisation
     - ``global_place.odb``, ``.def``
   * - ``place``
     - ``place.tcl``
     - one buffer (the kit's macro pin buffer) for the pins that a net has
       on one macro, four or more, then electrical and setup repair with
       the placement margin, legalisation, reports and a picture
     - ``placed.odb``, ``.def``
   * - ``cts``
     - ``cts.tcl``
     - macro clock pins taken off, planned tree, one buffer beside each
       macro, sizing by arrival, tree builder for the other clocks, chains
       restitched by leaf, electrical repair of the enable nets that the
       gate copies share, setup and hold repair against the propagated
       clocks
     - ``clock_tree.odb``, ``cts.odb``
   * - ``grt``
     - ``grt.tcl``
     - global routing with the block's layer adjustments, comb guides for
       trunk nets that the router sent the long way, then (in a second
       session that reads the saved guides, when the block has a comb) one
       incremental repair on Steiner estimates (slew, setup, hold, slew
       again); a third session, on the saved guides, repairs slew and load
       on the global routes with ``block(grt_route_slew_margin_percent)``
       when the block sets it, and sizes for setup on them; a fourth reads the saved guides for the reports and
       the estimates of the correlation scripts
     - ``grt_routes.odb`` (with a comb), ``grt_repaired.odb``, ``grt.odb``
   * - ``droute``
     - ``droute.tcl``
     - detailed routing, stopped after ``route_passes`` passes with the
       markers that are left
     - ``droute.odb``
   * - ``route``
     - ``route.tcl``
     - rounds of marker repair: the wires of every net near a marker are
       dropped and routed again, within a margin that widens each round;
       the stage fails when markers are left after the last round
     - ``routed.odb`` (``route_unfinished.odb`` on failure)
   * - ``eco``
     - ``eco.tcl``, ``eco_extract.tcl``
     - rounds, each a session of its own: extraction (in a further
       session), the block's edits (first round), the split of spread nets,
       repair against the extracted parasitics, legalisation of changed
       cells only, rerouting of the nets they touch; a later round repairs
       what the routes of the one before broke
     - ``eco_roundN.odb``, ``eco.odb``
   * - ``final``
     - ``final.tcl``
     - filler cells, final database, DEF and netlist, extraction, final
       reports
     - ``final.odb``, ``.def``, ``.v``, ``.spef``
   * - ``gds``
     - ``flow.mk``
     - the kit's cell layouts merged under the final DEF by KLayout
     - ``final.gds``
   * - ``views``
     - ``views.tcl``
     - hand-off views (see below)
     - ``views/``

``ci-flow`` runs synthesis through global placement and then
``checks.tcl`` in every mode. That check fails on a constraint that matches
nothing, an unconstrained endpoint, a misplaced macro or an unconnected
supply pin.
``scripts/check_floorplan.py`` then holds the global placement to the
floorplan settings: the outline, a utilisation of at most
``block(placed_max_utilisation)``, the keep-outs, pins, macro rows, scan
chains and signal layers. ``make check-floorplan`` runs it on the placed
database. With ``--stage final`` it reads the final database and holds its
utilisation within ``block(utilisation_tolerance)`` of
``block(utilisation)`` (``make check-utilisation``).

The split of spread nets comes before repair. Every pin over
``block(eco_split_slew_ps)`` on the extraction names its net; a net of at
least ``block(eco_split_min_loads)`` loads whose loads lie in more than one
square of ``block(eco_split_span_um)`` about its
driver gets one ``block(eco_split_buffer)`` for each other square, at the
centre of that square's loads, and the loads in the driver's square stay.
While the driver's net still reaches a load more than twice the span away,
its loads are split again over squares of twice the span, and so on, with a
lone load getting its buffer half way from the driver: a single level left
one driver with wire to every far buffer of its net (run record *Run V*).
Repair alone buffers a net from its Steiner tree, which runs shorter and
lighter than the routed wire, and a buffer that it put beside the driver of
a spread net left its far loads slower than before (run record *Run S*).
A net with few loads is left to repair: split, its driver may be a flop's
weak output that then drives the long wire to a far buffer (run record
*Run T*). The report reader stops
on a line it cannot read (``make eco-split-bad``).

The ECO's repairs estimate every net they change from its Steiner tree, while
the unchanged nets keep their extraction. A net rerouted through a routed
block runs longer than a first route, so with ``block(eco_wire_scale)`` set
the ECO multiplies the signal wire's resistance and capacitance per micron
by that factor before it repairs. The block sets 1.5 from run T, where the
rerouted nets ran 2.37 times their bounding box at the 90th percentile
against 1.57 for first routes. Hold is repaired with the signal wire back
at the kit's table, since the factor reads a hold path slower than a short
route lays it (run record *Run V*: +10.0 ps on the scaled estimate, -0.1 ps
routed).

After ``repair_design`` the ECO reads the pins still over
``block(eco_split_slew_ps)`` on its estimates: repair leaves a net whose
estimate reads its wire as short enough for its driver, and such nets
routed up to 489 ps (run record *Run V*). Their nets are split as above
whatever their load count, with a lone load's buffer half way from the
driver, and ``repair_design`` runs again. Setup is then sized to
``block(eco_setup_margin_ps)`` (0 when unset), which covers what the
changed nets' routes give back.

The ECO runs in rounds, at most ``block(eco_rounds)`` (1 when unset). Each
round runs ``eco.tcl`` again in a session of its own, reads an extraction of
its input (``routed.odb``, then the round before's ``eco_roundN.odb``) and
writes ``eco_roundN.odb``. Its incremental global route can send a changed
net a long way round a congested region, and the estimates did not see it:
on run W, seven nets of the repair with one or two loads within 39 um ran
233 to 466 um and broke the slew limit at sign-off (run record *Run W*). A
round after the first changes nothing, and the rounds end, when its input
meets every slew and capacitance limit and has no negative setup or hold
slack (with the port margin) on the extraction; otherwise it repairs those
routes as read. A round after the first sizes setup to
``block(eco_late_setup_margin_ps)`` when the block sets it, since it routes
its changed nets through the regions where the first round's routes went
the long way. When the last round changes the block, a session of its own
extracts its result and reads the same figures, since nothing else would
read that round's routes; ``eco.odb`` is then the best of the databases
judged (``routed.odb`` and each round's result): first one with no setup or
hold miss (hold with the port margin), then the fewest slew and capacitance
misses, then the best setup slack, then the later one. The stage's log
lists each database's figures and the one kept.

A block may give the changed nets that such a route sends the long way
guides of their own (``flow/eco_guides.tcl``): with
``block(eco_guide_top_layer)`` set, a changed signal net whose global route
runs longer than ``block(eco_guide_detour)`` times its comb plus
``block(eco_guide_extra_um)`` gets guides along the comb (a bar on the
pins' median row, a column from each pin to it), widened by
``block(eco_guide_halo)`` gcells, on every routing layer from the second to
that top layer. This block leaves it unset: on run AA's routed database
each form tried left the first round's detailed route 5 to 27
times the markers of the global route's guides after five or six passes,
and was stopped (run record *Run AB*).

Detailed routing is bounded. The router's last passes work on the
remaining markers one window at a time, on one processor, and on run Z they
worked for 85 minutes on five markers at one spot without clearing them (run
record *Run Z*). So ``droute`` stops after ``block(route_passes)`` passes,
and ``route`` drops the wires of the nets at the markers and routes them
again, in rounds. Round 0 takes only the nets that the markers name; each
round N after it, up to ``block(route_repair_rounds)``, also takes every net
with a guide within N times ``block(route_repair_margin_um)`` of a marker on
the marker's layer or a neighbouring one. Round 0 comes first because a
round with a margin sends hundreds of nets through the crowded window at
once: on run AA's first detailed route, the 461 nets within 1 um of its 7
markers came back with 11,952 markers after the first pass and still 52
after the fifteenth, 46 minutes in, when that trial was stopped; round 0
then routed the 6 nets that the markers name again and cleared every
marker in 10 passes and 20 minutes (run record *Run AA*). The ECO stage bounds its detailed
route the same way and repairs its markers with the same rounds. Its marker reader stops on a line of
the router's report that it cannot read (``make route-markers-bad``).

Two switches on make's command line shorten a run. ``ROUTE_QUICK=1`` bounds
global routing to four congestion passes without repair and the first
detailed routing to ten passes, and leaves the ECO repair out unless the block has edits of
its own. ``ECO_REPAIR=0`` copies the routed database to ``eco.odb``
unchanged.

Block files
-----------

.. list-table::
   :header-rows: 1

   * - file
     - sourced by
     - contents
   * - ``design.json``
     - synthesis, sign-off
     - top module, RTL files, include folders, clocks, resets, bench, macros
   * - ``blocks/BLOCK/setup.tcl``
     - every stage
     - the ``block()`` settings below
   * - ``blocks/BLOCK/floorplan.tcl``
     - floorplan
     - macro placement, keep-outs and pin placement, with
       ``block(macro_groups)`` and ``block(pin_sides)``
   * - ``blocks/BLOCK/pdn.tcl``
     - floorplan
     - global connections and the pdngen grid, macro grids included
   * - ``blocks/BLOCK/clock.tcl``
     - cts
     - the ``clock()`` settings below
   * - ``blocks/BLOCK/route.tcl``
     - droute, route, eco
     - the passes of the first detailed route ``block(route_passes)``; the
       marker repair's rounds ``block(route_repair_rounds)``, the margin
       that each round adds ``block(route_repair_margin_um)`` and the passes
       of each round's detailed route ``block(route_repair_passes)``
   * - ``blocks/BLOCK/eco.tcl``
     - eco
     - ``block(eco_port_hold_margin_ps)``; the split of spread nets,
       ``block(eco_split_slew_ps)``, ``block(eco_split_span_um)`` and
       ``block(eco_split_buffer)`` and ``block(eco_split_min_loads)``; the detour
       factor ``block(eco_wire_scale)``; the sizing's setup margin
       ``block(eco_setup_margin_ps)``, and that of the rounds after the
       first, ``block(eco_late_setup_margin_ps)``; the most rounds
       ``block(eco_rounds)``; and, if needed, a proc ``eco_edits`` that runs
       before the first round's repairs
   * - ``blocks/BLOCK/constraints/flow.sdc``
     - every OpenROAD stage
     - the functional constraints with ``scan_en`` left free, so that
       placement and repair also see the shift paths' hold
   * - ``blocks/BLOCK/constraints/func.sdc``, ``shift.sdc``
     - ``ci-flow`` checks, ECO reports, views, sign-off
     - one file for each sign-off mode

The constraints are in ps and fF. Port budgets are given against the
register nearest the mean clock arrival (``at_mean_arrival`` from the
sign-off's SDC helper, which the SDC sources), so they follow the tree once
``::clock_tree_built`` is set. Every stage after the tree sets it. The
reference register is picked when the SDC is read, so a session that has
extracted parasitics should read them first, as ``views.tcl`` and
``signoff_endpoints.tcl`` do. The SDC must leave out
``set_driving_cell`` when ``::views_without_driver`` is set, because the
timing models would otherwise count the driver's delay into every arc.

The flow expects a few things of every block. Scan ports are named
``scan_in[N]``, ``scan_out[N]`` and ``scan_en``, and chain 0 takes the first
clock of ``block(scan_chain_clocks)``. Flops are the kit's ``DFFHQN`` cells
that have a scan twin, and the reset synchronisers' asynchronous flops stay off
the chains. The functional mode's SDC is ``func.sdc``, which the timing
models and the ECO reports read. Macros must be listed in the kit generator
(``MACROS``), and the block names their clock pins in
``clock(macro_clock_pins)``.

Settings
~~~~~~~~

``setup.tcl`` sets these in stage order. The values are those of
``voghera_mshr``, whose file explains each of them.

.. list-table::
   :header-rows: 1

   * - key
     - used by
     - meaning
     - voghera_mshr
   * - ``top``, ``threads``, ``constraints``, ``sdc``
     - every stage
     - top module, thread count (``FLOW_THREADS``), SDC folder, flow SDC
     - ``voghera_mshr``, 4, ``constraints/``, ``flow.sdc``
   * - ``clock_period_ps``, ``input_drive_cell``, ``output_load_ff``
     - synthesis
     - ABC's delay target and its port driver and load
     - 1250, ``BUFx2_ASAP7_75t_R``, 4
   * - ``cell_area_um2``, ``macro_area_um2``, ``utilisation``, ``aspect``
     - floorplan
     - the expected routed cell area and the macros' area, at which
       utilisation and aspect ratio the core is sized
     - 14,000, 17 x 8.36 x 28.0, 0.52, 1.6
   * - ``utilisation_tolerance``, ``placed_max_utilisation``
     - floorplan check
     - how far the routed utilisation may lie from ``utilisation``, and the
       bound on the placed utilisation
     - 0.01, 0.478
   * - ``core_width_um``, ``core_height_um``, ``core_margin_um``
     - floorplan
     - core, derived in ``setup.tcl`` on the row and site grid, and the ring
       between core and die
     - 235.0 x 146.9, 2.16
   * - ``row_um``, ``site_um``, ``macro_height_um``, ``macro_grid_um``
     - floorplan, checks
     - row and site pitch, macro height, and the grid that macro corners sit
       on so that their pins land on tracks
     - 0.270, 0.054, 28.0, 2.16
   * - ``macro_halo_um``, ``channel_um``, ``tap_row_min_um``
     - floorplan
     - keep-out around macros, channel between macro pairs, shortest row that
       still gets taps
     - 1.0, 10.0, 2.0
   * - ``macro_groups``, ``pin_sides``
     - block floorplan, floorplan check
     - macro groups (instance pattern, count, macros per row) and pins by edge
       and layer
     - five groups, three edges
   * - ``scan_column_um``, ``scan_chain_clocks``
     - scan stitching
     - width of the placement columns that chains follow, clocks in chain
       order
     - 6.0, ``pclk clk``
   * - ``place_density``
     - global placement
     - target density
     - 0.43
   * - ``macro_clock_pins``, ``ideal_macro_latency_ps``
     - global placement, place
     - the macros' clock pins, and their clock latency while clocks are ideal
       (the lead that the tree gives them; the tree stage sets none)
     - ``rclk wclk``, -25
   * - ``setup_margin_place_ps``, ``setup_margin_cts_ps``,
       ``setup_margin_route_ps``
     - place, cts, grt
     - setup repair margin of each stage, covering what it cannot see yet
     - 85, 65, 65
   * - ``hold_margin_ps``, ``max_hold_buffer_percent``
     - grt, eco
     - hold repair margin, and the limit on hold buffers as a share of the
       instances
     - 10, 25
   * - ``repair_max_utilisation``, ``slew_margin_percent``
     - every repair
     - utilisation that repair may not exceed, slew and load margin of the
       repair after the hold buffers
     - 0.70, 15
   * - ``grt_route_slew_margin_percent``
     - grt
     - slew and load margin of the repair on the saved global routes
       (left out when unset)
     - unset
   * - ``route_adjustment``
     - grt, droute, route, eco
     - share of each layer's tracks kept back for detailed routing
     - M2 0.35, M3 to M7 0.25

``clock.tcl`` sets the tree. The clocks in ``trunk_clocks`` get the planned
tree of ``flow/clock_trunk.tcl``: the grid of taps (``tap_grid``), the trunk
cells and their layers (``root_cell``, ``trunk_cells`` by depth from the
centre, ``tap_cell``, ``tap_fanout``, ``tap_span_um`` (the span of the
branches of one tap buffer, which stands at their centre),
``repeater_distance_um``, ``trunk_kinds`` (the levels whose nets take the
trunk's rule and comb guides, ``root trunk`` unless set),
``trunk_ndr_layers``, ``route_layers``; the trunk rule's width and spacing
as factors of each layer's own, ``trunk_ndr_width_factor`` and
``trunk_ndr_spacing_factor``, 1 and 2 unless set, where a width must be one
that the layer's width table allows), the comb guides that replace a trunk
net's global route where it runs longer than ``trunk_guide_detour`` times the
comb (``trunk_guide_layers``, the bar's horizontal layer and the columns'
vertical one), the buffer levels between tap and
leaf (``tap_levels``, a list of ``branch`` and ``level``, top first, each
with its cell, fan-out and span as ``KIND_cell``, ``KIND_fanout`` and
``KIND_span_um``), the leaf cells (``leaf_*``), the clock
gates and their sizes (``gate_pattern``, ``gate_clock_pin``, ``gate_cells``),
the size lists of each level (``sizes,KIND``), the sizing tolerance and
passes (``size_tolerance_ps``, ``size_passes``) and the leaf slew limit at
the slow corner (``leaf_slew_ps``). The clocks in ``builder_clocks`` get the
tree builder (``buffers``, ``root_buffer``, ``cluster_size``,
``cluster_diameter_um``, ``buffer_distance_um``). The macros' clock pins get a
buffer of their own (``macro_clock_pins``, ``macro_clock``, ``macro_buffer``),
fed from the input net of the nearest tree cell of kind ``macro_feed`` and
sized to arrive ``macro_lead_ps`` ahead of the median register. The file also
holds the hold margin of the repair after the tree (``hold_margin_ps``) and
the targets of ``scripts/check_clock_tree.py`` (``target_*``). That check
reads the tree stage's database on placement estimates, the global routing
stage's on its saved global routes (``--global-routes``), which show a
trunk arm that the router sent the long way round, and the final one on
its extraction. The router estimates from its own routes while its session
lasts, so with comb guides the global routing stage saves its routes and
repairs in a second session, which reads the saved guides and so sees the
trunk as detailed routing will lay it.

Kit set-up
----------

``flow/kit/generate_kit.py`` writes ``build/kit/`` from the platform in
``$FLOW_HOME/platforms/asap7``. It unpacks the Liberty files of the slow,
typical and fast corners (SS, TT, FF) for LVT, SLVT and the RVT groups that
the RTL and SDC name, and gives each corner a copy of the macro's single
typical view under a library name of its own. It writes black-box models of
the macros from their LEF and checks their pins against the Liberty. The
macros are those that the project's Makefile names in ``MACROS``. The layer
RC commands come from the block's committed ``blocks/NAME/layer_rc.csv``.
``kit.json`` and ``kit.tcl`` hold the same set-up for Python and Tcl.

.. list-table::
   :header-rows: 1

   * - list
     - rule
   * - don't-use
     - the platform's ``DONT_USE_CELLS`` and the generator's own patterns,
       each with its reason in ``dont_use.tsv``
   * - clock cells
     - LVT buffers from ``BUFx4`` to ``BUFx16f`` and inverters from ``INVx4``
       to ``INVx13``, root ``BUFx16f``
   * - hold buffers
     - ``BUFx2`` to ``BUFx4`` in LVT, the only buffers that hold repair may
       insert or size. The flow also takes the first for port and scan-out
       buffers.
   * - Vt rule
     - LVT first, SLVT for repair up to 25% of the standard cells, RVT only
       where the RTL or the SDC names a cell
   * - scan twins
     - ``DFFHQNx1`` to ``x3`` and their ``SDFH`` twins, with the asynchronous
       reset flops exempt

OpenROAD's ``repair_timing -hold`` picks one buffer, by delay per area,
from the buffers that are not don't-use, and sizes the buffers it inserts
among the same. ``repair_hold`` in ``common.tcl`` therefore marks every
other buffer don't-use for the hold step, sets the kit's don't-use list
again after it, and fails the stage when the step added any cell outside
the hold buffers (``make hold-buffers-bad`` shows both on a small case). We
chose the list from what the platform allows. ``BUFx2`` is its smallest
buffer and has the most delay per area, ``BUFx3`` and ``BUFx4`` let a
buffer be sized for a larger load, and LVT is the slowest Vt that repair
may use, since RVT is barred. The HB delay cells give about 2.7 times the
delay of a ``BUFx2`` for 1.4 times the area (``HB4xp67`` at FF), but the
platform's ``*xp*`` bars them and the kit keeps that bar.

Every stage report fails when SLVT passes its share. ``make check-cells``
prints the lists and holds the routed block to them
(``scripts/check_cells.py``). It fails on any cell that the don't-use list
bars (a scan twin, a clock gate, a tap, tie, fill or macro cell excepted),
on a clock net driven by anything but a clock cell, and on SLVT over its
share. It also counts hold repair's own cells (``holdN``) by master, since
a later setup or electrical repair may size one of them.

``flow/kit/layer_rc.py`` writes a first ``layer_rc.csv`` for a new block from
the platform's own figures. ``make fit-layer-rc`` refits the signal layers to an extraction of
the routed block (``flow/kit/fit_layer_rc.py``), and the table is committed
with the fit's source in each row.

The global-routing estimate is a sum of length times capacitance per layer,
so the fit works on the estimate's own lengths by layer. These include a stub
from every pin to the centre of its gcell, on the layer above the pin, and
the estimate gives vias no capacitance. ``grt_net_caps.tsv`` therefore holds
both the estimate's lengths (``M2_um``) and the global route's wires alone
(``M2_route_um``). The fit also prints the share that per-layer values would
reach on the route's wires, on the routed lengths, and on the routed lengths
with a via and a pin term. The estimate can carry none of these, so those
lines bound what a better estimate would gain.

Correlation
-----------

The flow's estimates are compared with extraction after routing, so that the
stage margins and the layer table can be judged. The stages write the inputs
(``correlation.tcl``) and ``make check-correlation`` compares them, with the
flow's own ``final.spef`` or sign-off's (``SIGNOFF_SPEF=``).

.. list-table::
   :header-rows: 1

   * - script
     - compares
     - passes when
   * - ``scripts/check_cap_correlation.py``
     - global-routing capacitance of each net (``grt_net_caps.tsv``) with the
       extracted one, routed layers from ``final_net_layers.tsv``
     - 90% of nets longer than 20 um lie within 15%
   * - ``flow/signoff_endpoints.tcl``, ``scripts/check_stage_margins.py``
     - slack of the 200 worst endpoints of placement, the tree and global
       routing with their slack on the extracted final layout
     - no endpoint loses more than its stage's setup margin

Hand-off views
--------------

``make views`` writes ``build/BLOCK/views/`` from the final database. Each
Liberty model is written in a session of its own, from the functional SDC
without driving cells. OpenSTA's ``write_timing_model`` sets the port delays,
external loads and derates aside while it works, so the arcs carry no OCV
derate and no uncertainty, and the top adds its own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``BLOCK.gds``
     - the final GDS (a link)
   * - ``BLOCK.lef``
     - abstract with pins, supply pins and obstructions
       (``write_abstract_lef -bloat_occupied_layers``)
   * - ``BLOCK_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF: setup and hold of each input, clock to
       output on a load table, minimum and maximum clock insertion
   * - ``BLOCK.v``
     - final netlist without fill, decap and tap cells
   * - ``BLOCK_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - links to the flow's single extraction (``final.spef``, OpenRCX with
       the platform's rules), since the kit has one RC corner
   * - ``BLOCK_func.sdc``, ``BLOCK_shift.sdc``
     - each mode's constraints as OpenSTA reads them, port budgets resolved
       against a register of this layout

``make check-views`` compares each model at SS and FF with the block's own
timing on the final database, in a fresh session without derates, and fails
on a difference over 5 ps (``scripts/check_views.py``).

Sign-off
--------

``make signoff`` rebuilds every stage through the GDS, runs the machine's
``signoff run`` on the final database with ``--record`` (its figures go to
``runs/signoff.csv``), and then every own check of the block, each in a make
call of its own and whatever the ones before it gave. A check that cannot
run, for want of a tool, a file or a report, fails. Each output is kept in
``build/checks/signoff/``. The target ends with a line for each of them,
pass or FAIL, and a count, and fails when any one failed. The block is
signed off only when ``make signoff`` passes.

.. list-table::
   :header-rows: 1

   * - target
     - holds
   * - ``check-clock-tree-final``
     - the clock tree targets on the final database and its extraction
   * - ``check-scan-shift``
     - shift through every chain of the final netlist
   * - ``check-four-state``
     - no control output unknown after reset, on the RTL
   * - ``check-cells``
     - the kit's cell lists and the SLVT share
   * - ``check-cap-correlation``
     - the global-routing capacitance against the extraction
   * - ``check-stage-margins``
     - each stage's setup margin against the extracted final timing
   * - ``check-views``
     - the hand-off views against the block's own timing
   * - ``check-floorplan``
     - the placed database against the floorplan settings
   * - ``check-utilisation``
     - the routed utilisation against the target

``make own-checks`` runs the same checks without the sign-off command, and
stops at the first that fails.

Starting a block
----------------

A new block needs its RTL listed in ``design.json`` and a folder
``blocks/NAME/`` with the files above. Copying ``blocks/voghera_mshr/`` and
replacing its settings, macro groups, pins, grid and constraints is the
quickest start. ``make place BLOCK=NAME`` then runs through placement, and
``make ci-flow BLOCK=NAME`` gives the checks. Settings that turn out to be
needed by every block belong in ``flow/``, read from ``block()``, and never
as a copy of one block's value.

The block's sign-off configuration goes in ``signoff/NAME.toml``. It includes
the locked limits ``signoff/NAME.limits.toml``, names the final database and
GDS under ``[files]`` and each mode's SDC under ``[[mode]]``, and lists the
block's crossings, allowed constant ports and inserted scan ports. Open
misses go in ``signoff/pending`` with their figure.
