// Port-level checker of the block against its interface specification
package scoreboard_pkg;
  import bench_pkg::*;

  // Cycles after which a returned and acknowledged entry, or a written-back victim,
  // is taken as freed. The ports show no freeing cycle, so outcomes inside these
  // windows may go either way.
  localparam int ENTRY_SLACK  = 16;
  localparam int VICTIM_SLACK = 32;

  // Cycles from a store's data transfer until it is surely written into the line, when the
  // store path has not pushed back. A store waits for its request's outcome and then for a
  // free cycle of its fill buffer bank.
  localparam int STORE_SLACK  = 10;

  typedef enum int { ALLOC, ALLOC_MAYBE, JOIN, CLOSED, VICTIM, FULL, FUZZY } req_kind_e;
  typedef enum int { MUST_MERGE, MUST_REPLAY, EITHER } verdict_e;

  typedef class Entry;

  class Request;
    line_t        addr;
    logic [1:0]   op;
    logic [1:0]   thread;
    logic [7:0]   id;
    logic [5:0]   offset;
    longint       t;
    req_kind_e    kind;
    bit           victim_maybe;
    bit           snoop_maybe;
    bit           held;
    Entry         entry;
    Entry         prior;
    bit           store;
    bit           st_seen;
    longint       st_t;
    logic         st_beat;
    logic [31:0]  st_be;
    logic [255:0] st_data;
    Entry         owed;
    bit [1:0]     owed_halves;
    int           owed_transfers;
    longint       owed_store_t;
  endclass

  class Entry;
    line_t        addr;
    bit           sure;
    Request       alloc;
    Request       candidates[$];
    Request       joiners[$];
    bit           dead;
    bit           read_seen;
    logic [6:0]   opcode;
    int           txnid;
    longint       t_read;
    longint       t_first;
    bit           comp;
    logic [7:0]   dbid;
    logic [2:0]   fabric_resp;
    line_data_t   fabric_data;
    int           halves;
    int           order[2];
    longint       t_half[2];
    int           transfers;
    logic         f_beat;
    logic [2:0]   f_resp;
    logic [31:0]  f_be;
    logic [255:0] f_data;
    logic [3:0]   f_sub_valid;
    logic [127:0] f_sub;
    longint       f_t;
    longint       t_returned;
    longint       t_ack;
    int           held_key;
    bit           deferred;
    longint       t_clear;
    bit           late;
    longint       t_out[2];
    longint       t_out_comp;
    bit [1:0]     sent;
    bit           ack_short;

    function new(line_t addr);
      this.addr = addr;
      t_read = NEVER;
      t_first = NEVER;
      t_returned = NEVER;
      t_ack = NEVER;
      txnid = -1;
      halves = 0;
      transfers = 0;
      held_key = -1;
      t_clear = NEVER;
      t_out[0] = NEVER;
      t_out[1] = NEVER;
      t_out_comp = NEVER;
      sent = 0;
      ack_short = 0;
    endfunction

    function longint t_retire();
      if (t_returned == NEVER || t_ack == NEVER) return NEVER;
      return (t_returned > t_ack) ? t_returned : t_ack;
    endfunction

    // A returned entry stays until the requests taken before its last return transfer have
    // left the request pipeline, which a replay waiting for l2_fill can hold up.
    function bit gone(longint now);
      if (dead) return 1;
      if (t_retire() == NEVER || t_clear == NEVER) return 0;
      return now > t_retire() + ENTRY_SLACK && now > t_clear + ENTRY_SLACK;
    endfunction

    // A returned entry may be freed as soon as its CompAck leaves, which can be a cycle
    // before the flit shows at the port.
    function bit in_use_sure(longint now);
      return !dead && (sure || read_seen) && t_returned == NEVER;
    endfunction

    function bit in_use_maybe(longint now);
      return !dead && !gone(now) && !in_use_sure(now);
    endfunction
  endclass

  class Victim;
    line_t       addr;
    line_data_t  data;
    longint      t0;
    longint      t1;
    int          index;
    longint      t_wb;
    bit          dbid_seen;
    logic [7:0]  dbid;
    int          beats;
    longint      t_done;
    longint      t_freed;
    int          effect;

    function new(line_t addr, longint t0);
      this.addr = addr;
      this.t0 = t0;
      t1 = NEVER;
      index = -1;
      t_wb = NEVER;
      t_done = NEVER;
      t_freed = NEVER;
      effect = 0;
    endfunction

    function bit gone(longint now);
      return (t_freed != NEVER && t_freed <= now) || (t_done != NEVER && now > t_done + VICTIM_SLACK);
    endfunction
  endclass

  class Snoop;
    logic [7:0]  txnid;
    line_t       addr;
    logic [4:0]  op;
    longint      t;
    bit          must_victim;
    Entry        defer_entry;
    bit          forwarded;
    int          fwd_id;
    longint      t_fwd;
    bit          fwd_taken;
    bit          l2_answered;
    longint      t_l2;
    bit          l2_data;
    logic [2:0]  l2_resp;
    line_data_t  l2_line;
    int          beats;
    longint      t_resp;
    longint      t_half[2];
    logic [2:0]  resp;
    line_data_t  data;
    logic [63:0] be;
    bit          crossed;
    bit          in_open;
    longint      t_in;
  endclass

  // L2 answer between the port and the snoop unit
  class AnswerIn;
    Snoop        sn;
    bit          data;
    longint      t_port;
    int          held;
  endclass

  class Scoreboard;
    World        world;

    Request      reqs[int];
    Request      stores[$];
    Entry        live[$];
    Entry        current[line_t];
    Entry        by_txnid[int];
    Entry        by_dbid[int];
    Victim       victims[$];
    Victim       vic_line[line_t];
    Victim       vic_index[int];
    Victim       vic_dbid[int];
    Victim       vic_open;
    Snoop        snoop_answer_open;
    Snoop        snoops[int];
    Snoop        fwd[int];
    Snoop        forward_due[$];
    int          snp_quiet;
    int          victims_done;
    int          credits_back;
    longint      last_return;
    longint      last_st_held;
    longint      last_l2_answer[line_t];
    bit          bad_answer_open;

    // L2 answers not yet surely taken in, and TX RSP lane 1 and TX DAT credits since reset
    AnswerIn     answers_in[$];
    longint      lane_grants;
    longint      lane_flits;
    longint      dat_grants;
    longint      dat_flits;
    bit          dat_short;
    bit          victim_dat_sent;

    // directed cases: requests held at a last return transfer, and how they were answered
    int          held_at_last;
    int          held_replayed;
    int          reads_of_line[line_t];

    // RX DAT and RX RSP flits in arrival order, each with the entry half it fills (-1: none,
    // 2: a Comp). The block grants a credit back for each flit that leaves the input buffer,
    // in order, once its initial credits are out.
    Entry        dat_flit_entry[$];
    int          dat_flit_half[$];
    Entry        rsp_flit_entry[$];
    int          dat_credits;
    int          rsp_credits;
    bit          ack_short;
    int          order_checked;
    int          order_owed;
    int          replay_orders[string];

    // previous edge, for the valid/ready rules
    l2_drive_t   last_d;
    l2_sense_t   last_s;
    bit          last_ok;

    // reset
    bit          was_reset;
    bit          ever_reset;
    longint      t_fall;
    longint      t_rise;
    bit          credit_seen;

    // counts
    int          unexpected_dat;
    int          unexpected_rsp;
    int          unexpected_snprsp;
    longint      requests;
    longint      snoop_flits;
    longint      fill_lines;
    longint      victim_lines;
    longint      answer_lines;
    longint      replays;
    longint      merges;
    longint      deferrals;
    longint      victim_answers;
    longint      reads_sent;
    longint      comp_fills;

    // latencies of the uncontended run
    int          worst_fill;
    int          worst_snoop;
    int          worst_read;
    int          samples[string];
    int          kinds[string];
    int          replayed_kinds[string];

    function new(World world);
      this.world = world;
      last_ok = 0;
      was_reset = 0;
      ever_reset = 0;
      worst_fill = 0;
      worst_snoop = 0;
      worst_read = 0;
      clear();
    endfunction

    function void clear();
      reqs.delete();
      stores.delete();
      live.delete();
      current.delete();
      by_txnid.delete();
      by_dbid.delete();
      victims.delete();
      vic_line.delete();
      vic_index.delete();
      vic_dbid.delete();
      vic_open = null;
      snoop_answer_open = null;
      snoops.delete();
      fwd.delete();
      forward_due.delete();
      snp_quiet = 0;
      last_l2_answer.delete();
      bad_answer_open = 0;
      answers_in.delete();
      lane_grants = 0;
      lane_flits = 0;
      dat_grants = 0;
      dat_flits = 0;
      dat_short = 0;
      victim_dat_sent = 0;
      last_st_held = -1;
      dat_flit_entry.delete();
      dat_flit_half.delete();
      rsp_flit_entry.delete();
      dat_credits = 0;
      rsp_credits = 0;
      victims_done = 0;
      credits_back = 0;
      unexpected_dat = 0;
      unexpected_rsp = 0;
      unexpected_snprsp = 0;
    endfunction

    function string key_text(Request r);
      return $sformatf("request thread %0d id %0d line %h op %0d (accepted %0d)", r.thread, r.id, r.addr,
                       r.op, r.t);
    endfunction

    // ------------------------------------------------------------------
    // request outcomes

    function void count_in_use(longint now, output int sure, output int maybe);
      sure = 0;
      maybe = 0;
      foreach (live[i]) begin
        if (live[i].in_use_sure(now)) sure++;
        else if (live[i].in_use_maybe(now)) maybe++;
      end
    endfunction

    function void prune();
      for (int i = 0; i < live.size(); i++) begin
        if (live[i].gone(world.cycle)) begin
          Entry e;
          e = live[i];
          if (current.exists(e.addr) && current[e.addr] == e) current.delete(e.addr);
          if (e.txnid >= 0 && by_txnid.exists(e.txnid) && by_txnid[e.txnid] == e) by_txnid.delete(e.txnid);
          live.delete(i);
          i--;
        end
      end
      for (int i = 0; i < victims.size(); i++) begin
        if (victims[i].gone(world.cycle)) begin
          Victim v;
          v = victims[i];
          if (vic_line.exists(v.addr) && vic_line[v.addr] == v) vic_line.delete(v.addr);
          if (v.index >= 0 && vic_index.exists(v.index) && vic_index[v.index] == v) vic_index.delete(v.index);
          victims.delete(i);
          i--;
        end
      end
    endfunction

    function Entry new_entry(Request r, bit sure);
      Entry e;
      e = new(r.addr);
      e.sure = sure;
      if (sure) e.alloc = r;
      else e.candidates.push_back(r);
      live.push_back(e);
      current[r.addr] = e;
      r.entry = e;
      return e;
    endfunction

    // Return transfers of the line that the request's replay must not overtake: halves whose
    // flit had left the input buffer before the request was taken, so that they were in the
    // fill pipeline when it was searched. A return that may still wait for store data or a
    // CompAck credit is owed nothing, since such a return may wait without limit.
    function void note_owed(Request r);
      Entry e;
      longint written;
      e = returning(r.addr);
      r.owed = null;
      r.owed_halves = 0;
      r.owed_transfers = 0;
      r.owed_store_t = -1;
      if (e == null || e.ack_short) return;
      foreach (reqs[k]) begin
        if (reqs[k].addr == r.addr && reqs[k] != r && store_op(reqs[k].op)) begin
          if (!reqs[k].st_seen || reqs[k].st_t > r.t - 4) return;
          if (reqs[k].st_t > r.owed_store_t) r.owed_store_t = reqs[k].st_t;
        end
      end

      // A half that reached the fill pipeline before the line's stores were written waits for
      // them, and its return may then follow later replays.
      written = r.owed_store_t < 0 ? -1 : r.owed_store_t + STORE_SLACK;
      if (last_st_held >= r.owed_store_t - 4 && r.owed_store_t >= 0) written = NEVER;
      if (e.comp) begin
        if (e.t_out_comp <= r.t && e.t_out_comp > written) r.owed_transfers = 2;
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (e.halves[h] && e.t_out[h] <= r.t && e.t_out[h] > written) begin
            r.owed_halves[h] = 1;
            r.owed_transfers++;
          end
        end
      end
      if (r.owed_transfers > 0) r.owed = e;
    endfunction

    function void classify(Request r);
      Victim v;
      Entry e;
      int used_sure, used_maybe;
      longint now;
      now = r.t;
      r.victim_maybe = 0;
      r.snoop_maybe = snoop_near(r.addr, now);
      note_owed(r);

      // A request taken by the last return transfer of its line, or waiting for l2_req_ready
      // then, is searched before the entry is released, so it can only be replayed.
      e = held_entry(r);
      if (e == null) e = line_entry(r.addr, now);
      if (e != null) begin
        if (e.t_returned != NEVER && (now <= e.t_returned || e.held_key == {r.thread, r.id})) begin
          if (e.held_key == {r.thread, r.id}) begin
            e.held_key = -1;
            r.held = 1;
          end
          r.kind = CLOSED;
          r.entry = e;
          return;
        end
      end

      if (vic_line.exists(r.addr)) begin
        // Once CompDBIDResp is in, the victim may be freed as its data leaves.
        v = vic_line[r.addr];
        if (!v.dbid_seen) begin
          r.kind = VICTIM;
          return;
        end
        if (!v.gone(now)) r.victim_maybe = 1;
      end

      e = line_entry(r.addr, now);

      // an earlier request of the line that met its victim or a full table may still allocate
      if (none_or_returned(e)) begin
        Entry t;
        t = null;
        foreach (reqs[k]) begin
          if (reqs[k] != r && reqs[k].addr == r.addr && reqs[k].entry == null &&
              (reqs[k].kind == VICTIM || reqs[k].kind == FULL)) begin
            if (t == null) begin
              t = new(r.addr);
              t.sure = 0;
              live.push_back(t);
              current[r.addr] = t;
            end
            t.candidates.push_back(reqs[k]);
            reqs[k].entry = t;
          end
        end
        if (t != null) begin
          r.kind = FUZZY;
          r.entry = t;
          t.candidates.push_back(r);
          return;
        end
      end

      if (none_or_returned(e)) begin
        r.prior = e;
        count_in_use(now, used_sure, used_maybe);
        if (used_sure >= world.limit && !world.limit_unsure) begin
          r.kind = FULL;
        end else if (used_sure + used_maybe < world.limit && !world.limit_unsure && !r.victim_maybe && !r.snoop_maybe &&
                     e == null) begin
          r.kind = ALLOC;
          void'(new_entry(r, 1));
        end else begin
          r.kind = ALLOC_MAYBE;
          void'(new_entry(r, 0));
        end
        return;
      end

      r.entry = e;
      if (!e.sure && !e.read_seen) begin
        r.kind = FUZZY;
        e.candidates.push_back(r);
      end else if (e.transfers > 0 && now > e.f_t) begin
        r.kind = CLOSED;
      end else begin
        r.kind = JOIN;
        e.joiners.push_back(r);
      end
    endfunction

    // A snoop of the line may be in the block, forwarded and not yet answered by the L2, or
    // answered a few cycles ago. A request searched behind a forwarded snoop whose L2 answer
    // is still due may be replayed, and one behind a snoop that a crossing victim answered must be.
    function bit snoop_near(line_t a, longint now);
      foreach (snoops[k]) if (snoops[k].addr == a && snoops[k].t <= now + 2) return 1;
      foreach (fwd[k]) if (fwd[k].addr == a) return 1;
      foreach (forward_due[k]) if (forward_due[k].addr == a) return 1;
      foreach (answers_in[k]) if (answers_in[k].sn != null && answers_in[k].sn.addr == a) return 1;
      if (last_l2_answer.exists(a)) return last_l2_answer[a] >= now - 4;
      return 0;
    endfunction

    // the newest entry of a line that the block may still hold
    function Entry line_entry(line_t a, longint now);
      Entry e;
      e = null;
      if (current.exists(a)) e = current[a];
      if (e != null) begin
        if (!e.gone(now)) return e;
      end
      e = null;
      foreach (live[i]) begin
        if (live[i].addr == a && !live[i].gone(now)) e = live[i];
      end
      return e;
    endfunction

    function Entry held_entry(Request r);
      foreach (live[i]) begin
        if (live[i].held_key == {r.thread, r.id} && live[i].addr == r.addr) return live[i];
      end
      return null;
    endfunction

    function void held_at_return(line_t a, int key);
      foreach (live[i]) begin
        if (live[i].addr == a && live[i].t_returned == world.cycle) begin
          live[i].held_key = key;
          held_at_last++;
        end
      end
    endfunction

    function bit none_or_returned(Entry e);
      if (e == null) return 1;
      return e.t_returned != NEVER;
    endfunction

    // a request that may be waiting in the request pipeline for its replay to go out
    function bit may_be_held(Request r);
      if (r.snoop_maybe) return 1;
      if (r.kind == ALLOC) return 0;
      if (r.kind == JOIN) return join_verdict(r) != MUST_MERGE;
      return 1;
    endfunction

    function bit store_op(logic [1:0] op);
      return op == OP_STORE || op == OP_UPGRADE;
    endfunction

    function logic [6:0] entry_opcode(Entry e);
      if (e.read_seen) return e.opcode;
      if (e.sure) return read_opcode(e.alloc.op);
      return 0;
    endfunction

    function verdict_e join_verdict(Request r);
      Entry e;
      int sure_before, maybe_before;
      e = r.entry;
      if (!e.sure) return EITHER;
      if (store_op(r.op) && entry_opcode(e) == READ_SHARED) return MUST_REPLAY;
      if (e.transfers > 0 && r.t > e.f_t) return MUST_REPLAY;
      sure_before = 1;
      maybe_before = 0;
      foreach (e.joiners[i]) begin
        verdict_e v;
        if (e.joiners[i] == r) break;
        v = join_verdict(e.joiners[i]);
        if (v == MUST_MERGE) sure_before++;
        else if (v == EITHER) maybe_before++;
      end
      if (sure_before >= SUBS) return MUST_REPLAY;
      if (e.t_first != NEVER && r.t >= e.t_first) return EITHER;
      if (sure_before + maybe_before < SUBS) return MUST_MERGE;
      return EITHER;
    endfunction

    function void forget(ref Request q[$], input Request r);
      foreach (q[i]) begin
        if (q[i] == r) begin
          q.delete(i);
          return;
        end
      end
    endfunction

    function void replay_answered(Request r);
      Entry e;
      e = r.entry;
      case (r.kind)
        ALLOC: if (!r.victim_maybe && !r.snoop_maybe) world.fail($sformatf("%s was replayed, expected a new entry", key_text(r)));
        JOIN: begin
          if (join_verdict(r) == MUST_MERGE && !r.victim_maybe && !r.snoop_maybe)
            world.fail($sformatf("%s was replayed, expected a merge into the open entry (read at %0d, first data at %0d)",
                             key_text(r), e.t_read, e.t_first));
        end
        default: ;
      endcase
      if (e != null) begin
        forget(e.candidates, r);
        forget(e.joiners, r);
        if (!e.sure && !e.read_seen && e.candidates.size() == 0) e.dead = 1;
        if (e.sure && e.alloc == r) e.dead = 1;
      end
      if (r.held) held_replayed++;
      replays++;
      world.replays_seen++;
      if (!replayed_kinds.exists(r.kind.name())) replayed_kinds[r.kind.name()] = 0;
      replayed_kinds[r.kind.name()]++;
    endfunction

    // ------------------------------------------------------------------
    // fill returns

    function Request sub_request(logic [31:0] sub, line_t addr, string where);
      int key;
      Request r;
      key = {sub[9:8], sub[7:0]};
      if (sub[31:18] != 0) world.fail($sformatf("%s: sub-entry %h has bits 31:18 set", where, sub));
      if (!reqs.exists(key)) begin
        world.fail($sformatf("%s: sub-entry %h names no request in flight", where, sub));
        return null;
      end
      r = reqs[key];
      if (sub != sub_entry(r.id, r.thread, r.op, r.offset))
        world.fail($sformatf("%s: sub-entry %h, expected %h", where, sub,
                         sub_entry(r.id, r.thread, r.op, r.offset)));
      if (r.addr != addr) world.fail($sformatf("%s: %s returned for line %h", where, key_text(r), addr));
      return r;
    endfunction

    function bit contiguous(logic [3:0] v);
      return v == 4'b0000 || v == 4'b0001 || v == 4'b0011 || v == 4'b0111 || v == 4'b1111;
    endfunction

    function void check_replay(l2_sense_t s);
      Request r;
      string where;
      where = $sformatf("replay of line %h", s.fill_rpl_addr);
      r = sub_request(s.fill_rpl_sub, s.fill_rpl_addr, where);
      if (r == null) return;
      reqs.delete({r.thread, r.id});
      world.mark("replayed", r.t);
      note_replay_order(r, s);
      check_order(r, s);
      replay_answered(r);
    endfunction

    // where a replay fell against the return of the entry that its request met
    function void note_replay_order(Request r, l2_sense_t s);
      string where;
      Entry e;
      e = r.entry;
      if (s.fill_ret_valid && s.fill_addr == r.addr) begin
        where = s.fill_last ? "riding on the line's last beat" : "riding on the line's first beat";
      end else begin
        if (e == null) return;
        if (!e.read_seen) return;
        if (e.transfers == 0) where = e.t_first == NEVER ? "before the line's data arrived" : "ahead of the line's return";
        else if (e.transfers == 1) where = "between the line's return transfers";
        else where = "after the line's return";
      end
      if (!replay_orders.exists(where)) replay_orders[where] = 0;
      replay_orders[where]++;
    endfunction

    function string store_text(Request r);
      if (r.owed_store_t < 0) return "";
      return $sformatf(", last store data of the line taken at %0d", r.owed_store_t);
    endfunction

    // The L2 applies a transfer's return beat before its replay, so a return in the same
    // transfer counts as ahead.
    function void check_order(Request r, l2_sense_t s);
      Entry e;
      e = r.owed;
      if (e == null) return;
      order_checked++;
      if (e.ack_short) return;
      if (e.comp) begin
        if (e.transfers < r.owed_transfers)
          world.fail($sformatf("replay of %s reached the L2 after %0d of the %0d return transfers of entry %0d that were owed when it was searched (Comp left the input buffer by %0d%s)",
                               key_text(r), e.transfers, r.owed_transfers, e.txnid, e.t_out_comp, store_text(r)));
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (r.owed_halves[h] && !e.sent[h])
            world.fail($sformatf("replay of %s reached the L2 ahead of the return of half %0d of entry %0d, whose CompData left the input buffer by %0d%s",
                                 key_text(r), h, e.txnid, e.t_out[h], store_text(r)));
        end
      end
      order_owed++;
    endfunction

    function Entry returning(line_t addr);
      foreach (live[i]) begin
        if (live[i].addr == addr && live[i].t_first != NEVER && live[i].t_returned == NEVER && !live[i].dead)
          return live[i];
      end
      return null;
    endfunction

    function void check_line(Entry e, l2_sense_t s);
      Request subs[$];
      Request r;
      line_data_t expect_data;
      logic [63:0] expect_be;
      logic [2:0] expect_resp;
      bit any_store;
      string where;
      where = $sformatf("return of line %h (entry %0d)", e.addr, e.txnid);

      for (int k = 0; k < 4; k++) begin
        if (e.f_sub_valid[k]) begin
          r = sub_request(e.f_sub[32*k +: 32], e.addr, where);
          if (r != null) subs.push_back(r);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (s.fill_sub_valid[k]) begin
          r = sub_request(s.fill_sub[32*k +: 32], e.addr, where);
          if (r != null) subs.push_back(r);
        end
      end
      if (!contiguous(e.f_sub_valid) || !contiguous(s.fill_sub_valid) ||
          (s.fill_sub_valid != 0 && e.f_sub_valid != 4'b1111))
        world.fail($sformatf("%s: sub-entry valids %b then %b", where, e.f_sub_valid, s.fill_sub_valid));
      if (subs.size() == 0) begin
        world.fail($sformatf("%s: no sub-entries", where));
        return;
      end

      // the allocating request first, then the merges in acceptance order
      if (e.sure && subs[0] != e.alloc)
        world.fail($sformatf("%s: sub-entry 0 is %s, expected %s", where, key_text(subs[0]), key_text(e.alloc)));
      if (!e.sure) begin
        bit found;
        found = 0;
        foreach (e.candidates[i]) if (e.candidates[i] == subs[0]) found = 1;
        if (!found) world.fail($sformatf("%s: sub-entry 0 is %s, which could not allocate", where, key_text(subs[0])));
      end
      if (read_opcode(subs[0].op) != e.opcode)
        world.fail($sformatf("%s: read opcode %h does not suit %s", where, e.opcode, key_text(subs[0])));
      for (int k = 1; k < subs.size(); k++) begin
        bit member;
        if (subs[k].t <= subs[k-1].t) world.fail($sformatf("%s: sub-entries out of acceptance order", where));
        member = 0;
        foreach (e.joiners[i]) if (e.joiners[i] == subs[k]) member = 1;
        foreach (e.candidates[i]) if (e.candidates[i] == subs[k]) member = 1;
        if (e.late && (subs[k].kind == VICTIM || subs[k].kind == FULL) && subs[k].t < e.t_read) member = 1;
        if (!member) world.fail($sformatf("%s: %s merged, expected a replay (%s, first data at %0d)", where,
                                      key_text(subs[k]), subs[k].kind.name(), e.t_first));
        else if (subs[k].kind == JOIN && join_verdict(subs[k]) == MUST_REPLAY)
          world.fail($sformatf("%s: %s merged, expected a replay", where, key_text(subs[k])));
      end
      foreach (e.joiners[i]) begin
        bit found;
        found = 0;
        foreach (subs[k]) if (subs[k] == e.joiners[i]) found = 1;
        if (!found && join_verdict(e.joiners[i]) == MUST_MERGE)
          world.fail($sformatf("%s: %s is missing, expected a merge (read at %0d, first data at %0d)", where,
                           key_text(e.joiners[i]), e.t_read, e.t_first));
      end

      // data: stores in sub-entry order over the fabric's line
      expect_data = e.comp ? '0 : e.fabric_data;
      expect_be = e.comp ? '0 : '1;
      any_store = 0;
      foreach (subs[k]) begin
        r = subs[k];
        if (!store_op(r.op)) continue;
        any_store = 1;
        if (!r.st_seen || r.st_t >= e.f_t) begin
          world.fail($sformatf("%s: returned before the data of %s was written", where, key_text(r)));
          continue;
        end
        for (int b = 0; b < 32; b++) begin
          if (r.st_be[b]) begin
            expect_data[256*r.st_beat + 8*b +: 8] = r.st_data[8*b +: 8];
            expect_be[32*r.st_beat + b] = 1;
          end
        end
      end
      expect_resp = any_store ? RESP_UD_PD : e.fabric_resp;
      if (e.comp && !any_store) world.fail($sformatf("%s: dataless completion without a store", where));

      if (e.f_resp != expect_resp || s.fill_resp != expect_resp)
        world.fail($sformatf("%s: l2_fill_resp %0d and %0d, expected %0d", where, e.f_resp, s.fill_resp, expect_resp));
      if (e.f_be != expect_be[32*e.f_beat +: 32] || s.fill_be != expect_be[32*s.fill_beat +: 32])
        world.fail($sformatf("%s: l2_fill_be %h and %h, expected %h and %h", where, e.f_be, s.fill_be,
                         expect_be[32*e.f_beat +: 32], expect_be[32*s.fill_beat +: 32]));
      for (int b = 0; b < 32; b++) begin
        if (expect_be[32*e.f_beat + b] && e.f_data[8*b +: 8] != expect_data[256*e.f_beat + 8*b +: 8]) begin
          world.fail($sformatf("%s: half %0d byte %0d is %h, expected %h", where, e.f_beat, b, e.f_data[8*b +: 8],
                           expect_data[256*e.f_beat + 8*b +: 8]));
          break;
        end
      end
      for (int b = 0; b < 32; b++) begin
        if (expect_be[32*s.fill_beat + b] && s.fill_data[8*b +: 8] != expect_data[256*s.fill_beat + 8*b +: 8]) begin
          world.fail($sformatf("%s: half %0d byte %0d is %h, expected %h", where, s.fill_beat, b,
                           s.fill_data[8*b +: 8], expect_data[256*s.fill_beat + 8*b +: 8]));
          break;
        end
      end

      foreach (subs[k]) begin
        reqs.delete({subs[k].thread, subs[k].id});
        world.mark("served", subs[k].t);
      end
      merges += subs.size() - 1;
      fill_lines++;
      world.mark("fill_line");
      if (e.comp) comp_fills++;
    endfunction

    function void fill_taken(l2_sense_t s);
      if (s.fill_ret_valid) return_taken(s);
      if (s.fill_rpl_valid) check_replay(s);
      world.mark("fill_transfer");
      if (s.fill_rpl_valid && s.fill_ret_valid) world.mark("replay_riding");
      if (s.fill_rpl_valid && !s.fill_ret_valid) world.mark("replay_alone");
    endfunction

    function void return_taken(l2_sense_t s);
      Entry e;
      int half;
      string where;
      e = returning(s.fill_addr);
      where = $sformatf("return of line %h", s.fill_addr);
      if (e == null) begin
        world.fail($sformatf("%s: no entry of the line has data or a completion", where));
        for (int k = 0; k < 4; k++) if (s.fill_sub_valid[k]) reqs.delete({s.fill_sub[32*k + 8 +: 2], s.fill_sub[32*k +: 8]});
        return;
      end
      half = e.comp ? e.transfers : e.order[e.transfers];
      if (e.transfers == 1 && !e.comp && e.halves != 3) begin
        world.fail($sformatf("%s: second half returned before it arrived from the fabric", where));
        half = 1 - e.order[0];
      end
      if (s.fill_beat != half[0])
        world.fail($sformatf("%s: transfer %0d carries half %0d, expected half %0d", where, e.transfers, s.fill_beat, half));
      if (s.fill_last != (e.transfers == 1))
        world.fail($sformatf("%s: transfer %0d has l2_fill_last %0d", where, e.transfers, s.fill_last));
      e.sent[s.fill_beat] = 1;
      if (e.transfers == 0) begin
        e.f_beat = s.fill_beat;
        e.f_resp = s.fill_resp;
        e.f_be = s.fill_be;
        e.f_data = s.fill_data;
        e.f_sub_valid = s.fill_sub_valid;
        e.f_sub = s.fill_sub;
        e.f_t = world.cycle;
        e.transfers = 1;
        return;
      end
      e.transfers = 2;
      e.t_returned = world.cycle;
      last_return = world.cycle;
      check_line(e, s);
    endfunction

    // ------------------------------------------------------------------
    // fabric flits that the bench sends

    function void rx_dat(logic [319:0] f);
      Entry e;
      int txnid, half;
      txnid = f[11:4];
      half = f[23];
      e = null;
      if (f[3:0] == COMP_DATA && by_txnid.exists(txnid)) e = by_txnid[txnid];
      if (e != null) begin
        if (!e.read_seen || e.comp || e.t_returned != NEVER || e.halves[half] || e.gone(world.cycle)) e = null;
      end
      dat_flit_entry.push_back(e);
      dat_flit_half.push_back(half);
      if (e == null) begin
        unexpected_dat++;
        return;
      end
      if (e.halves == 0) begin
        e.t_first = world.cycle;
        e.order[0] = half;
        e.order[1] = 1 - half;
        e.dbid = f[19:12];
        e.fabric_resp = f[22:20];
        by_dbid[e.dbid] = e;
      end
      e.halves |= 1 << half;
      e.t_half[half] = world.cycle;
      e.fabric_data[256*half +: 256] = f[319:64];
    endfunction

    function void rx_rsp(logic [31:0] f);
      int txnid;
      txnid = f[12:5];
      if (f[4:0] == COMP && by_txnid.exists(txnid)) begin
        Entry e;
        e = by_txnid[txnid];
        if (e.read_seen && e.opcode == MAKE_READ_UNIQUE && e.t_first == NEVER && !e.gone(world.cycle)) begin
          e.t_first = world.cycle;
          e.comp = 1;
          e.dbid = f[20:13];
          e.fabric_resp = f[23:21];
          by_dbid[e.dbid] = e;
          rsp_flit_entry.push_back(e);
          return;
        end
      end
      rsp_flit_entry.push_back(null);
      if (f[4:0] == COMP_DBID_RESP && txnid >= 8'h80 && vic_index.exists(txnid - 8'h80)) begin
        Victim v;
        v = vic_index[txnid - 8'h80];
        if (v.t_wb != NEVER && !v.dbid_seen) begin
          v.dbid_seen = 1;
          v.dbid = f[20:13];
          vic_dbid[v.dbid] = v;
          return;
        end
      end
      unexpected_rsp++;
    endfunction

    function void rx_snp(logic [63:0] f);
      Snoop s;
      Victim v;
      Entry e;
      s = new();
      s.txnid = f[12:5];
      s.op = f[4:0];
      s.addr = f[54:13];
      s.t = world.cycle;
      s.fwd_id = -1;
      s.beats = 0;
      s.be = '0;
      snoop_flits++;
      world.mark("snoop");
      if (snoops.exists(s.txnid)) world.fail($sformatf("bench reused snoop TxnID %0d", s.txnid));
      snoops[s.txnid] = s;
      // A victim taken at the port can wait in the block's input while the victim path is busy,
      // and a snoop searched meanwhile is forwarded and then crossed. Only a victim whose
      // WriteBackFull has gone out is surely in the buffer when the snoop is searched.
      if (vic_line.exists(s.addr)) begin
        v = vic_line[s.addr];
        s.must_victim = v.t_wb <= s.t - 2 && v.t_done == NEVER;
      end
      e = returning(s.addr);
      if (e != null) begin
        if (e.t_first <= s.t - 2) begin
          s.defer_entry = e;
          e.deferred = 1;
          deferrals++;
        end
      end
    endfunction

    // A credit beyond the initial ones marks the oldest flit as taken into the pipeline. Initial
    // credits granted late after a reset only make this later than it was, which is the safe side.
    function void credits_back_rx(fab_sense_t fs);
      if (fs.rxdat_lcrdv) begin
        dat_credits++;
        if (dat_credits > RX_DAT_CREDITS && dat_flit_entry.size() > 0) begin
          Entry e;
          int half;
          e = dat_flit_entry.pop_front();
          half = dat_flit_half.pop_front();
          if (e != null) e.t_out[half] = world.cycle;
        end
      end
      if (fs.rxrsp_lcrdv) begin
        rsp_credits++;
        if (rsp_credits > RX_RSP_CREDITS && rsp_flit_entry.size() > 0) begin
          Entry e;
          e = rsp_flit_entry.pop_front();
          if (e != null) e.t_out_comp = world.cycle;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // block's fabric flits

    function void tx_req(logic [63:0] f);
      logic [6:0] opcode;
      logic [7:0] txnid;
      line_t a;
      opcode = f[6:0];
      txnid = f[14:7];
      a = f[56:15];
      if (f[63:58] != 0) world.fail($sformatf("TX REQ flit %h has reserved bits set", f));
      if (opcode == WRITE_BACK_FULL) begin
        Victim v;
        if (f[57]) world.fail("WriteBackFull asks for CompAck");
        if (!txnid[7] || txnid[6:0] >= VICTIMS) begin
          world.fail($sformatf("WriteBackFull of line %h has TxnID %h", a, txnid));
          return;
        end
        v = null;
        if (vic_line.exists(a)) v = vic_line[a];
        if (v != null) begin
          if (v.t_wb != NEVER) v = null;
        end
        if (v == null) begin
          world.fail($sformatf("WriteBackFull of line %h, which has no victim waiting", a));
          return;
        end
        if (v.t1 == NEVER || v.t1 >= world.cycle)
          world.fail($sformatf("WriteBackFull of line %h before both halves were taken", a));
        if (vic_index.exists(txnid[6:0]) && !vic_index[txnid[6:0]].gone(world.cycle) && vic_index[txnid[6:0]] != v)
          world.fail($sformatf("WriteBackFull of line %h reuses victim index %0d", a, txnid[6:0]));
        v.index = txnid[6:0];
        v.t_wb = world.cycle;
        vic_index[v.index] = v;
        return;
      end
      if (opcode != READ_SHARED && opcode != READ_UNIQUE && opcode != MAKE_READ_UNIQUE) begin
        world.fail($sformatf("TX REQ flit with opcode %h", opcode));
        return;
      end
      if (!f[57]) world.fail($sformatf("read of line %h without ExpCompAck", a));
      begin
        Entry e;
        bit suits;
        e = null;
        if (current.exists(a)) e = current[a];
        if (e != null) begin
          if (e.read_seen || e.dead) e = null;
        end
        if (e == null) e = late_entry(a);
        if (e == null) e = second_read(a, opcode);
        if (e == null) begin
          world.fail($sformatf("read %h of line %h, where no request was to allocate an entry", opcode, a));
          return;
        end
        suits = 0;
        if (e.sure) suits = read_opcode(e.alloc.op) == opcode;
        else foreach (e.candidates[i]) if (read_opcode(e.candidates[i].op) == opcode) suits = 1;
        if (!suits) begin
          Entry again;
          again = second_read(a, opcode);
          if (again != null) e = again;
          else world.fail($sformatf("read opcode %h for line %h does not suit the allocating request", opcode, a));
        end
        if (!e.sure) begin
          bit freed;
          freed = 0;
          foreach (e.candidates[i]) begin
            Entry p;
            p = e.candidates[i].prior;
            if (p == null) freed = 1;
            else if (p.t_ack != NEVER && p.t_ack < world.cycle) freed = 1;
          end
          if (!freed) world.fail($sformatf("second read of line %h while the earlier entry had not sent its CompAck", a));
          if (!may_allocate(e)) world.fail($sformatf("read of line %h while its victim is in the buffer or every entry is in use", a));
        end
        crossing_hold(e, a, opcode);
        if (txnid >= ENTRIES) world.fail($sformatf("read of line %h uses entry %0d", a, txnid));
        if (by_txnid.exists(txnid) && by_txnid[txnid] != e && !by_txnid[txnid].gone(world.cycle) &&
            by_txnid[txnid].t_retire() == NEVER)
          world.fail($sformatf("read of line %h uses entry %0d, which line %h still holds", a, txnid,
                           by_txnid[txnid].addr));
        e.read_seen = 1;
        reads_sent++;
        world.mark("read");
        if (!reads_of_line.exists(a)) reads_of_line[a] = 0;
        reads_of_line[a]++;
        e.opcode = opcode;
        e.txnid = txnid;
        e.t_read = world.cycle;
        by_txnid[txnid] = e;
        if (e.sure && world.latency_run) latency("request to read", world.cycle - e.alloc.t - 1, 4);
      end
    endfunction

    // A request accepted after the block answered a forwarded snoop from a crossing victim, while
    // the L2's own answer to that snoop is still due, is replayed, so it sends no read.
    function void crossing_hold(Entry e, line_t a, logic [6:0] opcode);
      longint t_req;
      t_req = NEVER;
      if (e.sure) t_req = e.alloc.t;
      else foreach (e.candidates[i]) if (e.candidates[i].t < t_req) t_req = e.candidates[i].t;
      foreach (fwd[k]) begin
        if (fwd[k].addr == a && fwd[k].crossed && fwd[k].t_resp < t_req)
          world.fail($sformatf("read %h of line %h for a request accepted at %0d, while snoop %0d (id %0d) was answered from a crossing victim at %0d and the L2's answer is still due; expected a replay",
                           opcode, a, t_req, fwd[k].txnid, k, fwd[k].t_resp));
      end
    endfunction

    // A read that only a request bound to be replayed by a returned entry could have sent.
    // The new entry is still followed, so that the error is reported once.
    function Entry second_read(line_t a, logic [6:0] opcode);
      Entry e;
      string names;
      e = null;
      names = "";
      foreach (reqs[k]) begin
        Request r;
        r = reqs[k];
        if (r.addr == a && r.kind == CLOSED && r.entry != null && read_opcode(r.op) == opcode) begin
          if (r.entry.t_returned != NEVER) begin
            if (e == null) begin
              e = new(a);
              e.sure = 0;
            end
            names = {names, names == "" ? "" : " or ", $sformatf("%s, bound by the return at %0d", key_text(r),
                                                                 r.entry.t_returned)};
            e.candidates.push_back(r);
            r.entry = e;
          end
        end
      end
      if (e == null) return null;
      world.fail($sformatf("second read %h of line %h for %s, expected a replay", opcode, a, names));
      foreach (live[i]) begin
        if (live[i].addr == a && !live[i].sure && !live[i].read_seen && !live[i].dead) begin
          foreach (live[i].candidates[j]) begin
            e.candidates.push_back(live[i].candidates[j]);
            live[i].candidates[j].entry = e;
          end
          live[i].dead = 1;
        end
      end
      live.push_back(e);
      current[a] = e;
      return e;
    endfunction

    // A request that the block holds is searched again while it waits, so one that met a
    // victim or a full table when it was taken may allocate once the victim or an entry has gone.
    function Entry late_entry(line_t a);
      Entry e;
      e = null;
      foreach (reqs[k]) begin
        Request r;
        bit may;
        r = reqs[k];
        may = 0;
        if (r.addr == a && r.entry == null) begin
          if (r.kind == VICTIM && vic_line.exists(a)) may = vic_line[a].t_done != NEVER;
          if (r.kind == FULL) may = last_return > r.t;
        end
        if (may) begin
          if (e == null) begin
            e = new(a);
            e.sure = 0;
            e.late = 1;
            live.push_back(e);
            current[a] = e;
          end
          e.candidates.push_back(r);
          r.entry = e;
        end
      end
      return e;
    endfunction

    function bit may_allocate(Entry e);
      foreach (e.candidates[i]) begin
        Request c;
        c = e.candidates[i];
        if (c.kind == VICTIM) begin
          if (vic_line.exists(c.addr) && vic_line[c.addr].t_done != NEVER) return 1;
        end else if (c.kind == FULL) begin
          if (last_return > c.t) return 1;
        end else begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void comp_ack(logic [31:0] f);
      Entry e;
      if (f[4:0] != COMP_ACK) begin
        world.fail($sformatf("TX RSP lane 0 carries opcode %h", f[4:0]));
        return;
      end
      if (f[31:24] != 0) world.fail("CompAck has reserved bits set");
      if (!by_dbid.exists(f[12:5])) begin
        world.fail($sformatf("CompAck with TxnID %h matches no grant", f[12:5]));
        return;
      end
      e = by_dbid[f[12:5]];
      by_dbid.delete(f[12:5]);
      if (e.t_returned == NEVER || e.t_returned >= world.cycle)
        world.fail($sformatf("CompAck of line %h before the line was returned", e.addr));
      e.t_ack = world.cycle;
    endfunction

    function void snoop_resp(logic [31:0] f);
      Snoop s;
      if (f[4:0] != SNP_RESP) begin
        world.fail($sformatf("TX RSP lane 1 carries opcode %h", f[4:0]));
        return;
      end
      if (f[31:24] != 0) world.fail("SnpResp has reserved bits set");
      if (!snoops.exists(f[12:5]) || snoops[f[12:5]].beats != 0) begin
        world.fail($sformatf("SnpResp with TxnID %h matches no snoop", f[12:5]));
        return;
      end
      s = snoops[f[12:5]];
      s.t_resp = world.cycle;
      s.resp = f[23:21];
      answered(s, 0);
    endfunction

    function void tx_dat(logic [319:0] f);
      logic [7:0] txnid;
      logic half;
      txnid = f[11:4];
      half = f[23];
      if (f[31:24] != 0) world.fail("TX DAT flit has reserved bits set");
      if (f[3:0] == SNP_RESP_DATA) begin
        Snoop s;
        if (!snoops.exists(txnid)) begin
          world.fail($sformatf("SnpRespData with TxnID %h matches no snoop", txnid));
          return;
        end
        s = snoops[txnid];
        if (!s.l2_answered || !s.l2_data || f[22:20] != s.l2_resp || f[319:64] != s.l2_line[256*half +: 256])
          victim_dat_sent = 1;
        if (half != s.beats[0]) world.fail($sformatf("SnpRespData of snoop %0d sends half %0d as beat %0d",
                                                 txnid, half, s.beats));
        if (s.beats == 0) begin
          s.t_resp = world.cycle;
          s.resp = f[22:20];
        end else if (f[22:20] != s.resp) begin
          world.fail($sformatf("SnpRespData of snoop %0d changes Resp between beats", txnid));
        end
        s.data[256*half +: 256] = f[319:64];
        s.be[32*half +: 32] = f[63:32];
        s.t_half[half] = world.cycle;
        s.beats++;
        if (s.beats == 2) answered(s, 1);
      end else if (f[3:0] == COPY_BACK_WR_DATA) begin
        Victim v;
        logic [2:0] want_resp;
        logic [31:0] want_be;
        if (!vic_dbid.exists(txnid)) begin
          world.fail($sformatf("CopyBackWrData with TxnID %h matches no CompDBIDResp", txnid));
          return;
        end
        v = vic_dbid[txnid];
        if (half != v.beats[0]) world.fail($sformatf("CopyBackWrData of line %h sends half %0d as beat %0d",
                                                 v.addr, half, v.beats));
        want_resp = v.effect == 0 ? RESP_UD_PD : v.effect == 1 ? RESP_SC : RESP_I;
        want_be = v.effect == 2 ? '0 : '1;
        if (f[22:20] != want_resp || f[63:32] != want_be)
          world.fail($sformatf("CopyBackWrData of line %h has Resp %0d BE %h, expected Resp %0d BE %h", v.addr,
                           f[22:20], f[63:32], want_resp, want_be));
        if (v.effect != 2 && f[319:64] != v.data[256*half +: 256])
          world.fail($sformatf("CopyBackWrData of line %h half %0d differs from the victim data", v.addr, half));
        v.beats++;
        if (v.beats == 2) begin
          v.t_done = world.cycle;
          vic_dbid.delete(txnid);
          victims_done++;
          world.mark("writeback");
        end
      end else begin
        world.fail($sformatf("TX DAT flit with opcode %h", f[3:0]));
      end
    endfunction

    // ------------------------------------------------------------------
    // snoop answers

    function void answered(Snoop s, bit has_data);
      Victim v;
      bit victim_ok, relay_ok, forbidden, v_late;
      logic [2:0] want;
      string why;
      why = "";
      v_late = 0;
      v = null;
      if (vic_line.exists(s.addr)) v = vic_line[s.addr];
      if (v != null) begin
        if (v.gone(s.t - 2)) v = null;
      end

      if (s.defer_entry != null) begin
        if (s.defer_entry.t_returned == NEVER || s.defer_entry.t_returned >= s.t_resp)
          world.fail($sformatf("deferred snoop %0d of line %h answered before the line was returned", s.txnid, s.addr));
      end

      victim_ok = 0;
      if (v != null) begin
        if (v.t0 >= s.t_resp || (s.l2_answered && !s.in_open && v.t0 > s.t_in)) v_late = 1;
      end
      if (v != null && !v_late) begin
        if (v.effect == 2 || s.op == SNP_MAKE_INVALID) begin
          victim_ok = !has_data && s.resp == RESP_I;
          why = "SnpResp I";
        end else begin
          want = invalidating(s.op) ? (v.effect == 0 ? RESP_I_PD : RESP_I) : (v.effect == 0 ? RESP_SC_PD : RESP_SC);
          why = $sformatf("SnpRespData Resp %0d from the victim", want);
          victim_ok = has_data && s.resp == want && s.be == '1 && v.t1 != NEVER && v.t0 < s.t_half[0]
                   && v.t1 < s.t_half[1] && s.data == v.data;
        end
      end

      relay_ok = 0;
      forbidden = 0;
      if (v != null) forbidden = s.l2_answered && v.t0 < s.t_l2 && (v.t_done == NEVER || v.t_done >= s.t);
      if (s.l2_answered && !forbidden) begin
        if (s.l2_data) relay_ok = has_data && s.resp == s.l2_resp && s.be == '1 && s.data == s.l2_line;
        else relay_ok = !has_data && s.resp == s.l2_resp;
        why = {why, why != "" ? " or " : "", $sformatf("the L2's answer (Resp %0d%s)", s.l2_resp,
                                                        s.l2_data ? " with data" : "")};
      end

      if (!victim_ok && !relay_ok) begin
        string detail;
        detail = "";
        if (v != null) begin
          if (has_data && (v.t1 == NEVER || v.t1 >= s.t_half[1]))
            detail = $sformatf(", half 1 sent at %0d before the victim's half 1 was taken (%0d)", s.t_half[1], v.t1);
          else if (has_data && s.data != v.data) detail = ", data differs from the victim";
        end
        if (s.l2_answered && s.l2_data && has_data && s.data != s.l2_line) detail = {detail, ", data differs from the L2's answer"};
        world.fail($sformatf("snoop %0d (op %h, arrived %0d%s) of line %h answered with %s Resp %0d BE %h, expected %s%s",
                         s.txnid, s.op, s.t, s.forwarded ? $sformatf(", forwarded %0d", s.t_fwd) : "", s.addr,
                         has_data ? "SnpRespData" : "SnpResp", s.resp, s.be, why == "" ? "an answer after the L2's" : why,
                         detail));
      end else if (victim_ok && !relay_ok) begin
        if (s.forwarded && !s.l2_answered) s.crossed = 1;
        if (!s.forwarded && (has_data || s.op == SNP_MAKE_INVALID)) forward_due.push_back(s);
        victim_answers++;
        if (has_data) world.mark("victim_answer");
        if (invalidating(s.op)) v.effect = 2;
        else if (v.effect == 0) v.effect = 1;
        // SnpMakeInvalid discards the victim's dirty data
        if (s.op == SNP_MAKE_INVALID) world.latest.delete(s.addr);
        if (world.latency_run && !s.forwarded) latency("snoop answered from a victim", s.t_resp - s.t - 1, 4);
      end else if (relay_ok && world.latency_run && s.forwarded) begin
        latency("forwarded snoop", (s.t_fwd - s.t - 1) + (s.t_resp - s.t_l2 - 1), 5);
      end
      if (relay_ok && has_data) world.mark("l2_data_answer");
      if (!has_data) world.mark("dataless_answer");
      snoops.delete(s.txnid);
    endfunction

    // Forwards leave in the order in which their snoops were searched. A crossing victim may
    // answer a snoop before its forward reaches the port, so answered snoops are candidates too.
    function void forward_offered(l2_sense_t s);
      Snoop sn;
      Victim v;
      bit early;
      sn = null;
      early = 0;
      foreach (snoops[k]) begin
        if (snoops[k].addr == s.snp_addr && !snoops[k].forwarded) begin
          if (sn == null) sn = snoops[k];
          else if (snoops[k].t < sn.t) sn = snoops[k];
        end
      end
      // A forward carries its snoop's opcode, which tells an answered snoop from a later one
      foreach (forward_due[k]) begin
        if (forward_due[k].addr == s.snp_addr && forward_due[k].op == s.snp_op
            && (sn == null || forward_due[k].t < sn.t)) begin
          sn = forward_due[k];
          early = 1;
        end
      end
      if (sn != null) begin
        for (int k = 0; k < forward_due.size(); k++) begin
          if (forward_due[k] == sn || (forward_due[k].t < sn.t && forward_due[k].defer_entry == null)) begin
            forward_due.delete(k);
            k--;
          end
        end
      end
      if (sn == null) begin
        world.fail($sformatf("l2_snp forwards line %h, which no open snoop names", s.snp_addr));
        return;
      end
      if (s.snp_op != sn.op) world.fail($sformatf("snoop %0d forwarded with op %h, expected %h", sn.txnid, s.snp_op, sn.op));
      if (s.snp_id >= FORWARD_IDS) world.fail($sformatf("snoop %0d forwarded with id %0d", sn.txnid, s.snp_id));
      if (fwd.exists(s.snp_id))
        world.fail($sformatf("snoop %0d forwarded with id %0d, which the L2 has not answered", sn.txnid, s.snp_id));
      if (fwd.size() >= FORWARD_IDS) world.fail("more than 15 forwarded snoops outstanding");
      v = null;
      if (vic_line.exists(sn.addr)) v = vic_line[sn.addr];
      if (sn.must_victim && v != null && v.t_wb <= sn.t - 2 && v.t_done == NEVER)
        world.fail($sformatf("snoop %0d of line %h forwarded, expected an answer from the victim buffer",
                         sn.txnid, sn.addr));
      if (sn.defer_entry != null) begin
        if (sn.defer_entry.t_returned == NEVER || sn.defer_entry.t_returned >= world.cycle)
          world.fail($sformatf("deferred snoop %0d of line %h forwarded before the line was returned", sn.txnid, sn.addr));
      end
      sn.forwarded = 1;
      sn.crossed = early;
      sn.fwd_id = s.snp_id;
      sn.t_fwd = world.cycle;
      fwd[s.snp_id] = sn;
    endfunction

    function void l2_answer(logic [3:0] id, bit has_data, logic [2:0] resp, line_data_t d);
      Snoop sn;
      if (!fwd.exists(id) || !fwd[id].fwd_taken) begin
        unexpected_snprsp++;
        answer_arrived(null, 0);
        return;
      end
      sn = fwd[id];
      fwd.delete(id);
      answer_arrived(sn, 0);
      sn.l2_answered = 1;
      sn.t_l2 = world.cycle;
      sn.l2_data = has_data;
      sn.l2_resp = resp;
      sn.l2_line = d;
    endfunction

    function void answer_arrived(Snoop sn, bit data);
      AnswerIn a;
      a = new();
      a.sn = sn;
      a.data = data;
      a.t_port = world.cycle;
      a.held = 0;
      if (sn != null) begin
        sn.in_open = 1;
        sn.t_in = NEVER;
      end
      answers_in.push_back(a);
    endfunction

    // Whether a crossed SnpMakeInvalid may owe its SnpResp I in cycle c, which holds dataless
    // answers behind it on lane 1. The debt starts two cycles after the victim is taken, at the
    // earliest, and ends when the SnpResp leaves. Only a
    // snoop forwarded before the victim's first half left the input register can be crossed, and
    // that half has left by the next cycle when the second half follows directly.
    function bit resp_may_be_owed(longint c);
      foreach (snoops[k]) begin
        Snoop sn;
        Victim v;
        longint seen;
        sn = snoops[k];
        if (sn.op != SNP_MAKE_INVALID || !sn.forwarded || sn.must_victim || !vic_line.exists(sn.addr)) continue;
        v = vic_line[sn.addr];
        seen = v.t1 == v.t0 + 1 ? v.t0 : v.t1;
        if (v.t0 + 2 > c || sn.t >= seen || v.gone(c)) continue;
        if (!sn.l2_answered || sn.in_open || v.t0 <= sn.t_in) return 1;
      end
      return 0;
    endfunction

    // Whether the snoop pipeline may hold a SnpResp of its own for lane 1 in cycle c. That
    // SnpResp goes ahead of a dataless L2 answer. It answers a snoop that was not forwarded, from
    // a victim of its line, when the snoop is a SnpMakeInvalid or the victim is already invalid.
    function bit pipeline_resp_may_wait(longint c);
      foreach (snoops[k]) begin
        Snoop sn;
        Victim v;
        sn = snoops[k];
        if (sn.forwarded || sn.t > c || !vic_line.exists(sn.addr)) continue;
        v = vic_line[sn.addr];
        if (v.gone(c)) continue;
        if (sn.op == SNP_MAKE_INVALID || v.effect == 2) return 1;
      end
      return 0;
    endfunction

    // Take-in of the L2 answers in cycle c, one a channel in order. We hold an answer over every
    // cycle in which the block may have refused it, and its take-in cycle is then the port cycle
    // plus the cycles held. A dataless answer waits for lane 1 behind an owed SnpResp and behind
    // the snoop pipeline's own. A full TX DAT register needs a cycle before without a TX DAT
    // credit or with an answer from a victim sent ahead of the L2's.
    function void answers_take_in(longint c, bit lane_held, bit dat_held);
      bit owed;
      bit seen[2];
      owed = resp_may_be_owed(c) || pipeline_resp_may_wait(c);
      seen[0] = 0;
      seen[1] = 0;
      for (int k = 0; k < answers_in.size(); k++) begin
        AnswerIn a;
        a = answers_in[k];
        if (a.t_port > c) continue;
        if (seen[a.data] || (owed && !a.data) || (a.data ? dat_held : lane_held)) begin
          seen[a.data] = 1;
          a.held++;
          continue;
        end
        seen[a.data] = 1;
        if (a.sn != null) begin
          a.sn.in_open = 0;
          a.sn.t_in = a.t_port + a.held;
          last_l2_answer[a.sn.addr] = a.sn.t_in;
        end
        answers_in.delete(k);
        k--;
      end
    endfunction

    // ------------------------------------------------------------------
    // victims

    function void vic_taken(l2_drive_t d);
      if (d.vic_snoop) begin
        if (!d.vic_beat) begin
          if (!fwd.exists(d.vic_snp_id) || !fwd[d.vic_snp_id].fwd_taken) begin
            unexpected_snprsp++;
            snoop_answer_open = null;
            bad_answer_open = 1;
            return;
          end
          snoop_answer_open = fwd[d.vic_snp_id];
          snoop_answer_open.l2_line[255:0] = d.vic_data;
          snoop_answer_open.t_l2 = world.cycle;
        end else if (bad_answer_open) begin
          bad_answer_open = 0;
        end else if (snoop_answer_open != null) begin
          Snoop sn;
          sn = snoop_answer_open;
          sn.l2_line[511:256] = d.vic_data;
          fwd.delete(sn.fwd_id);
          answer_arrived(sn, 1);
          sn.l2_answered = 1;
          sn.l2_data = 1;
          sn.l2_resp = d.vic_resp;
          snoop_answer_open = null;
          answer_lines++;
          world.mark("answer_in");
        end
        return;
      end
      if (!d.vic_beat) begin
        Victim v;
        line_t a;
        a = d.vic_addr;
        if (vic_line.exists(a) && !vic_line[a].gone(world.cycle))
          world.fail($sformatf("bench evicted line %h while its earlier victim is in the block", a));
        v = new(a, world.cycle);
        v.data[255:0] = d.vic_data;
        vic_open = v;
        victims.push_back(v);
        vic_line[a] = v;
      end else if (vic_open != null) begin
        vic_open.data[511:256] = d.vic_data;
        vic_open.t1 = world.cycle;
        vic_open = null;
        victim_lines++;
        world.mark("victim_in");
      end
    endfunction

    function void credit_back();
      credits_back++;
      if (credits_back > victims_done)
        world.fail($sformatf("l2_vic_credit returned %0d credits for %0d victims written back", credits_back, victims_done));
      if (credits_back == victims_done)
        foreach (victims[i]) if (victims[i].t_done != NEVER && victims[i].t_freed == NEVER) victims[i].t_freed = world.cycle;
    endfunction

    // ------------------------------------------------------------------
    // latencies

    function void latency(string what, int cycles, int spec);
      if (!samples.exists(what)) samples[what] = 0;
      samples[what]++;
      if (cycles > spec) world.fail($sformatf("%s took %0d cycles, specified %0d", what, cycles, spec));
      if (cycles < spec && samples[what] == 1) $display("note: %s took %0d cycles, specified %0d", what, cycles, spec);
      if (what == "forwarded snoop" || what == "snoop answered from a victim") begin
        if (cycles > worst_snoop) worst_snoop = cycles;
      end
      if (what == "fill beat to return" && cycles > worst_fill) worst_fill = cycles;
      if (what == "request to read" && cycles > worst_read) worst_read = cycles;
    endfunction

    // ------------------------------------------------------------------
    // per-edge checks

    function void stable(string name, bit valid, bit ready, bit valid_now, logic [1023:0] was, logic [1023:0] now);
      if (valid && !ready && (!valid_now || was != now))
        world.fail($sformatf("%s changed or dropped before it was taken", name));
    endfunction

    function void quiet_outputs(l2_sense_t s, fab_sense_t fs, string when);
      if (s.req_ready || s.st_ready || s.vic_ready || s.snp_valid || s.snprsp_ready || s.fill_valid ||
          s.vic_credit)
        world.fail($sformatf("L2 port handshake or credit high %s", when));
      if (fs.txreq_flitv || fs.txrsp_flitv != 0 || fs.txdat_flitv || fs.rxsnp_lcrdv || fs.rxrsp_lcrdv ||
          fs.rxdat_lcrdv)
        world.fail($sformatf("fabric flit valid or credit high %s", when));
    endfunction

    function void known_outputs(l2_sense_t s, fab_sense_t fs);
      if ($isunknown({s.req_ready, s.st_ready, s.fill_valid, s.fill_ret_valid, s.fill_rpl_valid, s.vic_ready, s.vic_credit, s.snp_valid,
                      s.snprsp_ready, fs.txreq_flitv, fs.rxsnp_lcrdv, fs.rxrsp_lcrdv, fs.txrsp_flitv,
                      fs.rxdat_lcrdv, fs.txdat_flitv}))
        world.fail("a control output is unknown after reset");
    endfunction

    function void fill_fields(l2_sense_t s);
      if (s.fill_valid != (s.fill_ret_valid || s.fill_rpl_valid))
        world.fail($sformatf("l2_fill_valid %0d with l2_fill_ret_valid %0d and l2_fill_rpl_valid %0d", s.fill_valid,
                             s.fill_ret_valid, s.fill_rpl_valid));
      if (!s.fill_ret_valid && (s.fill_beat || s.fill_last || s.fill_sub_valid != 0))
        world.fail($sformatf("l2_fill_beat %0d, l2_fill_last %0d, l2_fill_sub_valid %b without a return beat",
                             s.fill_beat, s.fill_last, s.fill_sub_valid));
      if (s.fill_rpl_valid && s.fill_rpl_sub[31:18] != 0)
        world.fail($sformatf("replay sub-entry %h has bits 31:18 set", s.fill_rpl_sub));
    endfunction

    // The fields that a held transfer must keep: the valids, and each part under its own valid.
    function logic [1023:0] fill_payload(l2_sense_t s);
      logic [1023:0] p;
      p = '0;
      p[1:0] = {s.fill_ret_valid, s.fill_rpl_valid};
      if (s.fill_ret_valid)
        p[2 +: 467] = {s.fill_addr, s.fill_beat, s.fill_last, s.fill_resp, s.fill_be, s.fill_data, s.fill_sub_valid,
                       s.fill_sub};
      if (s.fill_rpl_valid) p[469 +: 74] = {s.fill_rpl_addr, s.fill_rpl_sub};
      return p;
    endfunction

    function void observe(l2_drive_t d, l2_sense_t s, fab_drive_t fd, fab_sense_t fs, bit rst_n);
      longint oldest;
      if (!rst_n) begin
        if (!was_reset) begin
          was_reset = 1;
          t_fall = world.cycle;
          clear();
        end
        // rst_n is asserted through the synchronizer without waiting for clk, so the outputs are
        // already low at the first edge that sees it.
        if (ever_reset) quiet_outputs(s, fs, "while rst_n is low");
        ever_reset = 1;
        last_ok = 0;
        return;
      end
      if (!ever_reset) return;
      if (was_reset) begin
        was_reset = 0;
        t_rise = world.cycle;
        credit_seen = 0;
      end
      if (world.cycle <= t_rise + 4) quiet_outputs(s, fs, "in the four cycles after rst_n rises");
      if (fs.rxsnp_lcrdv || fs.rxrsp_lcrdv || fs.rxdat_lcrdv) credit_seen = 1;
      if (!credit_seen && world.cycle == t_rise + 8) world.fail("no receive credit granted within eight cycles of reset");
      known_outputs(s, fs);
      fill_fields(s);
      if (ack_short) foreach (live[i]) live[i].ack_short = 1;

      // valid/ready rules, both directions
      if (last_ok) begin
        stable("l2_fill", last_s.fill_valid, last_d.fill_ready, s.fill_valid, fill_payload(last_s), fill_payload(s));
        stable("l2_snp", last_s.snp_valid, last_d.snp_ready, s.snp_valid,
               {last_s.snp_addr, last_s.snp_op, last_s.snp_id}, {s.snp_addr, s.snp_op, s.snp_id});
        stable("bench l2_req", last_d.req_valid, last_s.req_ready, d.req_valid,
               {last_d.req_addr, last_d.req_op, last_d.req_thread, last_d.req_id, last_d.req_offset},
               {d.req_addr, d.req_op, d.req_thread, d.req_id, d.req_offset});
        stable("bench l2_st", last_d.st_valid, last_s.st_ready, d.st_valid,
               {last_d.st_beat, last_d.st_be, last_d.st_data}, {d.st_beat, d.st_be, d.st_data});
        stable("bench l2_vic", last_d.vic_valid, last_s.vic_ready, d.vic_valid,
               {last_d.vic_addr, last_d.vic_beat, last_d.vic_snoop, last_d.vic_snp_id, last_d.vic_resp, last_d.vic_data},
               {d.vic_addr, d.vic_beat, d.vic_snoop, d.vic_snp_id, d.vic_resp, d.vic_data});
        stable("bench l2_snprsp", last_d.snprsp_valid, last_s.snprsp_ready, d.snprsp_valid,
               {last_d.snprsp_id, last_d.snprsp_resp}, {d.snprsp_id, d.snprsp_resp});
      end

      if (world.verbose) trace(d, s, fd, fs);

      if (world.tally_on) begin
        if (s.fill_valid && !d.fill_ready) world.mark("fill_held");
        if (d.req_valid) world.mark("req_offered");
        if (d.req_valid && s.req_ready) world.mark("req_accepted");
        if (s.req_ready && !d.req_valid) world.mark("req_idle");
        if (d.vic_valid) world.mark("vic_offered");
        if (d.vic_valid && s.vic_ready) world.mark("vic_accepted");
        if (d.snprsp_valid) world.mark("answer_offered");
        if (d.snprsp_valid && s.snprsp_ready) world.mark("answer_accepted");
      end

      // fabric flits into the block
      credits_back_rx(fs);
      if (fd.rxdat_flitv) rx_dat(fd.rxdat_flit);
      if (fd.rxrsp_flitv) rx_rsp(fd.rxrsp_flit);

      // L2 transfers
      if (s.fill_ret_valid && !(last_ok && last_s.fill_valid && !last_d.fill_ready) && world.latency_run) begin
        Entry e;
        e = returning(s.fill_addr);
        if (e != null) begin
          if (!e.comp && e.halves[s.fill_beat] && e.transfers < 2)
            latency("fill beat to return", world.cycle - e.t_half[s.fill_beat] - 1, 4);
        end
      end
      if (s.fill_valid && d.fill_ready) fill_taken(s);
      if (s.fill_valid && d.fill_ready && s.fill_ret_valid && s.fill_last && d.req_valid && !s.req_ready &&
          d.req_addr == s.fill_addr)
        held_at_return(s.fill_addr, {d.req_thread, d.req_id});
      if (d.req_valid && s.req_ready) begin
        Request r;
        int key;
        r = new();
        r.addr = d.req_addr;
        r.op = d.req_op;
        r.thread = d.req_thread;
        r.id = d.req_id;
        r.offset = d.req_offset;
        r.t = world.cycle;
        r.store = store_op(d.req_op);
        key = {d.req_thread, d.req_id};
        if (reqs.exists(key)) world.fail($sformatf("bench reused L2 tag thread %0d id %0d", d.req_thread, d.req_id));
        reqs[key] = r;
        if (r.store) stores.push_back(r);
        requests++;
        classify(r);
        if (!kinds.exists(r.kind.name())) kinds[r.kind.name()] = 0;
        kinds[r.kind.name()]++;
        if (world.verbose) $display("[%0d]   %s is %s%s", world.cycle, key_text(r), r.kind.name(), r.victim_maybe ? " (victim maybe)" : "");
      end
      if (d.st_valid && !s.st_ready) last_st_held = world.cycle;
      if (d.st_valid && s.st_ready) begin
        if (stores.size() == 0) begin
          world.fail("bench sent store data without a store request");
        end else begin
          Request r;
          r = stores.pop_front();
          r.st_seen = 1;
          r.st_t = world.cycle;
          r.st_beat = d.st_beat;
          r.st_be = d.st_be;
          r.st_data = d.st_data;
        end
      end
      if (d.vic_valid && s.vic_ready) vic_taken(d);
      if (s.snp_valid && !(last_ok && last_s.snp_valid && !last_d.snp_ready)) forward_offered(s);
      // Three idle cycles on l2_snp show that no forward waits in the block, so a snoop answered
      // from a victim before them will not be forwarded.
      snp_quiet = s.snp_valid ? 0 : snp_quiet + 1;
      if (snp_quiet >= 3) begin
        for (int k = 0; k < forward_due.size(); k++) begin
          if (forward_due[k].t_resp <= world.cycle - 3) begin
            forward_due.delete(k);
            k--;
          end
        end
      end
      if (s.snp_valid && d.snp_ready && fwd.exists(s.snp_id)) fwd[s.snp_id].fwd_taken = 1;
      if (d.snprsp_valid && s.snprsp_ready) l2_answer(d.snprsp_id, 0, d.snprsp_resp, '0);

      // block's fabric flits
      if (fs.txreq_flitv) tx_req(fs.txreq_flit);
      if (fs.txrsp_flitv[0]) comp_ack(fs.txrsp_flit[31:0]);
      if (fs.txrsp_flitv[1]) snoop_resp(fs.txrsp_flit[63:32]);
      if (fs.txdat_flitv) tx_dat(fs.txdat_flit);
      if (s.vic_credit) credit_back();

      // credits of the previous cycle, since a flit shows a cycle after its credit is spent
      if (fs.txrsp_flitv[1]) lane_flits++;
      if (fs.txdat_flitv) dat_flits++;
      answers_take_in(world.cycle - 1, lane_grants <= lane_flits, dat_short || victim_dat_sent);
      dat_short = dat_grants <= dat_flits;
      victim_dat_sent = 0;
      if (fd.txrsp_lcrdv[1]) lane_grants++;
      if (fd.txdat_lcrdv) dat_grants++;

      if (fd.rxsnp_flitv) rx_snp(fd.rxsnp_flit);

      oldest = NEVER;
      foreach (reqs[k]) begin
        if (reqs[k].t < oldest && may_be_held(reqs[k])) oldest = reqs[k].t;
      end
      foreach (live[i]) begin
        if (live[i].t_returned != NEVER && live[i].t_clear == NEVER && live[i].held_key < 0 &&
            oldest > live[i].t_returned)
          live[i].t_clear = world.cycle;
      end
      if (world.cycle % 64 == 0) prune();
      last_d = d;
      last_s = s;
      last_ok = 1;
    endfunction

    function void trace(l2_drive_t d, l2_sense_t s, fab_drive_t fd, fab_sense_t fs);
      string t;
      t = "";
      if (d.req_valid && s.req_ready) t = {t, $sformatf(" REQ %h op%0d t%0d id%0d", d.req_addr, d.req_op, d.req_thread, d.req_id)};
      if (d.st_valid && s.st_ready) t = {t, $sformatf(" ST h%0d", d.st_beat)};
      if (s.fill_valid && d.fill_ready)
        t = {t, $sformatf(" FILL%s%s", s.fill_ret_valid ? $sformatf(" %h h%0d l%0d r%0d sv%b", s.fill_addr, s.fill_beat,
                                                                     s.fill_last, s.fill_resp, s.fill_sub_valid) : "",
                          s.fill_rpl_valid ? $sformatf(" RPL %h t%0d id%0d", s.fill_rpl_addr, s.fill_rpl_sub[9:8],
                                                       s.fill_rpl_sub[7:0]) : "")};
      if (d.vic_valid)
        t = {t, $sformatf(" VIC%s %h h%0d snoop%0d id%0d r%0d", s.vic_ready ? "" : "(held)", d.vic_addr, d.vic_beat,
                          d.vic_snoop, d.vic_snp_id, d.vic_resp)};
      if (d.req_valid && !s.req_ready) t = {t, " REQ(held)"};
      if (d.st_valid && !s.st_ready) t = {t, " ST(held)"};
      if (s.fill_valid && !d.fill_ready) t = {t, " FILL(held)"};
      if (s.vic_credit) t = {t, " VCREDIT"};
      if (s.snp_valid) t = {t, $sformatf(" L2SNP%s %h op%h id%0d", d.snp_ready ? "" : "(held)", s.snp_addr, s.snp_op, s.snp_id)};
      if (d.snprsp_valid && s.snprsp_ready) t = {t, $sformatf(" L2RSP id%0d r%0d", d.snprsp_id, d.snprsp_resp)};
      if (fd.rxsnp_flitv) t = {t, $sformatf(" RXSNP %h op%h txn%0d", fd.rxsnp_flit[54:13], fd.rxsnp_flit[4:0], fd.rxsnp_flit[12:5])};
      if (fd.rxrsp_flitv) t = {t, $sformatf(" RXRSP op%h txn%0d dbid%0d", fd.rxrsp_flit[4:0], fd.rxrsp_flit[12:5], fd.rxrsp_flit[20:13])};
      if (fd.rxdat_flitv) t = {t, $sformatf(" RXDAT op%h txn%0d h%0d", fd.rxdat_flit[3:0], fd.rxdat_flit[11:4], fd.rxdat_flit[23])};
      if (fs.txreq_flitv) t = {t, $sformatf(" TXREQ %h op%h txn%0d", fs.txreq_flit[56:15], fs.txreq_flit[6:0], fs.txreq_flit[14:7])};
      if (fs.txrsp_flitv[0]) t = {t, $sformatf(" ACK txn%0d", fs.txrsp_flit[12:5])};
      if (fs.txrsp_flitv[1]) t = {t, $sformatf(" SNPRSP txn%0d r%0d", fs.txrsp_flit[44:37], fs.txrsp_flit[55:53])};
      if (fs.txdat_flitv) t = {t, $sformatf(" TXDAT op%h txn%0d h%0d r%0d", fs.txdat_flit[3:0], fs.txdat_flit[11:4], fs.txdat_flit[23], fs.txdat_flit[22:20])};
      if (t != "") $display("[%0d]%s", world.cycle, t);
    endfunction

    // ------------------------------------------------------------------
    // summaries

    function int entries_in_use();
      int sure, maybe;
      count_in_use(world.cycle, sure, maybe);
      return sure;
    endfunction

    function int victims_in_use();
      int n;
      n = 0;
      foreach (victims[i]) if (victims[i].t_freed == NEVER && !victims[i].gone(world.cycle)) n++;
      return n;
    endfunction

    function bit forward_open(line_t a);
      foreach (fwd[k]) if (fwd[k].addr == a) return 1;
      return 0;
    endfunction

    function bit drained();
      prune();
      return reqs.size() == 0 && snoops.size() == 0 && fwd.size() == 0 && entries_in_use() == 0
          && credits_back == victims_done && victims_in_use() == 0;
    endfunction

    function void dump();
      $display("scoreboard: %0d requests open, %0d snoops open, %0d forwarded, %0d live entries, %0d victims",
               reqs.size(), snoops.size(), fwd.size(), live.size(), victims.size());
      foreach (reqs[k]) $display("  open %s kind %s", key_text(reqs[k]), reqs[k].kind.name());
      foreach (live[i])
        $display("  entry line %h txn %0d sure %0d read %0d dead %0d first %0d returned %0d ack %0d", live[i].addr,
                 live[i].txnid, live[i].sure, live[i].read_seen, live[i].dead, live[i].t_first, live[i].t_returned,
                 live[i].t_ack);
      foreach (snoops[k]) $display("  snoop %0d line %h op %h fwd %0d", k, snoops[k].addr, snoops[k].op, snoops[k].forwarded);
    endfunction

    function string kind_text();
      string t;
      t = "";
      foreach (kinds[k]) t = {t, $sformatf(" %s %0d/%0d", k, kinds[k], replayed_kinds.exists(k) ? replayed_kinds[k] : 0)};
      return t;
    endfunction

    function void final_report();
      foreach (reqs[k]) world.fail($sformatf("%s was never answered", key_text(reqs[k])));
      foreach (snoops[k]) world.fail($sformatf("snoop %0d of line %h was never answered", k, snoops[k].addr));
      foreach (live[i]) begin
        if (!live[i].dead && live[i].read_seen && live[i].t_ack == NEVER)
          world.fail($sformatf("line %h (entry %0d) never completed", live[i].addr, live[i].txnid));
      end
      foreach (victims[i]) begin
        if (victims[i].t_done == NEVER)
          world.fail($sformatf("victim of line %h was never written back", victims[i].addr));
      end
      if (credits_back != victims_done)
        world.fail($sformatf("%0d victim credits returned for %0d victims", credits_back, victims_done));
    endfunction
  endclass

endpackage
