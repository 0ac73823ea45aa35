Layer RC correlation on run L
=============================

The layer table feeds the wire estimates of placement, the clock tree and
global routing. The requirement wants the global-routing capacitance within
15% of the extracted one on 90% of the nets longer than 20 um. Run L reads
81.5% against sign-off's SS extraction, and this record shows why no layer
table can reach 90% on run L's global routes. Sign-off's TT and FF
extractions of run L are the same file as the SS one, so the figures hold at
every corner.

What timing sees
----------------

At global routing the flow times with the parasitics of ``estimate_parasitics
-global_routing`` and the table's ``set_layer_rc`` values. ``write_net_caps``
reads each net's wire capacitance from OpenSTA after that estimate. This is
the figure that ``report_net`` prints and that delay calculation reduces, so
``grt_net_caps.tsv`` holds the timing's own capacitance and not a sum of its
own. For the worst net of run L::

    Net net9341
     Wire capacitance: 14.7961-14.7961
     Number of pins: 48

and ``grt_net_caps.tsv`` gives 14.796 fF. Estimating run L's saved
``grt.odb`` again with the table that run L was built with (commit fcc9d07)
gives the wire capacitance of run L's own ``grt_net_caps.tsv`` on all 82,902
nets, and the same worst setup slack (-215.45 ps) as run L's global-routing
report.

OpenROAD builds that estimate from three parts:

- every wire of the global route, at its layer's capacitance from the table;
- vias, with resistance only, since ``set_layer_rc -via`` takes no capacitance;
- a stub from every pin to the centre of its gcell (gcells are 0.57 um
  here), on the layer above the pin, which is M2 for a cell pin.

The estimate is thus a sum of length times capacitance per layer, and a layer
table can only weigh the estimate's own lengths. ``write_net_caps`` now
writes the global route's wires by layer (``M2_route_um``) beside the
estimate's lengths (``M2_um``), so the stubs can be told apart.

Residual
--------

.. image:: cap_correlation_run_L.png

The picture and the tables below come from ``scripts/check_cap_correlation.py``
with the committed table. The residual rises with the estimate's length error
and falls as the vias per micron rise::

    by vias per 10 um of routed wire
    vias               nets   within   median     10th     90th
    0 to 2             1924    65.5%    +6.5%    -9.4%   +32.8%
    4 to 6             2454    86.6%    +0.5%    -9.4%   +17.7%
    6 and more        11030    84.2%    -5.0%   -13.2%   +16.3%

    by the estimate's length, pin stubs included, over the routed length
    ratio              nets   within   median     10th     90th
    0.9 to 1           5357    86.5%    -8.6%   -15.0%    +6.8%
    1 to 1.1          11676    83.6%    +0.3%    -9.8%   +20.1%
    1.1 to 1.3          835    52.9%   +14.2%    +2.1%   +29.0%
    1.3 and more        333     0.6%   +82.2%   +41.4%  +120.8%

    by pins on the net
    21 to 50            695    40.9%   +18.1%    -1.9%   +87.5%
    51 and more         160     0.0%   +84.5%   +43.3%  +115.4%

The stubs make up 43,340 um of the estimate's 192,159 um on M2, against
132,767 um of routed M2. On nets of many pins in a few gcells they dominate:
net9341 has 31.0 um of stubs, 21.1 um of M2 wire and 24.5 um of M3 wire,
where detailed routing used 7.6 um of M2, 24.1 um of M3 and 2.3 um of M4.

Nets with few vias per micron are estimated high, and nets with many vias
low. This is not a length error, since the trend stays when the layer values
weigh the routed lengths instead. The extracted capacitance per micron
differs between them, because vias and pin landings add capacitance that the
estimate has no term for. Across the long nets the extracted capacitance per
routed micron runs from 0.170 to 0.225 fF (10th to 90th percentile, median
0.203), so a net whose estimated length is a few percent off is easily pushed
past 15%.

Bounds
------

``flow/kit/fit_layer_rc.py`` fits per-layer values on the estimate's lengths,
which is what the table can change. It also fits them on lengths that the
estimate does not have, to bound what a better estimate would gain. Each
line puts the most nets within 15% (least absolute error, then the
coordinate search).

.. list-table::
   :header-rows: 1

   * - lengths weighed by the per-layer values
     - within 15%
     - median
     - 10th, 90th percentile
   * - the estimate's lengths (the committed table)
     - 81.5%
     - -1.7%
     - -12.4%, +20.6%
   * - global-route wires without the pin stubs
     - 82.7%
     - -1.3%
     - -12.1%, +18.9%
   * - each net's estimated length in the routed layer shares
     - 82.0%
     - -1.5%
     - -12.1%, +20.6%
   * - each net's routed length in the estimate's layer shares
     - 88.8%
     - -3.7%
     - -12.1%, +14.2%
   * - routed lengths
     - 89.3%
     - -4.2%
     - -12.2%, +13.4%
   * - routed lengths, with 0.0355 fF per via and -0.0778 fF per pin
     - 90.7%
     - -2.5%
     - -10.8%, +11.0%

Removing the stubs would gain 1.2 points. The layer mix costs little,
because the signal layers' values lie close together (0.175 to 0.209 fF/um).
The length of each net costs the most: with the routed length per net the
table would reach 88.8% even in the estimate's layer mix. Exact routed
lengths by layer still give only 89.3%, and only a via and a pin term on top
of them pass 90%.

Result
------

.. list-table::
   :header-rows: 1

   * - run L against sign-off's SS extraction
     - before
     - after
   * - table
     - committed table (add6a56)
     - unchanged
   * - nets longer than 20 um within 15%
     - 14,849 of 18,211 (81.5%)
     - 14,849 of 18,211 (81.5%)
   * - median, 10th and 90th percentile
     - -1.7%, -12.4%, +20.6%
     - -1.7%, -12.4%, +20.6%

The table is not changed. ``make fit-layer-rc`` on run L's new inputs
writes it again byte for byte.

The target is not reachable on run L with what the flow can set. It would
need an estimate whose length per net follows detailed routing within a few
percent, and that carries via capacitance and draws no stub to the gcell
centre. OpenROAD's global-routing estimate offers none of these. A
``set_load`` on a net is a figure per net and takes precedence over the net's
parasitics in OpenSTA, so it cannot serve as a pin term. Even exact routed
lengths with via and pin terms reach only 90.7% on run L.

Commands
--------

Run L's ``grt.odb``, ``final_net_layers.tsv`` and sign-off's ``SS.spef`` were
copied into a build folder of their own. ``write_net_caps`` ran on the saved
``grt.odb`` after ``load_stage grt`` and ``estimate_parasitics
-global_routing`` (about 8 min at three threads, about a minute more than
before for the route's wires). The fit and the check are::

    python3 flow/kit/fit_layer_rc.py --table blocks/voghera_mshr/layer_rc.csv \
      --spef SS.spef --layers final_net_layers.tsv --estimate grt_net_caps.tsv --run L --out layer_rc.csv
    python3 scripts/check_cap_correlation.py --estimate grt_net_caps.tsv --spef SS.spef \
      --routed final_net_layers.tsv --picture cap_correlation.png --label "run L"

Not checked
-----------

- The bounds are fitted on the nets that they are judged on. Fitted on a
  random half of run L's long nets (three draws), the estimate's, the routed
  and the routed with via and pin terms lose at most 0.6 points on the other
  half (81.0 to 81.6%, 89.0 to 89.2% and 90.3 to 90.4%).
- The route columns of ``grt_net_caps.tsv`` have been written only on run L's
  saved database, not inside a full global-routing stage.
- The estimate's resistance is not compared with the extraction. The fit
  compares the table's layer values on routed lengths only.
- Runs N to P, with the planned tree, have no routed extraction and are not
  measured.
