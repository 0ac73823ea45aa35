Voghera-MSHR plan
=================

Voghera-MSHR holds the outstanding misses and the dirty victims of one core's
L2. It sits between the L2 controller on its west side and the coherent
fabric's mesh stop on its east side, and every core of the processor carries
one. A miss from the L2 either allocates a miss entry and sends a read to the
fabric, merges into an entry that is already waiting for the same line, or is
answered with a replay so that the L2 tries again later. Store data from the
L2 is written into the entry's fill buffer with a valid bit per byte, and the
fabric's data is merged under it on its way back to the L2. Dirty victims wait
in a victim buffer until the fabric takes their write-back. Every snoop from
the fabric is compared with all miss and victim addresses in one cycle and is
then answered from the victim buffer, deferred until the line has been
returned to the L2, or forwarded to the L2.

Everything that can be seen at the ports and registers is specified in
*Voghera-MSHR interface*, and this plan does not repeat it. The block is
closed flat, as one level, at 800 MHz on ASAP7.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
     - zone
   * - ``mshr_l2_if``
     - registers and skid buffers of the L2 channels
     - west edge
   * - ``mshr_alloc``
     - request pipeline, merge or allocate, entry limit, replay answers
     - centre-west
   * - ``mshr_cam``
     - miss and victim line addresses with a west search port, an east
       search port and a write port
     - centre
   * - ``mshr_entry_table``
     - entry states, sub-entry and pending store counts, deferred snoops
     - centre-west
   * - ``mshr_subentry``
     - sub-entry memory
     - west
   * - ``mshr_fill_buffer``
     - fill data in two banks, byte valids, bank arbitration
     - centre-west
   * - ``mshr_fill_path``
     - fill pipeline, merge, return engine, entry retire
     - centre to west
   * - ``mshr_store_path``
     - store data into the fill buffer and byte valids
     - west to centre-west
   * - ``mshr_victim``
     - victim entries, victim buffer, write-back sequencing
     - centre-east
   * - ``mshr_snoop``
     - snoop pipeline, deferred snoops, table of forwarded snoops
     - centre-east
   * - ``mshr_fabric_if``
     - flit registers, link credits, TX arbitration, two-beat buffer for
       the L2's snoop data
     - east edge
   * - ``mshr_apb_regs``, ``mshr_csr``
     - APB slave on ``pclk``, handshake to the core domain, registers
     - south
   * - ``mshr_sram_64x64``, ``mshr_clock_gate``, ``mshr_sync``,
       ``mshr_reset_sync``
     - wrappers of the macro, the clock gate, the two-flop synchronizer and
       the reset synchronizer
     - everywhere

Memories
~~~~~~~~

Every memory is a ``fakeregfile_64x64`` macro (64 words of 64 bits, one read
and one write port, bit write mask) behind ``mshr_sram_64x64``. Both macro
clocks are tied to ``clk``. The memories are sized for 64 miss entries,
whatever the entry count is.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - word address
     - word
     - written by
     - read by
   * - fill data, bank 0 and bank 1 (bank = entry bit 0)
     - 4 + 4
     - entry bits 5:1 and half
     - one half line, 256 bits
     - fill (F2, only beats that wait), store (T1)
     - fill (F0), return engine
   * - byte valids
     - 1
     - entry
     - one bit per byte of the line
     - store (T1)
     - fill (F0)
   * - victim data
     - 4
     - victim index and half
     - one half line
     - victim (V2)
     - write-back, snoop answer
   * - sub-entries
     - 4
     - entry
     - eight sub-entries of 32 bits
     - request (R2), one slot per write
     - fill (F0)

Byte valids are never cleared. Each entry has a flop that says whether a store
has landed. The first store writes the whole byte-valid word, with its byte
enables as the data, and later stores write ones under their byte enables.
The fill reads the word as zero while the flop is clear.

Floorplan
---------

The outline is a rectangle of 1.6:1 with its long axis east-west, along the
flow of data between the L2 on the west edge and the fabric on the east edge.
Utilization is judged on the routed database, as standard cells (without
fill, decap and taps) plus macros over the core area. We size the core from
the expected routed area:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of run L's routed block (13,579), plus the fill skid
       and replay fields (about 650) and the ECO repair (about 200), less
       about half of the 998 of tree and delay cells, which the planned
       tree saves, rounded
     - 14,000
   * - 17 macros of 8.36 x 28 um
     - 3,979
   * - sum over 0.52 utilization
     - 34,576

At 1.6:1 and on the row and site grid that is a core of 235.0 x 146.9 um
(34,518 um2, ``block(cell_area_um2)`` in the block's setup file). The first
estimate of 7,000 um2 of cells (a core of 190 x 119 um) could not hold the
netlist, which measured about 10,800 um2 after placement at 32 entries (run
record *First placements*). The second, 10,600 um2 with a core of 211.7 x
132.3 um, left no room for the hold buffers that the clock tree needed, and
global routing overflowed in the north band (run record *Routing*).

Utilization targets
~~~~~~~~~~~~~~~~~~~

The routed database must lie within one point of the target, between 0.51
and 0.53 (``block(utilisation_tolerance)``). One point is 345 um2 of the
core. The full runs on this outline routed at 0.513 to 0.520 (runs S to X),
so the tolerance covers their spread, and a block that routes further from
the target needs a new outline. ``make check-utilisation`` holds
``final.odb`` to it, and ``make signoff`` runs that check.

The placed database is held to a bound below the routed target, because
the tree, hold repair and the ECO add cells after placement. Fill, decap and
taps are not counted, so they add nothing. The full runs read:

.. list-table::
   :header-rows: 1

   * - database
     - run S
     - run T
     - runs V and W
   * - placement (after repair)
     - 0.469
     - 0.470
     - 0.474
   * - tree stage (tree and its hold repair)
     - 0.500
     - 0.499
     - 0.505
   * - global routing (repair and hold repair)
     - 0.509
     - 0.509
     - 0.514 and 0.513
   * - final (ECO)
     - 0.513
     - 0.514
     - 0.520
   * - growth after placement
     - 0.044
     - 0.044
     - 0.046

Run W's stages up to the tree had run V's inputs and gave its figures (run
record *Run W*). The hold repair of those runs picked the HB4xp67 delay
cell, which has the most delay per area of the buffers that were free to
it. Hold repair is held to the kit's hold buffers, and their BUFx2 gives
13.3 ps at FF for 0.073 um2 against 35.5 ps for 0.102 um2 (Liberty, at
20 ps input slew and 1 fF), so each ps of hold takes 1.9 times the area.
Run W's 2,214 hold cells (1,234 at the tree, 646 in global routing and 334
in the ECO) took about 226 um2 and would take about 200 um2 more as BUFx2,
0.006 of the core. With a growth of 0.046 plus 0.006, the placement bound
is 0.52 + 0.01 - 0.046 - 0.006 = 0.478.

This is ``block(placed_max_utilisation)``. ``scripts/check_floorplan.py``
holds the global placement to it in ``make ci-flow``, and the placed
database in ``make check-floorplan``, which ``make signoff`` runs. The global
placement has not had the placement stage's repair yet, so it reads lower
than the placed figure.

Macro placement
~~~~~~~~~~~~~~~

The macros stand upright in a north row and a south row. The band between the
rows carries the east-west buses, and the macros' pins (all on one long side,
on M4) face vertical channels. Pairs of macros stand back to back, the west
one unflipped (R0) and the east one mirrored (MY), so that both pin edges face
outward into a cell channel of about 10 um. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - north row
     - south row
   * - sub-entries
     - 2
     - 2
   * - fill data
     - bank 0, 4
     - bank 1, 4
   * - byte valids
     -
     - 1, next to the centre
   * - centre
     - gap
     - gap
   * - victim data
     - 2
     - 2

The CAM flops and comparators fill the whole height of the centre gap. The
request search comes from the west and the snoop search from the east, each
within one cycle, so each key travels only half the block. The sub-entries and
the fill banks sit west of the centre because the fill return ends at the west
edge, and the victim buffer sits east because its readers are the fabric's
write-back and snoop answer channels.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layers
   * - L2 channels (``l2_*``)
     - 1,195
     - west, spread over the whole edge
     - M4, M6
   * - fabric channels (``fab_*``)
     - 878
     - east, spread over the whole edge
     - M4, M6
   * - APB (``apb_*``)
     - 85
     - south, in the centre gap
     - M5 and M7, alternating
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 4
     - south, in the centre gap
     - M5 and M7, alternating
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - south, in the centre gap
     - M5 and M7, alternating

The west edge has about 2,500 M4 tracks and 1,850 M6 tracks, so the L2 pins
take roughly one track in four.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1, M2
     - standard cell rails
   * - M1 to M7
     - signals
   * - M5, M6
     - power straps over the cell rows and over the macros, which connect
       through their M4 pins
   * - M7
     - power straps
   * - M8, M9
     - power mesh, carrying the block's ``VDD`` and ``VSS`` pins

Clocks and test
---------------

``clk`` (1.25 ns) reaches about 15,300 flops, 224 clock gates and 34 macro
clock pins through one tree. ``pclk`` (10 ns) drives only the APB side and is asynchronous to
``clk``. The only paths between the domains are the APB request and
acknowledge handshake, the two reset views and the register data that the
handshake holds stable, and each of them passes a two-flop synchronizer or is
held stable while it crosses.

Clock gates sit at entry and pipeline-register granularity (CAM entries,
per-entry fields, wide pipeline registers), always through ``mshr_clock_gate``.
Their test enable is ``scan_en``, so every flop shifts during scan.

The core clock's tree is planned rather than repaired after the fact. A root
buffer at the south clock pin drives an H-tree from the core centre to 16
regional taps, one at the centre of each cell of a 4 by 4 grid, so that every
tap is reached through the same cells and wire lengths. Each node of the H
holds one buffer for each of its quarters, so no trunk buffer drives more
than one arm. The node buffers are BUFx6f, because at the clock wire's
resistance the input capacitance that a node puts at the end of the arm
above costs more than a stronger driver gains. The trunk nets carry a rule
of double spacing at the layers' own width on M5 to M7. The plan's double
width is not a width that these layers allow: their width tables step from
0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on M6 and M7, and at twice
the width run Q's detailed routing kept 108 to 174 "Rect Only" violations on
M5 from its fifth pass to its 33rd, all the violations it had left. A region gets one tap buffer (BUFx16f)
for every 8 branches, all at the region's centre. Below the taps every
register sees the same two cells: a branch buffer, and then a leaf buffer
or, for a gated register, its clock gate, each leaf serving up to 16
registers within 20 um and each branch up to 8 leaves within 30 um. A gate
whose registers fill more than one leaf cluster is copied, one copy for each
cluster, with the gate's own enable and test enable. Gates are LVT, like the
other clock cells, and sized by their register count, from ICGx2 for up to
4 registers to ICGx5 for 13 to 16. Each level is then sized by arrival until
the mean arrival below each cell lies within 5 ps of the median, so no delay
cells are needed. A cell that would step back to a size it left keeps its
size, because for some cells one step is wider than the tolerance. Leaves
whose registers see more than 75 ps of slew at SS are stepped up afterwards.
For example, a victim entry's 8 identifier flops share one leaf under their
own gate, while a store slot's registers, placed over 96 by 98 um, take one
gate copy for each of their leaves. The tree holds 229 gates and 2,457
copies on run Q's placement. ``pclk`` keeps the tree builder.

Each macro gets a buffer beside its clock pins, fed from the input net of the
nearest branch buffer, so that it sees one stage fewer than the registers.
Sizing aims the macro clock 50 ps ahead of the median register, which is the
macro's hold time on its inputs. A register that writes a macro directly then
needs no hold buffer, while the macro's input paths lose only those 50 ps of
the cycle and its read paths gain them. The clock gates see the clock one
stage earlier than their registers, so their enable paths have that much
less than a cycle.

Every flop is a scan flop with a synchronous reset, because the kit's scan
flops have no asynchronous reset. The only asynchronous flops are those of the
two reset synchronizers. There are 16 scan chains split by domain, chain 0 for
the ``pclk`` flops and chains 1 to 15 for the ``clk`` flops, about 670 flops
each. They are stitched in placement order after global placement, and no
chain ends on the first stage of a synchronizer. After the clock tree each
chain is ordered again, leaf net by leaf net and in placement order within a
leaf, so that most shift paths share their clock up to the leaf buffer and
need no hold buffer.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` 1.25 ns, ``pclk`` 10 ns, asynchronous
     - 0
   * - ``shift``
     - both 10 ns
     - 1

Pipelines
---------

A stage name is the register that holds the item in that cycle. Stage 0 of
every inbound channel is the input register in the edge unit, and the last
stage of every outbound channel is the output register in the edge unit. No
path runs combinationally from a west input register to an east output
register.

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - R0
     - west edge
     - request input register, one skid entry behind it
   * - R1
     - centre
     - the key travels from the west. The CAM's west port compares the line
       address with every miss entry and every victim, and the block also
       compares it with the request in R2 and with the victims in V0 to
       V2.
   * - R2
     - centre-west
     - decide allocate, merge or replay. Write the CAM entry, the entry state,
       the sub-entry slot and the store outcome. A replay goes to the replay
       queue of the fill return.
   * - R3
     - toward the east
     - the read flit is built. Without a TX REQ credit the entry keeps a
       read-to-send flag and is picked later.
   * - R4
     - east edge
     - TX REQ output register

R2 never stalls. A request that can neither merge nor allocate is replayed,
and ``l2_req_ready`` falls early enough that the replay queue and the store
outcome queue cannot overflow. A request that has waited in the skid buffer
therefore searches the table as it is when the request reaches R1.

R2 allocates the lowest-numbered free entry. This entry is not searched for in
R2 but kept in a register, together with its index and a flag that some entry
is free, because a search of every entry behind the entry-state flops left
too little of the cycle for the entry table, the CAM and the sub-entry write
that follow the decision. The next value of the register is formed twice in
every cycle, once for no allocation and once for an allocation of the entry
that the register names, and the R2 decision selects one of them. Both take in
the entry that the fill path frees in that cycle. The register names the same
entry as a search would, so the allocation order is unchanged, as long as
these rules hold:

- the fill path frees at most one entry a cycle, and only an entry in use, so
  never the entry that R2 allocates in the same cycle
- an entry comes into use only through an allocation

Assertions in the request pipeline check in simulation, in every cycle, that
the register equals a search of the table, and check the first rule directly.

*Example.* Entries 0 to 6 are in use and the register names entry 7. In cycle
50 R2 allocates entry 7 and the fill path frees entry 3. The next value for an
allocation is the lower of entry 8, the lowest free entry other than 7, and
entry 3, so the register names entry 3 in cycle 51.

Snoop
~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - S0
     - east edge
     - RX SNP input register
   * - S1
     - centre
     - the CAM's east port compares with every miss entry and victim, and the
       block also compares with the request in R2 and the victims in V0 and
       V1
   * - S2
     - centre-east
     - decide. A deferral is written into the entry, a victim-buffer read is
       issued, or a forwarded-snoop id is taken.
   * - S3
     - east or west edge
     - TX RSP lane 1 register (SnpResp I from an invalidated victim or for
       a SnpMakeInvalid), or the victim-buffer read data. A forwarded snoop
       is in the ``l2_snp`` register at the west edge.
   * - S4
     - east edge
     - TX DAT register with the first SnpRespData beat

The L2's answer to a forwarded snoop takes two cycles. It is registered at the
west edge (``l2_snprsp`` or ``l2_vic``) and then in the TX RSP lane 1 register
or, through the two-beat buffer, the TX DAT register at the east edge. The
two-beat buffer is bypassed when it is empty.

Fill
~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - F0
     - east edge
     - RX DAT input register (or the head of its buffer). The first beat, or
       a Comp on RX RSP, moves the entry to FR. Reads of the byte valids, the
       bank word and the sub-entries are issued.
   * - F1
     - centre-west
     - read data arrive. A store written since the read, a store held at T1
       and the sub-entry written by R2 in the F0 cycle are bypassed. The
       beat is either sent on or marked to wait, and the head of the replay
       queue is taken when a west slot is free.
   * - F2
     - centre-west
     - merge each byte (the stored byte where its valid bit is set, the
       fabric's byte otherwise). A beat that waits is written into its bank.
   * - F3
     - toward the west
     - travel
   * - F4
     - west edge
     - ``l2_fill`` output register, with three skid entries behind it

A merged beat is sent on at F1 when its line may be returned now and a west
slot is free. The line may be returned when no store of the entry is pending
and, for the second half, the first half has already been sent. A beat that
is sent needs only the bank read at F0, which stores do not use, and is never
written into the fill buffer. Every other beat is written at F2 and waits
there, and the return engine reads it back later at F0, in a slot that no
fill takes or, once it has waited a cycle behind a fill, in the next one. The
engine's beats pass the same decision at F1, and one that finds no
west slot is dropped and picked again, since the buffer still holds it. A
dataless Comp has no F2 merge, and its return reads the stored bytes and the
byte valids through the return engine.

The decision is made at F1 because the pending store count that F1 reads
already includes a store that merged in R2 in the F0 cycle. Stores that
merged earlier are counted too, and the merge window is closed by then.

F2 and F3 never hold. ``l2_fill_ready`` reaches the core only through the
west edge, so F1 counts west slots instead of looking at the ready. There are
four: the output register and its three skid entries. An item takes a slot
at F1 (a beat that is sent, or a replay that goes alone) and gives it back in
the cycle after the L2 takes its transfer, from a register at the west edge.
When ``l2_fill_ready`` falls, every item between F1 and the port therefore
finds a place in the output register or the skid, and F1 stops once the four
slots are out. Four is also the number that keeps one transfer a cycle while
the L2 is ready. An item taken at F1 in cycle t is in the output register in
t+3, the L2 takes it then, and its slot is free again for F1 in t+4, so four
items are on their way at any time.

*Example.* Beats A, B, C and D are sent at F1 in cycles 10 to 13 while the L2
is ready. A is in the output register in cycle 13, and ``l2_fill_ready`` is
low from cycle 13 on. A stays in the output register, and B, C and D enter
the skid in cycles 14 to 16. No slot comes back, so the beat in F1 in cycle
14 is written into its bank and waits.

Replay answers wait in the replay queue that R2 fills. The head of the queue
is taken at F1 when a west slot is free, beside the beat sent in the same
cycle or alone. It has its own fields from F2 to the port, so a replay never
takes the slot of a return beat. The L2 applies a transfer's beat before its
replay, and the skid keeps the order of the transfers, so a replay is never
seen ahead of a beat that went with it or before it.

A beat that was written to wait was still ahead of a later replay in the
pipeline, and the replay must not pass it. Otherwise the L2 could take the
replay of a load before the line's return, send the load again once it holds
the line dirty, and find the entry already released, which allocates a
second read. The queue head is therefore held while a beat is being written
at F2, and while any entry without pending stores has a half in the fill
buffer that has not been sent. We do not compare line addresses, so a
replay may also wait for the halves of other lines, but such halves are sent
as soon as the return engine finds an F0 slot and a west slot. Halves of an
entry whose stores are still pending may wait without limit for the L2's
store data, so replays do not wait for them. The ``REPLAYS`` counter counts
the replays taken at F1, which are never dropped after that.

Store, victim and L2 snoop answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - T0
     - west edge
     - store input register, paired with the head of the store outcome queue
   * - T1
     - centre-west
     - bank write under the byte enables and byte-valid write. A replayed
       store's data is dropped here. The entry's pending store count falls
       when the data is written or bypassed into a fill.
   * - V0
     - west edge
     - victim input register
   * - V1
     - centre-east
     - on the first half, take a victim entry and write its CAM address.
       Compare with the table of forwarded snoops and with S1 and S2.
   * - V2
     - centre-east
     - victim-buffer write of the half

WriteBackFull leaves once both halves are written. CompDBIDResp moves the
victim to sending, and the two CopyBackWrData beats follow, half 0 first.
Victims in sending take turns in round-robin order (the order is given in
*Voghera-MSHR interface*, Transactions). A fixed lowest-first pick starved the
high entries for thousands of cycles while snoop answers kept TX DAT busy, and
requests for their lines were replayed all that time.

States
------

Miss entries
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - event
     - to
   * - free
     - a load or store allocates, ReadShared or ReadUnique is sent
     - RP
   * - free
     - an upgrade allocates, MakeReadUnique is sent
     - UP
   * - RP, UP
     - a request merges
     - unchanged
   * - RP
     - first CompData beat in F0
     - FR
   * - UP
     - Comp or first CompData beat in F0
     - FR
   * - FR
     - a snoop matches
     - SD
   * - FR, SD
     - the L2 takes the last return transfer and CompAck is sent. A deferred
       snoop goes back to S1.
     - returned
   * - returned
     - every request accepted before the last return transfer has passed R2
     - free

Returned is a flag on the entry rather than a state of its own. A returned
entry stays in the CAM so that requests that were already on their way are
replayed rather than allocating a second read, and snoops treat it as no
match.

Victim entries
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - event
     - to
   * - free
     - first half at V1, one victim credit spent by the L2
     - waiting
   * - waiting
     - second half written, WriteBackFull sent
     - waiting
   * - waiting
     - CompDBIDResp
     - sending
   * - sending
     - second CopyBackWrData beat sent, credit returned on ``l2_vic_credit``
     - free

Each victim also records the effect of snoops on it: none, shared after a
non-invalidating snoop has taken the dirty data, or invalidated. The effect
sets the answer to the next snoop and the Resp and byte enables of the
write-back.

Ordering
--------

Every rule below is visible at the ports, and the outcome of each is given in
*Voghera-MSHR interface*, sections Request channel and Races. The examples use
cycle numbers in which each stage holds the item.

Search-cycle order
~~~~~~~~~~~~~~~~~~

A request and a snoop are ordered by the cycle in which each is searched. A
request searched in an earlier cycle comes first even if its entry is still
being written, which is why S1 also compares with R2. Every read asks for
CompAck, so the home sends no snoop for that line to this block between
ordering the read and receiving the CompAck. A snoop that finds an entry in RP
or UP was therefore ordered at the home before the read, and the L2 answers it
for its own copy.

*Example.* A load for line X searches in cycle 10 and writes entry 4 in cycle
11. A SnpShared for X searches in cycle 11, sees the request in R2, and is
forwarded. The L2 does not hold X and answers SnpResp I, which is correct
because the home ordered the snoop before the read.

Snoop first in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request and a snoop searched in the same cycle are ordered snoop first. The
snoop does not see the entry that the request allocates and is forwarded.

*Example.* A load and a SnpUnique, both for X, search in cycle 20. The snoop
finds nothing and is forwarded with id 0, and the load allocates entry 2,
whose ReadShared leaves in cycle 23.

R1 against R2
~~~~~~~~~~~~~

R1 compares with the request in R2 and takes its entry index and its updated
sub-entry and store counts. Requests to one line in consecutive cycles
therefore merge and never allocate twice. The entry vector that R2 acts on is
chosen at the end of R1, between the CAM match and the entry that the request
in R2 merges into or allocates, and is registered, so that R2 decides from
flops alone.

*Example.* Load A for X allocates entry 5 in R2 in cycle 30. Load B for X is in
R1 in cycle 30, where the CAM does not hold entry 5 yet. B matches A in R2,
takes entry 5 with one sub-entry used, and merges into slot 1 in cycle 31.

Merge window
~~~~~~~~~~~~

An entry takes merges until its first data beat or its Comp is in F0. A
request in R2 in that cycle still merges, and its sub-entry write is bypassed
into F1. A later request for the line is replayed.

*Example.* The first CompData beat for entry 5 is in F0 in cycle 40. A load in
R2 in cycle 40 merges into slot 2 and is returned with the line. A load in R2
in cycle 41 finds entry 5 in FR and is replayed.

Returned entries
~~~~~~~~~~~~~~~~

A returned entry stays in the CAM until every request accepted before its last
return transfer has passed R2. A request sent after the L2 has taken the
return (an upgrade of a line that came back shared, say) also hits the entry
while it is still held and is replayed, and it does not delay the release.

*Example.* Loads Q1 and Q2 for X wait in the skid buffer while
``l2_fill_ready`` is low. The L2 takes the last return transfer of entry 7 in
cycle 60 and CompAck is sent. Q1 and Q2 search in cycles 61 and 62, hit the
returned entry, and are replayed. Entry 7 is freed once Q2 has passed R2.

Victims crossing snoops
~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the line address of every forwarded snoop until it has taken
in the L2's answer. A victim in V1 compares with that table and with S1 and
S2, and a snoop in S1 compares with V0 and V1. On a match the block answers
the snoop from the victim buffer and drops the L2's own answer. The L2's side
of this rule is given in *Voghera-MSHR interface*, Snoop forward channel.

*Example.* A SnpUnique for X is forwarded with id 3. Before the L2 sees it, the
L2 evicts X. The victim's first half reaches V1 while id 3 is outstanding, so
the block sends SnpRespData I_PD from the victim buffer, and the victim is
marked invalidated. The L2 then answers id 3 with SnpResp I, which is dropped.
The write-back carries Resp I and no byte enables.

Store data pairing
~~~~~~~~~~~~~~~~~~

Store data arrives in the order of the store and upgrade requests, one
transfer for each, replayed or not. R2 pushes an outcome for each such request
(the entry, or discard), and T0 pairs each transfer with the oldest outcome.

*Example.* Store S1 for X hits an entry that sent ReadShared and is replayed.
Store S2 for Y allocates entry 9. The L2 sends S1's data and then S2's. T1
drops S1's data and writes S2's data into entry 9.

Deferred snoops searched again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop that hits an entry in FR waits in the entry until the line has been
returned, and then goes through S1 again with a full search, including the
victims, V0 and V1. The returned entry counts as no match.

*Example.* A SnpUnique for X is deferred in entry 11. The L2 takes the return
in cycle 80, writes the line and evicts it, and the victim is accepted in
cycle 83. The snoop searches again in cycle 84, hits the victim, and is
answered with SnpRespData I_PD from the victim buffer.

Arbitration
-----------

Fill banks
~~~~~~~~~~

The fill (F2) and stores (T1) write the two fill banks. Only the fill beats
that wait are written, so a fill that is sent on at F1 leaves both banks to
the stores. They write together when they fall in different banks. In the
same bank the fill goes first, except that a store that has waited two
cycles takes the next slot, and fills to that bank then wait in their input
buffer. A later store to the other bank may pass a held one. A held store is
bypassed into a fill of its entry and half at F1, so the returned beat never
lacks its bytes. On run L, where every fill beat was written, fills waited
behind same-bank stores in 756 of the 7,000 cycles of the workload window.

The return engine reads at F0 in every cycle that no fill takes. A stream of
fills in every cycle would leave it no such cycle, so a pick that has waited
one cycle behind a fill takes the next F0 slot, and RX DAT waits in its input
buffer for that cycle. An engine pick therefore waits at most one cycle for
F0, and while it has halves ready to return it reads in at least every second
cycle. The hold of RX DAT is a register set in the cycle before, so that the
decision stays off the paths of the ready and the F0 read address. While the
L2 is ready, the fill return keeps its rate of one transfer a cycle, because
the engine's beat takes the return slot that the held fill beat would have
used.

Victim buffer and TX channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - users, in priority order
   * - victim buffer read port
     - snoop answers, then write-backs. A snoop reads a half only after V2 has
       written it.
   * - TX DAT
     - the L2's snoop data answers and the snoop answers from the victim
       buffer, alternating between them, then CopyBackWrData
   * - TX REQ
     - reads and WriteBackFull, round robin. After reset a read goes first
       when both wait.
   * - TX RSP
     - lane 0 carries CompAck and lane 1 SnpResp, each with its own credits.
       On lane 1 a SnpResp I owed to a crossed SnpMakeInvalid goes first,
       then S2's SnpResp I, then the L2's dataless answers.

Snoop answers go first because the home waits for them, while a write-back
only frees a victim entry. S2's SnpResp goes ahead of the L2's answers
because every snoop behind S2 waits with it, while an L2 answer held for a
cycle leaves in one of lane 1's spare cycles. The victim path's rate of one line every two
cycles is shared by write-backs and snoop data answers.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
``mshr_reset_sync`` in two edges of its own clock. In the core domain a
two-stage reset pipeline then carries the reset across the block. Both clocks
must run while their resets are asserted, because every flop outside the
reset synchronizers resets synchronously.

A core reset alone (``rst_n``) clears every table, the link credits, the
victim credits, the forwarded snoops, the entry limit and the counters. The L2
controller and the mesh stop's port of this block are reset with it, so both
ends of every credit loop restart together. The APB side keeps running and
answers accesses to the core registers with an error while the core domain is
in reset, as *Voghera-MSHR interface*, Clocks, resets and test, gives.

An APB reset alone (``presetn``) clears the APB slave and the APB side of the
handshake. The core keeps running with its registers, and its side of the
handshake returns to idle when it sees the request fall.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must last until the APB side has seen it and withdrawn any request
that is crossing, and until the core has seen that request fall. Otherwise the
core would leave reset with a stale request and perform an access that the APB
side has already answered with an error.

.. list-table::
   :header-rows: 1

   * - step after ``rst_n`` falls
     - worst case
   * - the APB side's two-flop synchronizer shows the reset (one edge may be
       lost to metastability) and the request is withdrawn
     - 3 ``pclk`` edges, 30 ns
   * - the core's synchronizer sees the request low
     - 2 ``clk`` edges, 2.5 ns
   * - total
     - 32.5 ns

We round this up to four whole ``pclk`` cycles, so the minimum low time of
``rst_n`` is 40 ns. That is also 32 ``clk`` cycles, far more than the core's
own synchronizer and reset pipeline need.

``presetn`` must last until the core side has seen the request fall and
dropped its acknowledge, so that the APB side does not leave reset with a
stale acknowledge. The request falls at the first ``pclk`` edge (10 ns), the
core sees it two ``clk`` edges later and drops the acknowledge at the next
(3.75 ns), which is 13.75 ns in all. We still ask for four ``pclk`` cycles,
so that every synchronous reset in the APB domain sees several edges and both
resets share one minimum.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - miss entries (``MSHR_ENTRIES``)
     - 32
     - the planned 48 may move within 32 to 64. We take the count whose
       synthesized block comes nearest 48,000 cells, since the entry count
       moves the area most. The first synthesis gave 56,945 cells at 32
       entries and 65,994 at 48 (run record *First synthesis and the entry
       count*).
   * - sub-entries per entry
     - 8
     - up to eight requests from the four threads merge into one miss
   * - victim entries
     - 32
     - at one line every two cycles, 32 entries keep the victim path busy
       while each is held for up to 64 cycles, from its first half to its
       last CopyBackWrData beat
   * - forwarded snoops
     - 15
     - the most credits that a link transmitter may hold, and a 4-bit id. At
       one snoop a cycle it covers 15 cycles through the L2, 5 of them in the
       block. When every id is in use, S2 holds the next forward and the RX
       SNP credits stop.
   * - RX SNP and RX RSP credits
     - 4
     - a flit taken in cycle t is credited in t+1, the mesh stop sends the
       next flit in t+2 at the earliest and it is in the input register in
       t+3. With one more cycle inside the mesh stop, four credits carry one
       flit a cycle.
   * - RX DAT credits
     - 6
     - the same four, and two more for the beats that arrive while a fill
       waits for its bank or for a read of the return engine

.. list-table:: Latencies without contention
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - request to its read on TX REQ
     - 4
     -
   * - fill beat to ``l2_fill``
     - 4
     - 6
   * - snoop to the first beat of a victim-buffer answer
     - 4
     - 6
   * - snoop to deferral written
     - 2
     - 6
   * - snoop forwarded (3), then the L2's answer to the fabric (2)
     - 5
     - 6

The snoop limit counts the block's own cycles, so the time that the L2 takes
to answer a forwarded snoop is outside it.

Timing budget
~~~~~~~~~~~~~

The core clock is checked at SS, 0.63 V and 100 C with 5% OCV, and hold at FF
too.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,250
   * - setup uncertainty
     - 40
   * - OCV on the data and clock paths, 5%
     - about 60
   * - left for the launching flop, logic and setup
     - about 1,150

This leaves about 1.1 ns of logic after the flop, or some 20 gate levels.
The CAM search of every miss and victim address (42 bits each) from each side
is the longest logic, and each search is one compare and a shallow OR tree
into a register.

The ports carry external budgets of 500 ps on the L2 side, 650 ps on the
fabric side (the mesh stop is across a channel) and 4 ns on APB. Each L2 and
fabric port therefore goes straight to or from a register at the edge with no
logic in between. The macro has only a typical timing view, so its timing is
derated by 10%, and every figure that depends on it is an estimate.

The placement, post-clock and post-route setup margins are set in the block's
setup file, and the flow's run record derives them from the correlation of
each stage with extracted sign-off.

Power
-----

Each macro is counted at 2 mW, 34 mW for the seventeen. The static IR drop
limit is 2.5% per rail, 17.5 mV of 0.7 V on ``VDD`` and on ``VSS``. This is
the block's own share. The chip grid above it adds its own drop.

The grid is fed from above at its M9 straps, so the drop builds up on the
way down to the macros and the cells. A macro's current climbs its M5
straps, runs along M6 to an M7 strap and along M7 to the nearest M8 strap.
With M8 and M9 at a 21.6 um pitch, run F dropped 3.2% at the macros by the
north and south edges. M8 now runs at 1.2 um wide and 5.44 um pitch, and M9
at 10.8 um, which gives 21 pin straps per net. M8 and M9 carry no signals,
so their density costs no routing tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - direction
   * - M5
     - 0.12
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 10.8
     - vertical
   * - M8
     - 1.2
     - 5.44
     - horizontal
   * - M9
     - 1.6
     - 10.8
     - vertical

We modelled the candidates with OpenROAD's power-grid analysis on run F's
placement, with the loads scaled until run F's grid gave run F's sign-off
figures (3.17% and 3.19%). This grid drops 2.26% on ``VDD`` and 2.18% on
``VSS``. Halving the M5 pitch as well took the model to 1.5%, but in run H
the extra M5 straps cost 7% of the M5 tracks, and global routing then needed
46 passes and long detours, so M5 keeps its 5.4 um pitch. All these figures
are estimates, since the macro's power is only the figure given.

Review decisions
----------------

The plan was reviewed against the requirements before design work, and the
findings and their covering tests are listed in *Voghera-MSHR design review*.
Six decisions came out of the review of later changes.

.. list-table::
   :header-rows: 1

   * - decision
     - reason
   * - a store or upgrade that hits an entry which sent ReadShared is
       replayed
     - the read brings only a shared copy. The L2 sends an upgrade after it
       has taken the shared line.
   * - a request that hits a victim, from its first transfer until the
       victim entry is freed, is replayed
     - a read sent now could pass the write-back at the home and bring back
       stale data
   * - a request that needs an entry when none is free, or when the limit is
       reached, is replayed rather than held
     - a held request in R2 keeps every returned entry from being freed, so
       nothing would ever free an entry
   * - a deferred snoop is searched again with the full victim compare
     - the L2 may evict the line between taking the return and the new
       search, and only the victim buffer then holds the dirty data
   * - a snoop reads a victim half only after V2 has written it
     - otherwise the answer carries the previous victim of that entry
   * - a replayed store still sends its data, which the block discards in
       order
     - store data is paired by position, so a missing transfer would shift
       every later store onto the wrong line

Verification
------------

A transaction-level reference model in Python (``model/voghera_mshr.py``)
follows the rules of *Voghera-MSHR interface*, and its short tests
(``tests/model``) exercise every row of the outcome tables and each review
decision. The message model and the pipeline model (``make model``) check
ownership, data, order and deadlock at the smallest size at which requests
collide. The document on the Murphi models gives what they cover and what
they found. The self-checking testbench is written from the interface
specification, and its runs are named in the design review.
