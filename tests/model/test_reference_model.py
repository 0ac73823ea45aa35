import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from voghera_mshr import *  # noqa: E402,F403

X = 0x100
Y = 0x200


def half(value):
    return bytes([value]) * HALF_BYTES


def fill(model, entry, resp=RESP_UC, dbid=7, order=(0, 1), values=(0xA0, 0xA1)):
    for beat in order:
        assert model.rx_dat(COMP_DATA, entry, beat, half(values[beat]), resp, dbid)


def take_line(model):
    return [model.take_fill(), model.take_fill()]


def cross_and_write_back(model, opcode):
    model.snoop(opcode, 0x21, X)
    index = model.victim(X, half(0xE0) + half(0xE1))
    model.rx_rsp(COMP_DBID_RESP, 0x80 + index, dbid=5)


@pytest.fixture
def model():
    return VogheraMshr(entries=48)


# request outcomes

@pytest.mark.parametrize("op, opcode, state", [
    (LOAD, READ_SHARED, READ_PENDING),
    (3, READ_SHARED, READ_PENDING),
    (STORE, READ_UNIQUE, READ_PENDING),
    (UPGRADE, MAKE_READ_UNIQUE, UPGRADE_PENDING),
])
def test_miss_allocates(model, op, opcode, state):
    outcome = model.request(X, op)
    assert (outcome.action, outcome.opcode) == ("allocate", opcode)
    assert model.entries[outcome.entry].state == state
    flit = model.tx_req[-1]
    assert (flit.opcode, flit.txn_id, flit.addr, flit.exp_comp_ack) == (opcode, outcome.entry, X, 1)


def test_full_table_replays_and_frees(model):
    for line in range(48):
        assert model.request(line, LOAD).action == "allocate"
    assert model.request(100, LOAD).action == "held"

    fill(model, 0)
    take_line(model)
    assert model.search_request().action == "replay"
    assert model.read_register(REG_REPLAYS) == 1
    assert model.take_fill().rpl_valid
    assert model.request(100, LOAD).action == "allocate"


def test_load_merges_into_open_entry(model):
    first = model.request(X, STORE)
    second = model.request(X, LOAD, id=5)
    assert (second.action, second.entry) == ("merge", first.entry)
    assert len(model.tx_req) == 1


def test_store_merges_into_read_unique_entry(model):
    model.request(X, LOAD)
    model.request(Y, STORE)
    assert model.request(Y, UPGRADE).action == "merge"
    assert model.entries[1].pending_stores == 2


def test_store_hitting_read_shared_entry_replays(model):
    model.request(X, LOAD)
    assert model.request(X, STORE).action == "replay"
    assert model.entries[0].pending_stores == 0


def test_ninth_request_replays(model):
    for thread in range(8):
        assert model.request(X, LOAD, thread=thread % 4, id=thread).action != "replay"
    assert model.request(X, LOAD, id=8).action == "replay"


def test_merge_window_closes_at_first_beat(model):
    model.request(X, LOAD)
    model.rx_dat(COMP_DATA, 0, 1, half(0xA1))
    assert model.request(X, LOAD).action == "replay"


def test_merge_window_closes_at_comp(model):
    model.request(X, UPGRADE)
    model.store_data(0, 0x1, half(0x55))
    model.rx_rsp(COMP, 0, dbid=3)
    assert model.request(X, LOAD).action == "replay"


def test_returned_entry_replays_queued_requests(model):
    model.request(X, LOAD)
    fill(model, 0)
    model.offer_request(Request(X, LOAD, id=9))
    take_line(model)
    assert model.entries[0].returned

    assert model.search_request().action == "replay"
    assert not model.entries[0].in_use
    assert model.request(X, LOAD).action == "allocate"


def test_request_hitting_victim_replays_until_freed(model):
    index = model.victim_transfer(X, 0, half(0xD0))
    assert model.request(X, LOAD).action == "replay"
    model.victim_transfer(X, 1, half(0xD1))
    assert model.request(X, STORE).action == "replay"

    model.rx_rsp(COMP_DBID_RESP, 0x80 + index, dbid=4)
    assert model.request(X, LOAD).action == "allocate"


# l2_req_ready

def test_entry_hold_counts_accepted_requests(model):
    for line in range(47):
        model.request(line, LOAD)
    assert model.offer_request(Request(100, LOAD))
    assert not model.l2_req_ready()

    assert not model.offer_request(Request(101, LOAD))
    assert model.search_request().action == "allocate"
    assert model.offered == Request(101, LOAD)


def test_request_offered_during_return_replays(model):
    for line in range(48):
        model.request(line, LOAD)
    assert model.request(0, LOAD, id=1).action == "held"

    fill(model, 0)
    take_line(model)
    assert model.offered is None and model.entries[0].returned
    assert model.search_request().action == "replay"
    assert not model.entries[0].in_use
    assert [flit.addr for flit in model.tx_req].count(0) == 1


def test_replay_queue_holds_requests(model):
    model.write_register(REG_LIMIT, 0)
    for line in range(7):
        model.request(line, LOAD)
    assert model.offer_request(Request(X, LOAD))
    assert not model.offer_request(Request(Y, LOAD))

    assert model.search_request().action == "replay"
    assert model.offered is not None
    model.take_fill()
    assert model.offered is None


def test_store_outcome_queue_holds_requests(model):
    for number in range(7):
        model.request(X, STORE, id=number)
    assert model.offer_request(Request(X, STORE, id=7))
    assert not model.offer_request(Request(Y, LOAD))

    assert model.search_request().action == "merge"
    assert model.offered is not None
    model.store_data(0, 0x1, half(0x10))
    assert model.offered is None


# store data and fill return

def test_store_bytes_merge_over_fill(model):
    model.request(X, STORE)
    model.request(X, STORE)
    model.store_data(0, 0b0011, half(0x11))
    model.store_data(0, 0b0110, half(0x22))
    fill(model, 0, resp=RESP_UC)

    first, last = take_line(model)
    assert first.data[:4] == bytes([0x11, 0x22, 0x22, 0xA0])
    assert last.data == half(0xA1)
    assert first.resp == RESP_UD_PD and first.be == ALL_BYTES


def test_return_waits_for_store_data(model):
    model.request(X, STORE)
    fill(model, 0)
    assert not model.l2_fill
    model.store_data(1, 0x1, half(0x33))
    assert len(model.l2_fill) == 2


def test_replayed_store_data_discarded_in_order(model):
    model.request(X, LOAD)
    assert model.request(X, STORE).action == "replay"
    assert model.request(Y, STORE).action == "allocate"
    model.take_fill()

    assert model.store_data(0, ALL_BYTES, half(0xEE)) is None
    assert model.store_data(0, 0x1, half(0x44)) == 1
    assert model.entries[0].byte_valid == 0
    assert model.entries[1].store_line[0] == 0x44


def test_replay_answer_format(model):
    model.write_register(REG_LIMIT, 0)
    model.request(X, STORE, thread=2, id=0x3C, offset=17)
    transfer = model.take_fill()
    assert transfer.rpl_valid and not transfer.ret_valid
    assert (transfer.rpl_addr, transfer.rpl_sub) == (X, 0x3C | 2 << 8 | STORE << 10 | 17 << 12)
    assert (transfer.beat, transfer.last, transfer.sub_valid) == (0, False, 0)


# replays on fill transfers

def test_replays_ride_on_return_beats(model):
    model.write_register(REG_LIMIT, 1)
    model.request(X, LOAD, id=1)
    assert model.request(Y, LOAD, id=2).action == "replay"
    assert model.request(Y, STORE, id=3).action == "replay"
    fill(model, 0)

    first, last = take_line(model)
    assert (first.ret_valid, first.beat, first.rpl_valid, first.rpl_sub & 0xFF) == (True, 0, True, 2)
    assert (last.ret_valid, last.last, last.rpl_valid, last.rpl_sub & 0xFF) == (True, True, True, 3)
    assert first.rpl_addr == last.rpl_addr == Y and first.addr == X
    assert not model.l2_fill
    assert model.read_register(REG_REPLAYS) == 2


def test_replay_never_leaves_ahead_of_earlier_return(model):
    model.request(X, STORE, id=1)
    model.store_data(0, 0x1, half(0x5A))
    fill(model, 0)
    assert model.request(X, LOAD, id=2).action == "replay"

    first = model.take_fill()
    assert first.ret_valid and not first.rpl_valid
    last = model.take_fill()
    assert last.last and last.rpl_valid and (last.rpl_addr, last.rpl_sub & 0xFF) == (X, 2)
    assert not model.entries[0].in_use


def test_replay_moves_later_onto_next_line(model):
    model.request(X, LOAD, id=1)
    model.request(Y, LOAD, id=2)
    fill(model, 0)
    assert model.request(X, LOAD, id=3).action == "replay"
    assert model.request(X, LOAD, id=4).action == "replay"
    fill(model, 1)

    transfers = [model.take_fill() for _ in range(4)]
    assert [(t.addr, t.beat, t.rpl_valid) for t in transfers] == \
        [(X, 0, False), (X, 1, True), (Y, 0, True), (Y, 1, False)]
    assert [t.rpl_sub & 0xFF for t in transfers if t.rpl_valid] == [3, 4]
    assert not model.l2_fill


def test_fill_return_sub_entries_and_half_order(model):
    for number in range(8):
        model.request(X, LOAD, id=number)
    fill(model, 0, resp=RESP_SC, order=(1, 0))

    first, last = take_line(model)
    assert (first.beat, last.beat, first.last, last.last) == (1, 0, False, True)
    assert [sub & 0xFF for sub in first.subs + last.subs] == list(range(8))
    assert first.sub_valid == 0b1111 and first.resp == RESP_SC


def test_dataless_upgrade_returns_stored_bytes(model):
    model.request(X, UPGRADE)
    model.store_data(1, 0b100, half(0x77))
    model.rx_rsp(COMP, 0, dbid=12)

    first, last = take_line(model)
    assert (first.beat, first.be, last.be) == (0, 0, 0b100)
    assert last.data[2] == 0x77 and last.resp == RESP_UD_PD
    assert model.tx_rsp[-1].opcode == COMP_ACK and model.tx_rsp[-1].txn_id == 12


def test_upgrade_accepts_comp_data(model):
    model.request(X, UPGRADE)
    model.store_data(0, 0x1, half(0x99))
    fill(model, 0, resp=RESP_UD_PD, dbid=21)
    first, _ = take_line(model)
    assert first.data[:2] == bytes([0x99, 0xA0]) and first.be == ALL_BYTES
    assert model.tx_rsp[-1].txn_id == 21


def test_compack_sent_after_return(model):
    model.request(X, LOAD)
    fill(model, 0, dbid=33)
    model.take_fill()
    assert not model.tx_rsp
    model.take_fill()
    assert (model.tx_rsp[-1].opcode, model.tx_rsp[-1].txn_id) == (COMP_ACK, 33)


def test_unexpected_flits_counted(model):
    model.request(X, UPGRADE)
    assert not model.rx_dat(SNP_RESP_DATA, 0, 0, half(0))
    assert not model.rx_dat(COMP_DATA, 5, 0, half(0))
    model.rx_dat(COMP_DATA, 0, 0, half(0))
    assert not model.rx_dat(COMP_DATA, 0, 0, half(0))
    assert not model.rx_rsp(COMP, 0)
    assert not model.rx_rsp(COMP_DBID_RESP, 0x80)
    assert not model.rx_rsp(SNP_RESP, 0)
    assert model.read_register(REG_ERR_DAT) == 3
    assert model.read_register(REG_ERR_RSP) == 3


# snoops

@pytest.mark.parametrize("snoops, responses, writeback", [
    ([SNP_SHARED], [(SNP_RESP_DATA, RESP_SC_PD)], (RESP_SC, ALL_BYTES)),
    ([SNP_UNIQUE], [(SNP_RESP_DATA, RESP_I_PD)], (RESP_I, 0)),
    ([SNP_CLEAN, SNP_ONCE], [(SNP_RESP_DATA, RESP_SC_PD), (SNP_RESP_DATA, RESP_SC)],
     (RESP_SC, ALL_BYTES)),
    ([SNP_SHARED, SNP_CLEAN_INVALID], [(SNP_RESP_DATA, RESP_SC_PD), (SNP_RESP_DATA, RESP_I)],
     (RESP_I, 0)),
    ([SNP_MAKE_INVALID, SNP_SHARED], [(SNP_RESP, RESP_I), (SNP_RESP, RESP_I)], (RESP_I, 0)),
    ([SNP_SHARED, SNP_MAKE_INVALID], [(SNP_RESP_DATA, RESP_SC_PD), (SNP_RESP, RESP_I)],
     (RESP_I, 0)),
    ([], [], (RESP_UD_PD, ALL_BYTES)),
])
def test_victim_answers_and_write_back(model, snoops, responses, writeback):
    index = model.victim(X, half(0xD0) + half(0xD1))
    for number, opcode in enumerate(snoops):
        assert model.snoop(opcode, 40 + number, X) == "victim"

    answers = [(flit.opcode, flit.resp) for flit in model.tx_dat + model.tx_rsp
               if flit.opcode in (SNP_RESP_DATA, SNP_RESP) and flit.data_id == 0]
    assert sorted(answers) == sorted(responses)

    model.tx_dat.clear()
    model.rx_rsp(COMP_DBID_RESP, 0x80 + index, dbid=9)
    beats = [(flit.opcode, flit.txn_id, flit.data_id, flit.resp, flit.be) for flit in model.tx_dat]
    assert beats == [(COPY_BACK_WR_DATA, 9, half_number) + writeback for half_number in (0, 1)]
    assert model.victim_credits_returned == 1


def test_invalidated_victim_answers_snp_resp_i(model):
    model.victim(X, half(1) + half(2))
    model.snoop(SNP_UNIQUE, 1, X)
    model.snoop(SNP_UNIQUE, 2, X)
    assert (model.tx_rsp[-1].opcode, model.tx_rsp[-1].txn_id, model.tx_rsp[-1].resp) == \
        (SNP_RESP, 2, RESP_I)


def test_snoop_on_filled_entry_deferred_then_forwarded(model):
    model.request(X, LOAD)
    model.rx_dat(COMP_DATA, 0, 0, half(0))
    assert model.snoop(SNP_SHARED, 5, X) == "deferred"
    assert model.entries[0].state == SNOOP_DEFERRED
    assert not model.l2_snp

    model.rx_dat(COMP_DATA, 0, 1, half(0))
    take_line(model)
    assert model.l2_snp == [(X, SNP_SHARED, 0)]


def test_deferred_snoop_answered_from_later_victim(model):
    model.request(X, STORE)
    model.store_data(0, 0x1, half(0x5A))
    model.rx_dat(COMP_DATA, 0, 0, half(0))
    model.snoop(SNP_UNIQUE, 6, X)
    model.rx_dat(COMP_DATA, 0, 1, half(0))
    model.take_fill()

    model.victim(X, half(0xC0) + half(0xC1))
    model.take_fill()
    assert not model.l2_snp
    assert [(flit.opcode, flit.txn_id, flit.resp) for flit in model.tx_dat] == \
        [(SNP_RESP_DATA, 6, RESP_I_PD)] * 2


@pytest.mark.parametrize("setup", ["nothing", "read_pending", "upgrade_pending", "returned"])
def test_snoop_forwarded(model, setup):
    if setup == "read_pending":
        model.request(X, LOAD)
    if setup == "upgrade_pending":
        model.request(X, UPGRADE)
    if setup == "returned":
        model.request(X, LOAD)
        fill(model, 0)
        model.offer_request(Request(Y, LOAD))
        take_line(model)
        assert model.entries[0].returned

    assert model.snoop(SNP_UNIQUE, 0x42, X) == "forwarded"
    assert model.l2_snp == [(X, SNP_UNIQUE, 0)]
    assert model.l2_snoop_response(0, RESP_I)
    assert (model.tx_rsp[-1].opcode, model.tx_rsp[-1].txn_id) == (SNP_RESP, 0x42)


def test_forwarded_snoop_answered_with_data(model):
    model.snoop(SNP_SHARED, 0x11, X)
    model.l2_snoop_data(0, RESP_SC_PD, 0, half(0xB0))
    assert model.forwarded[0] is not None
    model.l2_snoop_data(0, RESP_SC_PD, 1, half(0xB1))
    assert model.forwarded[0] is None
    assert [(flit.txn_id, flit.data_id, flit.resp) for flit in model.tx_dat] == \
        [(0x11, 0, RESP_SC_PD), (0x11, 1, RESP_SC_PD)]


def test_snoop_searched_before_same_cycle_request(model):
    assert model.snoop(SNP_UNIQUE, 1, X) == "forwarded"
    assert model.request(X, LOAD).action == "allocate"


def test_victim_wins_over_miss_entry(model):
    model.request(X, LOAD)
    model.victim(X, half(3) + half(4))
    assert model.snoop(SNP_SHARED, 2, X) == "victim"


def test_victim_crossing_forwarded_snoop(model):
    model.snoop(SNP_SHARED, 0x21, X)
    model.victim(X, half(0xE0) + half(0xE1))
    assert [(flit.txn_id, flit.resp, flit.data) for flit in model.tx_dat] == \
        [(0x21, RESP_SC_PD, half(0xE0)), (0x21, RESP_SC_PD, half(0xE1))]

    assert model.l2_snoop_response(0, RESP_I)
    assert not model.tx_rsp
    assert model.read_register(REG_ERR_SNPRSP) == 0


def test_make_invalid_crossing_victim_answered_without_data(model):
    model.snoop(SNP_MAKE_INVALID, 0x21, X)
    index = model.victim(X, half(0xE0) + half(0xE1))
    assert not [flit for flit in model.tx_dat if flit.opcode == SNP_RESP_DATA]
    assert [(flit.opcode, flit.txn_id, flit.resp) for flit in model.tx_rsp] == [(SNP_RESP, 0x21, RESP_I)]
    assert model.victims[index].effect == EFFECT_INVALIDATED

    assert model.l2_snoop_response(0, RESP_I)
    assert len(model.tx_rsp) == 1
    model.rx_rsp(COMP_DBID_RESP, 0x80 + index, dbid=5)
    assert [(flit.opcode, flit.resp, flit.be) for flit in model.tx_dat] == [(COPY_BACK_WR_DATA, RESP_I, 0)] * 2


@pytest.mark.parametrize("op", [LOAD, STORE, UPGRADE])
def test_request_replayed_until_dropped_answer(model, op):
    cross_and_write_back(model, SNP_UNIQUE)
    assert model.request(X, op).action == "replay"
    assert model.request(Y, op).action == "allocate"

    model.l2_snoop_response(0, RESP_I)
    assert model.request(X, op).action == "allocate"


def test_dropped_data_answer_holds_until_last_half(model):
    cross_and_write_back(model, SNP_SHARED)
    model.l2_snoop_data(0, RESP_SC_PD, 0, half(0xB0))
    assert model.request(X, LOAD).action == "replay"

    model.l2_snoop_data(0, RESP_SC_PD, 1, half(0xB1))
    assert model.request(X, LOAD).action == "allocate"
    assert half(0xB0) not in [flit.data for flit in model.tx_dat]


def test_snoop_waits_for_victim_half(model):
    model.victim(Y, half(0x66) + half(0x67))
    model.rx_rsp(COMP_DBID_RESP, 0x80, dbid=1)
    model.tx_dat.clear()

    model.victim_transfer(X, 0, half(0xF0))
    model.snoop(SNP_SHARED, 3, X)
    assert [flit.data for flit in model.tx_dat] == [half(0xF0)]
    model.victim_transfer(X, 1, half(0xF1))
    assert [flit.data for flit in model.tx_dat] == [half(0xF0), half(0xF1)]


def test_unknown_snoop_answer_counted(model):
    assert not model.l2_snoop_response(3, RESP_I)
    assert not model.l2_snoop_data(15, RESP_I, 0, half(0))
    assert not model.l2_snoop_data(15, RESP_I, 1, half(0))
    assert model.read_register(REG_ERR_SNPRSP) == 2


def test_forward_ids_exhausted_holds_snoop(model):
    for number in range(FORWARD_IDS):
        assert model.snoop(SNP_SHARED, number, number) == "forwarded"
    assert model.snoop(SNP_SHARED, 99, X) == "held"
    model.l2_snoop_response(4, RESP_I)
    assert model.l2_snp[-1] == (X, SNP_SHARED, 4)


# victims

def test_write_back_sequence(model):
    model.victim_transfer(X, 0, half(1))
    assert not model.tx_req
    index = model.victim_transfer(X, 1, half(2))
    flit = model.tx_req[-1]
    assert (flit.opcode, flit.txn_id, flit.exp_comp_ack) == (WRITE_BACK_FULL, 0x80 + index, 0)
    assert model.read_register(REG_VICTIM_BASE + 16 * index) == VICTIM_WAITING | 0b11 << 4


def test_held_write_backs_do_not_block_snoop_answers(model):
    for line in range(VICTIM_ENTRIES):
        model.victim(line, half(line) + half(line))
    with pytest.raises(ProtocolError):
        model.victim_transfer(X, 0, half(0))

    model.snoop(SNP_UNIQUE, 0x30, X)
    model.l2_snoop_data(0, RESP_I_PD, 0, half(0x88))
    model.l2_snoop_data(0, RESP_I_PD, 1, half(0x89))
    assert [flit.txn_id for flit in model.tx_dat] == [0x30, 0x30]


# registers

def test_limit_register(model):
    model.write_register(REG_LIMIT, 100)
    assert model.read_register(REG_LIMIT) == 48
    model.write_register(REG_LIMIT, 0x0102, strobe=0b10)
    assert model.read_register(REG_LIMIT) == 48
    model.write_register(REG_LIMIT, 2)

    model.request(X, LOAD)
    model.request(Y, LOAD)
    assert model.request(0x300, LOAD).action == "replay"
    model.write_register(REG_LIMIT, 1)
    assert model.entries_in_use() == 2


def test_error_counter_saturates_and_clears(model):
    model.counters[REG_ERR_DAT] = COUNTER_MAX - 1
    model.rx_dat(COMP_DATA, 60, 0, half(0))
    model.rx_dat(COMP_DATA, 60, 0, half(0))
    assert model.read_register(REG_ERR_DAT) == COUNTER_MAX
    model.write_register(REG_ERR_DAT, 0, strobe=0)
    assert model.read_register(REG_ERR_DAT) == 0


def test_readback(model):
    model.request(0x2_0000_1234, STORE, id=1)
    model.request(0x2_0000_1234, LOAD, id=2)
    model.snoop(SNP_SHARED, 0, Y)
    assert model.read_register(REG_ENTRY_BASE) == READ_PENDING | 1 << 4 | 2 << 6 | 1 << 10
    assert model.read_register(REG_ENTRY_BASE + 4) == 0x1234
    assert model.read_register(REG_ENTRY_BASE + 8) == 0x2
    assert model.read_register(REG_ENTRY_BASE + 16 * 50) == 0
    assert model.read_register(REG_STATUS) == 1 | 1 << 14
    assert model.read_register(REG_CONFIG) == 48 | 32 << 8
    assert model.read_register(REG_ID) == BLOCK_ID
    assert model.read_register(0x020) == 0
