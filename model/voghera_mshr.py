"""Transaction-level reference model of Voghera-MSHR."""

from collections import deque
from dataclasses import dataclass, field, replace

HALF_BYTES = 32
LINE_BYTES = 64
ALL_BYTES = (1 << HALF_BYTES) - 1
SUB_ENTRIES = 8
VICTIM_ENTRIES = 32
FORWARD_IDS = 15
REPLAY_QUEUE_DEPTH = 8
STORE_OUTCOME_DEPTH = 8
COUNTER_MAX = 0xFFFF

# L2 request operations
LOAD = 0
STORE = 1
UPGRADE = 2

# REQ opcodes
READ_SHARED = 0x01
READ_UNIQUE = 0x07
WRITE_BACK_FULL = 0x1B
MAKE_READ_UNIQUE = 0x41

# SNP opcodes
SNP_SHARED = 0x01
SNP_CLEAN = 0x02
SNP_ONCE = 0x03
SNP_NOT_SHARED_DIRTY = 0x04
SNP_UNIQUE = 0x07
SNP_CLEAN_SHARED = 0x08
SNP_CLEAN_INVALID = 0x09
SNP_MAKE_INVALID = 0x0A
INVALIDATING_SNOOPS = (SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID)

# RSP opcodes
SNP_RESP = 0x01
COMP_ACK = 0x02
COMP = 0x04
COMP_DBID_RESP = 0x05

# DAT opcodes
SNP_RESP_DATA = 0x1
COPY_BACK_WR_DATA = 0x2
COMP_DATA = 0x4

# Resp field
RESP_I = 0
RESP_SC = 1
RESP_UC = 2
RESP_I_PD = 4
RESP_SC_PD = 5
RESP_UD_PD = 6

# miss entry states, as read back in ENTRY_STATE
FREE = 0
READ_PENDING = 1
UPGRADE_PENDING = 2
FILL_RECEIVED = 3
SNOOP_DEFERRED = 4

# victim states and snoop effects, as read back in VICTIM_STATE
VICTIM_FREE = 0
VICTIM_WAITING = 1
VICTIM_SENDING = 2
EFFECT_NONE = 0
EFFECT_SHARED = 1
EFFECT_INVALIDATED = 2

# APB register map
REG_ID = 0x000
REG_CONFIG = 0x004
REG_LIMIT = 0x008
REG_STATUS = 0x00C
REG_ERR_DAT = 0x010
REG_ERR_RSP = 0x014
REG_ERR_SNPRSP = 0x018
REG_REPLAYS = 0x01C
REG_ENTRY_BASE = 0x400
REG_VICTIM_BASE = 0x800
BLOCK_ID = 0x4D534852

READ_SENT_CODE = {READ_SHARED: 0, READ_UNIQUE: 1, MAKE_READ_UNIQUE: 2}
COUNTER_ADDRESSES = (REG_ERR_DAT, REG_ERR_RSP, REG_ERR_SNPRSP, REG_REPLAYS)


class ProtocolError(Exception):
    """The stimulus broke a rule that the L2 or the fabric must keep."""


@dataclass
class Request:
    addr: int
    op: int
    thread: int = 0
    id: int = 0
    offset: int = 0

    @property
    def needs_store_data(self):
        return self.op in (STORE, UPGRADE)

    def sub_entry(self):
        return self.id | self.thread << 8 | self.op << 10 | self.offset << 12


@dataclass
class Outcome:
    action: str
    entry: int = None
    opcode: int = None


@dataclass
class Flit:
    opcode: int
    txn_id: int
    addr: int = 0
    dbid: int = 0
    resp: int = 0
    data_id: int = 0
    be: int = 0
    data: bytes = bytes(HALF_BYTES)
    exp_comp_ack: int = 0


@dataclass
class FillTransfer:
    ret_valid: bool = False
    addr: int = 0
    beat: int = 0
    last: bool = False
    resp: int = 0
    be: int = 0
    data: bytes = bytes(HALF_BYTES)
    subs: list = field(default_factory=list)
    rpl_valid: bool = False
    rpl_addr: int = 0
    rpl_sub: int = 0

    @property
    def sub_valid(self):
        return (1 << len(self.subs)) - 1


@dataclass
class ForwardedSnoop:
    addr: int
    opcode: int
    txn_id: int
    answered_by_victim: bool = False
    data_beats: int = 0


@dataclass
class Snoop:
    opcode: int
    txn_id: int
    addr: int


@dataclass
class MissEntry:
    state: int = FREE
    addr: int = 0
    read_opcode: int = 0
    subs: list = field(default_factory=list)
    pending_stores: int = 0
    store_written: bool = False
    byte_valid: int = 0
    store_line: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    fabric_halves: dict = field(default_factory=dict)
    half_order: list = field(default_factory=list)
    dataless: bool = False
    granted: int = 0
    dbid: int = 0
    return_queued: bool = False
    returned: bool = False
    release_after: int = 0
    deferred: list = field(default_factory=list)

    @property
    def in_use(self):
        return self.state != FREE

    @property
    def open(self):
        return self.state in (READ_PENDING, UPGRADE_PENDING) and not self.returned

    @property
    def complete(self):
        return self.dataless or len(self.fabric_halves) == 2


@dataclass
class SnoopAnswer:
    txn_id: int
    resp: int
    beats_sent: set = field(default_factory=set)


@dataclass
class VictimEntry:
    state: int = VICTIM_FREE
    addr: int = 0
    halves: dict = field(default_factory=dict)
    effect: int = EFFECT_NONE
    writeback_sent: bool = False
    answers: list = field(default_factory=list)


class VogheraMshr:

    def __init__(self, entries=48):
        if not 32 <= entries <= 64:
            raise ValueError("MSHR_ENTRIES must be 32 to 64")
        self.entry_count = entries
        self.reset()

    def reset(self):
        self.limit = self.entry_count
        self.entries = [MissEntry() for _ in range(self.entry_count)]
        self.victims = [VictimEntry() for _ in range(VICTIM_ENTRIES)]
        self.victim_being_written = None
        self.forwarded = [None] * FORWARD_IDS
        self.held_snoops = deque()

        self.offered = None
        self.accepted = deque()
        self.accepted_count = 0
        self.searched_count = 0
        self.store_outcomes = deque()
        self.discarded_stores = 0

        self.l2_victim_credits = VICTIM_ENTRIES
        self.victim_credits_returned = 0
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}

        self.tx_req = []
        self.tx_rsp = []
        self.tx_dat = []
        self.l2_fill = deque()
        self.l2_snp = []

    # request channel

    def offer_request(self, request):
        if self.offered is not None:
            raise ProtocolError("a request is already offered on l2_req")
        self.offered = request
        return self._take_offered()

    def _take_offered(self):
        if self.offered is None or not self.l2_req_ready():
            return False
        self.accepted.append(self.offered)
        self.accepted_count += 1
        self.offered = None
        return True

    def l2_req_ready(self):
        # Every request taken and not yet searched may still push a replay
        # and a store outcome, so it keeps a row of each queue.
        waiting = len(self.accepted)
        replays = sum(item.rpl_valid for item in self.l2_fill)
        if replays + waiting >= REPLAY_QUEUE_DEPTH:
            return False
        if len(self.store_outcomes) + waiting >= STORE_OUTCOME_DEPTH:
            return False

        # The hold counts MSHR_ENTRIES, not LIMIT. A returned entry that waits
        # for a request to be searched lifts it, or the entry is never freed.
        if self.entries_in_use() + waiting < self.entry_count:
            return True
        return any(entry.returned for entry in self.entries)

    def search_request(self):
        request = self.accepted.popleft()
        outcome = self._decide(request)
        self.searched_count += 1

        if outcome.action == "replay":
            self._send_replay(request)
        if request.needs_store_data:
            self.store_outcomes.append(outcome.entry if outcome.action != "replay" else None)

        self._release_returned()
        self._take_offered()
        return outcome

    def request(self, addr, op, thread=0, id=0, offset=0):
        if self.accepted:
            raise ProtocolError("earlier requests are still waiting to be searched")
        if not self.offer_request(Request(addr, op, thread, id, offset)):
            return Outcome("held")
        return self.search_request()

    def _decide(self, request):
        if self._victim_index(request.addr) is not None:
            return Outcome("replay")
        if self._answer_to_drop(request.addr):
            return Outcome("replay")

        index = self._entry_index(request.addr, include_returned=True)
        if index is not None:
            entry = self.entries[index]
            if not entry.open:
                return Outcome("replay")
            if len(entry.subs) == SUB_ENTRIES:
                return Outcome("replay")
            if request.needs_store_data and entry.read_opcode == READ_SHARED:
                return Outcome("replay")
            return self._merge(index, request)

        if self.entries_in_use() >= self.limit:
            return Outcome("replay")
        return self._allocate(request)

    def _allocate(self, request):
        index = next(i for i, entry in enumerate(self.entries) if not entry.in_use)
        if request.op == UPGRADE:
            opcode = MAKE_READ_UNIQUE
            state = UPGRADE_PENDING
        elif request.op == STORE:
            opcode = READ_UNIQUE
            state = READ_PENDING
        else:
            opcode = READ_SHARED
            state = READ_PENDING

        self.entries[index] = MissEntry(state=state, addr=request.addr, read_opcode=opcode)
        self._add_sub_entry(self.entries[index], request)
        self.tx_req.append(Flit(opcode, index, addr=request.addr, exp_comp_ack=1))
        return Outcome("allocate", index, opcode)

    def _merge(self, index, request):
        self._add_sub_entry(self.entries[index], request)
        return Outcome("merge", index)

    def _add_sub_entry(self, entry, request):
        entry.subs.append(request.sub_entry())
        if request.needs_store_data:
            entry.pending_stores += 1

    def _send_replay(self, request):
        self.l2_fill.append(FillTransfer(rpl_valid=True, rpl_addr=request.addr,
                                         rpl_sub=request.sub_entry()))
        self._count(REG_REPLAYS)

    # store data channel

    def store_data(self, beat, be, data):
        if not self.store_outcomes:
            raise ProtocolError("store data without a searched store request")
        index = self.store_outcomes.popleft()
        self._take_offered()
        if index is None:
            self.discarded_stores += 1
            return None

        entry = self.entries[index]
        for byte in range(HALF_BYTES):
            if be >> byte & 1:
                entry.store_line[beat * HALF_BYTES + byte] = data[byte]
        entry.byte_valid |= be << (beat * HALF_BYTES)
        entry.store_written = True
        entry.pending_stores -= 1
        self._try_return(index)
        return index

    # fill path

    def rx_dat(self, opcode, txn_id, data_id, data, resp=RESP_UC, dbid=0):
        if opcode != COMP_DATA or not self._waiting_for_half(txn_id, data_id):
            self._count(REG_ERR_DAT)
            return False

        entry = self.entries[txn_id]
        if not entry.fabric_halves:
            entry.state = FILL_RECEIVED
            entry.granted = resp
            entry.dbid = dbid
        entry.fabric_halves[data_id] = bytes(data)
        entry.half_order.append(data_id)
        self._try_return(txn_id)
        return True

    def rx_rsp(self, opcode, txn_id, dbid=0, resp=RESP_UC):
        if opcode == COMP and txn_id < self.entry_count:
            entry = self.entries[txn_id]
            if entry.state == UPGRADE_PENDING and not entry.returned:
                entry.state = FILL_RECEIVED
                entry.dataless = True
                entry.granted = resp
                entry.dbid = dbid
                self._try_return(txn_id)
                return True

        victim_index = txn_id - 0x80
        if opcode == COMP_DBID_RESP and 0 <= victim_index < VICTIM_ENTRIES:
            victim = self.victims[victim_index]
            if victim.state == VICTIM_WAITING and victim.writeback_sent:
                self._write_back(victim_index, dbid)
                return True

        self._count(REG_ERR_RSP)
        return False

    def _waiting_for_half(self, index, half):
        if index >= self.entry_count:
            return False
        entry = self.entries[index]
        if not entry.in_use or entry.returned or entry.dataless:
            return False
        return half not in entry.fabric_halves

    def _try_return(self, index):
        entry = self.entries[index]
        if entry.return_queued or not entry.complete or entry.pending_stores:
            return

        halves = [0, 1] if entry.dataless else entry.half_order
        resp = RESP_UD_PD if entry.store_written else entry.granted
        for position, half in enumerate(halves):
            valid = entry.byte_valid >> (half * HALF_BYTES) & ALL_BYTES
            fabric = entry.fabric_halves.get(half, bytes(HALF_BYTES))
            stored = entry.store_line[half * HALF_BYTES:(half + 1) * HALF_BYTES]
            merged = bytes(stored[byte] if valid >> byte & 1 else fabric[byte]
                           for byte in range(HALF_BYTES))
            be = valid if entry.dataless else ALL_BYTES
            subs = entry.subs[position * 4:(position + 1) * 4]
            self.l2_fill.append(FillTransfer(True, entry.addr, half, position == 1,
                                             resp, be, merged, subs))
        entry.return_queued = True

    def take_fill(self):
        # l2_fill keeps return beats and replays in the single channel's order.
        # The first return beat takes the first replay along when that replay
        # was queued ahead of it or right behind it, so a replay can leave later
        # than that order but never ahead of a return beat queued before it.
        items = list(self.l2_fill)
        beat = next((i for i, item in enumerate(items) if item.ret_valid), None)
        replay = next((i for i, item in enumerate(items) if item.rpl_valid), None)
        if beat is None and replay is None:
            raise ProtocolError("l2_fill taken while it offers nothing")

        if beat is None:
            transfer = items[replay]
            taken = [replay]
        elif replay is not None and replay <= beat + 1:
            answer = items[replay]
            transfer = replace(items[beat], rpl_valid=True, rpl_addr=answer.rpl_addr,
                               rpl_sub=answer.rpl_sub)
            taken = [beat, replay]
        else:
            transfer = items[beat]
            taken = [beat]
        self.l2_fill = deque(item for i, item in enumerate(items) if i not in taken)

        # the L2 applies the return beat first, then the replay
        if transfer.ret_valid and transfer.last:
            self._finish_return(transfer.addr)
        self._take_offered()
        return transfer

    def _finish_return(self, addr):
        index = self._entry_index(addr, include_returned=False)
        entry = self.entries[index]
        self.tx_rsp.append(Flit(COMP_ACK, entry.dbid))
        entry.returned = True
        entry.state = FILL_RECEIVED

        # A request still offered cannot be withdrawn and may be for this
        # line, so the entry waits for it as well.
        entry.release_after = self.accepted_count + (self.offered is not None)

        # Deferred snoops are searched again in full, so a victim of the
        # line that the L2 has written since the return answers them.
        deferred = entry.deferred
        entry.deferred = []
        for snoop in deferred:
            self._search_snoop(snoop)

        self._release_returned()

    def _release_returned(self):
        for index, entry in enumerate(self.entries):
            if entry.returned and self.searched_count >= entry.release_after:
                self.entries[index] = MissEntry()

    # snoops

    def snoop(self, opcode, txn_id, addr):
        return self._search_snoop(Snoop(opcode, txn_id, addr))

    def _search_snoop(self, snoop):
        victim_index = self._victim_index(snoop.addr)
        if victim_index is not None:
            self._answer_from_victim(victim_index, snoop)
            return "victim"

        index = self._entry_index(snoop.addr, include_returned=False)
        if index is not None and self.entries[index].state in (FILL_RECEIVED, SNOOP_DEFERRED):
            self.entries[index].state = SNOOP_DEFERRED
            self.entries[index].deferred.append(snoop)
            return "deferred"

        return self._forward(snoop)

    def _forward(self, snoop):
        free_ids = [i for i, slot in enumerate(self.forwarded) if slot is None]
        if not free_ids:
            self.held_snoops.append(snoop)
            return "held"
        self.forwarded[free_ids[0]] = ForwardedSnoop(snoop.addr, snoop.opcode, snoop.txn_id)
        self.l2_snp.append((snoop.addr, snoop.opcode, free_ids[0]))
        return "forwarded"

    def _free_forward_id(self, forward_id):
        self.forwarded[forward_id] = None
        if self.held_snoops:
            self._search_snoop(self.held_snoops.popleft())

    def _answer_from_victim(self, victim_index, snoop):
        victim = self.victims[victim_index]
        if victim.effect == EFFECT_INVALIDATED or snoop.opcode == SNP_MAKE_INVALID:
            # SnpMakeInvalid discards the dirty data, whatever the victim holds
            self.tx_rsp.append(Flit(SNP_RESP, snoop.txn_id, resp=RESP_I))
            victim.effect = EFFECT_INVALIDATED
            return

        invalidating = snoop.opcode in INVALIDATING_SNOOPS
        if victim.effect == EFFECT_NONE:
            resp = RESP_I_PD if invalidating else RESP_SC_PD
        else:
            resp = RESP_I if invalidating else RESP_SC
        victim.effect = EFFECT_INVALIDATED if invalidating else EFFECT_SHARED

        victim.answers.append(SnoopAnswer(snoop.txn_id, resp))
        self._send_victim_answers(victim)

    def _send_victim_answers(self, victim):
        # A half is read for a snoop answer only after it has been written,
        # so the answer never carries the entry's previous line.
        for answer in victim.answers:
            for half in sorted(victim.halves):
                if half not in answer.beats_sent:
                    self.tx_dat.append(Flit(SNP_RESP_DATA, answer.txn_id, resp=answer.resp,
                                            data_id=half, be=ALL_BYTES,
                                            data=victim.halves[half]))
                    answer.beats_sent.add(half)
        victim.answers = [answer for answer in victim.answers if len(answer.beats_sent) < 2]

    def l2_snoop_response(self, forward_id, resp):
        forwarded = self._outstanding(forward_id)
        if forwarded is None:
            return False
        if not forwarded.answered_by_victim:
            self.tx_rsp.append(Flit(SNP_RESP, forwarded.txn_id, resp=resp))
        self._free_forward_id(forward_id)
        return True

    def l2_snoop_data(self, forward_id, resp, beat, data):
        # an unknown data answer counts once, on its first half
        forwarded = self._outstanding(forward_id, count=beat == 0)
        if forwarded is None:
            return False
        if not forwarded.answered_by_victim:
            self.tx_dat.append(Flit(SNP_RESP_DATA, forwarded.txn_id, resp=resp, data_id=beat,
                                    be=ALL_BYTES, data=bytes(data)))
        forwarded.data_beats += 1
        if forwarded.data_beats == 2:
            self._free_forward_id(forward_id)
        return True

    def _outstanding(self, forward_id, count=True):
        if 0 <= forward_id < FORWARD_IDS and self.forwarded[forward_id] is not None:
            return self.forwarded[forward_id]
        if count:
            self._count(REG_ERR_SNPRSP)
        return None

    # victims

    def victim_transfer(self, addr, beat, data):
        if beat == 0:
            if self.l2_victim_credits == 0:
                raise ProtocolError("victim offered without a credit")
            self.l2_victim_credits -= 1
            index = next(i for i, victim in enumerate(self.victims)
                         if victim.state == VICTIM_FREE)
            self.victims[index] = VictimEntry(state=VICTIM_WAITING, addr=addr)
            self.victim_being_written = index
            self._take_over_snoops(index)
        else:
            index = self.victim_being_written
            if index is None or self.victims[index].addr != addr:
                raise ProtocolError("victim half 1 without its half 0")
            self.victim_being_written = None

        victim = self.victims[index]
        victim.halves[beat] = bytes(data)
        self._send_victim_answers(victim)

        if len(victim.halves) == 2:
            self.tx_req.append(Flit(WRITE_BACK_FULL, 0x80 + index, addr=addr))
            victim.writeback_sent = True
        return index

    def victim(self, addr, line):
        self.victim_transfer(addr, 0, line[:HALF_BYTES])
        return self.victim_transfer(addr, 1, line[HALF_BYTES:])

    def _take_over_snoops(self, victim_index):
        # A snoop forwarded before the eviction, or still waiting for an id,
        # is answered from the victim buffer, and the L2's answer is dropped.
        addr = self.victims[victim_index].addr
        for forwarded in self.forwarded:
            if forwarded and forwarded.addr == addr and not forwarded.answered_by_victim:
                forwarded.answered_by_victim = True
                snoop = Snoop(forwarded.opcode, forwarded.txn_id, addr)
                self._answer_from_victim(victim_index, snoop)

        held = [snoop for snoop in self.held_snoops if snoop.addr == addr]
        for snoop in held:
            self.held_snoops.remove(snoop)
            self._answer_from_victim(victim_index, snoop)

    def _write_back(self, index, dbid):
        victim = self.victims[index]
        victim.state = VICTIM_SENDING
        if victim.effect == EFFECT_INVALIDATED:
            resp, be = RESP_I, 0
        elif victim.effect == EFFECT_SHARED:
            resp, be = RESP_SC, ALL_BYTES
        else:
            resp, be = RESP_UD_PD, ALL_BYTES
        for half in (0, 1):
            data = victim.halves[half] if be else bytes(HALF_BYTES)
            self.tx_dat.append(Flit(COPY_BACK_WR_DATA, dbid, resp=resp, data_id=half,
                                    be=be, data=data))

        self.victims[index] = VictimEntry()
        self.l2_victim_credits += 1
        self.victim_credits_returned += 1

    # lookups

    def _entry_index(self, addr, include_returned):
        for index, entry in enumerate(self.entries):
            if entry.in_use and entry.addr == addr and (include_returned or not entry.returned):
                return index
        return None

    def _answer_to_drop(self, addr):
        # A read served before the L2 answers a snoop that a crossing victim
        # took over could bring in a dirty copy that only the dropped answer
        # would carry, so requests for the line are replayed until it arrives.
        return any(forwarded and forwarded.addr == addr and forwarded.answered_by_victim
                   for forwarded in self.forwarded)

    def _victim_index(self, addr):
        for index, victim in enumerate(self.victims):
            if victim.state != VICTIM_FREE and victim.addr == addr:
                return index
        return None

    def entries_in_use(self):
        return sum(entry.in_use for entry in self.entries)

    # APB registers

    def _count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def read_register(self, address):
        if address == REG_ID:
            return BLOCK_ID
        if address == REG_CONFIG:
            return self.entry_count | VICTIM_ENTRIES << 8
        if address == REG_LIMIT:
            return self.limit
        if address == REG_STATUS:
            victims = sum(victim.state != VICTIM_FREE for victim in self.victims)
            forwarded = sum(slot is not None for slot in self.forwarded)
            return self.entries_in_use() | victims << 8 | forwarded << 14
        if address in self.counters:
            return self.counters[address]
        if REG_ENTRY_BASE <= address < REG_VICTIM_BASE:
            return self._read_entry(address - REG_ENTRY_BASE)
        if REG_VICTIM_BASE <= address < REG_VICTIM_BASE + 16 * VICTIM_ENTRIES:
            return self._read_victim(address - REG_VICTIM_BASE)
        return 0

    def _read_entry(self, offset):
        index, word = divmod(offset, 16)
        if index >= self.entry_count:
            return 0
        entry = self.entries[index]
        if word == 0:
            if not entry.in_use:
                return 0
            return (entry.state | entry.returned << 3
                    | READ_SENT_CODE[entry.read_opcode] << 4 | len(entry.subs) << 6
                    | entry.pending_stores << 10 | entry.store_written << 14)
        return self._address_word(entry.addr if entry.in_use else 0, word)

    def _read_victim(self, offset):
        index, word = divmod(offset, 16)
        victim = self.victims[index]
        if word == 0:
            halves = sum(1 << half for half in victim.halves)
            return victim.state | victim.effect << 2 | halves << 4
        return self._address_word(victim.addr, word)

    @staticmethod
    def _address_word(addr, word):
        if word == 4:
            return addr & 0xFFFFFFFF
        if word == 8:
            return addr >> 32 & 0x3FF
        return 0

    def write_register(self, address, value, strobe=0xF):
        if address == REG_LIMIT:
            mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
            written = (self.limit & ~mask | value & mask) & 0x7F
            self.limit = min(written, self.entry_count)
        elif address in self.counters:
            self.counters[address] = 0
