// Directed runs for returns, snoop answers and counters under stress

  // longest wait allowed for a return, a snoop answer or a read
  localparam int WAIT_BOUND = 100;

  // ------------------------------------------------------------------
  // shared steps

  // the home's open snoop of a line, or -1
  function automatic int home_snoop(line_t a);
    foreach (fabric.snoops[k]) if (fabric.snoops[k].addr == a) return k;
    return -1;
  endfunction

  // The next snoop of the line that the home sends, followed to its answer. Returns the
  // SnpRespData beats and the SnpResp flits seen for it, the last Resp, and the cycle of
  // the answer's last flit (0 if it was not answered within the limit).
  task automatic snoop_answer(line_t a, int limit, output int beats, output int dataless,
                              output logic [2:0] resp, output longint done);
    int id, waited;
    beats = 0;
    dataless = 0;
    resp = '0;
    done = 0;
    id = -1;
    waited = 0;
    while (id < 0 && waited < limit) begin
      cycles(1);
      waited++;
      id = home_snoop(a);
    end
    if (id < 0) return;
    while (waited < limit) begin
      cycles(1);
      waited++;
      if (fab_txdat_flitv && fab_txdat_flit[3:0] == SNP_RESP_DATA && fab_txdat_flit[11:4] == 8'(id)) begin
        beats++;
        resp = fab_txdat_flit[22:20];
      end
      if (fab_txrsp_flitv[1] && fab_txrsp_flit[36:32] == SNP_RESP && fab_txrsp_flit[44:37] == 8'(id)) begin
        dataless++;
        resp = fab_txrsp_flit[55:53];
      end
      if (!fabric.snoops.exists(id) || fabric.snoops[id].addr != a) begin
        done = world.cycle + 1;
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // return engine under a full RX DAT stream

  localparam int STREAM_REQUESTS = 1200;
  localparam int SPECIAL_REQUEST = 600;

  Entry   stream_entries[$];
  bit     stream_seen[longint];

  // entries read from the given cycle on, kept here after the scoreboard lets them go
  function automatic void follow_entries(longint from);
    foreach (board.live[i]) begin
      longint key;
      if (!board.live[i].read_seen || board.live[i].t_read < from) continue;
      key = board.live[i].t_read * 64 + board.live[i].txnid;
      if (!stream_seen.exists(key)) begin
        stream_seen[key] = 1;
        stream_entries.push_back(board.live[i]);
      end
    end
  endfunction

  // The cycle from which only l2_fill_ready and CompAck credits may hold the line's return,
  // when its data or Comp is in and every store of the entry has sent its data.
  function automatic longint return_due(Entry e);
    longint due;
    Request members[$];
    if (e.comp) due = e.t_first;
    else if (e.halves == 3) due = e.t_half[0] > e.t_half[1] ? e.t_half[0] : e.t_half[1];
    else return NEVER;
    if (e.sure) members.push_back(e.alloc);
    foreach (e.candidates[i]) members.push_back(e.candidates[i]);
    foreach (e.joiners[i]) members.push_back(e.joiners[i]);
    foreach (members[i]) begin
      if (!members[i].store) continue;
      if (!members[i].st_seen) return NEVER;
      if (members[i].st_t > due) due = members[i].st_t;
    end
    return due;
  endfunction

  // The L2 offers a request every cycle, a new line every other cycle and a merge into the
  // previous line between them, and the home answers each read 40 cycles later with both
  // beats back to back, so RX DAT carries a flit in every cycle. Request 600 is a store to a
  // new line whose data comes 20 cycles after its second beat, with a SnpShared deferred
  // behind the data ("store"), or an upgrade answered with Comp ("comp"). In the "ready"
  // stream l2_fill_ready is low for four cycles once instead.
  task automatic data_stream(string variant);
    line_t a, special;
    longint base, w0, w1, due, store_at, snoop_at, answer_at;
    int late, lines, flits, next, saved_min, saved_comp;
    string kind;
    bit store_timed;
    Snoop deferred;
    quiet_stimulus();
    saved_min = fabric.first_delay_min;
    saved_comp = fabric.comp_percent;
    l2.st_delay_max = 0;
    special = '0;
    if (variant == "comp") begin
      special = fresh_line();
      own(special, L2_SC);
    end
    fabric.first_delay_min = ROUND_TRIP - 1;
    fabric.first_delay_max = ROUND_TRIP - 1;
    fabric.beat_gap_max = 0;
    fabric.comp_percent = 100;
    stream_entries.delete();
    stream_seen.delete();
    world.tally_on = 1;

    base = world.cycle + 4;
    if (variant == "ready") for (int c = 0; c < 4; c++) l2.fill_drop.push_back(base + SPECIAL_REQUEST + c);

    // the stream
    store_timed = 0;
    store_at = NEVER;
    deferred = null;
    snoop_at = NEVER;
    answer_at = NEVER;
    a = '0;
    next = 1;
    while (world.cycle < base + STREAM_REQUESTS + 60) begin

      // requests, one a cycle
      while (next <= STREAM_REQUESTS && base + next - 1 <= world.cycle + 4) begin
        longint at;
        at = base + next - 1;
        if (next == SPECIAL_REQUEST && variant == "store") begin
          special = fresh_line();
          a = special;
          fabric.defer_next[a] = SNP_SHARED;
          void'(l2.access(a, 1, at, NEVER / 2));
        end else if (next == SPECIAL_REQUEST && variant == "comp") begin
          a = special;
          void'(l2.access(a, 1, at));
        end else if (next == 1 || next % 2 == 0) begin
          a = fresh_line();
          void'(l2.access(a, 0, at));
        end else begin
          void'(l2.access(a, a == special && variant == "comp", at));
        end
        next++;
      end

      cycles(1);
      follow_entries(base);
      if (variant == "store" && !store_timed && board.current.exists(special) && board.current[special].halves == 3 &&
          l2.st_q.size() > 0) begin
        Entry e;
        e = board.current[special];
        l2.st_q[0].not_before = (e.t_half[0] > e.t_half[1] ? e.t_half[0] : e.t_half[1]) + 20;
        store_at = l2.st_q[0].not_before;
        store_timed = 1;
      end
      if (variant == "store" && deferred == null) begin
        foreach (board.snoops[k]) if (board.snoops[k].addr == special) begin
          deferred = board.snoops[k];
          snoop_at = deferred.t;
        end
      end
      if (deferred != null && answer_at == NEVER && !(board.snoops.exists(deferred.txnid) && board.snoops[deferred.txnid] == deferred))
        answer_at = deferred.t_resp;
    end
    w0 = base + 200;
    w1 = base + STREAM_REQUESTS;
    while (l2.req_q.size() > 0 || fabric.waiting.size() > 0 || fabric.reads.size() > 0) begin
      cycles(1);
      follow_entries(base);
      if (deferred != null && answer_at == NEVER && !(board.snoops.exists(deferred.txnid) && board.snoops[deferred.txnid] == deferred))
        answer_at = deferred.t_resp;
      if (world.cycle > w1 + 8000) break;
    end
    settle($sformatf("data stream (%s)", variant), 8000);
    if (deferred != null && answer_at == NEVER && !board.snoops.exists(deferred.txnid)) answer_at = deferred.t_resp;

    // every return within the bound from the cycle it became due
    late = 0;
    foreach (stream_entries[i]) begin
      Entry e;
      e = stream_entries[i];
      due = return_due(e);
      if (due == NEVER || e.t_returned == NEVER) begin
        late++;
        world.fail($sformatf("data stream (%s): line %h (entry %0d, read at %0d) was not returned, data or store data %s",
                             variant, e.addr, e.txnid, e.t_read, due == NEVER ? "missing" : $sformatf("in at %0d", due)));
      end else if (e.t_returned - due > WAIT_BOUND) begin
        late++;
        kind = e.comp ? "Comp" : "data";
        if (late <= 6)
          world.fail($sformatf("data stream (%s): line %h (entry %0d) returned at %0d, %0d cycles after its %s and store data at %0d, bound %0d",
                               variant, e.addr, e.txnid, e.t_returned, e.t_returned - due, kind, due, WAIT_BOUND));
      end
    end
    if (late > 6) world.fail($sformatf("data stream (%s): %0d lines returned late in all", variant, late));

    // the special line and its snoop
    if (variant == "store") begin
      if (!store_timed) world.fail("data stream (store): bench error, the late store data was never timed");
      if (deferred == null) begin
        world.fail("data stream (store): the SnpShared behind the late store never arrived");
      end else begin
        if (deferred.defer_entry == null) world.fail("data stream (store): bench error, the SnpShared was not deferred");
        if (answer_at == NEVER || answer_at - store_at > WAIT_BOUND)
          world.fail($sformatf("data stream (store): deferred SnpShared of line %h arrived at %0d, store data at %0d, answered %s, bound %0d after the store data",
                               special, snoop_at, store_at, answer_at == NEVER ? "never" : $sformatf("at %0d", answer_at),
                               WAIT_BOUND));
      end
    end

    // fill rate over the stream, which offers one line every two cycles
    lines = world.count("fill_line", w0, w1);
    flits = world.count("dat_due", w0, w1);
    $display("data stream (%s): cycles %0d to %0d, RX DAT flits due %0d, lines returned %0d (%.1f per 1000 cycles), %0d entries followed",
             variant, w0, w1, flits, lines, rate("fill_line", w0, w1), stream_entries.size());
    if (flits < (w1 - w0) * 99 / 100)
      world.fail($sformatf("data stream (%s): bench error, a data flit was due in only %0d of %0d cycles", variant, flits, w1 - w0));
    if (lines < (w1 - w0) / 2 * 98 / 100)
      world.fail($sformatf("data stream (%s): %0d lines returned in %0d cycles, below one line every two cycles", variant,
                           lines, w1 - w0));

    fabric.first_delay_min = saved_min;
    fabric.comp_percent = saved_comp;
    world.tally_on = 0;
    world.events.delete();
    stream_entries.delete();
    stream_seen.delete();
  endtask

  task automatic test_return_under_data_stream();
    data_stream("store");
    data_stream("ready");
    data_stream("comp");
  endtask

  // ------------------------------------------------------------------
  // SnpMakeInvalid against a dirty victim

  // Checks the answer to one snoop of the held victim, then its VICTIM_STATE.
  task automatic victim_snoop(line_t x, logic [4:0] op, bit want_data, logic [2:0] want_resp, logic [31:0] want_state,
                              string what);
    int beats, dataless, j;
    logic [2:0] resp;
    longint done;
    fabric.snoop_when_free(x, op, 0);
    snoop_answer(x, 200, beats, dataless, resp, done);
    if (done == 0)
      world.fail($sformatf("%s: snoop %h of line %h not answered", what, op, x));
    else if (want_data && (beats != 2 || dataless != 0 || resp != want_resp))
      world.fail($sformatf("%s: snoop %h of line %h answered with %0d SnpRespData beats and %0d SnpResp, Resp %0d, expected SnpRespData Resp %0d",
                           what, op, x, beats, dataless, resp, want_resp));
    else if (!want_data && (beats != 0 || dataless != 1 || resp != want_resp))
      world.fail($sformatf("%s: snoop %h of line %h answered with %0d SnpRespData beats and %0d SnpResp, Resp %0d, expected SnpResp Resp %0d and no data",
                           what, op, x, beats, dataless, resp, want_resp));
    j = board.vic_line.exists(x) ? board.vic_line[x].index : -1;
    if (j < 0) world.fail($sformatf("%s: victim of line %h has no WriteBackFull", what, x));
    else expect_reg(REG_VICTIM + 16 * j, want_state, $sformatf("%s: VICTIM_STATE after snoop %h", what, op));
  endtask

  // Releases the write-back and checks both CopyBackWrData beats of the line.
  task automatic invalidated_write_back(line_t x, string what);
    int seen;
    fabric.wb_hold = 0;
    seen = 0;
    for (int c = 0; c < 200 && seen < 2; c++) begin
      cycles(1);
      if (fab_txdat_flitv && fab_txdat_flit[3:0] == COPY_BACK_WR_DATA && board.vic_line.exists(x) &&
          board.vic_line[x].dbid_seen && fab_txdat_flit[11:4] == board.vic_line[x].dbid) begin
        seen++;
        if (fab_txdat_flit[22:20] != RESP_I || fab_txdat_flit[63:32] != 0)
          world.fail($sformatf("%s: CopyBackWrData of line %h half %0d has Resp %0d BE %h, expected Resp I and no byte enables",
                               what, x, fab_txdat_flit[23], fab_txdat_flit[22:20], fab_txdat_flit[63:32]));
      end
    end
    if (seen < 2) world.fail($sformatf("%s: %0d CopyBackWrData beats of line %h seen", what, seen, x));
    settle(what);
  endtask

  task automatic test_make_invalid_victim();
    line_t x;
    int beats, dataless, j;
    logic [2:0] resp;
    longint done;
    quiet_stimulus();

    // the victim waits for CompDBIDResp
    x = fresh_line();
    own(x, L2_UD);
    fabric.wb_hold = 1;
    l2.evict(x);
    cycles(20);
    victim_snoop(x, SNP_MAKE_INVALID, 0, RESP_I, 32'h39, "SnpMakeInvalid of a dirty victim");
    invalidated_write_back(x, "SnpMakeInvalid of a dirty victim");

    // an earlier SnpShared has taken the dirty data
    x = fresh_line();
    own(x, L2_UD);
    fabric.wb_hold = 1;
    l2.evict(x);
    cycles(20);
    victim_snoop(x, SNP_SHARED, 1, RESP_SC_PD, 32'h35, "SnpMakeInvalid after SnpShared");
    victim_snoop(x, SNP_MAKE_INVALID, 0, RESP_I, 32'h39, "SnpMakeInvalid after SnpShared");
    invalidated_write_back(x, "SnpMakeInvalid after SnpShared");

    // forwarded to the L2, then crossed by a victim of the line
    x = fresh_line();
    own(x, L2_UD);
    fabric.wb_hold = 1;
    l2.snp_hold_until = NEVER;
    fork
      snoop_answer(x, 400, beats, dataless, resp, done);
      begin
        fabric.snoop_when_free(x, SNP_MAKE_INVALID, 0);
        wait_until_forwarded(x, 1, "SnpMakeInvalid crossed by a victim");
        l2.evict(x);
        cycles(40);
        l2.snp_hold_until = 0;
      end
    join
    if (done == 0 || beats != 0 || dataless != 1 || resp != RESP_I)
      world.fail($sformatf("SnpMakeInvalid crossed by a victim: line %h answered %s with %0d SnpRespData beats and %0d SnpResp, Resp %0d, expected SnpResp I and no data",
                           x, done == 0 ? "never" : $sformatf("at %0d", done), beats, dataless, resp));
    wait_until_forwarded(x, 0, "SnpMakeInvalid crossed by a victim");
    cycles(10);
    j = board.vic_line.exists(x) ? board.vic_line[x].index : -1;
    if (j < 0) world.fail($sformatf("SnpMakeInvalid crossed by a victim: victim of line %h has no WriteBackFull", x));
    else expect_reg(REG_VICTIM + 16 * j, 32'h39, "SnpMakeInvalid crossed by a victim: VICTIM_STATE");
    invalidated_write_back(x, "SnpMakeInvalid crossed by a victim");
  endtask

  // ------------------------------------------------------------------
  // requests and dataless answers while TX DAT has no credit

  // After a core reset the mesh stop grants no TX DAT credit. The L2 answers two forwarded
  // snoops with data, which can only wait. Then a dataless answer, a victim and five loads and
  // stores follow, none of which needs TX DAT, and the credits stay off for 300 more cycles.
  task automatic test_requests_without_data_credits();
    line_t a, b, c, v;
    line_t lines[$];
    longint offered[$];
    longint read_at[$];
    longint start, answer_in, answer_out;
    bit taken;
    Snoop sc;
    quiet_stimulus();
    settle("no TX DAT credits");
    fabric.tx_max[3] = 0;
    #(off_edge());
    core_reset_pulse(40.0);
    cycles(20);
    a = fresh_line();
    b = fresh_line();
    c = fresh_line();
    v = fresh_line();
    own(a, L2_UD);
    own(b, L2_UD);
    own(v, L2_UD);
    if (fabric.tx_held[3] != 0) world.fail($sformatf("no TX DAT credits: bench error, the block holds %0d", fabric.tx_held[3]));

    // two data answers taken and held
    fabric.snoop_when_free(a, SNP_SHARED, 0);
    fabric.snoop_when_free(b, SNP_SHARED, 0);
    taken = 0;
    for (int k = 0; k < 100 && !taken; k++) begin
      cycles(1);
      taken = l2.state_of(a) == L2_SC && l2.state_of(b) == L2_SC && l2.answers.size() == 0 && l2.vic_line == null;
    end
    if (!taken) $display("note: no TX DAT credits: the L2's data answers of lines %h and %h were not both taken", a, b);

    // a dataless answer, a victim and five requests
    start = world.cycle;
    fabric.snoop_when_free(c, SNP_SHARED, 0);
    l2.evict(v);
    for (int i = 0; i < 5; i++) begin
      lines.push_back(fresh_line());
      offered.push_back(world.cycle + 2 + i);
      void'(l2.access(lines[i], i % 2, offered[i], 0, i % 4));
    end
    foreach (lines[i]) read_at.push_back(NEVER);
    sc = null;
    answer_in = NEVER;
    answer_out = NEVER;
    while (world.cycle < start + 300) begin
      cycles(1);
      foreach (lines[i]) if (read_at[i] == NEVER && fabric.read_txnid.exists(lines[i])) read_at[i] = world.cycle;
      if (sc == null) foreach (board.snoops[k]) if (board.snoops[k].addr == c) sc = board.snoops[k];
      if (sc != null && answer_in == NEVER && sc.l2_answered) answer_in = sc.t_l2;
      if (sc != null && answer_out == NEVER && !(board.snoops.exists(sc.txnid) && board.snoops[sc.txnid] == sc)) answer_out = sc.t_resp;
    end

    if (sc == null || answer_in == NEVER)
      world.fail($sformatf("no TX DAT credits: the SnpShared of line %h was not forwarded and answered by the L2", c));
    else if (answer_out == NEVER || answer_out - answer_in > WAIT_BOUND)
      world.fail($sformatf("no TX DAT credits: the L2's dataless answer for line %h taken at %0d, SnpResp %s, bound %0d",
                           c, answer_in, answer_out == NEVER ? "never sent" : $sformatf("sent at %0d", answer_out), WAIT_BOUND));
    foreach (lines[i]) begin
      string kind;
      kind = i % 2 ? "store" : "load";
      if (read_at[i] == NEVER || read_at[i] - offered[i] > WAIT_BOUND)
        world.fail($sformatf("no TX DAT credits: %s of line %h offered at %0d, read on TX REQ %s, bound %0d",
                             kind, lines[i], offered[i],
                             read_at[i] == NEVER ? "never" : $sformatf("at %0d", read_at[i]), WAIT_BOUND));
    end
    $display("no TX DAT credits: victim of line %h %s", v,
             board.vic_line.exists(v) && board.vic_line[v].t1 != NEVER ? $sformatf("taken by %0d", board.vic_line[v].t1) : "not fully taken");

    fabric.tx_max[3] = TX_CREDITS_MAX;
    settle("no TX DAT credits", 6000);
  endtask

  // ------------------------------------------------------------------
  // a Comp beside an unexpected RX DAT flit of the same entry

  task automatic test_comp_beside_unexpected_data();
    logic [3:0] opcodes[6] = '{4'h0, 4'h1, 4'h2, 4'h3, 4'h5, 4'hF};
    line_t x;
    int e, dbid;
    longint first, paired_at, done_at;
    quiet_stimulus();
    fabric.comp_percent = 100;
    foreach (opcodes[i]) begin
      x = fresh_line();
      own(x, L2_SC);
      fabric.hold_line(x);
      void'(l2.access(x, 1, world.cycle + 2, 0, 0));
      void'(l2.access(x, 1, world.cycle + 3, 0, 1));
      wait_read(x, "Comp beside unexpected data");
      e = fabric.read_txnid[x];
      cycles(4);

      // Comp on RX RSP and the unexpected flit on RX DAT at one edge
      first = world.cycle + 4;
      fabric.release_line(x, first);
      fabric.push(fabric.dat_q, dat_flit(opcodes[i], 8'(e), 8'h00, RESP_UC, 1'b0, '1, world.random_half()), first);
      world.err_dat_sent++;
      paired_at = 0;
      done_at = 0;
      for (int c = 0; c < WAIT_BOUND + 10 && done_at == 0; c++) begin
        cycles(1);
        if (fab_in.rxrsp_flitv && fab_in.rxdat_flitv && fab_in.rxrsp_flit[4:0] == COMP && fab_in.rxrsp_flit[12:5] == 8'(e) &&
            fab_in.rxdat_flit[11:4] == 8'(e))
          paired_at = world.cycle + 1;
        if (paired_at != 0 && l2.state_of(x) == L2_UD && !(l2.pending.exists(x) && l2.pending[x] > 0)) done_at = world.cycle;
      end
      if (paired_at == 0) world.fail($sformatf("Comp beside unexpected data: bench error, Comp and opcode %h did not arrive together", opcodes[i]));

      if (done_at == 0 || done_at - paired_at > WAIT_BOUND) begin
        world.fail($sformatf("Comp beside unexpected data: upgrade of line %h (entry %0d) not completed %0d cycles after its Comp, which came with an RX DAT flit of opcode %h",
                             x, e, WAIT_BOUND, opcodes[i]));

        // a second Comp, so that the entry can complete and the run can go on
        dbid = -1;
        foreach (fabric.reads[d]) if (fabric.reads[d].txnid == 8'(e) && fabric.reads[d].addr == x) dbid = d;
        if (dbid >= 0) begin
          fabric.push(fabric.rsp_q, {288'd0, rsp_flit(COMP, 8'(e), 8'(dbid), RESP_UC)}, 0);
          world.err_rsp_sent++;
        end
      end
      settle("Comp beside unexpected data");
    end
    fabric.comp_percent = 50;
    expect_reg(REG_ERR_DAT, world.err_dat_sent, "Comp beside unexpected data: ERR_DAT");
    expect_reg(REG_ERR_RSP, world.err_rsp_sent, "Comp beside unexpected data: ERR_RSP");
  endtask

  // ------------------------------------------------------------------
  // ERR_SNPRSP counts every unexpected answer

  task automatic test_snoop_answer_errors();
    line_t dirty[$];
    logic [31:0] got;
    int sent, bad, good_data, together;
    quiet_stimulus();
    settle("snoop answer errors");
    write_reg(REG_ERR_SNPRSP, 0);
    world.err_snprsp_sent = 0;
    board.unexpected_snprsp = 0;

    // a dataless answer and the first half of a data answer at one edge, both with id 15
    l2.bad_answer(4'd15);
    l2.bad_data_answer(4'd15);
    world.err_snprsp_sent += 2;
    together = 0;
    for (int c = 0; c < 20; c++) begin
      cycles(1);
      if (l2_in.snprsp_valid && l2_snprsp_ready && l2_in.vic_valid && l2_in.vic_snoop && !l2_in.vic_beat && l2_vic_ready)
        together++;
    end
    if (together != 1) world.fail("snoop answer errors: bench error, the two answers were not taken at one edge");
    read_reg(REG_ERR_SNPRSP, got);
    if (got != 2) world.fail($sformatf("snoop answer errors: ERR_SNPRSP reads %0d after two unexpected answers taken at one edge, expected 2", got));
    settle("snoop answer errors");

    // 120 unexpected answers among 240 expected ones, with TX DAT at one credit
    write_reg(REG_ERR_SNPRSP, 0);
    world.err_snprsp_sent = 0;
    board.unexpected_snprsp = 0;
    dirty_lines(60, dirty);
    fabric.tx_max[3] = 1;
    l2.answer_delay_max = 3;
    sent = 0;
    bad = 0;
    good_data = 0;
    while (sent < 240 || bad < 120) begin
      if (sent < 240 && fabric.snp_q.size() < 2) begin
        if (sent % 4 == 0) fabric.send_snoop(dirty[good_data++], SNP_SHARED);
        else fabric.send_snoop(fresh_line(), sent % 3 == 0 ? SNP_UNIQUE : SNP_SHARED);
        sent++;
      end
      if (bad < 120 && world.percent(45)) begin
        if (bad % 2 == 0) l2.bad_answer(4'd15);
        else l2.bad_data_answer(4'd15);
        bad++;
        world.err_snprsp_sent++;
      end
      cycles(1);
    end
    settle("snoop answer errors", 6000);
    read_reg(REG_ERR_SNPRSP, got);
    if (got != 120)
      world.fail($sformatf("snoop answer errors: ERR_SNPRSP reads %0d at rest after 120 unexpected answers among 240 expected ones", got));
    fabric.tx_max[3] = TX_CREDITS_MAX;
  endtask

  // ------------------------------------------------------------------
  // ENTRY_STATE around the last return transfer of an entry with a deferred snoop

  // The L2 takes the line's return transfers from k cycles after a pclk edge on, and the entry
  // is read over APB from that edge, so that over the sweep the snapshot falls in every cycle
  // around the last transfer.
  task automatic test_entry_state_returned();
    line_t a;
    logic [31:0] got;
    int tx, deferred_seen, returned_seen;
    quiet_stimulus();
    deferred_seen = 0;
    returned_seen = 0;
    for (int k = 2; k <= 40; k++) begin
      a = fresh_line();
      fabric.hold_line(a);
      void'(l2.access(a, 0, world.cycle + 2, 0, k % 4));
      wait_read(a, "ENTRY_STATE returned");
      tx = fabric.read_txnid[a];
      l2.fill_hold_until = NEVER;
      fabric.second_gap[a] = 0;
      fabric.release_line(a, world.cycle + 2);
      cycles(8);
      fabric.send_snoop(a, SNP_SHARED, 0, 1);
      cycles(12);

      @(posedge pclk);
      l2.fill_hold_until = world.cycle + k;
      read_reg(REG_ENTRY + 16 * tx, got);
      world.note($sformatf("ENTRY_STATE %h with the last transfer %0d cycles after the pclk edge", got, k));
      if (got[2:0] == 3'd4) deferred_seen++;
      if (got[3]) returned_seen++;
      if (got[3] && got[2:0] != 3'd3)
        world.fail($sformatf("ENTRY_STATE %h of entry %0d (line %h) has the returned bit with state %0d, expected state 3 (return taken from %0d cycles after the read was set up)",
                             got, tx, a, got[2:0], k));
      l2.fill_hold_until = 0;
      settle("ENTRY_STATE returned");
    end
    if (deferred_seen == 0 || returned_seen == 0)
      world.fail($sformatf("ENTRY_STATE returned: bench error, %0d reads saw the deferred snoop and %0d the returned bit",
                           deferred_seen, returned_seen));
  endtask

  // ------------------------------------------------------------------
  // snoop rate with answers from the victim buffer among forwarded snoops

  localparam int MIX_CYCLES  = 1400;
  localparam int MIX_WARM_UP = 300;
  localparam int MIX_WINDOW  = 1000;

  // A victim whose second half was taken about 14 cycles ago and whose WriteBackFull waits for
  // CompDBIDResp, so that a snoop queued now reaches the block about 16 cycles after it.
  function automatic bit young_victim(output line_t x);
    longint best, age;
    best = NEVER;
    foreach (board.victims[i]) begin
      Victim v;
      v = board.victims[i];
      if (v.t1 == NEVER || v.t_wb == NEVER || v.dbid_seen || v.effect != 0 || !fabric.line_free(v.addr)) continue;
      age = world.cycle - v.t1;
      if (age < 10 || age > 20) continue;
      if ((age > 14 ? age - 14 : 14 - age) < best) begin
        best = age > 14 ? age - 14 : 14 - age;
        x = v.addr;
      end
    end
    return best != NEVER;
  endfunction

  // The rated mix. The L2 offers a request every cycle, a load of a new line and then a load
  // merging into it, and a victim every other cycle. It offers its answer to a forwarded snoop
  // from the edge after the one that took the snoop, on l2_vic for a line it holds dirty and on
  // l2_snprsp otherwise. The home answers each read and WriteBackFull 40 cycles after it and
  // sends a snoop whenever it holds a credit. Of every twelve snoops, ten name lines that no
  // cache holds, one a line that the L2 holds dirty, and one is victim_op of a line whose victim
  // waits in the block for CompDBIDResp.
  task automatic victim_snoop_mix(logic [4:0] victim_op);
    line_t dirty[$];
    HomeSnoop from_victim[$];
    line_t a, x;
    longint base, w0, w1, next_at;
    int slot, used, missed, answers_before, saved_first_min;
    real snoops, lane_answers;
    string what, label;
    logic [2:0] want_resp;
    int want_beats;
    if (victim_op == SNP_MAKE_INVALID) begin
      label = "make_invalid";
      what = "snoop rate with victim answers (SnpMakeInvalid)";
      want_resp = RESP_I;
      want_beats = 0;
    end else begin
      label = "unique";
      what = "snoop rate with victim answers (SnpUnique)";
      want_resp = RESP_I_PD;
      want_beats = 2;
    end
    quiet_stimulus();
    dirty_lines(MIX_CYCLES / 12 + 8, dirty);

    saved_first_min = fabric.first_delay_min;
    fabric.first_delay_min = ROUND_TRIP - 1;
    fabric.first_delay_max = ROUND_TRIP - 1;
    fabric.beat_gap_max = 0;
    fabric.wb_delay_min = ROUND_TRIP - 1;
    fabric.wb_delay_max = ROUND_TRIP - 1;
    l2.answer_delay_min = 1;
    l2.answer_delay_max = 1;
    l2.vic_gap_max = 0;
    l2.victim_stream = 1;
    world.tally_on = 1;
    answers_before = board.victim_answers;

    // the mix
    base = world.cycle + 4;
    w0 = base + MIX_WARM_UP;
    w1 = w0 + MIX_WINDOW;
    next_at = base;
    slot = 0;
    used = 0;
    missed = 0;
    a = '0;
    while (world.cycle < base + MIX_CYCLES) begin

      // requests, one a cycle
      while (next_at <= world.cycle + 4) begin
        if ((next_at - base) % 2 == 0) a = fresh_line();
        void'(l2.access(a, 0, next_at));
        next_at++;
      end

      // snoops, kept two deep
      while (fabric.snp_q.size() < 2) begin
        if (slot % 12 == 11 && young_victim(x)) begin
          fabric.send_snoop(x, victim_op);
          from_victim.push_back(fabric.snoops[home_snoop(x)]);
        end else if (slot % 12 == 5 && used < dirty.size()) begin
          fabric.send_snoop(dirty[used++], SNP_SHARED);
        end else begin
          if (slot % 12 == 11 && world.cycle >= base + 60) missed++;
          fabric.send_snoop(fresh_line(), fabric.pick_snoop_op(world.percent(30)));
        end
        slot++;
      end
      cycles(1);
    end

    // drain
    l2.victim_stream = 0;
    settle(what, 6000);
    quiet_stimulus();
    fabric.first_delay_min = saved_first_min;

    snoops = rate("snoop", w0, w1);
    lane_answers = rate("dataless_answer", w0, w1);
    $display("%s: window cycles %0d to %0d, per 1000 cycles: snoops %.1f, lane 1 SnpResps %.1f, L2 data answers %.1f, victim buffer data answers %.1f, write-backs %.1f; %0d snoops of victims in all",
             what, w0, w1, snoops, lane_answers, rate("l2_data_answer", w0, w1), rate("victim_answer", w0, w1),
             rate("writeback", w0, w1), from_victim.size());
    $display("FIGURE snoop_rate_%s_snoop_per_kcycle %.1f", label, snoops);
    $display("FIGURE snoop_rate_%s_lane1_snpresp_per_kcycle %.1f", label, lane_answers);

    // the load on offer
    if (missed > 0) world.fail($sformatf("%s: bench error, %0d snoops of a victim found no victim to name", what, missed));
    if (used < dirty.size() / 2) world.fail($sformatf("%s: bench error, %0d snoops of dirty lines", what, used));
    if (world.count("req_offered", w0, w1) != MIX_WINDOW)
      world.fail($sformatf("%s: bench error, a request was offered in %0d of %0d cycles", what, world.count("req_offered", w0, w1), MIX_WINDOW));
    offered("snoop_idle", w0, w1, what);
    offered("vic_idle", w0, w1, what);
    if (world.count("l2_data_answer", w0, w1) == 0) world.fail($sformatf("%s: bench error, the L2 answered no snoop with data", what));

    // one snoop every cycle
    if (world.count("snoop", w0, w1) != MIX_WINDOW)
      world.fail($sformatf("%s: %0d snoops arrived in the %0d cycles from %0d, expected one every cycle (lane 1 carried %0d SnpResps)",
                           what, world.count("snoop", w0, w1), MIX_WINDOW, w0, world.count("dataless_answer", w0, w1)));

    // every snoop of a victim answered from the buffer
    if (board.victim_answers - answers_before != from_victim.size())
      world.fail($sformatf("%s: %0d snoops answered from the victim buffer, %0d sent", what, board.victim_answers - answers_before,
                           from_victim.size()));
    foreach (from_victim[i]) begin
      HomeSnoop h;
      h = from_victim[i];
      if (fabric.snoops.exists(h.txnid) && fabric.snoops[h.txnid] == h)
        world.fail($sformatf("%s: snoop %0d of line %h never answered", what, h.txnid, h.addr));
      else if (h.beats != want_beats || h.resp != want_resp)
        world.fail($sformatf("%s: snoop %0d of line %h answered with %0d SnpRespData beats and Resp %0d, expected %0d beats and Resp %0d",
                             what, h.txnid, h.addr, h.beats, h.resp, want_beats, want_resp));
    end

    world.tally_on = 0;
    world.events.delete();
  endtask

  task automatic test_snoop_rate_with_victim_answers();
    victim_snoop_mix(SNP_MAKE_INVALID);
    victim_snoop_mix(SNP_UNIQUE);
  endtask
