// L2 controller model on the west side of the block
package l2_model_pkg;
  import bench_pkg::*;

  typedef enum int { L2_I, L2_SC, L2_UC, L2_UD } l2_state_e;

  // one thread's access to a line, sent as a request while it misses
  class Want;
    line_t        addr;
    logic [1:0]   thread;
    logic [5:0]   offset;
    bit           store;
    bit           reserved_op;
    logic         st_beat;
    logic [31:0]  st_be;
    logic [255:0] st_data;
    logic [7:0]   id;
    logic [1:0]   op;
    longint       not_before;
    longint       st_at;
    int           attempts;
    bit           committed;
  endclass

  class StoreItem;
    logic         beat;
    logic [31:0]  be;
    logic [255:0] data;
    longint       not_before;
  endclass

  class Answer;
    logic [3:0]  id;
    line_t       addr;
    bit          has_data;
    logic [2:0]  resp;
    line_data_t  data;
    longint      not_before;
  endclass

  class VicItem;
    line_t       addr;
    bit          snoop;
    logic [3:0]  id;
    logic [2:0]  resp;
    line_data_t  data;
  endclass

  class FillPart;
    logic         beat;
    logic [2:0]   resp;
    logic [31:0]  be;
    logic [255:0] data;
    logic [3:0]   sub_valid;
    logic [127:0] sub;
  endclass

  class L2Model;
    World        world;
    l2_drive_t   drive;

    // cache contents
    l2_state_e   state[line_t];
    line_data_t  data[line_t];
    line_t       held[$];
    int          evicting[line_t];
    int          pending[line_t];

    // requests
    Want         req_q[$];
    Want         outstanding[int];
    Want         retry_q[$];
    StoreItem    st_q[$];
    bit          id_busy[int];
    int          next_id[4];
    line_t       recent[$];
    line_t       young[$];
    longint      young_time[$];
    FillPart     parts[line_t];
    Want         superseding[line_t];
    logic [1:0]  first_op[line_t];

    // snoop answers and the victim channel
    Answer       answers[$];
    Answer       snprsp_item;
    VicItem      vic_q[$];
    VicItem      vic_line;
    int          vic_taken;
    longint      vic_second_at;
    int          credits;
    int          fwd_seen;
    longint      vic_idle;
    longint      made;
    longint      made_new_line;

    // stimulus settings
    bit          generate_on;
    bit          stream;
    bit          victim_stream;
    line_t       next_old;
    int          gen_percent;
    int          store_percent;
    int          merge_percent;
    int          reserved_percent;
    line_t       work_base;
    int          work_lines;
    line_t       next_fresh;
    int          capacity;
    int          evict_percent;
    int          fill_ready_percent;
    longint      fill_hold_until;
    int          snp_ready_percent;
    longint      snp_hold_until;
    int          answer_delay_min;
    int          answer_delay_max;
    bit          answer_hold;
    int          st_delay_max;
    int          vic_gap_max;
    longint      vic_gap_once;
    int          retry_delay_max;
    bit          retry_enable;
    bit          commit_replays;
    int          merge_age;
    int          new_per_32;
    int          pattern_step;
    longint      replays_taken;
    longint      resent;
    longint      fill_drop[$];
    line_t       evict_line[$];
    longint      evict_time[$];
    int          evict_after_fill[line_t];

    function new(World world);
      this.world = world;
      generate_on = 0;
      stream = 0;
      victim_stream = 0;
      next_old = 42'h30_0000;
      gen_percent = 50;
      store_percent = 50;
      merge_percent = 30;
      reserved_percent = 2;
      work_base = 42'h100;
      work_lines = 64;
      capacity = 24;
      evict_percent = 2;
      fill_ready_percent = 100;
      snp_ready_percent = 100;
      answer_delay_min = 0;
      answer_delay_max = 3;
      answer_hold = 0;
      st_delay_max = 3;
      vic_gap_max = 1;
      vic_gap_once = 0;
      retry_delay_max = 8;
      retry_enable = 1;
      commit_replays = 0;
      merge_age = 0;
      new_per_32 = 0;
      pattern_step = 0;
      reset();
    endfunction

    // The L2 controller is reset with rst_n: its lines, credits and requests are gone.
    function void reset();
      drive = '0;
      state.delete();
      data.delete();
      held.delete();
      evicting.delete();
      pending.delete();
      req_q.delete();
      outstanding.delete();
      retry_q.delete();
      st_q.delete();
      id_busy.delete();
      recent.delete();
      young.delete();
      young_time.delete();
      parts.delete();
      superseding.delete();
      first_op.delete();
      answers.delete();
      snprsp_item = null;
      vic_q.delete();
      vic_line = null;
      vic_taken = 0;
      credits = VICTIMS;
      fill_hold_until = 0;
      snp_hold_until = 0;
      evict_line.delete();
      evict_time.delete();
      evict_after_fill.delete();
      fill_drop.delete();
      for (int t = 0; t < 4; t++) next_id[t] = 0;
    endfunction

    function l2_state_e state_of(line_t a);
      if (state.exists(a)) return state[a];
      return L2_I;
    endfunction

    function bit quiet();
      return req_q.size() == 0 && outstanding.size() == 0 && retry_q.size() == 0 && st_q.size() == 0
          && answers.size() == 0 && snprsp_item == null && vic_q.size() == 0 && vic_line == null;
    endfunction

    // per-thread tags of requests in flight
    function bit take_id(Want x);
      for (int k = 0; k < 256; k++) begin
        int id;
        id = (next_id[x.thread] + k) % 256;
        if (!id_busy.exists({x.thread, id[7:0]})) begin
          x.id = id[7:0];
          id_busy[{x.thread, id[7:0]}] = 1;
          next_id[x.thread] = (id + 1) % 256;
          return 1;
        end
      end
      return 0;
    endfunction

    function void drop_line(line_t a);
      state.delete(a);
      data.delete(a);
      foreach (held[i]) begin
        if (held[i] == a) begin
          held.delete(i);
          break;
        end
      end
    endfunction

    function void keep_line(line_t a, l2_state_e s, line_data_t d);
      if (!state.exists(a)) held.push_back(a);
      state[a] = s;
      data[a] = d;
    endfunction

    function void store_hit(Want x);
      line_data_t d;
      d = data[x.addr];
      for (int k = 0; k < 32; k++) begin
        if (x.st_be[k]) d[256*x.st_beat + 8*k +: 8] = x.st_data[8*k +: 8];
      end
      data[x.addr] = d;
      state[x.addr] = L2_UD;
      world.latest[x.addr] = d;
    endfunction

    // Look the access up in the tags; a miss is queued as a request.
    function bit lookup(Want x);
      l2_state_e s;
      s = state_of(x.addr);
      if (evicting.exists(x.addr) && evicting[x.addr] > 0) begin
        // no request for a line whose victim is still on its way out
        x.not_before = world.cycle + 4;
        retry_q.push_back(x);
        return 0;
      end
      if (x.committed) begin
        // already looked up when its replay was applied
      end else if (!x.store) begin
        if (s != L2_I) return 0;
        x.op = x.reserved_op ? OP_RESERVED : OP_LOAD;
      end else begin
        if (s == L2_UC || s == L2_UD) begin
          store_hit(x);
          return 0;
        end
        x.op = (s == L2_SC) ? OP_UPGRADE : OP_STORE;
      end
      if (!take_id(x)) begin
        x.not_before = world.cycle + 8;
        retry_q.push_back(x);
        return 0;
      end
      if (x.not_before < world.cycle + 1) x.not_before = world.cycle + 1;
      if (!pending.exists(x.addr)) pending[x.addr] = 0;
      if (pending[x.addr] == 0) first_op[x.addr] = x.op;
      pending[x.addr]++;
      req_q.push_back(x);
      recent.push_back(x.addr);
      if (recent.size() > 6) void'(recent.pop_front());
      if (pending[x.addr] == 1) begin
        young.push_back(x.addr);
        young_time.push_back(world.cycle);
        if (young.size() > 32) begin
          void'(young.pop_front());
          void'(young_time.pop_front());
        end
      end
      return 1;
    endfunction

    // Look a queued request up again as it is offered: the line may have been filled,
    // lost or evicted since.
    function bit still_misses(Want x);
      l2_state_e s;
      s = state_of(x.addr);
      if (evicting.exists(x.addr) && evicting[x.addr] > 0) begin
        release_id(x);
        x.not_before = world.cycle + 4;
        retry_q.push_back(x);
        return 0;
      end
      if (x.committed) return 1;
      if (!x.store && s != L2_I) begin
        release_id(x);
        return 0;
      end
      if (x.store && (s == L2_UC || s == L2_UD)) begin
        release_id(x);
        store_hit(x);
        return 0;
      end
      if (x.store) x.op = (s == L2_SC) ? OP_UPGRADE : OP_STORE;
      return 1;
    endfunction

    function void release_id(Want x);
      id_busy.delete({x.thread, x.id});
      pending[x.addr]--;
    endfunction

    function Want new_want(line_t a, bit store);
      Want x;
      x = new();
      x.addr = a;
      x.store = store;
      x.thread = 2'(world.below(4));
      x.offset = 6'(world.below(64));
      x.reserved_op = !store && world.percent(reserved_percent);
      x.st_beat = 1'(world.below(2));
      x.st_be = world.random_be();
      x.st_data = world.random_half();
      x.not_before = 0;
      x.st_at = 0;
      x.attempts = 0;
      return x;
    endfunction

    // directed access: looked up now, offered no earlier than edge at
    function Want access(line_t a, bit store, longint at = 0, longint st_at = 0, int thread = -1);
      Want x;
      x = new_want(a, store);
      if (thread >= 0) x.thread = 2'(thread);
      x.not_before = at;
      x.st_at = st_at;
      void'(lookup(x));
      return x;
    endfunction

    function line_t pick_line(bit store);
      if (recent.size() > 0 && world.percent(merge_percent)) return recent[world.below(recent.size())];
      return work_base + 42'(world.below(work_lines));
    endfunction

    // A line with a request in flight that a further request can join: loads join any entry,
    // stores only one that was opened by a store.
    function bit merge_target(output line_t a, output bit store);
      line_t joinable[$];
      if (merge_age > 0) begin
        foreach (young[i]) begin
          if (young_time[i] + merge_age >= world.cycle && pending.exists(young[i]) && pending[young[i]] > 0 &&
              pending[young[i]] < SUBS && state_of(young[i]) == L2_I)
            joinable.push_back(young[i]);
        end
      end else begin
        foreach (recent[i]) begin
          if (pending.exists(recent[i]) && pending[recent[i]] > 0 && pending[recent[i]] < SUBS &&
              state_of(recent[i]) == L2_I)
            joinable.push_back(recent[i]);
        end
      end
      if (joinable.size() == 0) return 0;
      a = joinable[world.below(joinable.size())];
      store = first_op.exists(a) && first_op[a] == OP_STORE && world.percent(store_percent);
      return 1;
    endfunction

    // One request ready every cycle, part joining a line in flight and the rest missing on new
    // lines. With new_per_32 set, new lines come at that many in every 32 requests, evenly
    // spread, so that the entries in use stay close to their mean.
    function void stream_access();
      for (int tries = 0; tries < 8 && req_q.size() < 3; tries++) begin
        Want x;
        line_t a;
        bit store, new_line;
        if (new_per_32 > 0) begin
          new_line = ((pattern_step + 1) * new_per_32) / 32 != (pattern_step * new_per_32) / 32;
          if (!new_line) new_line = !merge_target(a, store);
        end else begin
          new_line = !(world.percent(merge_percent) && merge_target(a, store));
        end
        if (new_line) begin
          store = world.percent(store_percent);
          next_fresh++;
          a = next_fresh;
        end
        x = new_want(a, store);
        if (lookup(x)) begin
          pattern_step = (pattern_step + 1) % 32;
          made++;
          world.mark("made");
          if (new_line) begin
            made_new_line++;
            world.mark("made_new_line");
          end
        end
      end
    endfunction

    // A line that the L2 has held dirty since before the run: its data is new to the home.
    function void old_victim();
      VicItem v;
      line_data_t d;
      for (int w = 0; w < 16; w++) d[32*w +: 32] = world.random();
      next_old++;
      world.latest[next_old] = d;
      v = new();
      v.addr = next_old;
      v.snoop = 0;
      v.data = d;
      vic_q.push_back(v);
      evicting[next_old] = 1;
    endfunction

    function void generate_access();
      if (generate_on && stream) begin
        stream_access();
        return;
      end
      if (!generate_on || req_q.size() >= 2 || !world.percent(gen_percent)) return;
      for (int tries = 0; tries < 4; tries++) begin
        Want x;
        bit store;
        store = world.percent(store_percent);
        x = new_want(pick_line(store), store);
        if (lookup(x)) break;
      end
    endfunction

    function void evict(line_t a);
      l2_state_e s;
      s = state_of(a);
      if (s == L2_I) return;
      if (s == L2_UD) begin
        VicItem v;
        v = new();
        v.addr = a;
        v.snoop = 0;
        v.data = data[a];
        vic_q.push_back(v);
        if (!evicting.exists(a)) evicting[a] = 0;
        evicting[a]++;
      end
      drop_line(a);
    endfunction

    // directed: evict at a given edge, or a given number of cycles after the line is filled
    function void evict_at(line_t a, longint at);
      evict_line.push_back(a);
      evict_time.push_back(at);
    endfunction

    function bit evictable(line_t a);
      return !(pending.exists(a) && pending[a] > 0);
    endfunction

    function void random_evict();
      if (held.size() == 0) return;
      if (held.size() <= capacity && !world.percent(evict_percent)) return;
      for (int i = 0; i < held.size(); i++) begin
        if (evictable(held[i])) begin
          evict(held[i]);
          return;
        end
      end
    endfunction

    // transfers taken at this edge
    function void request_taken();
      Want x;
      x = req_q.pop_front();
      outstanding[{x.thread, x.id}] = x;
      if (x.op == OP_STORE || x.op == OP_UPGRADE) begin
        StoreItem si;
        si = new();
        si.beat = x.st_beat;
        si.be = x.st_be;
        si.data = x.st_data;
        si.not_before = (x.st_at != 0) ? x.st_at : world.cycle + 1 + world.below(st_delay_max + 1);
        st_q.push_back(si);
      end
    endfunction

    function Want finish(logic [31:0] sub);
      Want x;
      int key;
      key = {sub[9:8], sub[7:0]};
      if (!outstanding.exists(key)) return null;
      x = outstanding[key];
      outstanding.delete(key);
      id_busy.delete(key);
      pending[x.addr]--;
      if (superseding.exists(x.addr)) begin
        if (superseding[x.addr] == x) begin
          superseding.delete(x.addr);
          world.superseded.delete(x.addr);
        end
      end
      return x;
    endfunction

    function void fill_taken(l2_sense_t s, Want held_request);
      if (s.fill_ret_valid) return_taken(s, held_request);
      if (s.fill_rpl_valid) replay_taken(s);
    endfunction

    // The line is looked up again as the replay is applied, after any return beat of the same
    // transfer. With commit_replays the request is then sent whatever the tags say later, as
    // an L2 that cannot withdraw a queued request would.
    function void replay_taken(l2_sense_t s);
      Want x;
      l2_state_e st;
      replays_taken++;
      x = finish(s.fill_rpl_sub);
      if (x == null || !retry_enable) return;
      st = state_of(x.addr);
      if (!x.store && st != L2_I) return;
      if (x.store && (st == L2_UC || st == L2_UD)) begin
        store_hit(x);
        return;
      end
      if (x.store) x.op = (st == L2_SC) ? OP_UPGRADE : OP_STORE;
      x.attempts++;
      x.committed = commit_replays;
      x.not_before = world.cycle + 1 + world.below(retry_delay_max + 1);
      retry_q.push_back(x);
      resent++;
    endfunction

    function void return_taken(l2_sense_t s, Want held_request);
      FillPart p;
      Want done[$];
      line_data_t d, old;
      logic [63:0] be;
      l2_state_e ns;
      if (!parts.exists(s.fill_addr)) begin
        p = new();
        p.beat = s.fill_beat;
        p.resp = s.fill_resp;
        p.be = s.fill_be;
        p.data = s.fill_data;
        p.sub_valid = s.fill_sub_valid;
        p.sub = s.fill_sub;
        parts[s.fill_addr] = p;
        return;
      end
      p = parts[s.fill_addr];
      parts.delete(s.fill_addr);
      d[256*p.beat +: 256] = p.data;
      d[256*s.fill_beat +: 256] = s.fill_data;
      be = '0;
      be[32*p.beat +: 32] = p.be;
      be[32*s.fill_beat +: 32] = s.fill_be;
      for (int k = 0; k < 4; k++) if (p.sub_valid[k]) done.push_back(finish(p.sub[32*k +: 32]));
      for (int k = 0; k < 4; k++) if (s.fill_sub_valid[k]) done.push_back(finish(s.fill_sub[32*k +: 32]));
      for (int k = 0; k < done.size(); k++) if (done[k] == null) begin
        done.delete(k);
        k--;
      end
      if (held_request != null) begin
        if (held_request.addr == s.fill_addr) begin
          world.superseded[s.fill_addr] = 1;
          superseding[s.fill_addr] = held_request;
        end
      end

      case (s.fill_resp)
        RESP_SC:    ns = L2_SC;
        RESP_UC:    ns = L2_UC;
        default:    ns = L2_UD;
      endcase
      if (state_of(s.fill_addr) == L2_UC || state_of(s.fill_addr) == L2_UD) begin
        // a request offered before the line came back was taken after it: keep our own copy
        d = data[s.fill_addr];
        foreach (done[k]) begin
          if (done[k].store) begin
            for (int b = 0; b < 32; b++) if (done[k].st_be[b]) d[256*done[k].st_beat + 8*b +: 8] = done[k].st_data[8*b +: 8];
          end
        end
        if (ns != L2_UD && state_of(s.fill_addr) == L2_UD) ns = L2_UD;
        be = '1;
      end else if (be != '1) begin
        if (state_of(s.fill_addr) != L2_SC) begin
          world.fail($sformatf("L2 granted line %h without data but no longer holds it", s.fill_addr));
          old = world.latest_line(s.fill_addr);
        end else begin
          old = data[s.fill_addr];
        end
        for (int k = 0; k < 64; k++) if (!be[k]) d[8*k +: 8] = old[8*k +: 8];
      end
      keep_line(s.fill_addr, ns, d);
      if (evict_after_fill.exists(s.fill_addr)) begin
        evict_at(s.fill_addr, world.cycle + 1 + evict_after_fill[s.fill_addr]);
        evict_after_fill.delete(s.fill_addr);
      end
      if (ns == L2_UD) world.latest[s.fill_addr] = d;
      else if (d != world.latest_line(s.fill_addr) && !world.superseded.exists(s.fill_addr))
        world.fail($sformatf("clean fill of line %h differs from the newest data of the line", s.fill_addr));
    endfunction

    function void snoop_taken(l2_sense_t s);
      Answer ans;
      bit inval;
      int queued;
      line_t a;
      a = s.snp_addr;
      inval = invalidating(s.snp_op);
      ans = new();
      ans.id = s.snp_id;
      ans.addr = a;
      ans.has_data = 0;
      ans.resp = RESP_I;
      ans.not_before = world.cycle + 1 + answer_delay_min + world.below(answer_delay_max - answer_delay_min + 1);
      fwd_seen++;
      queued = -1;
      foreach (vic_q[i]) if (vic_q[i].addr == a) queued = i;
      if (queued >= 0) begin
        // a victim not yet offered is answered from and dropped
        ans.has_data = 1;
        ans.data = vic_q[queued].data;
        ans.resp = inval ? RESP_I_PD : RESP_SC_PD;
        vic_q.delete(queued);
        evicting[a]--;
      end else if (on_channel(a)) begin
        ans.resp = RESP_I;
      end else begin
        case (state_of(a))
          L2_UD: begin
            ans.has_data = 1;
            ans.data = data[a];
            ans.resp = inval ? RESP_I_PD : RESP_SC_PD;
          end
          L2_UC, L2_SC: ans.resp = inval ? RESP_I : RESP_SC;
          default: ans.resp = RESP_I;
        endcase
        if (state_of(a) != L2_I) begin
          if (inval) drop_line(a);
          else state[a] = L2_SC;
        end
      end
      answers.push_back(ans);
    endfunction

    function bit on_channel(line_t a);
      if (vic_line == null) return 0;
      return !vic_line.snoop && vic_line.addr == a;
    endfunction

    function bit answer_free(Answer x);
      return !answer_hold && x.not_before <= world.cycle + 1 && !(evicting.exists(x.addr) && evicting[x.addr] > 0);
    endfunction

    // directed: an answer with an id that is not outstanding
    function void bad_answer(logic [3:0] id);
      Answer x;
      x = new();
      x.id = id;
      x.addr = '0;
      x.has_data = 0;
      x.resp = RESP_I;
      x.not_before = 0;
      answers.push_front(x);
    endfunction

    // directed: a data answer with an id that is not outstanding
    function void bad_data_answer(logic [3:0] id);
      Answer x;
      x = new();
      x.id = id;
      x.addr = '0;
      x.has_data = 1;
      x.resp = RESP_I_PD;
      for (int w = 0; w < 16; w++) x.data[32*w +: 32] = world.random();
      x.not_before = 0;
      answers.push_front(x);
    endfunction

    function void step(l2_sense_t s, bit in_reset);
      l2_drive_t cur;
      bit vic_hold;
      cur = drive;
      vic_hold = cur.vic_valid && !s.vic_ready;
      if (in_reset) begin
        reset();
        return;
      end

      // transfers at this edge
      if (cur.req_valid && s.req_ready) request_taken();
      if (cur.st_valid && s.st_ready) void'(st_q.pop_front());
      if (cur.snprsp_valid && s.snprsp_ready) snprsp_item = null;
      if (cur.vic_valid && s.vic_ready) begin
        if (vic_taken == 0) begin
          vic_taken = 1;
          if (!vic_line.snoop) credits--;
          vic_second_at = world.cycle + 1 + (vic_gap_once != 0 ? vic_gap_once : world.below(vic_gap_max + 1));
          vic_gap_once = 0;
        end else begin
          if (!vic_line.snoop) evicting[vic_line.addr]--;
          vic_line = null;
        end
      end
      if (s.fill_valid && cur.fill_ready) fill_taken(s, (cur.req_valid && !s.req_ready) ? req_q[0] : null);
      if (s.snp_valid && cur.snp_ready) snoop_taken(s);
      if (s.vic_credit) credits++;

      // retries and new accesses
      for (int i = 0; i < retry_q.size(); i++) begin
        if (retry_q[i].not_before <= world.cycle) begin
          Want x;
          x = retry_q[i];
          retry_q.delete(i);
          void'(lookup(x));
          break;
        end
      end
      generate_access();
      if (generate_on) random_evict();
      if (victim_stream && vic_q.size() < 2) old_victim();
      for (int i = 0; i < evict_line.size(); i++) begin
        if (evict_time[i] <= world.cycle + 1) begin
          evict(evict_line[i]);
          evict_line.delete(i);
          evict_time.delete(i);
          i--;
        end
      end

      // next values
      drive = '0;
      if (!(cur.req_valid && !s.req_ready)) begin
        while (req_q.size() > 0 && req_q[0].not_before <= world.cycle + 1 && !still_misses(req_q[0])) void'(req_q.pop_front());
      end
      if (req_q.size() > 0 && req_q[0].not_before <= world.cycle + 1) begin
        drive.req_valid = 1;
        drive.req_addr = req_q[0].addr;
        drive.req_op = req_q[0].op;
        drive.req_thread = req_q[0].thread;
        drive.req_id = req_q[0].id;
        drive.req_offset = req_q[0].offset;
      end
      if (cur.st_valid && !s.st_ready || st_q.size() > 0 && st_q[0].not_before <= world.cycle + 1) begin
        drive.st_valid = 1;
        drive.st_beat = st_q[0].beat;
        drive.st_be = st_q[0].be;
        drive.st_data = st_q[0].data;
      end

      if (vic_line == null) begin
        vic_taken = 0;
        foreach (answers[i]) begin
          if (answers[i].has_data && answer_free(answers[i])) begin
            vic_line = new();
            vic_line.addr = answers[i].addr;
            vic_line.snoop = 1;
            vic_line.id = answers[i].id;
            vic_line.resp = answers[i].resp;
            vic_line.data = answers[i].data;
            answers.delete(i);
            break;
          end
        end
        if (vic_line == null && vic_q.size() > 0 && credits > 0) vic_line = vic_q.pop_front();
      end
      if (vic_line == null && credits > 0) begin
        vic_idle++;
        world.mark("vic_idle", world.cycle + 1);
      end
      if (vic_line != null && (vic_taken == 0 || vic_second_at <= world.cycle + 1 || vic_hold)) begin
        drive.vic_valid = 1;
        drive.vic_addr = vic_line.addr;
        drive.vic_beat = 1'(vic_taken);
        drive.vic_snoop = vic_line.snoop;
        drive.vic_snp_id = vic_line.snoop ? vic_line.id : 4'd0;
        drive.vic_resp = vic_line.snoop ? vic_line.resp : 3'd0;
        drive.vic_data = vic_line.data[256*vic_taken +: 256];
      end

      if (snprsp_item == null) begin
        foreach (answers[i]) begin
          if (!answers[i].has_data && answer_free(answers[i])) begin
            snprsp_item = answers[i];
            answers.delete(i);
            break;
          end
        end
      end
      if (snprsp_item != null) begin
        drive.snprsp_valid = 1;
        drive.snprsp_id = snprsp_item.id;
        drive.snprsp_resp = snprsp_item.resp;
      end

      drive.fill_ready = (world.cycle + 1 >= fill_hold_until) && world.percent(fill_ready_percent);
      for (int i = 0; i < fill_drop.size(); i++) begin
        if (fill_drop[i] <= world.cycle + 1) begin
          if (fill_drop[i] == world.cycle + 1) drive.fill_ready = 0;
          fill_drop.delete(i);
          i--;
        end
      end
      drive.snp_ready = (world.cycle + 1 >= snp_hold_until) && world.percent(snp_ready_percent);
    endfunction
  endclass

endpackage
