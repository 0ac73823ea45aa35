Voghera-MSHR Murphi models
==========================

Two Murphi models check the block's protocol before the RTL is written. The
message model follows one line through the block, the L2, a CHI-style home and
a second requester, one message at a time. The pipeline model runs the
block's request, snoop, victim and fill pipelines cycle by cycle with all
their tables, against an L2 and a fabric that may do anything the interfaces
allow. Both are checked with rumur. The rules they model are those of
*Voghera-MSHR plan* (sections States and Ordering) and *Voghera-MSHR
interface* (sections L2 channels, Transactions, Snoops and Races). The fill
path follows the revision in *Voghera-MSHR architecture* (section Revisions
after the first full pass): a fill transfer carries a return beat, a replay or
both, and a fill beat is written into its bank only when it must wait.

Running the models
------------------

rumur comes from the Debian package of that name. ``make model`` at the top
runs ``make -C model``, which generates each verifier under ``build/model``,
compiles it with ``gcc -O2 -mcx16``, and runs it with 4 threads (``THREADS``)
and a limit of 300 s (``LIMIT``). A run passes only when rumur prints ``No
error found`` and exits with 0, so an error, a deadlock, a failed liveness
property or a run cut off by the limit fails the make. ``make -C model
counterexamples`` replays every counterexample below with its fix switched
off or its alternative switched on, and passes only when rumur stops on the
expected assertion or invariant.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``messages``
     - one line, one miss entry, one victim entry, two L2 threads, two
       forwarded-snoop slots
     - 2,036,420
     - 98 s
   * - ``pipeline_one_line``
     - one line, two miss entries, one victim entry, three L2 threads, two
       forwarded-snoop slots, a skid of three beats
     - 2,258,330
     - 277 s
   * - ``pipeline_two_lines``
     - two lines, two miss entries, one victim entry, two L2 threads, one
       forwarded-snoop slot, a skid of three beats, at most 2 L2 accesses and
       2 snoops
     - 1,409,923
     - 124 s
   * - ``pipeline_entry_limit``
     - two lines, one miss entry, one victim entry, two L2 threads, one
       forwarded-snoop slot, a skid of three beats, at most 2 L2 accesses and
       1 snoop
     - 233,521
     - 17 s

The figures are from ``make -C model THREADS=2`` on a shared machine, so the
times vary by a fifth or so between runs. Times are rumur's own, and half or
more of each is spent proving the liveness property. The whole run takes about
10 min 40 s with compilation. ``pipeline_one_line`` took 277 s, and 273 s in
an earlier run, close to the 300 s limit, so fewer than 4 threads leave it
little margin. ``make -C model THREADS=2 counterexamples`` takes 3 min 40 s,
and every counterexample run stops within 22 s. Their state counts vary from
run to run, because the threads search in parallel and stop at the first error
that one of them finds.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - invariant: while the L2 or the other requester holds the line unique
       or dirty, the other holds no copy, and (message model) a dirty victim
       has no other owner
   * - data
     - every copy that is held is the latest value, and every fill, load hit,
       write-back and snoop answer that carries dirty data carries the latest
       value; the home never grants stale memory
   * - order
     - the checks on data make every read return the value of the latest
       write in the home's order; forwarded snoops and their answers are
       matched by slot, fill halves reach the L2 in order, and store data is
       written only into the entry and half that its request was merged into
   * - messages
     - a message or transfer that its receiver does not expect in its state
       is an assertion failure (CompAck, snoop responses and CopyBackWrData
       at the home, Comp or CompData at the block, fill returns and replays
       at the L2)
   * - deadlock
     - rumur's deadlock check, and a liveness property: from every state, a
       state is reachable in which every pipeline, channel, entry and table is
       empty and the home is idle
   * - no lost request (pipeline)
     - invariant: a request that the L2 is waiting for is held in exactly one
       place (``l2_req``, R0, R1, R2, the ``l2_fill`` output register or one
       miss entry), and it leaves that
       place only through its answer, so it is answered exactly once; with
       the liveness property it is always answered
   * - no double allocation
     - (pipeline) invariant: at most one miss entry and at most one victim
       entry per line, and the block never sends a second read or WriteBack
       for a line; (message model) the block allocates no read for a line
       that the L2 holds, except an upgrade of its shared copy
   * - fill transfer order
     - (message model) the L2 takes the line's return, the oldest replay, or
       both in one transfer, and applies the return first; a replay goes
       alone only while no return is queued ahead of it
   * - no lost fill beat (pipeline)
     - invariant: a fill beat that has arrived is in exactly one place (F1,
       F2, F3, the ``l2_fill`` output register, a skid slot or its bank word)
       until the L2 takes it, and the L2 takes a line's beats in order, each
       with every store merged into its half
   * - written fill beats (pipeline)
     - invariant: a beat that skipped its bank write belongs to an entry with
       no store pending and no earlier beat waiting in its bank
   * - no stale victim data (pipeline)
     - a snoop answered from the victim buffer reads each half only after V2
       has written it, and only from a victim of its own line

The message model
-----------------

The block holds one miss entry and one victim entry for line X and a table of
forwarded snoops. Its decisions are taken one message at a time, with no
pipeline timing. The L2 has two threads, each of which loads or stores X, and
a copy of X in I, S, E or M. It looks up its tags when it offers a request, so
a load to a line it holds and a store to a line it holds unique never reach
the block. The home serialises X: it orders one transaction at a time and
waits for the CompAck, the snoop response or the write-back data before the
next. A second requester reads X shared or unique, upgrades its shared copy,
writes its unique copy, writes back and drops clean copies. The home handles
it directly and snoops the block for it. Data is a version counter modulo 4
that every write advances.

Fabric messages are an unordered set in each direction, so any message in
flight can be delivered first. Because the home serialises the line, at most
one message goes from the home to the block at a time. Each L2 channel keeps
its own order, and there is no order between channels. Every L2 channel is
valid/ready, and a handshake on ``l2_fill`` or ``l2_snp`` is the L2 applying
that transfer to its tags.

A line return is one transfer in this model. The return and the replays wait
in one queue, in the order in which the block decided them, which is the order
of a channel that carries one of them a transfer. The L2 takes a transfer
with the return, with the oldest replay, or with both, and applies the return
first. A replay goes alone only while no return is queued ahead of it, so a
replay can move later by riding on the return but never moves earlier. The L2
offers a replayed request again, after a new lookup, only once it has taken
the replay.

The pipeline model
------------------

One rule is one clock cycle. In each cycle the L2 chooses ``l2_fill_ready``
and whether to send owed store data, and the fabric chooses whether to send a
fill beat and for which entry. Between cycles the L2 may offer a request,
evict a dirty line, take a forwarded snoop and offer its answer, and the home
may order a read or a write-back, or start a read for the other requester,
which snoops the block when the home's directory shows the block holding the
line. A line is two halves, so a fill, a victim and a snoop answer with data
are two transfers each.

.. list-table::
   :header-rows: 1

   * - stage
     - modelled
   * - R0, R1, R2
     - R0 takes ``l2_req`` when it moves. R1 searches the CAM (miss entries
       with their returned flag), V0 to V2, the victim entries, the snoops
       answered from a victim and R2's write of the same cycle. R2 merges,
       allocates or replays, writes the entry, pushes the store outcome and
       sends the read.
   * - T1
     - store data, written into the entry's half once R2 has pushed its
       outcome, or discarded for a replayed store
   * - S0, S1, S2
     - S1 searches the miss entries, the victim entries, V0 and V1. S2
       answers from a victim, defers into the entry, or writes the
       forwarded-snoop table and ``l2_snp``.
   * - V0, V1, V2
     - V1 allocates the victim entry and compares with the table of forwarded
       snoops, and V2 writes the half into the victim buffer. WriteBack is
       sent when both halves are written.
   * - F0 to F3
     - F0 moves the entry to FR on the first beat or the Comp. CompAck is
       sent in F1 of the last beat. F1 also decides whether the half leaves at
       once or is written into its bank at F2 to wait for the return engine.
       F2 merges the stores, and F3 carries the half to the west edge.
   * - west edge
     - the ``l2_fill`` output register, with a return beat, a replay or both,
       and the skid (three beats). When the register is free it takes the
       skid's oldest beat, else the beat arriving from F3, else the return
       engine's next beat, and a replay from R2 rides along. A beat that
       arrives while the register is held goes into the skid.

The tables are the miss entries (state, line, read sent, sub-entries, pending
store count, stores merged and written per half, halves waiting in the bank
and taken, returned flag and the count of requests still to pass R2), the
store outcomes in order, the victim entries (state, line, halves written,
state left by snoops, snoop answer and write-back progress) and the
forwarded-snoop table. The registered ``l2_fill_ready`` is one more flop. The
stalls and bypasses are only those that the rules state, and those in the
decisions below.

Threads, lines and slots are Murphi scalarsets, so states that differ only in
their numbering are counted once. The two-line runs would not finish within
the limit unbounded, so they stop the L2 after a few accesses and the home
after a few snoops, and they use rumur's weaker deadlock check (a state with
no rule enabled), since a bounded run ends in a state where only idle cycles
remain. The liveness property still holds them to draining.

Decisions
---------

The rules left the following open, and the models decide them as given.

- The home sends Comp for MakeReadUnique when its directory shows the block
  holding the line, and CompData otherwise. ReadShared is granted UC when no
  other cache holds the line.
- The L2 keeps a shared copy while an upgrade of it is outstanding. Otherwise
  it may drop a clean line at any time (message model).
- The L2 applies a forwarded snoop to its tags when it takes it from
  ``l2_snp``. It holds the answer until every victim of that line offered
  earlier has been taken, and it may take the snoop long after later fill
  returns.
- CompAck leaves at any time after the data or Comp has arrived (message
  model) or in F1 of the last beat (pipeline model). Note that *Voghera-MSHR
  interface* sends CompAck only once the line has been returned. In that case
  the home cannot snoop the line while its entry is in FR, and SD is never
  reached. The models send it earlier so that deferred snoops are exercised.
- A snoop that matched an entry in FR at S1 looks at the entry again in S2.
  If the entry has been returned in between, the snoop is forwarded.
- The forwarded-snoop table is written in S2, so a victim in V1 in the next
  cycle sees it. When the table is full, S2 holds and searches again in every
  held cycle. A deferred snoop going back to S1 goes before S0, which holds.
- The ``l2_fill`` output register and the skid move on the ready of the
  cycle, because the register must hold its transfer until the L2 takes it.
  The F1 decision sees ``l2_fill_ready`` one cycle late, through the
  west-edge register. The return engine is modelled without latency and
  feeds the output register in any cycle that the skid and F3 leave free.
  Its halves are still in their banks, so they are not at risk when the
  ready falls.
- A replay from R2 enters the output register with the beat that it takes
  in the same cycle, or alone when no beat is ready. A replay that cannot
  enter holds R2, and with it R1 and R0, and R2 searches again in every held
  cycle. A replay therefore never leaves ahead of a beat that was waiting
  when it was decided.
- F1 lets a half leave at once only when the registered ready is high, the
  entry's store count is zero (after the R2 bypass of F0's cycle) and no
  earlier half of the entry waits in its bank. Every other half is written at
  F2, as are both halves of a dataless Comp. The return engine sends the
  waiting halves in order once the count is zero. The merged half holds every
  store written to its bank word up to and including F2's cycle.
- The F1 decision does not look at the skid. Three slots hold every half in
  flight behind a held output register: the ones in F2 and F3 and the one
  that F1 let go in the cycle in which the ready fell.
- A request whose R1 search hit a returned entry is replayed in R2, even if
  the entry has been freed since.
- Store data waits in T1 until R2 has pushed the outcome of its request. In
  the pipeline model an L2 thread offers a store only when all earlier store
  data has been sent, which bounds the outcome queue.
- A snoop answer from the victim buffer reads one half per cycle, from halves
  written in an earlier cycle, ahead of the write-back on the read port.
- The snoop's compare with R2 changes no outcome in the model, because a
  request in R2 can only allocate or merge into an RP or UP entry, and a snoop
  that finds RP, UP or nothing is forwarded either way.

Counterexamples
---------------

The fixes are constants at the head of each model
(``FIX_REQUEST_BEHIND_VICTIM``, ``FIX_REQUEST_BEHIND_SNOOP``,
``FIX_RETURN_COUNTS_OFFERED`` and, in the message model only,
``FIX_RETURN_BEFORE_REPLAY``). The message model runs with all of them, the
pipeline model with the forwarded-snoop fix only, and each counterexample run
switches one off. All of them are now in the specification: the
forwarded-snoop one as a request rule, the victim one as an L2 rule, the
returned-entry one as the release rule and the last one as the order within a
fill transfer. Three more constants switch on an alternative that the
specification rejects: ``SEPARATE_REPLAY_HANDSHAKE`` and
``L2_LOOKS_UP_EARLY`` in the message model, and ``SKID``, the depth of the
west-edge skid, in the pipeline model. The first three counterexamples below
are also testbench cases under the names given.

cex_stale_forwarded_snoop
~~~~~~~~~~~~~~~~~~~~~~~~~

Found by both models. A forwarded snoop is answered from a crossing victim,
and the home moves on. The L2, which has not yet taken the snoop from
``l2_snp``, misses the line again, and its new read is served, because
nothing stops a request for a line that has a forwarded snoop outstanding.
The L2 takes the fill return and then the old snoop, which it applies to its
new dirty copy. Its answer carries the only copy of the new data, and the
block drops it because the snoop was already answered. Memory is stale, and
the next reader gets old data. The pipeline model stops on ``L2 answer
carrying dirty data was dropped``.

The stimulus, from the pipeline model's trace (cycle numbers count the
cycles in which each stage holds the item):

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus and what the block does
   * - 1
     - The L2 offers a store to X (line not held) on ``l2_req``, and another
       cache holds X dirty.
   * - 2
     - The store's data is sent on ``l2_st``.
   * - 4
     - R2 allocates an entry and sends ReadUnique. The home takes the other
       cache's copy and returns CompData.
   * - 5 to 6
     - Both CompData beats arrive. A load to X from a second thread is taken
       in cycle 5 and waits in R2 for a replay, with ``l2_fill_ready`` low.
   * - 8
     - CompAck is sent.
   * - 10
     - The home sends SnpShared for X (another reader). ``l2_fill_ready`` goes
       high, and the L2 takes both return transfers in cycles 10 and 11. The
       L2 now holds X dirty.
   * - 11 to 12
     - The snoop finds only the returned entry and is forwarded on
       ``l2_snp`` with id 0. In cycle 12 the L2 evicts X on ``l2_vic``, and it
       keeps ``l2_snp_ready`` low from here to cycle 30.
   * - 14
     - The victim's first half in V1 matches id 0, so the snoop is answered
       from the victim buffer (SnpRespData SC_PD, sent in cycle 17).
   * - 16
     - The L2 misses X again and offers a store on ``l2_req``.
   * - 18 to 19
     - The home sends CompDBIDResp, the write-back goes out, and the victim
       credit is returned.
   * - 20
     - The store allocates a new entry and ReadUnique is sent, although id 0
       is still outstanding.
   * - 21 to 29
     - The CompData beats arrive and the L2 takes the return, so it holds X
       dirty with the new data.
   * - 30
     - The L2 raises ``l2_snp_ready``, takes SnpShared id 0, and answers it
       with data on ``l2_vic`` (SC_PD).
   * - 31 to 32
     - The block drops the answer because id 0 was answered from the victim.
       The testbench's fabric model still has the data of cycle 17, and a
       read of X from the fabric returns it.

Fix: a request is replayed while the forwarded-snoop table holds a snoop of
its line that the block has answered from a crossing victim and whose L2
answer has not arrived, because that is the answer the block drops. A snoop
that the L2 answers in the normal way needs no such hold, since the home does
not order the new read until it has that answer. R1 reads the table (15
entries) as it stands at the start of the search cycle, and R2 uses the
registered result. An L2 answer taken in the search cycle therefore still
holds the request, and a snoop that a victim in V1 answers in that same cycle
does not. Such a request is held by the victim itself, which replays requests
for its line from V0 until its entry is freed.

The rule is in *Voghera-MSHR interface* (section Request channel), and the
testbench case ``cex_stale_forwarded_snoop`` in the snoop run covers it. The
message model replays a request while a victim-answered entry of the table is
outstanding, and the pipeline model does so with the cycle timing above. All
four runs pass with it, with the state counts and times given under Running
the models. The alternative was an L2 rule that the L2 takes a forwarded snoop
before any later fill return of the same line, but that rule crosses two
channels and is harder to check at the ports.

cex_request_overtakes_victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model. The L2 evicts X and offers the victim on
``l2_vic``, and then misses X and offers a load on ``l2_req``. If
``l2_vic_ready`` is low, the load is searched before the victim has reached
V0, so it finds no victim and allocates ReadShared. The home still records
the block as the dirty owner and, since a CHI home never snoops the
requester, returns stale memory. The message model stops on ``fill return
carried stale data``. The pipeline model cannot reach it because there
``l2_vic`` never stalls and R1 compares with V0 to V2, which shows that the
race needs the stall. *Voghera-MSHR interface* lets ``l2_vic_ready`` be low
in any cycle (section L2 channels), for example while a snoop answer with
data waits for TX DAT credits in the two-beat buffer.

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus
   * - before 0
     - The L2 holds X dirty (a store to X has been returned). The fabric
       grants no TX DAT credits, and the L2 answers a forwarded snoop of line
       Y with data, so that ``l2_vic_ready`` goes low.
   * - 0
     - The L2 offers the victim of X on ``l2_vic``, which is not taken.
   * - 1
     - The L2 offers a load to X on ``l2_req``, which is taken.
   * - 3 to 4
     - R1 finds no victim of X, and R2 allocates ReadShared.
   * - later
     - The fabric model, acting as the home, returns memory data for X. The
       testbench then grants TX DAT credits. The load must not return data
       older than the victim's.

Fix: an L2 rule that mirrors the one for snoop answers. The L2 sends
no request for a line while a victim of that line is offered and not yet
taken (both halves). The block cannot close this alone, because the victim is
not visible to it until V0.

cex_request_offered_during_return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model. Thread 0's store to X allocates ReadUnique.
Thread 1 looks up X, misses, and offers a load, which stays on ``l2_req``
because ``l2_req_ready`` is low. The L2 takes the last return transfer of X,
so it holds X unique and writes it. The load was not accepted before the last
return transfer, so the rule lets the entry go, and the load then allocates
ReadShared for a line that the L2 holds dirty. The model stops on ``second
read for a line the L2 holds``, the check at allocation that came with the
revision of the fill path. Before it, the run went on to ``fill return
carried stale data``.

In the pipeline the window is closed by timing, not by the rule. ``l2_req_ready``
is low only while R0 cannot move, and then the offered request enters R0 in
the cycle that R0's request moves on. It searches in R1 while the last counted
request is in R2, which is the last cycle in which the returned entry is held,
and it is replayed. The pipeline model cannot fill R0, R1 and R2 and also
offer a request with three threads, so this argument is not checked by it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus
   * - before 0
     - A store to X has allocated an entry, and its CompData beats have
       arrived. Three replayed requests (other lines, or loads of X from
       other threads) fill R0, R1 and R2, and R2 waits for ``l2_fill``.
   * - 0
     - The L2 offers a load to X on ``l2_req``, which is not taken. The
       return of X takes ``l2_fill``, and the L2 takes its last transfer in
       cycle 1 and writes X.
   * - 2 to 5
     - The three replays go out, and the load to X is taken and searched.
       It must be replayed, and no second read for X may appear on TX REQ.

Fix: the release rule also counts a request offered on ``l2_req`` in the
cycle of the last return transfer, which costs one more count, so that the
rule no longer depends on how ``l2_req_ready`` is generated.

cex_separate_replay_handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model with ``SEPARATE_REPLAY_HANDSHAKE``, where replays
have a channel of their own and may leave in any order against the return.
This is the channel that the revision of the fill path rejected. The model
stops on ``second read for a line the L2 holds``:

.. list-table::
   :header-rows: 1

   * - step
     - what happens
   * - 1
     - Thread 0 misses X and offers a store, and thread 1 misses X and offers
       a load. Both are accepted.
   * - 2
     - The store allocates an entry and sends ReadUnique. The home returns
       CompData, and the entry moves to FR.
   * - 3
     - The load finds the entry in FR and is replayed. The line's return is
       queued, and CompAck is sent.
   * - 4
     - The L2 takes the replay and the return in one cycle, one on each
       handshake. It looks X up for the load before it writes the returned
       line, misses, and offers the load again in the next cycle. It now
       holds X dirty.
   * - 5
     - No request was accepted or offered when the L2 took the return, so the
       entry is freed. The load allocates ReadShared for a line that the L2
       holds dirty, and the home will return stale memory.

The trace queues the replay ahead of the return. With the return queued first,
as when the replay waits behind a return held by ``l2_fill_ready``, the same
steps reach the same assertion, which a run with the same-cycle step
restricted to that order showed. On the single channel the L2 either takes the
replay alone, and looks X up when it offers the load again, or takes both in
one transfer and writes the line before it looks at the replay.

cex_replay_applied_first
~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model with ``FIX_RETURN_BEFORE_REPLAY`` off, where the L2
may apply a transfer's replay before its return. A store that was replayed
against a ReadShared entry rides on that entry's return. The L2 looks the
store up before it writes the line, misses, and sends ReadUnique for a line
that it then holds. The fix is the rule of *Voghera-MSHR interface* (section
Fill return channel) that the L2 applies a transfer's return beat before its
replay answer.

cex_l2_looks_up_early
~~~~~~~~~~~~~~~~~~~~~

Found by the message model with ``L2_LOOKS_UP_EARLY``, where the L2 may look a
line up some time before it offers the request. A thread looks X up and misses
while another thread's load for X is being filled. The L2 takes the return,
the entry is freed because the first thread's request is neither accepted nor
offered, and the request is then offered and allocates a second read. The
release rule counts only requests that are accepted or offered, so both models
depend on the L2 looking a line up in the cycle in which it offers the
request. This holds for a request sent again after a replay as well.

cex_fill_without_skid and cex_fill_skid_one_short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model at the two-line size with ``SKID`` at 0 and at 2.
A beat that skipped its bank write has no other copy, so a beat that arrives
at the west edge while the output register is held and the skid is full is
lost. Both runs stop on ``every fill beat is held once``. The trace of the
second run, with cycles counted from reset:

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus and what the block does
   * - 1 to 4
     - The L2 offers loads for lines A and B. Both allocate and send
       ReadShared.
   * - 5 to 8
     - A's CompData beats arrive in cycles 5 and 6, and B's in cycles 7 and 8.
       ``l2_fill_ready`` is high from cycle 6, so F1 lets every beat go
       without a bank write.
   * - 9
     - A0 enters the output register.
   * - 10
     - The L2 drops ``l2_fill_ready``. The output register holds A0, and A1
       takes the first skid slot. B1 is in F1 and is decided on the ready of
       cycle 9, so it skips its write as well.
   * - 11
     - B0 takes the second skid slot.
   * - 12
     - B1 reaches the west edge and finds the skid full.

The output register and the skid must together hold the beats that F1 lets
go until it sees the ready fall: the one in the register, two in F2 and F3
and the one decided in the cycle of the fall.

Checks seen to fire
~~~~~~~~~~~~~~~~~~~

With the pipeline model before the revision of the fill path, each of the
following rules was removed by hand once, and the model stopped on the check
named: R1's compare with R2 (second read for one line), the returned-entry
hold (home granted stale memory), S1's compare with V0 and V1 and V1's
compare with the table (other requester read stale memory), the store count
at F2 (fill return beat misses store data), the wait for written victim
halves (snoop read a victim beat before it was written), and the end of
merging at F0 (every request is held once). With the message model, a
MakeReadUnique that always completes with Comp stops on ``dataless upgrade
completed after the L2 lost its copy``.

With the revised pipeline model at the two-line size, F1's decision without
the store count stops on ``a beat with a store pending or a queued beat ahead
is written``, and so does the decision without the check for an earlier half
waiting in its bank, each within a second. F1's decision without the
registered ready passes at that size (858,869 states), because two entries
give at most four beats in flight, which the output register and three skid
slots hold.
With the message model, a replay that may leave ahead of a return queued
before it still passes with the same 2,036,420 states, because the L2 looks
the line up again when it offers the request. Only the same-cycle case of
``cex_separate_replay_handshake`` breaks it.

Depth of the skid
~~~~~~~~~~~~~~~~~

Longer streams of beats than the pipeline model's four are covered by
``model/skid_depth.py``. It searches every pattern of ``l2_fill_ready``
against a stream with a beat in every cycle that the search chooses, all of
them free of stores, with the F1 decision and the west-edge order of the
pipeline model, and prints the deepest skid that any pattern reaches. It
reports 3 beats (808 states). With the decision changed by hand to the ready
of the same cycle it reports 2, and with a decision that ignores the ready the
skid grows until the search stops at 9.

What the models leave out
-------------------------

- The message model has one line, one miss entry and two L2 threads, and no
  pipeline timing. Three threads did not finish within the limit. A line is
  returned in one transfer, so a replay never falls between the two halves.
- In both models the L2 looks a line up in the cycle in which it offers the
  request, as *Voghera-MSHR interface* (request channel) requires (see
  ``cex_l2_looks_up_early``).
- The pipeline model has at most two lines, two miss entries, one victim
  entry, three threads and two forwarded-snoop slots. The two-line runs are
  bounded to two accesses and one or two snoops. The sub-entry limit of 8 and
  the entry-limit register are never reached, except for the one-entry run.
- Four or more requests in flight at once are not modelled, so R0 to R2 are
  never full with a request still offered.
- Fill banks and their arbitration, byte valids (stores are counted per half,
  not per byte), the sub-entry memory and the return engine's bank read and
  its latency are not modelled. The replay queue is not modelled either, since
  a replay that cannot enter the output register holds R2.
- The pipeline model never has more than four fill beats in flight, so the
  skid's depth for longer streams rests on ``model/skid_depth.py``, which
  models the skid, F1 to F3 and the output register alone.
- Link credits are not modelled, except the victim credits. In the pipeline
  model TX DAT, TX RSP and TX REQ always accept and ``l2_vic`` never stalls.
  The block's messages reach the home at once, as does CompDBIDResp the
  block, while fill beats and snoops may be delayed without limit.
- In the pipeline model the L2 has no E state, the other requester does not
  write, and the L2 does not drop clean lines. Victim halves are sent in
  consecutive cycles, and fill beats arrive half 0 first.
- CompAck is never delayed after the return, as the interface allows.
- Snoops are of two kinds, one that leaves the line shared and one that
  invalidates it. SnpCleanInvalid and SnpMakeInvalid are taken as the second,
  so the models do not check that SnpMakeInvalid discards a victim's dirty
  data (*Voghera-MSHR interface*, Snoops).
- APB, error counters, resets, scan and the TxnIDs are not modelled.
