# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![routed block, run L](runs/routed.png)

The block has been taken from RTL to GDS twice. Run F (RTL of commit
f55b046) was the first. Run L (run table and run record *Rebuild* in `runs/`) is
the rebuild with every fix that run F's sign-off asked for: `make gds
THREADS=8` on commit fcc9d07 from synthesis through detailed routing, then
the final stage on its routed database with the ECO repair left out (`make
gds ECO_REPAIR=0 THREADS=4` on commit f3de2de, whose flow differs from
fcc9d07 only in the ECO stage). `signoff run signoff/voghera_mshr.toml
--record` has judged run L whole, in both modes (`func` and `shift`). It
is not signed off: setup, hold, slew and the clock tree miss, and every
such item stands in `signoff/pending` with its figure. Routing, DRC, LVS,
the power grid and IR drop, structure, crossings, the netlist against the
RTL (`rtl`), equivalence and the gate simulation pass. The sign-off run
ended in SIGNOFF FAIL: rtl, structure, crossings and IR failed only because
their pending rows from run F were still listed, and those rows are now
removed; slack, clocks, electrical and three throughput goals stay open.

Run L places at a density just above the cells' mean, so that the logic
covers the core. At the earlier 0.50 a fifth of the core stayed empty and
global routing of the packed north band overflowed (116 gcells after 50
passes). Run L's global routing cleared all overflow in 18 passes, and
detailed routing ended with no violation.

Since run L the RTL has been revised from its reports (see *RTL freeze*):
replays ride on the fill transfers, only fill beats that must wait are
written into their bank, and R2 acts on a registered entry vector. The
clock tree is now built as planned, a trunk to sixteen taps with gates and
leaves below them, and the ECO stage routes incrementally. On the revised
RTL the bench meets every throughput goal. Run Q, the revised RTL with the
planned tree, reached global routing with no overflow and setup 113.6 ps
short at SS, and its detailed routing was stopped after 33 passes with 108
violations left (run record *Run Q*). Run R, run Q's placement with the
revised tree and a sizing pass on the global routes, meets setup at global
routing (+19.8 ps at SS, run record *Run R*). No run of the revised RTL has been
routed or judged by sign-off, so the layout figures below are still run L's
unless named.

## Targets and results

Bench figures come from `signoff run --only lock,design,bench` and
`--only mutants` on the revised RTL (commit 1462985, RTL of 1311aed), and
coverage from the bench's commit 5a13337. Layout figures come from run L: timing, slew,
clocks, IR, DRC and LVS from `signoff run signoff/voghera_mshr.toml
--record` on its final database (`runs/signoff.csv`), the rest from the
flow's reports and the own checks on that database.

| target | specification | measured (run L unless named) | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | run L: -267.2 ps, 1,651 of 33,025 endpoints, -116 ns in all (sign-off); run Q at global routing: -113.6 ps, -1.5 ns; run R at global routing: +19.8 ps, no negative slack (flow estimates) | open |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | -26.0, -34.9 and -39.4 ps; 13, 27 and 119 endpoints (sign-off) | open: the ECO repair was left out |
| slew | 320 ps | 485 pins over at SS, worst 760 ps; one capacitance miss (sign-off) | open |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 1000 (bench run `workload`: every path offered its rate at once, 40-cycle fabric round trip) | met |
| snoops per 1000 cycles | >= 1000 | 1000 (`workload`) | met |
| fill lines per 1000 cycles | >= 500 | 500 (`workload`, its window B with a data flit due every cycle) | met |
| victim lines per 1000 cycles | >= 500 | 500 write-back lines (`workload`, snoops answered without data); with 16% L2 data answers and 8% victim-buffer answers (`shared`) 257 write-backs, 159 and 84; the first pass's mix (`stress`) 967 requests and 496 fill lines | met |
| cells | about 60,000 synthesized at 32 entries (plan, revised size); at most 96,000 (locked limits) | 62,424 at synthesis on run N (run L: 59,837); 81,191 standard cells routed on run L (taps, fill and decap aside) | met |
| outline | 1.6:1, long axis east-west, 52% utilization; die at most 37,000 um2 | run L: core 228.5 x 142.8 um (die 232.8 x 147.2), 53.9% routed. Run N's outline for the revised RTL: core 235.0 x 146.9 um (die 239.3 x 151.2, 36,187 um2), 50.5% at global routing | open: fixed from the first routed pass of the revised RTL |
| SLVT share | <= 25% of cells | 3.2% of 81,191 (`check_cells.py` on run L's final DEF) | met |
| power | from the workload run's activity | 74.5 mW for the block, 7.15 W for 96 copies, at TT (run L's database, activity of window A from the RTL of 4b0baa6, `doc/integration.rst`) | an estimate, since each macro counts at its given 2 mW and gated clocks count as always on |
| static IR drop | 2.5% per rail, 2 mW per macro | passes (sign-off), fed over 21 M9 pin shapes per net | met; an estimate, since the macro's power is only the figure given |
| clock tree | insertion <= 350 ps at SS, skew <= 50 ps, port registers within 62.5 ps of their mean, clock pin slew <= 60 ps at TT | run L: clock slew 172.3 ps at TT, port spread 121 ps at SS (sign-off). The planned tree on run Q's placement after the tree stage's repair (run R, `make check-clock-tree`, placement estimates): registers 313.5 to 367.8 ps at SS, skew 38.7 ps, port spread 26.3 ps, slew 40.4 ps at TT (run records *Clock insertion delay*, *Run R*) | open |
| routing and DRC | no marker | pass (sign-off) | met |
| LVS | no class of error beyond a stock block's | pass (sign-off) | met |
| coverage | 90% of lines and branches | 100% and 100% | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (commit 6474003); the survivor, a drain flag's reset value, is proved to change no output (`make prove-mutants`) | met |
| scan shift through every chain | simulated | 16 chains (60 bits on `pclk`, 1,011 to 1,025 on `clk`) shift through run L's final netlist (`scan_shift.py`, 177 s) | met |
| four-state reset | no control output unknown | 20 of 20 control outputs known (`four_state.py`) | met |
| capacitance estimate | within 15% on 90% of nets > 20 um | 81.5% of 18,211 nets: run L's global routes re-estimated with the table refitted to sign-off's SS extraction (79.1% with the previous table); no layer table reaches 90% on run L (run record *Layer RC correlation on run L*) | open |
| stage margins | no endpoint loses more than its stage's margin | run L against sign-off: 164, 129 and 200 of each stage's 200 worst endpoints lose more than 60, 40 and 20 ps (post-route median 46.5 ps); the margins are set on the first routed pass with the planned tree | open |

The macro has only a typical timing view, so every timing figure above that
passes through a macro is an estimate, and so are power and IR drop.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- setup at SS: run L read -267.2 ps at sign-off. Run Q, the revised RTL
  with the planned tree, reads +27.8 ps after the tree stage's repair and
  -113.6 ps at global routing (41 of its 200 worst endpoints fail, -1.5 ns
  in all; run record *Run Q*). Its worst paths run from the request skid
  into R2's victim hit and into the snoop pipeline's victim and entry
  compares; repair closes them on Steiner estimates (+4.4 ps) and the
  global routes add about 110 ps of wire. A second session at global
  routing now sizes for setup on the global routes: run R reads +19.8 ps
  there, with no negative slack (run record *Run R*). Run P's loss at the
  tree stage
  (-276.3 ps, on unbuffered enables shared by gate copies) is fixed by an
  electrical repair in that stage;
- detailed routing of the revised RTL with the planned tree has not
  converged: run Q's router stayed between 108 and 174 violations from its
  fifth pass to its thirty-third, where run L reached none in eight. The
  router now writes its violation report every five passes, so the next
  run shows where they sit;
- hold, slew, clock slew and port spread are judged on run L, where the
  ECO repair was left out. The ECO stage now routes incrementally: on run
  L's routed database it repaired and routed clean in one attempt
  (L-eco2: setup -171.3 ps, hold -73.4 ps at FF, 98 slew pins at SS, run
  record *Incremental ECO routing*);
- the planned tree misses insertion delay on placement estimates: on run
  Q's placement the tree alone reads registers at 310.3 to 360.1 ps at SS
  against 350, and 313.5 to 367.8 ps after the tree stage's repair (run R),
  with skew, port spread and clock pin slew within target.
  88 ps of the latest path is trunk wire at the clock row's 25.4 ohm/um,
  where the layer rows of M5 to M7 read 12 to 19 ohm/um. From run S the
  trunk keeps the layers' own width at double spacing, because double width
  is not in the width tables of M5 to M7 and left run Q's detailed routing
  stuck on "Rect Only" violations on M5. No extraction of the routed trunk
  exists yet (run record *Clock insertion delay*);
- the capacitance estimate is within 15% on 81.5% of long nets against
  90%, and no layer table does better on run L. The estimate's length per
  net is what costs the share: the pin stubs account for 1.2 points, and
  even the routed lengths by layer reach only 89.3% with per-layer values.
  Passing 90% needs a via and a pin term (90.7% on routed lengths), which
  OpenROAD's global-routing estimate does not offer;
- stage margins miss on run L, and are set on the first routed pass with
  the planned tree;
- one control mutant survives in sign-off's draw: the reset value of a
  drain flag, which `make prove-mutants` proves to change no output.
- power (74.5 mW, 7.15 W for 96 copies) is taken on run L's database with
  the activity of the newer RTL, where 485 of 15,397 flops find no RTL bit.
  It is taken again on the final run. OpenSTA counts every gated clock as
  running in every cycle, where the workload opens the gates in 10.9% of
  them, so the clock tree's 9.8 mW is an upper bound.

## RTL freeze

The RTL was first frozen at commit f55b046, the RTL of run F, with one
change after it (6ddb02c, the core reset state on a register of its own
before it crosses to the APB side, from sign-off's crossings check on
run F). After freeze an RTL change needs a reason from a report, a review
or a failing test. The reports of runs L and N and the bench gave the
reasons for the changes below, and the RTL is frozen again at commit 4b0baa6, which holds all of them.

| change | commits | reason |
|---|---|---|
| A fill transfer carries a return beat, a replay answer or both (`l2_fill_ret_valid`, `l2_fill_rpl_*`), so replays take no return slot. A replay waits while a half of a line without pending stores waits in the fill buffer. | a9c2635, 687fbb7 | `l2_fill` carried 5,978 return transfers, 535 replays and 487 idle cycles in 7,000, so the fill path could not reach one line every two cycles while requests were replayed (427 lines a kcycle) |
| F1 decides whether a fill beat leaves at once or waits, and only a waiting beat is written into its bank. A three-entry skid behind the `l2_fill` output register, with four west slots counted at F1, keeps every beat that skipped its write when `l2_fill_ready` falls. | 9511de1 | fills waited behind same-bank store writes in 756 of 7,000 cycles |
| R1 registers the entry vector that R2 acts on (`r2_hit`), chosen between the CAM match and the entry of the request in R2, on the free-running clock; the pending-store count picks among precomputed values. | 3fec810, a76203f | the path from `u_alloc.r2_prev_match` to the entry states spent 1.23 ns of data in 17 stages at SS, and 775 of 1,198 failing endpoints at global routing started there |
| The lowest free entry is a register whose next value is formed both for an allocation and for none, so R2 allocates from flops; assertions check that the fill path frees at most one entry a cycle and only one in use | 8846740, 3789694 | run N: the free-entry pick, mapped as a chain of OR gates, set the worst paths at global routing (-244.0 ps into the subentry macros and the CAM gate enables) |
| A dropped first half of an L2 snoop data answer drops its second half too | 1311aed | bench run `snoop_reuse`: the second half answered a snoop forwarded between the halves with the same id |

After that freeze one change followed, from run S's stage margins (run
record *Run S*):

| change | reason |
|---|---|
| The fill engine's in-flight masks are registers: the pick's entry and half, decoded when the pick is loaded, and the engine's beat in F1, loaded from them when the beat issues. | run S's losses ask for a placement margin of 85 ps. Placed with a margin of 90 ps, run S's RTL kept its longest path at +74.0 ps, from `u_fill_path.f1_half` through the decode of all 32 entries and six levels of five-input ORs into the engine's next pick. With the change and the 85 ps margin the longest placed path is +85.7 ps, into the fill buffer's valid-bit macro, and no endpoint is under 85 ps (`make place THREADS=6`) |

With the change the bench passes with every run (`signoff run --only
lock,design,bench,coverage`, 16 of 16 bench items, 100% line and branch
coverage) and `--only mutants` passes (a drain flag's reset value survives,
as before). Run S was built on 4b0baa6's RTL, before the change.

On 4b0baa6's RTL the bench passes with every run (`signoff run --only
lock,design,bench`, 16 of 16 items), as do line and branch coverage (100%
and 100% on the pick's commit 3789694), the reference model's tests and the
four-state reset check. Synthesis counts 62,726 cells at the pick's commit
(run L: 59,837).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs the Debian package `rumur`; CI installs pytest and
matplotlib (for the correlation and stage-margin pictures) through pip.

## Use

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run signoff/voghera_mshr.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with its checks (`make ci-flow`), the four-state reset simulation
(`make check-four-state`), the check that `flow/` names nothing of the block
(`make check-flow-generic`), every own check on its bad case
(`make checks-bad`), and `signoff run --early` on the placed database. Other
targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | flow stages, each saving a database under `build/voghera_mshr/` |
| `make ci-flow` | synthesis through global placement, SDC and macro and supply checks, the floorplan check and its bad case |
| `make model` | the two Murphi models (outside CI) |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | clock tree, global and detailed routing, ECO against the block's own extraction, fill and extraction, GDS; `ROUTE_QUICK=1` bounds the routing passes, `ECO_REPAIR=0` keeps the routed database unrepaired (as run F was built) |
| `make signoff` | every stage through the GDS at `THREADS`, then `signoff run signoff/voghera_mshr.toml -j THREADS --record` (`RELEASE=1` adds `--release`) |
| `signoff run signoff/voghera_mshr.toml` | the whole sign-off, both modes, on `build/voghera_mshr/final.odb` and `final.gds`; only SIGNOFF PASS is signed off |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode (`doc/integration.rst`) |
| `make check-views` | each Liberty model at SS and FF against the block's own timing, within 5 ps |
| `make check-flow-generic` | `flow/` names nothing of this block |
| `make workload-activity` | the bench's workload run with its dump, and a SAIF of the block over window A (`build/activity/workload.saif`) |
| `make power-report` | power at TT by unit, for the block and its 96 copies (`ACTIVITY=` a VCD or SAIF, `SCOPE=` the block's instance in it); fails when fewer than 95% of the flops find their RTL bit |
| `make prove-mutants` | Yosys and ABC equivalence of the block with and without each mutant that no port can see (`tests/cases/mutant_proofs`) |
| `make check-clock-tree` | insertion delay, skew on register paths, port registers about their mean and clock pin slew at SS, TT and FF, with the tree's power, on the tree stage's database (`check-clock-tree-final` on the final one with its extraction) |
| `make clock-stages` | insertion delay of the planned tree at SS by depth and kind of cell (wire, cell, fan-out, span, slew, masters) and the path to the latest register, on `clock_tree.odb` or `STAGES_ODB=` |
| `make own-checks` | the clock tree on the final database, scan shift through every chain, four-state reset, cell lists and SLVT share, capacitance and stage-margin correlation on the routed block |
| `make fit-layer-rc` | fits `blocks/voghera_mshr/layer_rc.csv` to the block's own extraction |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. The block is flat, so no flat-timing script is needed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the models of the macro and clock-gate cell |
| `model/` | Python reference model and the Murphi models |
| `flow/` | reusable flow library and kit set-up generator (`doc/flow.rst`) |
| `blocks/voghera_mshr/` | the block's setup, floorplan, power grid, clock and ECO files and constraints by mode |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review, models, integration notes |
| `runs/` | run table, run records, layout picture |
| `scripts/`, `tests/` | own checks and their test cases |
