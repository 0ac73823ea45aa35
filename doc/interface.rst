Voghera-MSHR interface
======================

This document gives everything that can be seen at the ports and registers of
``voghera_mshr``. A testbench written from it alone must be able to check the
block. Cycle counts start at the rising edge of ``clk`` that samples the input.
All L2 and fabric ports are synchronous to ``clk``, the APB ports to ``pclk``.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate; 0 in
       functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs; chain 0 holds the ``pclk`` flops, chains 1 to 15 the
       ``clk`` flops
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched

Each reset is released through a synchronizer in its own domain. While
``rst_n`` is low, and for four ``clk`` cycles after it rises, the core domain
holds every ``*_ready`` and ``*_lcrdv`` output low, and ``l2_fill_valid``,
``l2_snp_valid``, ``l2_vic_credit`` and every ``*_flitv`` output low. A port
never accepts a transfer while the logic behind it is in reset.

``rst_n`` resets the L2 controller and the mesh stop's port of this block as
well. Link credits, outstanding transactions, victim credits and forwarded
snoops are cleared at both ends together, so the L2 holds 32 victim credits
and zero link credits when ``rst_n`` is released. Transactions that were in
flight before the reset are never answered.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 40 ns (32 ``clk`` cycles, 4 ``pclk`` cycles)
     - the core synchronizer (2 cycles) and reset pipeline (2 cycles), and
       the APB side's view of the core reset through its own two-flop
       synchronizer, so that an APB access that is crossing is answered with
       an error and its request is withdrawn before the core domain leaves
       reset
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - the APB synchronizer and slave, and the core side of the handshake,
       which must see the request fall and drop its acknowledge before the
       APB side leaves reset

Both resets may be asserted alone or together, at any time, including in any
cycle of an APB access that is crossing between the clocks.

When only ``presetn`` is asserted, the core domain keeps running and keeps
its registers (entry limit, counters). A write that is crossing when
``presetn`` falls may or may not take effect. When only ``rst_n`` is
asserted, the APB side keeps its state, answers accesses to ``ID`` and
``CONFIG`` as usual, and answers every other access with ``apb_pslverr``
high and ``apb_prdata`` zero while the core domain is in reset. An access
that starts four or more ``pclk`` cycles after the core domain leaves reset
is answered normally, and one that starts earlier may get either answer.

L2 channels
-----------

Every L2 channel is valid/ready. A transfer takes place at a rising edge of
``clk`` where both ``valid`` and ``ready`` are high. Once ``valid`` is high,
the sender keeps it high and holds the payload until the transfer. The
block's ``ready`` outputs come from registers and may be low in any cycle.

Request channel (L2 to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_req_valid``, ``l2_req_ready``
     - 1, 1
     - handshake
   * - ``l2_req_addr``
     - 42
     - line address, physical address bits 47:6
   * - ``l2_req_op``
     - 2
     - 0 load, 1 store (line not held), 2 upgrade (line held shared); 3 is
       reserved and treated as a load
   * - ``l2_req_thread``
     - 2
     - requesting thread
   * - ``l2_req_id``
     - 8
     - the L2's own tag of the request, returned in the sub-entry
   * - ``l2_req_offset``
     - 6
     - byte offset of the access in the line

Every request is answered exactly once on ``l2_fill_*``: either by the fill
return of the entry that it allocated or merged into, with its sub-entry
among the returned ones, or by a replay answer. A store or upgrade request
also has exactly one transfer on ``l2_st_*``, which the L2 sends whatever the
answer is.

The outcome of a request depends on what its line address matches when it is
searched:

.. list-table::
   :header-rows: 1

   * - match
     - load
     - store or upgrade
   * - nothing, an entry free and fewer entries in use than ``LIMIT``
     - allocate, ReadShared
     - allocate, ReadUnique (store) or MakeReadUnique (upgrade)
   * - nothing, no entry free or ``LIMIT`` entries in use
     - replay
     - replay
   * - an open entry (read or upgrade pending, first data not yet arrived)
       with fewer than 8 sub-entries
     - merge
     - merge if the entry sent ReadUnique or MakeReadUnique, replay if it sent
       ReadShared
   * - an open entry with 8 sub-entries
     - replay
     - replay
   * - an entry whose first data beat or completion has arrived, or that is
       returned
     - replay
     - replay
   * - an accepted victim of the line that has not been freed
     - replay
     - replay
   * - a snoop of the line that the block answered from a crossing victim,
       whose L2 answer the block has not yet taken in
     - replay
     - replay

The victim match takes precedence over all others. A replayed store's data is
discarded. After a replay the L2 looks the line up again in its own tags and
sends the request again if it still misses.

The L2 looks a line up in its tags in the cycle in which it first offers a
request for it, and the return transfers that it has taken by then count.
A lookup made earlier and offered later could miss on a line whose return
the L2 took in between, and the request would then allocate a second read,
because the block releases a returned entry once the requests accepted or
offered at the last transfer have been searched.

The L2's answer to a snoop that a crossing victim has answered is dropped,
so a read sent before that answer could bring in a dirty copy whose data the
dropped answer would lose. Such requests are therefore replayed until the
block has taken the answer in. The forwarded-snoop table is read as it stands
at the start of the request's search cycle (see Races), so an L2 answer taken
in at the edge that takes the request still holds the request, and one taken
in a cycle earlier does not. A snoop forwarded in the request's search cycle cannot yet have
been answered from a victim and does not hold it.

``l2_req_ready`` is low while every miss entry is in use or may be taken by a
request already accepted, so that a request is not taken only to be replayed
for want of an entry. A request that must be searched before a returned entry
can be released is still taken.

Requests to one line in consecutive cycles are handled as if they had come
further apart: the second merges into the entry that the first allocated, and
never allocates a second entry.

An entry's merge window closes when its first data beat (or the dataless Comp
of an upgrade) is taken into the fill pipeline. Without contention that is
the cycle after ``fab_rxdat_flitv`` (or ``fab_rxrsp_flitv``), but the flit
may wait in the block's input buffer behind a bank conflict, a fill buffer
read for a return that waited, or earlier flits.
At the ports this gives three cases:

- a request accepted on ``l2_req_*`` one or more cycles before that flit
  merges;
- a request accepted after the L2 has taken the first return transfer of the
  line is replayed;
- for a request accepted in between, the order is free: it either merges or
  is replayed.

A returned entry is released only after every request that was accepted, or
was waiting with ``l2_req_valid`` high, when the L2 took the line's last
return transfer has been searched. A request for the line that the L2 could
not withdraw is therefore replayed and never allocates a second read.

Store data channel (L2 to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_st_valid``, ``l2_st_ready``
     - 1, 1
     - handshake
   * - ``l2_st_beat``
     - 1
     - which 32-byte half of the line: 0 bytes 0 to 31, 1 bytes 32 to 63
   * - ``l2_st_be``
     - 32
     - byte enables
   * - ``l2_st_data``
     - 256
     - data, byte ``k`` in bits ``8k+7:8k``

Store transfers come in the order of the store and upgrade requests on
``l2_req_*``, one for each, and never before their own request has been
accepted. The block pairs them by position. A store that merged or allocated
writes its enabled bytes into the entry's line, and later stores to the same
bytes overwrite earlier ones. The returned line takes each byte from the
stores where any store enabled it, and from the fabric otherwise.

Fill return channel (block to L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - 1, 1
     - handshake
   * - ``l2_fill_addr``
     - 42
     - line address
   * - ``l2_fill_ret_valid``
     - 1
     - the transfer carries a return beat (the fields below, up to
       ``l2_fill_sub``)
   * - ``l2_fill_beat``
     - 1
     - which half of the line this return beat carries
   * - ``l2_fill_last``
     - 1
     - the second return beat of a line
   * - ``l2_fill_resp``
     - 3
     - state granted to the L2 (CHI Resp encoding): SC 1, UC 2, UD_PD 6
   * - ``l2_fill_be``
     - 32
     - valid bytes of ``l2_fill_data``
   * - ``l2_fill_data``
     - 256
     - the merged half line
   * - ``l2_fill_sub_valid``
     - 4
     - valid sub-entries in ``l2_fill_sub``
   * - ``l2_fill_sub``
     - 128
     - four sub-entries of 32 bits
   * - ``l2_fill_rpl_valid``
     - 1
     - the transfer carries a replay answer
   * - ``l2_fill_rpl_addr``
     - 42
     - the replayed request's line address
   * - ``l2_fill_rpl_sub``
     - 32
     - the replayed request's sub-entry

A transfer carries a return beat, a replay answer, or both:
``l2_fill_valid`` is high exactly when ``l2_fill_ret_valid`` or
``l2_fill_rpl_valid`` is. ``l2_fill_ret_valid``, ``l2_fill_rpl_valid``,
``l2_fill_beat``, ``l2_fill_last`` and ``l2_fill_sub_valid`` are 0 while
``l2_fill_valid`` is low; ``l2_fill_beat``, ``l2_fill_last`` and
``l2_fill_sub_valid`` are 0 while ``l2_fill_ret_valid`` is low. The other
fields are undefined while their valid is low.

The L2 applies a transfer's return beat before its replay answer. Return
beats and replay answers leave in the order in which a channel carrying one
of them a transfer would have sent them, except that a replay answer may ride
on a later return beat: a replay answer is never sent ahead of a return beat
that it followed in that order. With ``l2_fill_ready`` high, a replay answer
takes no transfer of its own when a return beat leaves in the same cycle, so
replays take no return slots.

A line return is two transfers, one for each half, in the order in which the
halves arrived from the fabric (half 0 first after a dataless Comp).
Transfers of different lines may interleave.
The first transfer of a line carries sub-entries 0 to 3, the last one
sub-entries 4 to 7, in the order in which the requests were accepted (the
allocating request is sub-entry 0).

A sub-entry holds ``l2_req_id`` in bits 7:0, ``l2_req_thread`` in 9:8,
``l2_req_op`` in 11:10 and ``l2_req_offset`` in 17:12. Bits 31:18 are zero.

``l2_fill_resp`` is UD_PD when any store was written into the line.
Otherwise it is the state that the fabric granted (SC or UC after ReadShared,
UC or UD_PD after ReadUnique or MakeReadUnique). ``l2_fill_be`` is all ones
when the fabric sent data. When an upgrade completes without data (Comp),
``l2_fill_be`` has only the bytes that stores wrote, and ``l2_fill_data``
carries those bytes.

A store with no byte enable set still counts as a written store.

A replay answer carries the request's own line address in
``l2_fill_rpl_addr`` and its sub-entry in ``l2_fill_rpl_sub`` (the layout
above, bits 31:18 zero).

A line is returned only when every store merged into the entry has been
written. Its entry is freed once the L2 has taken the last transfer and the
CompAck has been sent. A return may be delayed by ``l2_fill_ready``, by
pending store data, or by CompAck credits, without limit.

Victim and snoop data channel (L2 to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_vic_valid``, ``l2_vic_ready``
     - 1, 1
     - handshake
   * - ``l2_vic_addr``
     - 42
     - line address of a victim; ignored on snoop answers
   * - ``l2_vic_beat``
     - 1
     - which half of the line
   * - ``l2_vic_snoop``
     - 1
     - 1: a snoop answer with data; 0: a dirty victim
   * - ``l2_vic_snp_id``
     - 4
     - the forwarded snoop's ``l2_snp_id`` (snoop answers only)
   * - ``l2_vic_resp``
     - 3
     - the snoop answer's CHI Resp, passed to the fabric (snoop answers only)
   * - ``l2_vic_data``
     - 256
     - data
   * - ``l2_vic_credit``
     - 1 (out)
     - one victim credit returned, a pulse of one cycle

A line on this channel is two transfers, half 0 and then half 1, with no
other transfer between them. The L2 may leave idle cycles between the two.
Victims are whole dirty lines. The L2 sends no request for a line while a
victim of that line is offered on this channel and not yet taken, since
``l2_vic_ready`` may be low and the request would otherwise overtake the
victim and fetch the stale memory copy.

The L2 holds 32 victim credits after reset. It offers a victim only while it
holds a credit, and spends one on the victim's first transfer. The block
returns one on ``l2_vic_credit`` when it frees the victim entry, after the
write-back data has been sent. Snoop answers with data need no credit, and
``l2_vic_ready`` never stays low for a victim while a snoop answer waits
behind it, so victims never block snoop answers.

Snoop forward channel (block to L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_snp_valid``, ``l2_snp_ready``
     - 1, 1
     - handshake
   * - ``l2_snp_addr``
     - 42
     - line address
   * - ``l2_snp_op``
     - 5
     - the fabric's snoop opcode
   * - ``l2_snp_id``
     - 4
     - forwarded snoop number, 0 to 14; the L2 returns it in its answer

At most 15 forwarded snoops are outstanding. Forwards leave in any order, not
in that of the snoops' arrival. The L2 answers each exactly once, either
dataless on ``l2_snprsp_*`` or with data on ``l2_vic_*``. It answers a
forwarded snoop only after every victim of the same line that it offered
earlier has been accepted (its first transfer taken).

Snoop answer channel (L2 to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``l2_snprsp_valid``, ``l2_snprsp_ready``
     - 1, 1
     - handshake
   * - ``l2_snprsp_id``
     - 4
     - forwarded snoop number
   * - ``l2_snprsp_resp``
     - 3
     - CHI Resp of the dataless answer (I 0, SC 1, UC 2)

An answer with an id that is not outstanding is dropped and counted in
``ERR_SNPRSP``, once for each answer. A data answer of two transfers counts
once, when its first transfer is taken, and its second transfer is dropped
too even if a snoop forwarded in between holds the same id. The L2's answer to a snoop that the
block has already answered from a crossing victim is dropped without being
counted.

Fabric channels
---------------

Each fabric channel carries one flit per cycle with ``_flitv`` and ``_flit``,
and link credits flow back on ``_lcrdv``. A transmitter sends a flit only
while it holds a credit, and each pulse of ``_lcrdv`` (one cycle high) grants
one credit. A transmitter never holds more than 15 credits.

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - ports
     - credits granted by the receiver
   * - TX REQ
     - block to fabric
     - ``fab_txreq_flitv``, ``fab_txreq_flit[63:0]``, ``fab_txreq_lcrdv``
     - the mesh stop, up to 15
   * - RX SNP
     - fabric to block
     - ``fab_rxsnp_flitv``, ``fab_rxsnp_flit[63:0]``, ``fab_rxsnp_lcrdv``
     - the block, 4
   * - RX RSP
     - fabric to block
     - ``fab_rxrsp_flitv``, ``fab_rxrsp_flit[31:0]``, ``fab_rxrsp_lcrdv``
     - the block, 4
   * - TX RSP
     - block to fabric
     - ``fab_txrsp_flitv[1:0]``, ``fab_txrsp_flit[63:0]``,
       ``fab_txrsp_lcrdv[1:0]``
     - the mesh stop, up to 15 for each lane
   * - RX DAT
     - fabric to block
     - ``fab_rxdat_flitv``, ``fab_rxdat_flit[319:0]``, ``fab_rxdat_lcrdv``
     - the block, 6
   * - TX DAT
     - block to fabric
     - ``fab_txdat_flitv``, ``fab_txdat_flit[319:0]``, ``fab_txdat_lcrdv``
     - the mesh stop, up to 15

After reset the block grants its receive credits one per cycle, starting
within eight cycles of the release of ``rst_n``. The mesh stop likewise grants
its TX credits no earlier than eight cycles after the release of ``rst_n``,
and the block counts every credit granted from then on. It grants a credit back in
the cycle after it has taken a flit out of its input buffer. TX RSP has two
lanes, each a 32-bit flit with its own valid and credits: lane 0 (bits 31:0)
carries CompAck, lane 1 (bits 63:32) snoop responses.

Flit formats
~~~~~~~~~~~~

Reserved bits are sent as zero and ignored on receipt.

.. list-table:: REQ flit (64 bits)
   :header-rows: 1

   * - bits
     - field
     - values
   * - 6:0
     - Opcode
     - ReadShared 0x01, ReadUnique 0x07, WriteBackFull 0x1B,
       MakeReadUnique 0x41
   * - 14:7
     - TxnID
     - miss entry index (0 to 63) for reads; 0x80 plus the victim index for
       WriteBackFull
   * - 56:15
     - Addr
     - line address
   * - 57
     - ExpCompAck
     - 1 for reads, 0 for WriteBackFull
   * - 63:58
     - reserved
     -

.. list-table:: SNP flit (64 bits)
   :header-rows: 1

   * - bits
     - field
     - values
   * - 4:0
     - Opcode
     - SnpShared 0x01, SnpClean 0x02, SnpOnce 0x03, SnpNotSharedDirty 0x04,
       SnpUnique 0x07, SnpCleanShared 0x08, SnpCleanInvalid 0x09,
       SnpMakeInvalid 0x0A
   * - 12:5
     - TxnID
     - the home's snoop number, returned in the response
   * - 54:13
     - Addr
     - line address
   * - 63:55
     - reserved
     -

.. list-table:: RSP flit (32 bits)
   :header-rows: 1

   * - bits
     - field
     - values
   * - 4:0
     - Opcode
     - SnpResp 0x01, CompAck 0x02, Comp 0x04, CompDBIDResp 0x05
   * - 12:5
     - TxnID
     -
   * - 20:13
     - DBID
     -
   * - 23:21
     - Resp
     - I 0, SC 1, UC 2, I_PD 4, SC_PD 5, UD_PD 6
   * - 31:24
     - reserved
     -

.. list-table:: DAT flit (320 bits)
   :header-rows: 1

   * - bits
     - field
     - values
   * - 3:0
     - Opcode
     - SnpRespData 0x1, CopyBackWrData 0x2, CompData 0x4
   * - 11:4
     - TxnID
     -
   * - 19:12
     - DBID
     -
   * - 22:20
     - Resp
     - as in RSP
   * - 23
     - DataID
     - which half of the line
   * - 31:24
     - reserved
     -
   * - 63:32
     - BE
     - byte enables
   * - 319:64
     - Data
     - byte ``k`` in bits ``64+8k+7:64+8k``

Transactions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - transaction
     - block sends
     - block receives
     - block answers
   * - read (load or store miss)
     - ReadShared or ReadUnique on TX REQ, TxnID = entry
     - two CompData beats on RX DAT, TxnID = entry, either half first
     - CompAck on TX RSP lane 0, TxnID = the CompData's DBID, once the line
       has been returned to the L2
   * - upgrade
     - MakeReadUnique on TX REQ, TxnID = entry
     - Comp on RX RSP (Resp UC), or two CompData beats
     - CompAck, TxnID = the DBID of the Comp or CompData, after the return
   * - write-back
     - WriteBackFull on TX REQ once both halves are in the victim buffer,
       TxnID = 0x80 + victim index
     - CompDBIDResp on RX RSP, TxnID = the same
     - two CopyBackWrData beats on TX DAT, TxnID = the DBID, half 0 first
   * - snoop
     - SnpResp on TX RSP lane 1, or two SnpRespData beats on TX DAT, half 0
       first, TxnID = the snoop's TxnID
     - a snoop on RX SNP
     -

Victims in sending start their write-backs in round-robin order after the
last one picked. The next is picked when the one before it has read its
second half from the victim buffer, which can be before that one's first beat
leaves. Which free victim entry a victim takes, and the order in which
CompAcks and reads waiting for TX REQ credits leave, are free. Beats of
different lines may interleave on TX DAT.

SnpRespData always carries all byte enables set. CopyBackWrData carries Resp UD_PD and all byte enables set, unless a snoop
has hit the victim. After a non-invalidating snoop it carries Resp SC with all
byte enables set, and after an invalidating one (SnpUnique, SnpCleanInvalid,
SnpMakeInvalid) Resp I with no byte enables.

A flit that no waiting transaction expects is dropped and counted: on RX DAT
(not CompData, or a TxnID that names no entry waiting for that half) in
``ERR_DAT``, and on RX RSP (a Comp for an entry that did not send
MakeReadUnique or already has data, a CompDBIDResp for a victim that did not
send WriteBackFull, any other opcode) in ``ERR_RSP``. Its credit is granted
back as usual.

Snoops
------

Every snoop is searched against all miss entries, all victims, the victim
pipeline and the request that is being written. The home sends no second
snoop of a line before the block has answered the first, none between its
CompDBIDResp for the line's WriteBackFull and the last CopyBackWrData beat,
and it completes no request of a line while its snoop of that line waits for
the block's answer, as the CHI hazard rules require. The outcome depends on what the snoop matches:

.. list-table::
   :header-rows: 1

   * - match
     - outcome
   * - a victim whose line has not been invalidated by an earlier snoop
     - answered from the victim buffer with SnpRespData, Resp I_PD for
       SnpUnique and SnpCleanInvalid and SC_PD for a non-invalidating snoop.
       SnpMakeInvalid is answered with SnpResp I, without data, and
       invalidates the victim. If an earlier snoop has already taken the
       dirty data, the Resp is I or SC without PD.
   * - a victim invalidated by an earlier snoop
     - SnpResp I
   * - a miss entry whose first data beat or completion has arrived, and not
       yet returned
     - deferred until the line has been returned to the L2, then searched
       again
   * - a miss entry waiting for its read or upgrade, a returned entry, or
       nothing
     - forwarded on ``l2_snp_*``; the L2's answer goes to the fabric with the
       snoop's TxnID and the L2's Resp

A victim match wins over any miss-entry match.

Races
~~~~~

The block orders a request and a snoop by the cycle in which each is
searched. A request is searched in the cycle that begins at the edge that
takes it on ``l2_req_*``, and a snoop in the cycle that begins at the edge
that samples ``fab_rxsnp_flitv``, unless either waits behind an earlier one.
A request and a snoop searched in the same cycle are ordered snoop first. The
snoop therefore does not see the entry that the request allocates, and is
forwarded.

A victim and a forwarded snoop of the same line can cross. If the victim is
accepted before the block has taken in the L2's answer to a forwarded snoop
of that line, or while the snoop is still being searched, the block answers
the snoop from the victim buffer, as above. A dataless answer is taken in
only when TX RSP lane 1 has room and neither a SnpResp I owed to a crossed
SnpMakeInvalid nor a SnpResp I from the snoop pipeline waits for it, and a
data answer only when the TX DAT register for snoop answers is free. So while
lane 1 or TX DAT waits for a credit, or lane 1 carries the pipeline's own
SnpResp, a victim accepted after the L2's answer still crosses it. The L2 will answer the
forwarded snoop after the victim (with Resp I, since it no longer holds the
line), and the block drops that answer. The answer from the victim buffer
waits until the victim's data has been written, so it is never stale.

An accepted victim can wait in the block's input register, behind a snoop
data answer that waits for a TX DAT credit, and snoops do not see it there.
A snoop of its line that arrives meanwhile is forwarded and then crosses the
victim as above, and its forward can reach ``l2_snp`` after the answer from
the victim buffer has left.

A deferred snoop is searched again when its line has been returned, and if
the L2 has since evicted the line, it is answered from the victim buffer.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block sustains one request and one snoop every cycle, and one 64-byte line
every two cycles on each of the fill and victim paths (the victim path's rate
is shared by write-backs and snoop data answers, which go first).

Without contention the latencies are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``l2_req_valid`` accepted (allocating)
     - ``fab_txreq_flitv`` with its read
     - 4
   * - ``fab_rxsnp_flitv``
     - answer from the victim buffer, first ``fab_txdat_flitv``
     - 4
   * - ``fab_rxsnp_flitv``
     - ``l2_snp_valid`` for a forwarded snoop
     - 3
   * - ``l2_snprsp`` or ``l2_vic`` answer accepted
     - ``fab_txrsp_flitv`` or ``fab_txdat_flitv`` for it
     - 2
   * - ``fab_rxdat_flitv``
     - ``l2_fill_valid`` with that half
     - 4 (limit 6)

The snoop latency of the specification counts the block's own cycles: for a
forwarded snoop, the cycles to ``l2_snp_valid`` plus the cycles from the L2's
answer to the fabric response (3 + 2 = 5, limit 6). A deferral is written in
the entry two cycles after ``fab_rxsnp_flitv`` and is not visible at the
ports until the line has been returned. The bench measures the other three
cases.

APB registers
-------------

APB3 with ``apb_pstrb``. ``apb_pready`` may be low for up to four ``pclk``
cycles while an access crosses to the core domain, for up to three when the
access does not follow another one directly, and for up to six when it starts
within four ``pclk`` cycles after ``presetn`` rises. Accesses to unmapped
addresses complete without error, reads give zero and writes are ignored.
Writes apply only the byte lanes that ``apb_pstrb`` enables. Addresses are
byte addresses, 32-bit aligned.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534852
     - block identifier, answered by the APB side
   * - 0x004
     - ``CONFIG``
     - RO
     - see content
     - [6:0] ``MSHR_ENTRIES``, [13:8] victim entries (32); answered by the
       APB side
   * - 0x008
     - ``LIMIT``
     - RW
     - ``MSHR_ENTRIES``
     - [6:0] number of miss entries that may be in use; a write above
       ``MSHR_ENTRIES`` is stored as ``MSHR_ENTRIES``. Lowering it frees no
       entry; new allocations are replayed while the count in use is at or
       above it
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [6:0] miss entries in use, [13:8] victim entries in use, [17:14]
       forwarded-snoop ids in use, from the decision to forward until the
       block has taken in the L2's answer (for a data answer, its second
       half) and, for a SnpMakeInvalid that a victim crossed, has sent its
       SnpResp I
   * - 0x010
     - ``ERR_DAT``
     - RW
     - 0
     - [15:0] unexpected RX DAT flits, saturating; any write clears it,
       whatever ``apb_pstrb`` is
   * - 0x014
     - ``ERR_RSP``
     - RW
     - 0
     - [15:0] unexpected RX RSP flits, saturating; any write clears it
   * - 0x018
     - ``ERR_SNPRSP``
     - RW
     - 0
     - [15:0] L2 snoop answers with an id not outstanding, saturating; any
       write clears it
   * - 0x01C
     - ``REPLAYS``
     - RW
     - 0
     - [15:0] replay answers sent, saturating; any write clears it
   * - 0x400 + 16i
     - ``ENTRY_STATE[i]``
     - RO
     - 0
     - miss entry i (0 to 63): [2:0] state (0 free, 1 read pending, 2 upgrade
       pending, 3 fill received, 4 snoop deferred), [3] returned, [5:4] read
       sent (0 ReadShared, 1 ReadUnique, 2 MakeReadUnique), [9:6] sub-entries,
       [13:10] pending stores, [14] a store has been written. A returned
       entry keeps state 3 with bit 3 set. A free entry reads 0 in every
       field.
   * - 0x404 + 16i
     - ``ENTRY_ADDR_LO[i]``
     - RO
     - none
     - line address bits 31:0, undefined until the entry is first allocated
       and kept after the entry is freed
   * - 0x408 + 16i
     - ``ENTRY_ADDR_HI[i]``
     - RO
     - none
     - [9:0] line address bits 41:32, undefined until the entry is first
       allocated
   * - 0x800 + 16j
     - ``VICTIM_STATE[j]``
     - RO
     - 0
     - victim entry j (0 to 31): [1:0] state (0 free, 1 waiting for
       CompDBIDResp, 2 sending), [3:2] snoop effect (0 none, 1 shared,
       2 invalidated), [4] half 0 written, [5] half 1 written. A free
       entry reads 0 in every field.
   * - 0x804 + 16j
     - ``VICTIM_ADDR_LO[j]``
     - RO
     - none
     - line address bits 31:0, undefined until the entry is first allocated
   * - 0x808 + 16j
     - ``VICTIM_ADDR_HI[j]``
     - RO
     - none
     - [9:0] line address bits 41:32, undefined until the entry is first
       allocated

Entries at or above ``MSHR_ENTRIES`` read as zero. A readback is a snapshot
taken in one ``clk`` cycle while the access crosses, so fields of one
register are consistent with each other.

Every access other than to ``ID`` and ``CONFIG`` crosses to the core domain
through a request and acknowledge handshake. An access that is answered with
an error while the core domain is in reset (see Clocks, resets and test) has
no effect.
