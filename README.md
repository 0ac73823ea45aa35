# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![routed block, run AE](runs/routed_run_AE.png)

## Status

Setup at SS is open on a build at the default thread count
(`signoff/pending`). Run AE's figures below were made with `make signoff
THREADS=14`, and the clock tree stage gives another database at another
thread count (run record *Run AF*), so they do not stand for a build at
the default `THREADS=4`: a sign-off of e1e7e0d built that way read setup
-12.0 ps in `func` at SS on one endpoint. Two changes followed:

- every OpenROAD step but the detailed router runs at 4 threads whatever
  `THREADS` is (7caf891), so a build is the same layout at any `THREADS`;
  the router read the same marker counts at 4 and 11 threads through 80%
  of its second pass (run record *Run AG*);
- the ECO stage judges its last round's routes on an extraction and keeps
  the best database that it judged, with up to four rounds and a setup
  margin of 15 ps in the rounds after the first (9430dc2, 7caf891).

Run AG, the rebuild with both, routed with no marker, but its ECO has not
met setup: on the extraction -304.9 ps after its first round, -22.4 ps
after its second and -14.7 ps after its third, whose routes gave back 39.5
and 33.0 ps against their estimates. It was stopped in the fourth round,
before the judge and before sign-off (run record *Run AG*).
Stage times on the machine of runs AF and AG were about three times run
AE's (tree 1,247 s, global routing 2,080 s, detailed routing 5,450 s, ECO
round 1 4,323 s).

Run AE is the last rebuild that reached sign-off: `make signoff
THREADS=14` on a clean checkout of 8cb004e (RTL of 69e4656), on a copy of
run AD's build folder. It ended in SIGNOFF OPEN with 27 groups passed,
DRC, LVS, routing, slack, clocks, IR drop and the RTL groups among them,
and electrical open on three slew pins, which stand in `signoff/pending`.
Setup was +12.6 ps and hold +10.0 ps at sign-off, utilization 48.8%. Of
the own checks, the clock tree, scan shift, four-state reset, cell lists,
stage margins, views and the placed floorplan pass, and the routed
utilization and the capacitance correlation fail (both in
`signoff/pending`).

Three flow settings decide this layout:

- Global placement sees the ports (8cb004e). With `-skip_io` the placer
  had run none of its timing-driven passes, so the placement repair
  added 7,314 buffers after it in spots that it had already filled, and
  run AD's detailed routing stalled in the CAM key region with 8,243
  markers after eight passes. Run AE's placement keeps the repair's
  buffers in global placement and spreads them, and its detailed routing
  ended with no marker after ten passes in 27 minutes.
- The repair on the saved global routes (`grt_route_slew_margin_percent`)
  is left unset for this block. It runs in `flow/grt.tcl` when a block
  sets it, as at ad6da78 (run AC).
- The ECO's guides along the comb (`flow/eco_guides.tcl`) are left unset.
  They run when a block sets `eco_guide_top_layer`, as at a24dac1,
  4625855 and ebed908 (run AB).

The RTL changes mend seven faults, each with a bench run that fails on the
RTL before it (design review, findings 23 to 26, and *Voghera-MSHR
interface*):

- the return engine reads within a cycle of waiting at the full fill rate
  (`return_under_data_stream`);
- SnpMakeInvalid that hits a victim is answered with SnpResp I and
  invalidates it (`make_invalid_victim`);
- a victim is never taken behind an L2 data answer that waits for TX DAT
  credits, so requests and dataless answers no longer wait for them
  (`requests_without_data_credits`);
- a Comp beside an unexpected RX DAT flit of the same TxnID completes its
  upgrade (`comp_beside_unexpected_data`);
- ERR_SNPRSP counts two dropped answers in one cycle (`snoop_answer_errors`);
- ENTRY_STATE keeps state 3 once an entry has returned
  (`entry_state_returned`);
- S2's SnpResp I goes on TX RSP lane 1 ahead of the L2's dataless
  answers, so a SnpMakeInvalid of a victim no longer stops the snoop
  pipeline: at the rated mix 1000.0 snoops per 1000 cycles against 669.0
  (`snoop_rate_with_victim_answers`).

The bench's checker follows the interface's crossing rule, judges crossings
and replays from the cycle in which the block takes in each L2 answer, and
runs the reset line at seeds 1 to 3 and the random run at seeds 2 to 4,
with the `pclk` phase drifting against `clk` and a reset in every `clk`
cycle of a crossing access. Hold repair keeps to the hold-buffer list
(BUFx2, BUFx3 and BUFx4 in LVT, no delay cells), `make signoff` runs every
own check after the sign-off command, and the placed and routed
utilization are held to bounds derived from the 52% target (*Voghera-MSHR plan*, section Utilization targets).

## Targets and results

Figures come from run AE, made at 14 threads, unless a row says
otherwise: `signoff run signoff/voghera_mshr.toml -j 14
--record` on its final database (`make signoff THREADS=14`,
`runs/signoff.csv`) and the own checks on that database, run beside it at
two threads each. The bench figures are those of the sign-off's bench
group.

| target | specification | measured (run AE) | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | run AE at 14 threads: sign-off's slack group passes every item in `func` and `shift` (worst +12.6 ps). A build at the default thread count is another layout: on e1e7e0d its sign-off read -12.0 ps in `func`, and run AG's ECO read -14.7 ps after its third round and was stopped (runs *AF*, *AG*). Paths through a macro are estimates, since its view is typical only | open (`signoff/pending`) |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | sign-off's slack group passes every item (worst +10.0 ps); the flow's extraction reads +10.0 ps | met |
| slew | 320 ps | 3 pins at SS in both modes, none at TT or FF: `hold26551/A` 351.4 ps, `wire24905/A` 339.2 ps and `place12736/A` 322.8 ps; no capacitance miss. The ECO's third and last round left them on its own estimate | open |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 1000 (bench run `workload`: every path offered its rate at once, 40-cycle fabric round trip) | met |
| snoops per 1000 cycles | >= 1000 | 1000 (`workload`); 1000 at the rated mix with one snoop in twelve a SnpMakeInvalid of a waiting victim, lane 1 carrying 916 SnpResps (`snoop_rate_with_victim_answers`) | met |
| fill lines per 1000 cycles | >= 500 | 500 (`workload`, its window B with a data flit due every cycle) | met |
| victim lines per 1000 cycles | >= 500 | 500 write-back lines (`workload`, snoops answered without data); with L2 data answers and victim-buffer answers (`shared`) 272 write-backs, 156.3 and 71.7 answers and 1000 snoops per 1000 cycles; the first pass's mix (`stress`) 951.6 requests and 499 fill lines | met |
| cells | about 60,000 synthesized at 32 entries (plan, revised size); at most 96,000 (locked limits) | 63,412 at synthesis (Yosys); 79,288 standard cells routed (taps, fill and decap aside); sign-off's size group passes | met |
| outline | 1.6:1, long axis east-west, 52% utilization; die at most 37,000 um2 | core 235.0 x 146.9 um (die 239.3 x 151.2, 36,187 um2); 48.8% routed (cells without fill, decap and taps, plus macros, over the core), outside 51% to 53% (`make check-utilisation`) | open: utilization |
| SLVT share | <= 25% of cells | 0.4% (290 of 79,288, `check_cells.py` on the final DEF) | met |
| power | from the workload run's activity | sign-off's power group passes (140.15 mW at TT with its own simulation's activity). `make power-report` was not run on run AE; on run W it read 73.00 mW for the block at TT | an estimate, since each macro counts at its given 2 mW |
| static IR drop | 2.5% per rail, 2 mW per macro | 2.49% on VDD and 2.28% on VSS (sign-off's ir group passes) | met; an estimate, since the macro's power is only the figure given |
| clock tree | insertion <= 350 ps at SS, skew <= 50 ps, port registers within 62.5 ps of their mean, clock pin slew <= 60 ps at TT | the project's check on the flow's extraction of the final database (`make check-clock-tree-final`): registers 265.0 to 341.2 ps at SS, skew 46.7 ps at SS on 30,379 register paths (35.0 ps at TT, 28.1 ps at FF), port registers within 26.8 ps of their mean, clock pin slew 41.2 ps at TT; sign-off's clocks group passes | met |
| routing and DRC | no marker | both pass (sign-off); detailed routing ended with no marker | met |
| LVS | no class of error beyond a stock block's | pass (sign-off; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins) | met |
| coverage | 90% of lines and branches | sign-off's coverage group passes | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | sign-off's mutants group passes, with one control survivor, a drain flag's reset value, which is proved to change no output (`make prove-mutants`) | met |
| scan shift through every chain | simulated | 16 chains, 16,477 flops, shift through the final netlist (`make check-scan-shift`, 110 s) | met |
| four-state reset | no control output unknown | 21 of 21 control outputs known (`four_state.py`) | met |
| capacitance estimate | within 15% on 90% of nets > 20 um | 68.5% of 17,821 nets against the flow's extraction of the final database; no layer table reaches 90% with OpenROAD's global-route estimate (run record *Layer RC correlation on run L*) | open |
| stage margins | no endpoint loses more than its stage's margin | against the flow's extraction, margins 85, 65 and 65 ps: none of each stage's 200 worst endpoints over its margin (worst loss 78.1, 56.7 and 59.2 ps; `scripts/check_stage_margins.py`) | met |
| hand-off views | each Liberty model within 5 ps of the block's own timing | no difference over 5 ps (`make check-views`) | met |

The macro has only a typical timing view, so every timing figure above that
passes through a macro is an estimate, and so are power and IR drop.

## Open items

Every miss stands in `signoff/pending` with its figure and cause:

- setup at SS on a build at the default thread count: -12.0 ps on one
  endpoint for e1e7e0d; run AG, with the fixed thread count and the
  judged ECO, read -14.7 ps after its ECO's third round and was stopped
  before sign-off. The ECO's incremental routes give back more than its
  margins: 39.5 and 33.0 ps in run AG's second and third rounds, 11.5 and
  13.9 ps in run AE's late rounds.

- slew: 3 pins at SS, worst 351.4 ps at the input of a hold buffer. The
  ECO's first round left -281.7 ps of setup and 39 slew misses on its
  extraction, since its incremental route sent some repaired nets the
  long way, and its second and third rounds repaired those routes as
  extracted; the third left these three pins on its own estimate.
- utilization: 48.8% routed against 52% within one point. The outline
  was drawn for the cell area of the earlier placements, whose repair
  added 7,314 buffers after global placement; with the placer's own
  buffers the block needs about 5% less cell area. A smaller outline has
  not been tried.
- capacitance estimate: 68.5% of the long nets within 15%, against 90%.
  No layer table reaches 90% with OpenROAD's global-route estimate, which
  has no via or pin term.

The bench's `registers` run reads the registers as reset leaves them
without a reset of its own, so it fails when it runs after another test
in one simulation (`workload,registers` reads REPLAYS 0x3b and an
ENTRY_STATE of 0x43). Each run line of the bench starts it first, so the
list passes, and the run has not been given a reset of its own.

The ECO stage estimates a changed net at 1.5 times its Steiner wire, so
its first round does not see the detours of its own incremental route;
the rounds after it repair them as extracted (run records *Run X* and
*Run AB*). Power counts each macro at its given 2 mW.

## Earlier runs

Runs F, L, S, T, V, W, X, Y and AA reached GDS, and runs F, L, T, W and
AA went through the sign-off command (run V's was stopped after 80
minutes); runs Z to AD stopped earlier or went on in a later run. Their figures, and the changes that
each asked for, are in the run table and records in `runs/` (`runs/runs.rst`).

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
as before). Run S was built on 4b0baa6's RTL, before the change; run T
is built on 08a4274's, with it, and its sign-off's rtl, equiv, gatesim,
bench, coverage and mutants groups pass.

Run T's sign-off and the placements after it asked for four more changes. Each is a
restructure that leaves every port's behaviour as it was, and
`make prove-equivalence` proves each change equal at every port, cycle by
cycle, to the RTL before it (Yosys miter, ABC from a start of zeros, the
units that a change leaves alone cut out): the key copies against 923d0bb,
the store slots' valid words against 75b0392 and the receiver's pointer
copy against 39ca5a9. Each proof takes the RTL as it stood at 7316d2d, since
later changes of behaviour in the units that it keeps would differ from the
earlier commit. `make prove-equivalence-bad` sees the proof reject a select
flag with a wrong next state.

| change | commits | reason |
|---|---|---|
| The S1 key's source is registered a cycle ahead as select flags, so each key bit is one AND-OR of flops, and each half of the CAM (miss entries, victim entries) gets its own copy of the flags and the key | 8841363 | run T's worst setup path at sign-off (-25.7 ps at SS): `u_snoop.s2_valid` through the key select (290 ps) and the key's broadcast to 64 comparators (480 ps, five BUFx16f) into `u_snoop.s2_victim_match` |
| The request skid gives R1 one copy of the line address for each CAM half | db63d22 | run S's worst setup path, the same broadcast from the request skid into R2's victim compare |
| Each T1 store slot forms its byte-valid word from registers, and the bank arbitration only selects one of the two | 79c6e94 | with the key copies alone, placement read -32.6 ps on the valid RAM's write data (`make place THREADS=4`), from the fabric receiver's `read_row` through the fill path's bank writes and the store arbitration into the landed bit's 32-way select; the old RTL placed the same way reads +85.7 ps; proved equal at every port to 75b0392 |
| A kept copy of the DAT receiver's read pointer selects the flit's low 32 bits (opcode, ids, response), and the pointer itself the payload | 7316d2d | with the changes above, placement read +81.5 ps from `u_fabric_if.u_rxdat.read_row[1]` through nine buffers of its fan-out to 320 bits (245 ps) into the entry states; proved equal at every port to 39ca5a9 |

With the four changes synthesis counts 63,906 cells (run T's RTL 62,803),
the bench passes with every run and coverage is 100% of lines and branches
(`signoff run --only lock,design,bench,coverage,mutants`, 16 of 16 bench
items, the same figures as run T), and mutants pass with the same proved
survivor (`make prove-mutants`). Placed at `THREADS=4` the worst setup
endpoint is +85.5 ps against the placement margin of 85 ps, and none of
the 200 worst is under the margin. The RTL is frozen again at 7316d2d.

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
| `make cts`, `grt`, `droute`, `route`, `eco`, `final`, `gds` | clock tree, global routing, detailed routing in bounded passes and the repair of their remaining markers, ECO against the block's own extraction, fill and extraction, GDS; `ROUTE_QUICK=1` bounds the routing passes, `ECO_REPAIR=0` keeps the routed database unrepaired (as run F was built) |
| `make signoff` | every stage through the GDS (detailed routing at `THREADS`, every other OpenROAD step at 4 threads whatever `THREADS` is, so that a layout does not depend on it), then `signoff run signoff/voghera_mshr.toml -j THREADS --record` (`RELEASE=1` adds `--release`) and every own check, each whatever the others gave; prints a pass or FAIL line for each and fails when any one failed (logs in `build/checks/signoff/`) |
| `signoff run signoff/voghera_mshr.toml` | the sign-off command, both modes, on `build/voghera_mshr/final.odb` and `final.gds`; the block is signed off only when it ends in SIGNOFF PASS and `make signoff` passes |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode (`doc/integration.rst`) |
| `make check-views` | each Liberty model at SS and FF against the block's own timing, within 5 ps |
| `make check-flow-generic` | `flow/` names nothing of this block |
| `make workload-activity` | the bench's workload run with its dump, and a SAIF of the block over window A (`build/activity/workload.saif`) |
| `make power-report` | power at TT by unit, for the block and its 96 copies (`ACTIVITY=` a VCD or SAIF, `SCOPE=` the block's instance in it); fails when fewer than 95% of the flops find their RTL bit |
| `make prove-mutants` | Yosys and ABC equivalence of the block with and without each mutant that no port can see (`tests/cases/mutant_proofs`) |
| `make prove-equivalence` | Yosys and ABC equivalence of the RTL at every port with an earlier commit, by the same method (`tests/cases/rtl_equivalence`); `make prove-equivalence-bad` must see it reject a wrong select flag |
| `make check-clock-tree` | insertion delay, skew on register paths, port registers about their mean and clock pin slew at SS, TT and FF, with the tree's power, on the tree stage's database (`check-clock-tree-grt` on the global routing stage's with its saved global routes, `check-clock-tree-final` on the final one with its extraction) |
| `make clock-stages` | insertion delay of the planned tree at SS by depth and kind of cell (wire, cell, fan-out, span, slew, masters) and the path to the latest register, on `clock_tree.odb` or `STAGES_ODB=` |
| `make own-checks` | the checks of `make signoff` without the command: the clock tree on the final database, scan shift through every chain, four-state reset, cell lists and SLVT share, capacitance correlation, stage margins, the views, the placed floorplan and the routed utilisation |
| `make check-floorplan`, `check-utilisation` | the placed database against the floorplan settings, with a utilisation of at most 0.478; the final database's utilisation within 0.01 of 0.52 |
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
