# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![placed block](runs/placed_small.png)

The block is not signed off. It has been taken through detailed placement;
clock tree, routing and the full sign-off run are the next work.

## Targets and results

Bench figures come from `signoff run --only bench,mutants` on the RTL of
commit 7a44b44 with the bench of the commit that adds its return-engine case.
Placement figures come from run C of `runs/runs.rst` on the same RTL, with
ideal clocks.

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | +46 ps after placement (run C) | met at placement; not routed |
| placement target of the trial netlist | WNS no worse than -62 ps | +46 ps (run C) | met |
| hold at FF | >= 0 | not repaired before the clock tree | open |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 761 (bench run `workload`) | open |
| snoops per 1000 cycles | >= 1000 | 1000 | met |
| fill lines per 1000 cycles | >= 500 | 399 | open |
| victim lines per 1000 cycles | >= 500 | 489 | open |
| cells | about 48,000 | 56,945 at synthesis, 63,308 after placement repair | over plan, see `runs/01_first_synthesis.rst` |
| outline | 1.6:1, long axis east-west, 52% utilization | 211.7 x 132.3 um core, 53.7% placed | set from placement; the routed figure fixes it |
| SLVT share | <= 25% of cells | 2.6% (run C) | met at placement |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 75% (15 of 20) | met; four and five survivors listed below |
| IR drop, DRC, LVS, extraction correlation, stage margins | see the requirements | not run | open |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- three throughput goals (requests, fill lines, victim lines), for the
  reasons given there;
- the mutants check passes, but nine drawn mutants survive: the TX REQ
  arbiter's reset priority, the APB reset synchronizer's first stage, the
  reset gating of `l2_vic_credit`, the return engine's per-entry bookkeeping
  and the victim's snoop-effect update, and the ERR_SNPRSP count of an
  unknown data answer, which the bench does not inject;
- one Murphi counterexample (a stale forwarded snoop) has no fix in the RTL
  yet, and the counterexamples are not yet directed bench cases;
- the locked limits plan 96,000 cells, twice the requirements' 48,000.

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
--only lock,design,bench,mutants`, the flow through global placement with
its checks (`make ci-flow`), and `signoff run --early` on the placed
database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `global_place`, `place` | flow stages, each saving a database under `build/voghera_mshr/` |
| `make ci-flow` | synthesis through global placement, SDC and macro and supply checks, the floorplan check and its bad case |
| `make model` | the two Murphi models (outside CI) |
| `make cts`, `route`, `final`, `views` | not written yet |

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
