Voghera-MSHR design review
==========================

Before design work the plan was read against the requirements alone, and
worked through concrete cases from three sides: ordinary operation, limits
and errors and mode changes, and the budgets. Every finding below was shown
with a failing case, and the plan was changed as given in the fix column.
Bench runs are named by their ``+test`` argument. The message model and the
pipeline model are the Murphi models run by ``make model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Load B for line X searches in R1 while load A for X is in R2 and not
       yet written, so B allocates a second entry and a second read leaves.
       A merge in R2 likewise lets the next request read a stale sub-entry
       count and overwrite a slot.
     - serious
     - R1 compares with R2 and takes its entry index and updated sub-entry
       and store counts.
     - ``merge``, the pipeline model
   * - 2
     - A request that merges after F1 has read the sub-entries is never
       answered, and a store merged then is counted after the return was
       chosen and later lands in a reused entry.
     - serious
     - Merging ends when the first beat or Comp is in F0. An R2 write in that
       cycle is bypassed into F1, and later hits are replayed.
     - ``merge``, the pipeline model
   * - 3
     - The L2 holds X shared and sends an upgrade, an invalidating snoop is
       forwarded and the L2 drops its copy, and the dataless completion then
       grants the L2 a line that it no longer holds. The same happens when
       the snoop wins the same-cycle race.
     - serious
     - Upgrades send MakeReadUnique with CompAck and accept either Comp or
       CompData.
     - ``snoop``, the message model
   * - 4
     - The L2 evicts dirty line X while a snoop for X searches before V1
       writes the CAM, or after the snoop was forwarded. The L2 answers
       Resp I and the dirty data is lost.
     - serious
     - V1 compares with the table of forwarded snoops, S1 compares with V0
       and V1, and a match is answered from the victim buffer. The L2
       answers a forwarded snoop only after its earlier victim of that line
       has been accepted.
     - ``snoop``, the message model
   * - 5
     - With every victim entry waiting for CompDBIDResp, a victim stalls
       ``l2_vic`` and the snoop data answer behind it waits for the home,
       which waits for the snoop. A reserved entry would also leave only 31
       victims.
     - serious
     - Victims are credited (32 credits on ``l2_vic_credit``), snoop data
       answers need no credit and pass a two-beat buffer to TX DAT, and all
       32 entries serve victims.
     - ``victim``, the message model
   * - 6
     - After ``rst_n`` alone the block's TX credit counters restart at zero
       while the mesh stop has none left to grant, the RX credits are
       granted twice, and transactions taken before the reset are never
       answered.
     - serious
     - ``rst_n`` also resets the L2 controller and the mesh stop's port of
       this block, and the testbench's L2 and fabric models reset with it.
     - ``reset_core``, ``reset_cross``
   * - 7
     - With ``l2_fill_ready`` low, request Q2 waits behind a replay while the
       entry for its line retires. Q2 then sends a second read for a line
       that the L2 now holds, or merges into a freed entry.
     - serious
     - A returned entry stays in the CAM, marked returned, until every
       request accepted before its last return transfer has passed R2. A
       request searches again in every cycle that it is held.
     - ``table``
   * - 8
     - At the stated rates, 500 CompAcks and 1,000 snoop responses every
       1,000 cycles need 1.5 TX RSP flits a cycle. Write-backs also fill TX
       DAT and ``l2_vic`` and leave no room for snoop data.
     - serious
     - TX RSP has two lanes. Write-backs and snoop data answers share the
       victim path's rate, and snoop answers go first.
     - ``workload`` figures
   * - 9
     - Fills to even entries keep bank 0 busy for up to 48 cycles, and a
       store held at T1 is neither written before F1 nor bypassed, so the
       returned beat lacks its bytes.
     - serious
     - A store held at T1 is bypassed into the merge, and the pending count
       falls only when the store is written or bypassed. A store that has
       waited two cycles takes the next slot, and a later store to the other
       bank may pass.
     - ``merge``, ``workload`` figures
   * - 10
     - A forwarded snoop answered with data took 9 of the block's cycles,
       over the limit of 6, because the answer went through the victim
       buffer.
     - serious
     - The limit counts the block's own cycles on both legs. Forwarding takes
       3 and the L2's answer goes straight to the fabric in 2.
     - ``latency`` (``snoop_latency_cycles`` over victim answer, deferral,
       forward without and with data)
   * - 11
     - The core was sized from the area after clock tree synthesis, before
       the hold buffers at about 2,000 macro inputs, so the routed block
       would land at 53 to 56% utilization.
     - minor
     - Utilization is judged on the routed database, and the outline is
       fixed from the routed area of the first full pass.
     - floorplan target script (``scripts/check_floorplan.py``) on the
       placed and routed database

Later changes
-------------

The changes below came after the first review and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A store for X merges into an entry that sent ReadShared, and the line
       goes back to the L2 as UD_PD although the home granted a shared copy,
       so another sharer keeps a stale line.
     - serious
     - The store is replayed. The L2 sends an upgrade after it has taken the
       shared fill.
     - ``merge``, the pipeline model
   * - 13
     - A load for X arrives while X's dirty data is still in the victim
       buffer, and its read passes the WriteBackFull at the home and brings
       back stale data.
     - serious
     - A request that hits a victim, from the victim's first transfer until
       the entry is freed, is replayed.
     - ``victim``, the pipeline model
   * - 14
     - With every entry in use, a request held in R2 waits for a free entry
       while the returned entries wait for that request to pass R2 before
       they are freed, and the block deadlocks.
     - serious
     - A request that needs an entry when none is free, or when the limit is
       reached, is replayed.
     - ``table``, the pipeline model
   * - 15
     - A snoop deferred on X is searched again after the return, when the L2
       has already evicted X. A search of the miss entries alone forwards
       it, the L2 answers Resp I, and the dirty data leaves later as a
       write-back after the home was told that the line is invalid.
     - serious
     - The new search includes the victims, V0 and V1, and the returned
       entry counts as no match.
     - ``snoop``, the pipeline model
   * - 16
     - A snoop matches a victim at V1 before V2 has written its half, and the
       read returns the previous line of that victim entry.
     - serious
     - A snoop reads a half only after it has been written, and the answer
       waits for it.
     - ``snoop``, the pipeline model
   * - 17
     - The L2 skips the data of a replayed store, or the block keeps it, so
       the pairing by position slips and the next store's bytes land in the
       wrong line.
     - serious
     - The L2 sends data for every store and upgrade request, and the block
       drops a replayed request's data in order.
     - ``merge``, ``random``, the pipeline model

The reference model's tests cover each of the six later changes as well as
every row of the request and snoop outcome tables.

Revisions after the first full pass
-----------------------------------

The revisions that followed the first full pass (run L) were read against
the requirements, this specification and the run records in the same way
before they were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - With replays on a handshake of their own, load L for X is replayed
       while X's two return transfers wait on ``l2_fill_ready``. The L2 takes
       the replay, misses in its tags, queues L again and then takes the
       return. The entry is released, and the new L allocates a second
       ReadShared for a line that the L2 holds dirty.
     - serious
     - Replays ride on the fill transfers under the one handshake, in the
       single channel's order, and may only move later. The L2 applies a
       transfer's return beat before its replay.
     - ``fill`` (a replay before, on, between, on the last of and after its
       line's return transfers, with ``l2_fill_ready`` dropped, and an L2
       that resends a replayed load at once), the order check of every run,
       the message model and its ``cex_separate_replay_handshake``
   * - 19
     - A fill beat that skipped its bank write is lost when ``l2_fill_ready``
       falls. F2 decides on the ready of the cycle before, the transfer
       happens two cycles later, and beats in F3 and F4 have no copy in the
       bank when the registered ready goes low.
     - serious
     - The write decision is made at F1 after the R2 bypass, and a west-edge
       skid holds every beat in flight between that decision and the port.
     - ``fill`` (``l2_fill_ready`` dropped for one or three cycles at every
       cycle of a stream of beats that leave at once, and same-bank fill and
       store streams with and without back-pressure), the pipeline model and
       its ``cex_fill_without_skid`` and ``cex_fill_skid_one_short``
   * - 20
     - The victim figure counted every line on the victim path, so a window
       with 412 write-back lines a kcycle beside snoop data answers read 500
       and passed.
     - serious
     - The figure counts write-back lines only, in a workload where every
       path runs at its rate and snoops are answered without data. A second
       workload reports how data answers divide the path.
     - ``workload`` (goal figures) and ``shared``
   * - 21
     - Stage margins taken from run L's losses (up to 320 ps, most of it from
       the gated branch clocked 213 ps late) cannot be closed at 1.25 ns and
       leave the final run no allowance.
     - serious
     - The margins are set from the first full pass with the planned clock
       tree plus a stated allowance, and the revised RTL's longest placed
       path must close with them before they are fixed.
     - stage-margin comparison (``make check-correlation``) on that pass and
       on the final run
   * - 22
     - An outline fixed from run L's area misses 52% once the skid, the
       replay fields, the ECO repair and the new tree move the cell area by
       more than the one-point band (about 340 um2).
     - serious
     - The outline is fixed from the first full pass on the revised RTL with
       the planned tree and the ECO repair, and the die goal allows for the
       additions.
     - utilization script on that pass and on the final database

Two smaller points were taken into the plan at the same time: leaf clock
nets route from M2 up, with only trunks and branches on M5 to M7, and the
macros' clock pins keep their early feed, which covers the macros' input
hold. The bench's fabric model never exceeded a round trip of 14 cycles,
while 32 entries at one new line every two cycles allow about 50, so the
``workload`` run now states a round trip of 40 cycles.

One point of the plan's clock tree did not survive layout: the trunk at
double width and spacing on M6 and M7. Twice the width is not a width that
ASAP7's M5 to M7 allow (their width tables step from 0.024 to 0.12 um on M5
and from 0.032 to 0.16 um on M6 and M7), and run Q's detailed routing kept
108 to 174 "Rect Only" violations on M5 for 29 passes. The trunk now keeps
the layers' own width at double spacing, and run S routed clean in six
passes (run record *Run S*).

The outline finding is covered by run S: its final database is at 51.3%
utilization by the project's script, within one point of 52%, in the
outline of run N (die 36,187 um2).

Findings after the RTL
----------------------

Four more faults of the plan and the interface were found later, each by a
directed case against the RTL. The fixes changed the plan and the RTL, and
each case is now a bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - With a CompData flit on RX DAT in every cycle (one line every two
       cycles), the return engine never finds an F0 slot that no fill takes.
       A line that waited for late store data, or behind one drop of
       ``l2_fill_ready``, or an upgrade's dataless Comp, returns only when
       the stream ends, thousands of cycles later, and a deferred snoop of it
       waits as long.
     - serious
     - A pick that a fill has kept out for a cycle holds RX DAT back for the
       next cycle and reads then, so it waits at most one cycle for F0.
     - ``return_under_data_stream``
   * - 24
     - A SnpMakeInvalid that hits a dirty victim is answered with
       SnpRespData I_PD, which CHI Table B4.48 does not allow.
     - serious
     - SnpResp I without data, and the victim is invalidated. A victim that
       crosses a forwarded SnpMakeInvalid owes that SnpResp I, and its table
       entry is kept until it leaves.
     - ``make_invalid_victim``
   * - 25
     - With TX DAT out of credits, a second L2 data answer waits in the
       victim port's input register and a victim is taken into the skid
       buffer behind it, where requests and dataless answers cannot compare
       with it, so every request and dataless answer is held.
     - serious
     - The victim port keeps one input register, and its registered ready
       opens only when that register will be empty or will move on.
     - ``requests_without_data_credits``
   * - 26
     - At the rated mix, with one snoop in twelve a SnpMakeInvalid of a
       waiting victim, the L2's dataless answers keep TX RSP lane 1 and S2's
       SnpResp I waits behind them, so the snoops behind it wait too and the
       block carries 669 snoops per 1000 cycles.
     - serious
     - S2's SnpResp I takes lane 1 ahead of a dataless L2 answer, which is
       taken in a cycle later, and the crossing rule counts that cycle as
       one in which lane 1 has no room.
     - ``snoop_rate_with_victim_answers``
