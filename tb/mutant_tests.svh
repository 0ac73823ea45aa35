// Directed runs for corner cases that the traffic runs seldom reach

  // ------------------------------------------------------------------
  // APB side release after presetn

  // The APB synchronizer releases its reset at the second pclk edge after presetn rises, and
  // every APB flop resets synchronously, so apb_pready is still low after that edge. An ID
  // read set up right after the first edge therefore waits one cycle in its access phase.
  task automatic test_apb_release();
    logic [31:0] got;
    int waited;
    quiet_stimulus();
    for (int round = 0; round < 4; round++) begin
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;

      // reset of four pclk cycles, released at a different point of the cycle each round
      @(posedge pclk);
      #(1.0);
      presetn = 0;
      repeat (4) @(posedge pclk);
      #(1.0 + 2.5 * round);
      presetn = 1;

      // setup after the first edge, access after the second
      @(posedge pclk);
      #0.5;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = REG_ID;
      apb_pwdata = 0;
      apb_pstrb = 0;
      @(posedge pclk);
      #0.5;
      apb_penable = 1;
      @(negedge pclk);
      if (apb_pready)
        world.fail($sformatf("apb_pready is high after the second pclk edge after presetn rose (round %0d), while the APB side was still in reset at that edge",
                             round));

      // the read completes with the identifier
      waited = 0;
      while (!apb_pready && waited < 20) begin
        @(negedge pclk);
        waited++;
      end
      got = apb_prdata;
      if (!apb_pready) world.fail("ID read after presetn never completed");
      else if (apb_pslverr || got != ID_VALUE)
        world.fail($sformatf("ID read after presetn gave %h with pslverr %0d", got, apb_pslverr));
      @(posedge pclk);
      #0.5;
      apb_psel = 0;
      apb_penable = 0;
      apb_busy = 0;
      cycles(20);
    end

    // the core domain kept its registers through the APB resets
    expect_reg(REG_LIMIT, world.limit, "LIMIT after APB resets");
  endtask

  // ------------------------------------------------------------------
  // two entries ready to be freed in one cycle

  // Every entry holds a line that the home keeps back, and one more request waits at the
  // port. Two lines are then returned a few cycles apart, so that both entries wait for the
  // same request to pass R2 and become free in one cycle. The block frees one a cycle, and
  // STATUS must count every entry freed.
  task automatic free_pair(int low, int high, int offset);
    line_t lines[$];
    line_t a, low_line, high_line;
    longint first;
    logic [31:0] status;
    held_lines(ENTRIES, 0, lines);
    low_line = '0;
    high_line = '0;
    foreach (lines[i]) begin
      if (fabric.read_txnid[lines[i]] == low) low_line = lines[i];
      if (fabric.read_txnid[lines[i]] == high) high_line = lines[i];
    end
    if (low_line == '0 || high_line == '0) begin
      world.fail($sformatf("free pair: entries %0d and %0d were not both allocated", low, high));
      release_all();
      settle("free pair");
      return;
    end

    a = fresh_line();
    void'(l2.access(a, 0, world.cycle + 2));
    cycles(8);
    first = world.cycle + 6;
    fabric.second_gap[low_line] = 0;
    fabric.second_gap[high_line] = 0;
    fabric.release_line(low_line, offset < 0 ? first - offset : first, 0);
    fabric.release_line(high_line, offset < 0 ? first : first + offset, 1);
    cycles(40);
    release_all();
    settle("free pair");

    read_reg(REG_STATUS, status);
    if (status[6:0] != 0)
      world.fail($sformatf("free pair %0d/%0d offset %0d: STATUS counts %0d miss entries in use after every line was returned",
                           low, high, offset, status[6:0]));
  endtask

  task automatic test_free_pair();
    int pairs[3][2] = '{'{22, 23}, '{0, 23}, '{12, 31}};
    quiet_stimulus();
    foreach (pairs[p]) begin
      for (int offset = -1; offset <= 3; offset++) free_pair(pairs[p][0], pairs[p][1], offset);
    end
  endtask

  // ------------------------------------------------------------------
  // return engine: halves of waiting lines leave back to back

  // Return transfers seen by the L2, as (cycle, line, half)
  longint engine_seen_cycle[$];
  line_t  engine_seen_line[$];
  bit     engine_seen_half[$];
  bit     engine_watch;

  // Two store entries hold both halves of their lines in the fill buffer, the target's with
  // half 1 first and the other's with half 0 first, until their store data arrive one or more
  // cycles apart. Nothing else uses the fill path then, so the return engine finds an F0 slot
  // and a west slot in every cycle and each line's two transfers must leave in consecutive
  // cycles, in the order in which the halves arrived.
  task automatic engine_pair(int other, int target, int delay);
    line_t lines[$];
    line_t a;
    longint at, data_at, first;
    int t0, t1, b0, b1;
    bit ok;
    at = world.cycle + 2;
    data_at = at + 200;
    for (int i = 0; i <= target; i++) begin
      bit store;
      a = fresh_line();
      lines.push_back(a);
      fabric.hold_line(a);
      store = i == other || i == target;
      void'(l2.access(a, store, at + i, !store ? 0 : i == other ? data_at : data_at + delay, i % 4));
    end
    foreach (lines[i]) wait_read(lines[i], "return engine pair");
    ok = 1;
    foreach (lines[i]) if (fabric.read_txnid[lines[i]] != i) ok = 0;
    if (!ok) begin
      world.fail("return engine pair: lines did not take entries in request order");
      release_all();
      settle("return engine pair");
      return;
    end

    // all halves in before the store data
    first = world.cycle + 4;
    foreach (lines[i]) begin
      fabric.second_gap[lines[i]] = 1;
      fabric.release_line(lines[i], first + 3 * i, i == target ? 1 : 0);
    end
    if (first + 3 * target + 10 >= data_at) world.fail("return engine pair: bench error, store data due before the fills");

    engine_seen_cycle.delete();
    engine_seen_line.delete();
    engine_seen_half.delete();
    engine_watch = 1;
    while (world.cycle < data_at + delay + 40) cycles(1);
    engine_watch = 0;

    foreach (lines[i]) begin
      if (i != other && i != target) continue;
      t0 = -1;
      t1 = -1;
      foreach (engine_seen_line[k]) begin
        if (engine_seen_line[k] != lines[i]) continue;
        if (t0 < 0) begin
          t0 = k;
        end else if (t1 < 0) begin
          t1 = k;
        end
      end
      if (t0 < 0 || t1 < 0) begin
        world.fail($sformatf("return engine pair: entry %0d returned %0d halves", i, (t0 >= 0) + (t1 >= 0)));
        continue;
      end
      b0 = engine_seen_half[t0];
      b1 = engine_seen_half[t1];
      if (engine_seen_cycle[t1] != engine_seen_cycle[t0] + 1)
        world.fail($sformatf("return engine pair %0d/%0d delay %0d: entry %0d returned half %0d at cycle %0d and half %0d at %0d, not back to back",
                             other, target, delay, i, b0, engine_seen_cycle[t0], b1, engine_seen_cycle[t1]));
      if (b0 != (i == target ? 1 : 0))
        world.fail($sformatf("return engine pair: entry %0d returned half %0d first", i, b0));
    end
    settle("return engine pair");
  endtask

  task automatic test_engine_order();
    int pairs[4][2] = '{'{19, 20}, '{4, 20}, '{0, 9}, '{30, 31}};
    quiet_stimulus();
    fork
      forever begin
        @(negedge clk);
        if (engine_watch && l2_fill_valid && l2_fill_ret_valid && l2_in.fill_ready) begin
          engine_seen_cycle.push_back(world.cycle);
          engine_seen_line.push_back(l2_fill_addr);
          engine_seen_half.push_back(l2_fill_beat);
        end
      end
    join_none
    foreach (pairs[p]) begin
      for (int delay = 1; delay <= 3; delay++) engine_pair(pairs[p][0], pairs[p][1], delay);
    end
  endtask

  // ------------------------------------------------------------------
  // a dropped data answer whose id is reused before its second half

  // Fourteen forwarded snoops wait for their answers, so that one id is free. The L2 sends
  // half 0 of a data answer with that id, which is not outstanding, then holds half 1 while
  // the block forwards a fifteenth snoop, which must take the free id. Both transfers belong
  // to the dropped answer, because a line on the victim channel is half 0 and then half 1 with
  // nothing between, so ERR_SNPRSP counts one and nothing of it reaches TX DAT. The waiting
  // snoops are then answered as usual.
  task automatic test_snoop_reuse();
    line_t a;
    logic [31:0] got;
    int id, waited;
    longint half0_at, half1_at;
    bit leaked;
    quiet_stimulus();
    write_reg(REG_ERR_SNPRSP, 0);
    world.err_snprsp_sent = 0;
    board.unexpected_snprsp = 0;

    // fourteen snoops outstanding
    l2.answer_hold = 1;
    for (int i = 0; i < 14; i++) fabric.send_snoop(fresh_line(), SNP_SHARED);
    waited = 0;
    while (board.fwd.num() < 14 && waited < 400) begin
      cycles(1);
      waited++;
    end
    id = -1;
    for (int i = 0; i < 15; i++) if (!board.fwd.exists(i)) id = i;
    if (board.fwd.num() != 14 || id < 0) begin
      world.fail($sformatf("snoop reuse: %0d snoops forwarded, expected 14", board.fwd.num()));
      l2.answer_hold = 0;
      return;
    end

    // their answers wait while the bad answer goes out
    foreach (l2.answers[i]) l2.answers[i].not_before = world.cycle + 100_000;
    l2.answer_hold = 0;
    l2.vic_gap_once = 60;
    l2.bad_data_answer(4'(id));
    world.err_snprsp_sent++;
    half0_at = 0;
    for (int c = 0; c < 200 && half0_at == 0; c++) begin
      cycles(1);
      if (l2_in.vic_valid && l2_in.vic_snoop && !l2_in.vic_beat && l2_vic_ready) half0_at = world.cycle;
    end
    l2.answer_hold = 1;
    a = fresh_line();
    fabric.send_snoop(a, SNP_SHARED);

    // the fifteenth snoop, the second half, then some cycles for its effects
    half1_at = 0;
    for (int c = 0; c < 200 && half1_at == 0; c++) begin
      cycles(1);
      if (l2_in.vic_valid && l2_in.vic_snoop && l2_in.vic_beat && l2_vic_ready) half1_at = world.cycle;
    end
    if (!board.fwd.exists(id) || board.fwd[id].addr != a)
      world.fail($sformatf("snoop reuse: the fifteenth snoop was not forwarded with the free id %0d before half 1", id));
    leaked = 0;
    for (int c = 0; c < 10; c++) begin
      cycles(1);
      if (fab_txdat_flitv) leaked = 1;
    end
    if (leaked)
      world.fail($sformatf("snoop reuse: half 1 of the dropped answer with id %0d (taken at cycle %0d) reached TX DAT", id, half1_at));
    read_reg(REG_ERR_SNPRSP, got);
    if (got != 1)
      world.fail($sformatf("snoop reuse: ERR_SNPRSP reads %0d after a dropped data answer whose id %0d was reused before its half 1 (cycles %0d and %0d)",
                           got, id, half0_at, half1_at));

    foreach (l2.answers[i]) l2.answers[i].not_before = 0;
    l2.answer_hold = 0;
    settle("snoop reuse");
    expect_reg(REG_ERR_SNPRSP, world.err_snprsp_sent, "ERR_SNPRSP after the reused id");
  endtask

  // ------------------------------------------------------------------
  // TX REQ after a core reset: the read goes ahead of the write-back

  // Right after rst_n the mesh stop holds back its TX REQ credits until a new-line read and
  // a victim's WriteBackFull both wait for the channel. The first credit must carry the read
  // and the second the write-back.
  task automatic test_txreq_after_reset();
    line_t read_line, victim_line;
    logic [6:0] sent_opcode[$];
    line_t sent_line[$];
    int saved_reserved, waited;
    quiet_stimulus();
    settle("TX REQ after reset");
    saved_reserved = l2.reserved_percent;
    l2.reserved_percent = 0;

    // no TX REQ credits until both wait
    fabric.tx_start_delay = 100_000;
    #(off_edge());
    core_reset_pulse(40.0);
    cycles(1);
    read_line = fresh_line();
    void'(l2.access(read_line, 0));
    l2.old_victim();
    victim_line = l2.next_old;
    waited = 0;
    while ((l2.req_q.size() != 0 || l2.vic_q.size() != 0 || l2.vic_line != null) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) world.fail("TX REQ after reset: the block did not take the request and the victim");

    // The margin covers entry allocation and the victim buffer writes, so both are queued.
    cycles(20);
    fabric.tx_start = world.cycle + 2;
    fabric.tx_start_delay = 8;

    // the first two flits
    waited = 0;
    while (sent_opcode.size() < 2 && waited < 100) begin
      cycles(1);
      waited++;
      if (fab_txreq_flitv) begin
        sent_opcode.push_back(fab_txreq_flit[6:0]);
        sent_line.push_back(fab_txreq_flit[56:15]);
      end
    end
    if (sent_opcode.size() < 2)
      world.fail($sformatf("TX REQ after reset: %0d flits sent once the credits started, expected 2", sent_opcode.size()));
    else if (sent_opcode[0] == WRITE_BACK_FULL || sent_line[0] != read_line
             || sent_opcode[1] != WRITE_BACK_FULL || sent_line[1] != victim_line)
      world.fail($sformatf("TX REQ after reset: opcode %h for line %h went first and opcode %h for line %h next, expected the read of line %h ahead of WriteBackFull for line %h",
                           sent_opcode[0], sent_line[0], sent_opcode[1], sent_line[1], read_line, victim_line));

    l2.reserved_percent = saved_reserved;
    settle("TX REQ after reset");
  endtask

  // ------------------------------------------------------------------
  // ERR_SNPRSP counts a dropped data answer on its first half

  // No snoop is outstanding, so any id is stale. The L2 holds half 1 of the bad answer back
  // until ERR_SNPRSP has been read over APB, which takes far longer than the count.
  bit first_half_watch;
  int first_half_leaks;

  task automatic test_snprsp_first_half();
    logic [31:0] got;
    logic [3:0] id;
    longint half0_at, half1_at;
    quiet_stimulus();
    first_half_watch = 0;
    first_half_leaks = 0;
    fork
      forever begin
        @(negedge clk);
        if (first_half_watch && (fab_txdat_flitv || fab_txrsp_flitv[1])) first_half_leaks++;
      end
    join_none
    settle("first half count");
    write_reg(REG_ERR_SNPRSP, 0);
    world.err_snprsp_sent = 0;
    board.unexpected_snprsp = 0;
    if (board.fwd.num() != 0) begin
      world.fail($sformatf("first half count: %0d snoops still forwarded", board.fwd.num()));
      return;
    end

    // half 0 only
    id = 4'd6;
    l2.vic_gap_once = 100_000;
    l2.bad_data_answer(id);
    world.err_snprsp_sent++;
    half0_at = 0;
    for (int c = 0; c < 200 && half0_at == 0; c++) begin
      cycles(1);
      if (l2_in.vic_valid && l2_in.vic_snoop && !l2_in.vic_beat && l2_vic_ready) half0_at = world.cycle;
    end
    if (half0_at == 0) begin
      world.fail("first half count: half 0 of the bad data answer was not taken");
      l2.vic_second_at = 0;
      return;
    end

    // count read while half 1 waits
    first_half_watch = 1;
    cycles(4);
    read_reg(REG_ERR_SNPRSP, got);
    if (l2.vic_line == null)
      world.fail("first half count: bench error, half 1 left before ERR_SNPRSP was read");
    if (got != 1)
      world.fail($sformatf("first half count: ERR_SNPRSP reads %0d after half 0 of a data answer with stale id %0d (taken at cycle %0d) while half 1 waits, expected 1",
                           got, id, half0_at));

    // half 1, dropped without a second count
    l2.vic_second_at = world.cycle;
    half1_at = 0;
    for (int c = 0; c < 200 && half1_at == 0; c++) begin
      cycles(1);
      if (l2_in.vic_valid && l2_in.vic_snoop && l2_in.vic_beat && l2_vic_ready) half1_at = world.cycle;
    end
    if (half1_at == 0) world.fail("first half count: half 1 of the bad data answer was not taken");
    cycles(10);
    first_half_watch = 0;
    if (first_half_leaks != 0)
      world.fail($sformatf("first half count: the data answer with stale id %0d sent a flit on TX DAT or TX RSP lane 1", id));
    read_reg(REG_ERR_SNPRSP, got);
    if (got != 1)
      world.fail($sformatf("first half count: ERR_SNPRSP reads %0d after half 1 (cycle %0d) of the dropped answer, expected 1",
                           got, half1_at));
    settle("first half count");
  endtask

  // ------------------------------------------------------------------
  // victim port while a crossing fills the answer queue

  // After a core reset the mesh stop grants no TX DAT credit, and SnpShared snoops of four
  // victims held without CompDBIDResp leave three answers from the victim buffer waiting
  // behind the first. A snoop of line A is forwarded and held on l2_snp, and the L2 then
  // evicts A and two more dirty lines back to back. A's half 0 crosses the snoop in V1 and
  // queues a fourth answer, so the victim transfer taken in that cycle cannot leave the input
  // register until the credits return, and no further transfer may be taken meanwhile.
  // Returns whether a transfer was taken two cycles after A's half 0.
  task automatic crossing_round(int gap, logic [4:0] op, output bit reached);
    line_t lines[$];
    line_t held[$];
    line_t a;
    longint a_at;
    int waited;
    reached = 0;

    // no TX DAT credits
    settle("crossing fills the answer queue");
    fabric.tx_max[3] = 0;
    #(off_edge());
    core_reset_pulse(40.0);
    cycles(20);
    dirty_lines(7, lines);
    if (fabric.tx_held[3] != 0)
      world.fail($sformatf("crossing fills the answer queue: bench error, the block holds %0d TX DAT credits", fabric.tx_held[3]));

    // four victims held without CompDBIDResp
    fabric.wb_hold = 1;
    for (int i = 0; i < 4; i++) begin
      held.push_back(lines.pop_front());
      l2.evict(held[i]);
    end
    waited = 0;
    while ((l2.vic_q.size() != 0 || l2.vic_line != null) && waited < 200) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    // the snoop of A forwarded and held
    a = lines[0];
    l2.snp_hold_until = NEVER;
    fabric.snoop_when_free(a, op, 0);
    wait_until_forwarded(a, 1, "crossing fills the answer queue");

    // answers from the victim buffer, three of them queued
    foreach (held[i]) fabric.snoop_when_free(held[i], SNP_SHARED, 0);
    waited = 0;
    while ((fabric.later_line.size() != 0 || fabric.snp_q.size() != 0) && waited < 200) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    // A and two more victims back to back
    l2.vic_gap_once = gap;
    foreach (lines[i]) l2.evict(lines[i]);
    a_at = 0;
    for (int c = 0; c < 80; c++) begin
      cycles(1);
      if (l2_in.vic_valid && !l2_in.vic_snoop && l2_vic_ready) begin
        if (l2_in.vic_addr == a && !l2_in.vic_beat) a_at = world.cycle;
        if (a_at != 0 && world.cycle == a_at + 2) reached = 1;
      end
    end
    world.note($sformatf("crossing fills the answer queue: gap %0d, op %h, transfer two cycles after half 0 of line %h %0s",
                         gap, op, a, reached ? "taken" : "not taken"));

    // credits back, then every answer and write-back
    fabric.tx_max[3] = TX_CREDITS_MAX;
    fabric.wb_hold = 0;
    l2.snp_hold_until = 0;
    settle("crossing fills the answer queue", 6000);
  endtask

  task automatic test_crossing_fills_answer_queue();
    logic [4:0] ops[3] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID};
    bit reached;
    int rounds;
    quiet_stimulus();
    rounds = 0;
    for (int gap = 0; gap <= 2; gap++) begin
      crossing_round(gap, ops[gap], reached);
      rounds += reached;
    end
    if (rounds == 0)
      world.fail("crossing fills the answer queue: bench error, no victim transfer was taken two cycles after the crossing half");
  endtask
