# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![routed block, run F](runs/routed.png)

The block has been taken from RTL to GDS once (run F of `runs/runs.rst`,
RTL of commit f55b046, flow of commit 255c44a, `make gds THREADS=8
ECO_REPAIR=0`), and `signoff run signoff/voghera_mshr.toml --record` has
judged it whole, in both modes (`func` and `shift`). It is not signed off:
that run ends in SIGNOFF FAIL, and every item that fails stands in
`signoff/pending` with its figure.

Since run F, the fixes that its sign-off asked for before layout have been
made: a register on the core reset state before its crossing, reasons for
the constant outputs and unread inputs, one flop per element of each
register array in synthesis (the cause of the `rtl` miss), split leaf nets in
the clock tree, slew repair after the hold buffers, a denser M8 and M9 grid,
the fitted layer RC table, and an ECO stage that routes only what it
changes (`runs/06_rebuild.rst`, `runs/07_eco.rst`). No rebuild with them
has yet reached GDS, so no whole sign-off has judged them: run I was ended
by a machine shutdown, run J (`make gds THREADS=8` from an empty build
folder) was stopped in the repair of global routing, and run K (run J's
clock tree, `ROUTE_QUICK=1`) in detailed routing. Their probes led to two
more flow changes: the global-routing repair now estimates changed nets
from Steiner trees in one incremental session (its first repair took 54 s
where run J's had not finished after an hour), and hold repair may use the
HB delay cells (3,996 cells at the tree where buffers took 11,302).

## Targets and results

Bench figures come from `signoff run --only bench,coverage,mutants` on the
RTL of commit f55b046 with the bench of commit 9ba6aa8, and again from the
whole sign-off run of run F. Layout figures come from run F of
`runs/runs.rst` (RTL f55b046, flow of commit 255c44a, the platform's layer
RC table): timing, slew, DRC and LVS from `signoff run
signoff/voghera_mshr.toml --record` on its final database
(`runs/signoff.csv`), the rest from the flow's reports.

| target | specification | measured (run F unless named) | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | -86.2 ps, 156 of 33,101 endpoints (sign-off, extracted) | open |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | -14.8, -14.1 and -23.0 ps; 35, 19 and 81 endpoints (sign-off) | open: the ECO repair was left out |
| slew | 320 ps | 1,314 pins over at SS, worst 1,045 ps (sign-off) | open |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 812 (bench run `workload`) | open, see `signoff/pending` |
| snoops per 1000 cycles | >= 1000 | 1000 | met |
| fill lines per 1000 cycles | >= 500 | 427 | open |
| victim lines per 1000 cycles | >= 500 | 484 | open |
| cells | about 48,000 | 59,866 at synthesis; 83,675 standard cells routed (taps and fill aside), 15,004 of them hold buffers | over plan, see `runs/01_first_synthesis.rst` |
| outline | 1.6:1, long axis east-west, 52% utilization | core 228.5 x 142.8 um (die 232.8 x 147.2); 13,220 um2 of cells and 3,979 um2 of macros routed, 52.7% | met; the outline is fixed at this core |
| SLVT share | <= 25% of cells | 2.3% of 83,675 (`make check-cells`) | met |
| static IR drop | 2.5% per rail, 2 mW per macro | 3.17% on VDD, 3.18% on VSS, at macros by the north and south edges; fed over 11 M9 pin shapes per net (sign-off) | open; an estimate, since the macro's power is only the figure given |
| clock slew | 60 ps at TT | 122.2 ps, 65 of 15,435 clock pins over (sign-off) | open |
| routing and DRC | no marker | pass (sign-off, on the final database remade after the ECO-stage patch fix; the first run's 50,684 router-rule and 21,902 deck markers came from the lost patches) | met |
| LVS | no class of error beyond a stock block's | pass (sign-off, same rerun) | met |
| coverage | 90% of lines and branches | 100% and 100% | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | passed (27 of 30 and 17 of 20 on the bench run; six survivors, see below) | met |
| scan shift through every chain | simulated | 16 chains (60 bits on `pclk`, 1,021 to 1,025 on `clk`) shift through on the final netlist (`make check-scan-shift`) | met |
| four-state reset | no control output unknown | passes (`make check-four-state`) | met |
| capacitance estimate | within 15% on 90% of nets > 20 um | 51.6% of 17,471 nets, global-routing estimate against sign-off's SS extraction | open; the fitted table is used from run H on, no run with it extracted yet |
| stage margins | no endpoint loses more than its stage's margin | 123, 126 and 116 of each stage's 200 worst endpoints lose more than 60, 40 and 20 ps | open |

The macro has only a typical timing view, so every timing figure above that
passes through a macro is an estimate, and so are power and IR drop.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- timing after routing: run F missed setup by 86.2 ps and hold by 23.0 ps,
  with 1,314 slew misses. The ECO stage now routes its repair cleanly (on
  run F: hold -1.9 ps and 131 slew misses at sign-off), but its setup repair
  made setup worse (-183.9 ps), and the worst path starts on a register
  whose clock passes seven balancing buffers (`runs/07_eco.rst`);
- static IR drop and clock slew: run F dropped 3.2% against 2.5% and had
  122 ps of clock slew against 60 ps; the denser M8 and M9 grid models at
  2.26% and 2.18%, and the split leaf nets shorten the longest leaf from
  114 to 62 um, neither yet judged by sign-off;
- `rtl`: synthesis had merged array elements into wide words, so the
  check paired flops with the wrong RTL registers; with one flop per
  element, the RTL taken to global placement passes every item of `rtl`,
  but no routed layout has been judged;
- routing congestion: run H showed that M5 straps at 2.688 um cost global
  routing 46 passes and about 320 ps of detours; with M5 as in run F, run
  J still left 116 overflowed gcells after 50 passes (setup -354.9 ps
  before repair), and four-pass routing of its tree overflows by 722 to
  757, mostly on the horizontal layers M4, M6 and M2; the overflow grows
  from 28 after global placement to 286 after detailed placement and to
  757 after the tree (`runs/06_rebuild.rst`);
- the capacitance estimate and the stage margins miss on run F; the fitted
  layer table is used from run H on, but no run with it has been extracted;
- three throughput goals (requests, fill lines, victim lines): the workload
  sends more new lines than `l2_fill` can return, and the victim path is
  shared with snoop data answers;
- six drawn mutants survive, each judged not observable at the ports: the
  TX REQ arbiter's first choice after reset, the APB reset synchronizer's
  first stage, two return-engine slot losses, the reset value of a drain
  flag, and the transfer on which ERR_SNPRSP counts an unknown data answer;
- the locked limits plan 96,000 cells, twice the requirements' 48,000.

## RTL freeze

The RTL is frozen at commit f55b046, the RTL of run F. After freeze an RTL
change needs a reason from a report, a review or a failing test. One has
been made since: commit 6ddb02c puts the core reset state on a register of
its own (`rst_state`) before it crosses to the APB side, because sign-off's
crossings check on run F found that crossing starting from an OR of two
registers. The bench passes on it (`signoff run --only
lock,design,bench,coverage`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs the Debian package `rumur`; the tests install pytest
through pip.

## Use

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run signoff/voghera_mshr.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with its checks (`make ci-flow`), the four-state reset simulation
(`make check-four-state`), every own check on its bad case
(`make checks-bad`), and `signoff run --early` on the placed database. Other
targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | flow stages, each saving a database under `build/voghera_mshr/` |
| `make ci-flow` | synthesis through global placement, SDC and macro and supply checks, the floorplan check and its bad case |
| `make model` | the two Murphi models (outside CI) |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | clock tree, global and detailed routing, ECO against the block's own extraction, fill and extraction, GDS; `ROUTE_QUICK=1` bounds the routing passes, `ECO_REPAIR=0` keeps the routed database unrepaired (as run F was built) |
| `signoff run signoff/voghera_mshr.toml` | the whole sign-off, both modes, on `build/voghera_mshr/final.odb` and `final.gds`; only SIGNOFF PASS is signed off |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC |
| `make own-checks` | scan shift through every chain, four-state reset, cell lists and SLVT share, capacitance and stage-margin correlation on the routed block |
| `make fit-layer-rc` | fits `flow/kit/layer_rc.csv` to the block's own extraction |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. The block is flat, so no flat-timing script is needed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the models of the macro and clock-gate cell |
| `model/` | Python reference model and the Murphi models |
| `flow/` | reusable flow library and kit set-up generator |
| `blocks/voghera_mshr/` | the block's setup, floorplan, power grid, clock and ECO files and constraints by mode |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review, models, integration notes |
| `runs/` | run table, run records, layout picture |
| `scripts/`, `tests/` | own checks and their test cases |
