# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![placed block](runs/placed_small.png)

The block is not signed off. It has been taken through the clock tree; global
routing of that tree overflows in one column of the floorplan (around the
fill-buffer and byte-valid macros), so detailed routing, GDS and the full
sign-off run are still to come (`runs/04_global_route.rst`).

## Targets and results

Bench figures come from `signoff run --only bench,coverage,mutants` on the
RTL of commit f55b046 with the bench of commit 9ba6aa8. Layout figures come
from run E of `runs/runs.rst` (RTL f55b046, flow of commit bdf8752).

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | +47 ps after placement, +6.4 ps after the clock tree (run E, estimated parasitics) | met before routing; not routed |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +3.8 ps after the clock tree with 11,489 hold buffers (run E) | met before routing |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 812 (bench run `workload`) | open, see `signoff/pending` |
| snoops per 1000 cycles | >= 1000 | 1000 | met |
| fill lines per 1000 cycles | >= 500 | 427 | open |
| victim lines per 1000 cycles | >= 500 | 484 | open |
| cells | about 48,000 | 59,866 at synthesis; 78,584 logic cells after the tree, hold buffers included (run E) | over plan, see `runs/01_first_synthesis.rst` |
| outline | 1.6:1, long axis east-west, 52% utilization | 211.7 x 132.3 um core; 54.3% placed, 59.5% after the tree (run E) | the routed figure fixes it; not routed |
| SLVT share | <= 25% of cells | 2.6% after the tree (run E) | met before routing |
| coverage | 90% of lines and branches | 100% and 100% | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 85% (17 of 20) | met; six survivors, see below |
| routing, DRC, LVS, IR drop, extraction correlation, stage margins | see the requirements | not reached | open |

The macro has only a typical timing view, so every timing figure above that
passes through a macro is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- global routing overflows (3,898 overflowed cells with two passes on run D,
  all between x = 60 and 100 um); the floorplan must give the fill-buffer
  column more room before detailed routing;
- three throughput goals (requests, fill lines, victim lines): the workload
  sends more new lines than `l2_fill` can return, and the victim path is
  shared with snoop data answers;
- six drawn mutants survive, each judged not observable at the ports: the
  TX REQ arbiter's first choice after reset, the APB reset synchronizer's
  first stage, two return-engine slot losses, the reset value of a drain
  flag, and the transfer on which ERR_SNPRSP counts an unknown data answer;
- the Python reference model has neither the forwarded-snoop hold nor the
  `l2_req_ready` hold; the Murphi models and the bench cover both;
- the locked limits plan 96,000 cells, twice the requirements' 48,000;
- the layer RC table still holds the platform's values, since no routed
  extraction of this block exists yet.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | clock tree, global and detailed routing, ECO against the block's own extraction, fill and extraction, GDS; `ROUTE_QUICK=1` bounds the routing passes |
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
