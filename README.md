# Voghera-MSHR

Voghera-MSHR is the L2 miss-status and victim buffer of a multithreaded server
core. It sits between the core's L2 controller (west) and the coherent
fabric's mesh stop (east), tracks 32 miss entries with up to eight merged
requests each and 32 dirty victim lines, matches every snoop against all of
them in one cycle, and merges L2 store data into the fabric's fills. It is one
flat block on ASAP7 at 800 MHz, with 17 `fakeregfile_64x64` macros, built by
the make-driven Tcl flow library in `flow/`.

![routed block, run AA](runs/routed_run_AA.png)

The block has been taken from RTL to GDS eight times: run F (RTL of
f55b046), run L (the rebuild after run F's sign-off, run record
*Rebuild*), run S, the revised RTL (4b0baa6) with the planned clock tree
(run record *Run S*), runs T, V, W and X, and run Y, the first of the
mended RTL (run table and run records in `runs/`). Run W, the latest with
a whole sign-off, is `make gds THREADS=8` from an empty build folder on a
clean checkout of 75bd5b2 (RTL of 7316d2d), followed by `make signoff
THREADS=8`. The rebuild took 281 minutes to GDS.

Run Z, `make signoff THREADS=14` from an empty build folder on a clean
checkout of 4f9886f, is the first full run of the present RTL and flow
(run record *Run Z*). It placed at 0.468 utilization with +82.0 ps of
setup, and global routing read +59.6 ps of setup and +1.4 ps of hold on
its saved guides, with no overflow; the project's clock check on those
routes meets every target (registers 290.5 to 347.2 ps at SS, skew 43.7
ps). Its detailed routing held five markers at one spot for hours and
was stopped. Run AA went on from run Z's build folder at the stage that
changed (run record *Run AA*): detailed routing in 36 bounded passes (140
minutes, 7 markers left), then round 0 of the marker repair routed the 6
nets that the markers name again and left no marker (20 minutes). The
ECO's three rounds followed, and the final database reached GDS. On the
flow's extraction of that database setup is -75.8 ps at SS (one path
group, a request flit register behind three long-wire buffers of the ECO's
last rounds), hold +10.0 ps, 15 pins over the slew limit (worst 708.7 ps,
the scan enable of the CAM's clock gate copies), and utilization 0.515.
Its sign-off (`make signoff THREADS=14`, `runs/signoff.csv`) ended in
SIGNOFF FAIL with 26 groups passed, DRC, LVS, routing, clocks and IR drop
among them: slack fails on setup (-75.8 ps at SS, 6 of 37,399 endpoints),
and electrical is open on the slew pins. Of the own checks, scan shift,
four-state reset, cell lists, views and utilization pass, and the clock
check (skew 51.3 ps on 9 register paths), the capacitance correlation
(64.4%) and the stage margins (one endpoint over at placement and one at
routing) fail (run record *Run AA*).

Run AB tried, on run AA's routed database, to give the ECO's changed nets
that its incremental global route sends the long way guides along their
comb (`flow/eco_guides.tcl`). On run AA's final database 177 nets run
more than three times their half perimeter plus 20 um, against one before
the ECO, and they carry its setup and slew misses. Each of the three forms
tried left the ECO's first detailed route 5 to 27 times run AA's markers
after five or six passes, and each was stopped; the guides are left unset
for this block, so run AA's figures stand (run record *Run AB*). The
ECO's load comes from the routed database: 644 pins over the slew limit
on its extraction, against 2 on the global-route estimate, because the
global-route stage repaired on Steiner estimates. The global-route stage
now also repairs slew on its saved routes, 28% under the limit; tried at
global routing on run AA's database it left no scan enable pin over 256 ps
(238 before) for 1.4% more cell area and 30 ps less setup there. Run AC,
the rebuild of ad6da78 from an empty build folder, reached global routing
with the same figures (setup +29.3 ps, hold -1.4 ps, utilization 0.513),
but its detailed routing left 688 markers after 14 passes against run AA's
162, at 13.5 minutes a pass, and was stopped. The margin is left unset for
this block (run record *Run AC*).

Run AD, `make signoff THREADS=13` from an empty build folder on a clean
checkout of 69e4656, is the rebuild of the mended RTL (run record *Run
AD*). Global routing read +65.2 ps of setup and +1.4 ps of hold at 0.510
utilization, as on run AA, but its first detailed route left 8,243
markers after eight passes against run AA's 1,000 and was stopped. After
five passes 85% of its markers lay in one box of the CAM key region. The global routes ask the same of
that box on both runs, and the box is only a little fuller (0.55 of its
area at global routing against 0.50). Run AD then went on from its own
build folder on 3ed15e3 with `make signoff THREADS=14`, the same global
routes and the same 36 passes; it had not ended when this was written.

On run W setup and hold are met at sign-off in both modes: +31.5 ps at SS
(run V -0.7 ps) and +7.0 ps at FF (run V -0.1 ps). Eight pins break the
slew limit, worst 1.11 ns: seven nets of the ECO's repair with one or two
loads within 19 to 39 um were routed 233 to 466 um around the congested
centre, where the ECO's incremental global route ended with congestion.
The project's clock check reads registers 284.6 to 359.2 ps at SS and
53.7 ps of skew on 8 register paths (run V 367.2 ps and 68.7 ps on 51).
Utilization is 52.0%. Run W's whole sign-off (`runs/signoff.csv`) ended
in SIGNOFF FAIL with 26 groups passed: its slack group passes every timing
item and fails only on the pending row for setup, which is now removed,
and electrical is open on the slew pins (run record *Run W*).

The flow has since been changed (run records *Run W* and *Run X*):
placement times the macros' clock pins 25 ps early, the lead that the tree
gives them (5083e48), each tap buffer of the tree stands at the centre of
its branches (54650a5), and the tap nets take the trunk's rule and comb
guides (9c46015). On run V's scan database these stages through global
routing pass every clock target on the global routes (registers 284.3 to
343.5 ps, skew 38.9 ps) and read +60.8 ps of setup against global
routing's margin of 65 ps. The ECO stage now runs in rounds (4ae15b2): one
more round on run W's ECO result left no slew or capacitance miss, and
sign-off's electrical group passes every item on it (setup +30.2 ps, hold
+7.6 ps on the flow's extraction). Run X, a full rebuild with all four
changes, reached GDS in 400 minutes (run record *Run X*). On the flow's
extraction of its final database setup is +6.1 ps and hold +10.0 ps, one
pin is over the slew limit (366.9 ps, the input of a split buffer that the
ECO's third and last round could not mend on its own estimate), and the
project's clock check meets every target on a final database for the
first time (registers 281.9 to 345.5 ps at SS, skew 41.9 ps). Its ECO took
three rounds: the first left -62.9 ps and 25 slew misses, since its
incremental route sent some new nets the long way, and the second and
third repaired those routes as extracted. Its sign-off had not ended when
this was written. Since run X began, global placement splits the tie
cells again beside their loads (344a832: 76 output ports stood over 50 um
from their tie cell, whose wires broke the slew limit at routing), and
global routing sizes and reports on the saved guides in sessions of their
own (cc00512: its incremental routes lost two trunk pins within the
session, so its own report read +42.15 ps where its saved database reads
+65.03 ps).

After run X the RTL, the bench and the flow changed. Runs Y and Z use
them and neither has a sign-off, so the layout figures below are still
those of the RTL of 7316d2d unless named.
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
  (`entry_state_returned`).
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

A trial of these changes from synthesis (run Y, `make gds THREADS=12` on
1533eb6, GDS in 215 minutes, no sign-off; run record *Run Y*) closed hold
at the tree stage with 1,669 listed buffers and no delay cell, placed at
0.471 against the bound of 0.478, and met every clock target on its global
routes (registers 289.6 to 346.6 ps at SS, skew 48.2 ps). On the flow's
extraction of its final database it reads -18.9 ps of setup, +10.0 ps of
hold and 34 slew misses, at 0.516 utilization, with 3,121 hold cells that
are all listed buffers; the clock check fails skew there (59.1 ps on 7
register paths). Its ECO rounds did not converge: their incremental global
routes ended with congestion and sent a few repaired nets the long way. Its global routing read +10.44 ps: the worst path ran through a
chain of seven buffers that placement's electrical repair strung in series
before eight pins of one fill bank's write mask. Placement now drives the
pins that a net has on one macro from one buffer (409f0b7); from run Y's
global placement that reads +40.20 ps at global routing, hold -2.29 ps,
and meets every clock target there (registers 290.9 to 343.9 ps, skew
42.4 ps).

Run T's whole sign-off ended in SIGNOFF FAIL with 25 groups passed: setup
-25.7 ps at SS on 7 endpoints, 50 slew pins, and one port register 63.7 ps
from its mean. Run V's sign-off was stopped 80 minutes in with the routing and rtl groups
not ended; its other 23 groups, the clock group among them, passed.

Layout figures below are run W's unless named.

## Targets and results

Figures come from run W (RTL of 7316d2d): `signoff run
signoff/voghera_mshr.toml -j 8 --record` on its final database (`make
signoff THREADS=8`, `runs/signoff.csv`) and the own checks on that
database. Run T's are from its own whole sign-off; run V's are the flow's
extraction of its final database, which its sign-off's timing and
electrical groups matched.

| target | specification | measured (run W unless named) | status |
|---|---|---|---|
| core clock at SS, 5% OCV, 40 ps uncertainty | 1.25 ns, setup slack >= 0 | run W (sign-off): +31.5 ps in `func` at SS, the data receiver's head row into a fill bank's read enable (an estimate: the macro's view is typical only); `shift` met. Run V: -0.7 ps on 1 endpoint; run T: -25.7 ps on 7 endpoints; run L: -267.2 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | >= 0 | run W (sign-off): +7.0 ps at FF, +23.7 ps at SS, both modes. Run V: -0.1 ps at FF on 1 endpoint; run L: -39.4 ps at FF | met |
| slew | 320 ps | run W (sign-off): 8 pins at SS, TT and FF, worst 1.11 ns at SS; seven are nets of the ECO's repair with one or two loads within 19 to 39 um, routed 233 to 466 um around the congested centre; no capacitance miss. Run V: 24 pins on 15 nets, worst 488.7 ps; run T: 50 pins | open |
| snoop latency | <= 6 cycles | 5 (bench run `latency`) | met |
| fill latency | <= 6 cycles | 4 (bench run `latency`) | met |
| requests per 1000 cycles | >= 1000 | 1000 (bench run `workload`: every path offered its rate at once, 40-cycle fabric round trip) | met |
| snoops per 1000 cycles | >= 1000 | 1000 (`workload`); 1000 at the rated mix with one snoop in twelve a SnpMakeInvalid of a waiting victim, lane 1 carrying 916 SnpResps (`snoop_rate_with_victim_answers`) | met |
| fill lines per 1000 cycles | >= 500 | 500 (`workload`, its window B with a data flit due every cycle) | met |
| victim lines per 1000 cycles | >= 500 | 500 write-back lines (`workload`, snoops answered without data); with L2 data answers and victim-buffer answers (`shared`) 272 write-backs, 156.3 and 71.7 answers and 1000 snoops per 1000 cycles (run W's RTL: 256.7, 159, 84.3 and 1000); the first pass's mix (`stress`) 951.6 requests and 499 fill lines (run W's RTL 967.4 and 496.2). Bench figures of the present RTL: `signoff run --only lock,design,bench,coverage,mutants -j 2` in `.ci/run` on a clean checkout of 475edd5 | met |
| cells | about 60,000 synthesized at 32 entries (plan, revised size); at most 96,000 (locked limits) | run Z: 63,101 at synthesis (Yosys), 63,084 by sign-off's count (its size group). Run W: 63,906 at synthesis, 78,822 standard cells routed (taps, fill and decap aside) | met |
| outline | 1.6:1, long axis east-west, 52% utilization; die at most 37,000 um2 | run W: core 235.0 x 146.9 um (die 239.3 x 151.2, 36,187 um2), 52.0% routed (cells without fill, decap and taps, plus macros, over the core; run V 52.0%) | met |
| SLVT share | <= 25% of cells | run W: 2.6% of 78,822 (`check_cells.py` on the final DEF) | met |
| power | from the workload run's activity | run W: 73.00 mW for the block, 7.01 W for 96 copies, at TT, all 16,744 flops with the activity of their RTL bit (`make power-report`, `doc/integration.rst`); run T: 72.51 mW, and sign-off's power group read 144.3 mW with its own simulation's activity | an estimate, since each macro counts at its given 2 mW and gated clocks count as always on |
| static IR drop | 2.5% per rail, 2 mW per macro | run W: passes (sign-off's ir group); runs V and T: pass | met; an estimate, since the macro's power is only the figure given |
| clock tree | insertion <= 350 ps at SS, skew <= 50 ps, port registers within 62.5 ps of their mean, clock pin slew <= 60 ps at TT | run W, the project's check on the flow's extraction of the final database (`make check-clock-tree-final`): registers 284.6 to 359.2 ps at SS, skew 53.7 ps at SS (8 of 30,901 register paths over 50 ps; 44.9 ps at TT, 41.2 ps at FF), port registers within 34.2 ps of their mean, clock pin slew 38.7 ps at TT. The latest registers hang below a tap buffer that stood at its region's centre with its branches spread 54 um and its net routed long. Run V: 367.2 ps and 68.7 ps on 51 paths. The tree of 9c46015 is in runs X, Y and Z: run X's final database met every target (281.9 to 345.5 ps, 41.9 ps), run Y's fails skew (59.1 ps on 7 register paths, registers 262.1 to 328.4 ps), and run Z's global routes meet every target (290.5 to 347.2 ps, skew 43.7 ps, `scripts/check_clock_tree.py --global-routes`). Sign-off's clock group passed every item on runs V and U | open: insertion and skew (run W) |
| routing and DRC | no marker | run W: both pass (sign-off); run U: both pass | met |
| LVS | no class of error beyond a stock block's | run W: pass (sign-off) | met |
| coverage | 90% of lines and branches | 100% and 100% | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | sign-off's mutants group on 4f9886f: passes, with one control survivor, a drain flag's reset value, which is proved to change no output (`make prove-mutants`) | met |
| scan shift through every chain | simulated | run W: 16 chains (60 bits on `pclk`, 1,112 on each of 15 `clk` chains) shift through the final netlist (`make check-scan-shift`, 279 s) | met |
| four-state reset | no control output unknown | 20 of 20 control outputs known (`four_state.py`) | met |
| capacitance estimate | within 15% on 90% of nets > 20 um | run W: 70.2% of 19,613 nets against sign-off's SS extraction; 1,180 nets, mostly the ECO stage's, have no estimate and count as outside, and of the rest 74.7% are within (run V 74.6% and 79.5%; run L 81.5% with the refitted table); no layer table reaches 90% with OpenROAD's global-route estimate (run record *Layer RC correlation on run L*) | open |
| stage margins | no endpoint loses more than its stage's margin | run W against sign-off, margins 85, 65 and 65 ps: none of each stage's 200 worst endpoints over its margin (worst loss 65.3, 42.5 and 42.2 ps; `scripts/check_stage_margins.py`, `runs/stage_margins_run_W.png`). Run V: 3, 1 and 1 over (worst 90.1, 76.9 and 66.8 ps) | met |

The macro has only a typical timing view, so every timing figure above that
passes through a macro is an estimate, and so are power and IR drop.

## Open items

No signed-off run has used the mended RTL, the hold-buffer list or the
macro pin buffer yet: run Y reached GDS without the macro pin buffer and
without sign-off, and run AA, the rebuild of the present RTL with bounded
detailed routing, reached GDS and failed its sign-off on setup (-75.8 ps at SS) and slew
(15 pins), with the clock check's skew, the capacitance correlation and
the stage margins failing among the own checks (run record *Run AA*); run
AB's guides for the ECO's detoured nets did not route and were stopped
(run record *Run AB*). Run AD, the rebuild of the RTL with every mend,
stopped in its first detailed route with 8,243 markers after eight
passes, most of them in the CAM key region of the block's centre, where
run AA's route had 1,000; the cause is not found (run record *Run AD*).
Every layout figure of the targets table is still from the RTL of 7316d2d
unless named.

The bench's `registers` run reads the registers as reset leaves them
without a reset of its own, so it fails when it runs after another test
in one simulation (`workload,registers` reads REPLAYS 0x3b and an
ENTRY_STATE of 0x43). Each run line of the bench starts it first, so the
list passes, and the run has not been given a reset of its own.

Detailed routing is now bounded (run record *Run AA*): `droute` stops
after 36 passes (140 minutes on run AA, 7 markers left), and `route` then
routes again only the nets that the markers name (6 nets on run AA, no
marker left after 20 minutes). Both spots where the markers stayed lie
on the M3 landings of an M5 `VSS` strap's via stacks; whether a change of
the grid's via stacks would spare the router that tail has not been
tried. The ECO stage bounds its own detailed route the same way.

Every miss of sign-off stands in `signoff/pending` with its figure. In
short, on run W:

- slew: 8 pins at every corner, worst 1.11 ns. Seven are nets of the
  ECO's repair (long-wire and split buffers, BUFx4f and BUFx6f) with one
  or two loads within 19 to 39 um, routed 233 to 466 um in the block's
  centre. The ECO's repair put most of its 1,017 buffers there, its
  incremental global route ended with congestion and sent those nets the
  long way, and the stage estimates every changed net at 1.5 times its
  Steiner wire, so it did not see the detours. The ECO now runs in rounds,
  a further round repairing the routes of the one before as extracted;
  one more round on run W's ECO result passed sign-off's electrical items
  (run record *Run X*), and no full run has used it yet;
- clock tree: registers up to 359.2 ps at SS against 350 ps and 53.7 ps
  of skew on 8 register paths. The latest registers hang below a tap
  buffer whose branches spread 54 um around the region's centre, with
  25.5 ps of routed wire to the latest branch. The next run's tree (tap
  buffers at their branches' centre, tap nets in the trunk) passes every
  clock target on the global routes of run V's placement;
- stage margins and the capacitance estimate: see the table and the run
  record *Run W*;
- global routing's estimates within its session read part of the tree
  wrongly: an incremental route, even with nothing changed, rerouted two
  comb trunk nets and lost their routes to two pins (EST-0026), so run X's
  stage report read +42.15 ps where its saved database reads +65.03 ps.
  Sizing and reports now run in sessions of their own on the saved guides
  (cc00512); the sizing's own incremental routes can still lose them
  while it runs, and why the router reroutes those nets is not read (run
  record *Run X*);
- power (73.00 mW, 7.01 W for 96 copies at TT, run W) counts every gated
  clock as running in every cycle, where run S's workload window opened
  the gates in 10.9% of them, so the clock figures are upper bounds, and
  each macro at its given 2 mW.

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
| `make signoff` | every stage through the GDS at `THREADS`, then `signoff run signoff/voghera_mshr.toml -j THREADS --record` (`RELEASE=1` adds `--release`) and every own check, each whatever the others gave; prints a pass or FAIL line for each and fails when any one failed (logs in `build/checks/signoff/`) |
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
