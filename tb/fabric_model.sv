// Home node and mesh stop model on the east side of the block
package fabric_model_pkg;
  import bench_pkg::*;

  class Flit;
    logic [319:0] bits;
    longint       not_before;
  endclass

  class HomeRead;
    logic [7:0] txnid;
    line_t      addr;
    logic [6:0] opcode;
    logic [7:0] dbid;
  endclass

  class HomeSnoop;
    logic [7:0] txnid;
    line_t      addr;
    logic [4:0] op;
    bit         before_read;
    int         beats;
    line_data_t data;
    logic [2:0] resp;
  endclass

  class HomeWrite;
    int          index;
    line_t       addr;
    logic [7:0]  dbid;
    bit          answered;
    longint      answer_at;
    int          beats;
    line_data_t  data;
    logic [63:0] be;
  endclass

  class FabricModel;
    World       world;
    fab_drive_t drive;

    // credits the block holds on its transmitters (REQ, RSP lane 0, RSP lane 1, DAT)
    int         tx_held[4];
    int         tx_max[4];
    int         tx_grant_percent;
    // The mesh stop grants TX credits from this many cycles after rst_n is released.
    int         tx_start_delay;
    int         tx_start_spread;
    bit         released;
    longint     tx_start;
    // credits we hold on the block's receivers (SNP, RSP, DAT)
    int         rx_held[3];
    int         rx_full[3];
    Flit        snp_q[$];
    Flit        rsp_q[$];
    Flit        dat_q[$];

    // home transactions
    HomeRead    waiting[$];
    HomeRead    reads[int];
    HomeSnoop   snoops[int];
    HomeWrite   writes[int];
    HomeWrite   write_by_dbid[int];
    bit         dbid_busy[int];
    int         next_dbid;
    int         next_snoop;
    int         line_read[line_t];
    int         line_snoop[line_t];
    int         line_write[line_t];
    bit         safe[line_t];
    bit         hold[line_t];
    longint     release_at[line_t];
    int         first_half[line_t];
    int         read_txnid[line_t];
    int         reads_ordered;
    bit         hold_all;
    int         second_gap[line_t];
    logic [4:0] defer_next[line_t];
    line_t      later_line[$];
    logic [4:0] later_op[$];
    longint     later_time[$];
    int         snoops_sent;

    // offered load: cycles with a flit due, flits sent, cycles with a credit but nothing due
    longint     snp_due;
    longint     snp_sent;
    longint     snp_idle;
    longint     dat_due;
    longint     dat_sent;

    // stimulus settings
    bit         snoops_on;
    bit         snoop_stream;
    int         snoop_percent;
    line_t      snoop_base;
    int         snoop_lines;
    int         inval_percent;
    int         defer_percent;
    int         first_delay_min;
    int         first_delay_max;
    int         beat_gap_max;
    int         comp_percent;
    int         unique_percent;
    int         wb_delay_min;
    int         wb_delay_max;
    bit         wb_hold;
    bit         dat_pause;

    function new(World world);
      this.world = world;
      rx_full[0] = RX_SNP_CREDITS;
      rx_full[1] = RX_RSP_CREDITS;
      rx_full[2] = RX_DAT_CREDITS;
      for (int c = 0; c < 4; c++) tx_max[c] = TX_CREDITS_MAX;
      tx_grant_percent = 100;
      tx_start_delay = 8;
      tx_start_spread = 0;
      snoops_on = 0;
      snoop_stream = 0;
      snoop_percent = 30;
      snoop_base = 42'h100;
      snoop_lines = 64;
      inval_percent = 40;
      defer_percent = 0;
      first_delay_min = 0;
      first_delay_max = 4;
      beat_gap_max = 2;
      comp_percent = 50;
      unique_percent = 50;
      wb_delay_min = 0;
      wb_delay_max = 6;
      wb_hold = 0;
      dat_pause = 0;
      reset();
    endfunction

    // The mesh stop's port and the home's transactions with the block clear with rst_n.
    function void reset();
      drive = '0;
      released = 0;
      tx_start = NEVER;
      for (int c = 0; c < 4; c++) tx_held[c] = 0;
      for (int c = 0; c < 3; c++) rx_held[c] = 0;
      snp_q.delete();
      rsp_q.delete();
      dat_q.delete();
      waiting.delete();
      reads.delete();
      snoops.delete();
      writes.delete();
      write_by_dbid.delete();
      dbid_busy.delete();
      line_read.delete();
      line_snoop.delete();
      line_write.delete();
      safe.delete();
      release_at.delete();
      first_half.delete();
      second_gap.delete();
      defer_next.delete();
      later_line.delete();
      later_op.delete();
      later_time.delete();
      next_dbid = 0;
      next_snoop = 0;
    endfunction

    function bit quiet();
      return waiting.size() == 0 && reads.size() == 0 && later_line.size() == 0 && snoops.size() == 0 && writes.size() == 0
          && snp_q.size() == 0 && rsp_q.size() == 0 && dat_q.size() == 0;
    endfunction

    function bit credits_home();
      return rx_held[0] == rx_full[0] && rx_held[1] == rx_full[1] && rx_held[2] == rx_full[2];
    endfunction

    function int count(ref int counts[line_t], input line_t a);
      if (counts.exists(a)) return counts[a];
      return 0;
    endfunction

    function void bump(ref int counts[line_t], input line_t a, input int by);
      if (!counts.exists(a)) counts[a] = 0;
      counts[a] += by;
      if (counts[a] == 0) counts.delete(a);
    endfunction

    function logic [7:0] take_dbid();
      for (int k = 0; k < 256; k++) begin
        int d;
        d = (next_dbid + k) % 256;
        if (!dbid_busy.exists(d)) begin
          dbid_busy[d] = 1;
          next_dbid = (d + 1) % 256;
          return d[7:0];
        end
      end
      world.fail("home ran out of DBIDs");
      return 0;
    endfunction

    function void push(ref Flit q[$], input logic [319:0] bits, input longint not_before);
      Flit f;
      f = new();
      f.bits = bits;
      f.not_before = not_before;
      q.push_back(f);
    endfunction

    // directed: hold reads of a line, then let its first beat arrive at edge at
    function void hold_line(line_t a);
      hold[a] = 1;
    endfunction

    function void release_line(line_t a, longint at, int half = -1);
      hold.delete(a);
      if (at != 0) release_at[a] = at;
      if (half >= 0) first_half[a] = half;
    endfunction

    // directed: a snoop sent once the line is free, no earlier than edge at
    function void snoop_when_free(line_t a, logic [4:0] op, longint at);
      later_line.push_back(a);
      later_op.push_back(op);
      later_time.push_back(at);
    endfunction

    function bit line_free(line_t a);
      return count(line_read, a) == 0 && count(line_write, a) == 0 && count(line_snoop, a) == 0;
    endfunction

    function logic [4:0] pick_snoop_op(bit inval);
      logic [4:0] inval_ops[3] = '{SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
      logic [4:0] other_ops[5] = '{SNP_SHARED, SNP_CLEAN, SNP_ONCE, SNP_NOT_SHARED_DIRTY, SNP_CLEAN_SHARED};
      if (inval) return inval_ops[world.below(3)];
      return other_ops[world.below(5)];
    endfunction

    function void send_snoop(line_t a, logic [4:0] op, longint at = 0, bit before_read = 0);
      HomeSnoop s;
      int id;
      id = -1;
      for (int k = 0; k < 256; k++) begin
        if (!snoops.exists((next_snoop + k) % 256)) begin
          id = (next_snoop + k) % 256;
          break;
        end
      end
      next_snoop = (id + 1) % 256;
      s = new();
      s.txnid = id[7:0];
      s.addr = a;
      s.op = op;
      s.before_read = before_read;
      s.beats = 0;
      snoops[id] = s;
      bump(line_snoop, a, 1);
      push(snp_q, {256'd0, snp_flit(op, s.txnid, a)}, at);
      snoops_sent++;
    endfunction

    function void order(HomeRead r);
      line_t a;
      longint first;
      bit comp;
      int half;
      a = r.addr;
      // a request the L2 offered before it took the line's fill may be taken afterwards
      if (world.memory_line(a) != world.latest_line(a) && !world.superseded.exists(a))
        world.fail($sformatf("home memory of line %h is stale when the block reads it", a));
      r.dbid = take_dbid();
      reads[r.dbid] = r;
      bump(line_read, a, 1);
      reads_ordered++;
      first = world.cycle + 1 + first_delay_min + world.below(first_delay_max - first_delay_min + 1);
      if (release_at.exists(a)) begin
        first = release_at[a];
        release_at.delete(a);
      end
      comp = r.opcode == MAKE_READ_UNIQUE && safe.exists(a) && world.percent(comp_percent);
      if (comp) begin
        push(rsp_q, {288'd0, rsp_flit(COMP, r.txnid, r.dbid, RESP_UC)}, first);
      end else begin
        logic [2:0] resp;
        line_data_t d;
        d = world.memory_line(a);
        if (r.opcode == READ_SHARED) resp = world.percent(unique_percent) ? RESP_UC : RESP_SC;
        else resp = world.percent(50) ? RESP_UC : RESP_UD_PD;
        half = first_half.exists(a) ? first_half[a] : world.below(2);
        first_half.delete(a);
        push(dat_q, dat_flit(COMP_DATA, r.txnid, r.dbid, resp, half[0], '1, d[256*half +: 256]), first);
        push(dat_q, dat_flit(COMP_DATA, r.txnid, r.dbid, resp, !half[0], '1, d[256*(1-half) +: 256]),
             first + 1 + (second_gap.exists(a) ? second_gap[a] : world.below(beat_gap_max + 1)));
        second_gap.delete(a);
        safe[a] = 1;
        if (defer_next.exists(a)) begin
          send_snoop(a, defer_next[a], first + 3, 1);
          defer_next.delete(a);
        end
        // a snoop ordered before this read but delivered after its data is deferred by the block
        if (snoops_on && r.opcode != MAKE_READ_UNIQUE && world.percent(defer_percent) && count(line_snoop, a) == 0)
          send_snoop(a, pick_snoop_op(world.percent(inval_percent)), first + 1 + world.below(3), 1);
      end
    endfunction

    function void snoop_done(HomeSnoop s, bit has_data);
      line_t a;
      a = s.addr;
      if (has_data && passes_dirty(s.resp)) world.memory[a] = s.data;
      if (has_data && s.data != world.latest_line(a))
        world.fail($sformatf("snoop %0d of line %h answered with data that is not the newest", s.txnid, a));
      // A snoop ordered ahead of a read may be answered from the state before the fill,
      // while the L2 is already writing the filled line.
      else if (world.memory_line(a) != world.latest_line(a) && !(s.before_read && !has_data))
        world.fail($sformatf("snoop %0d of line %h answered while dirty data stays behind (Resp %0d)",
                         s.txnid, a, s.resp));
      if (invalidating(s.op) || s.resp == RESP_I || s.resp == RESP_I_PD) safe.delete(a);
      bump(line_snoop, a, -1);
      snoops.delete(s.txnid);
    endfunction

    // flits from the block at this edge
    function void take_flits(fab_sense_t s);
      if (s.txreq_flitv) begin
        logic [6:0] opcode;
        logic [7:0] txnid;
        line_t a;
        opcode = s.txreq_flit[6:0];
        txnid = s.txreq_flit[14:7];
        a = s.txreq_flit[56:15];
        if (opcode == WRITE_BACK_FULL) begin
          HomeWrite wr;
          wr = new();
          wr.index = txnid[6:0];
          wr.addr = a;
          wr.answered = 0;
          wr.answer_at = world.cycle + 1 + wb_delay_min + world.below(wb_delay_max - wb_delay_min + 1);
          wr.beats = 0;
          writes[wr.index] = wr;
        end else if (opcode == READ_SHARED || opcode == READ_UNIQUE || opcode == MAKE_READ_UNIQUE) begin
          HomeRead r;
          r = new();
          r.txnid = txnid;
          r.addr = a;
          r.opcode = opcode;
          waiting.push_back(r);
          read_txnid[a] = txnid;
          if (hold_all) hold[a] = 1;
        end
      end

      if (s.txrsp_flitv[0] && s.txrsp_flit[4:0] == COMP_ACK && reads.exists(s.txrsp_flit[12:5])) begin
        HomeRead r;
        r = reads[s.txrsp_flit[12:5]];
        bump(line_read, r.addr, -1);
        dbid_busy.delete(r.dbid);
        reads.delete(r.dbid);
      end

      if (s.txrsp_flitv[1] && s.txrsp_flit[36:32] == SNP_RESP && snoops.exists(s.txrsp_flit[44:37])) begin
        HomeSnoop sn;
        sn = snoops[s.txrsp_flit[44:37]];
        sn.resp = s.txrsp_flit[55:53];
        snoop_done(sn, 0);
      end

      if (s.txdat_flitv) begin
        logic [3:0] opcode;
        logic [7:0] txnid;
        logic half;
        opcode = s.txdat_flit[3:0];
        txnid = s.txdat_flit[11:4];
        half = s.txdat_flit[23];
        if (opcode == SNP_RESP_DATA && snoops.exists(txnid)) begin
          HomeSnoop sn;
          sn = snoops[txnid];
          sn.data[256*half +: 256] = s.txdat_flit[319:64];
          sn.resp = s.txdat_flit[22:20];
          sn.beats++;
          if (sn.beats == 2) snoop_done(sn, 1);
        end else if (opcode == COPY_BACK_WR_DATA && write_by_dbid.exists(txnid)) begin
          HomeWrite wr;
          wr = write_by_dbid[txnid];
          wr.data[256*half +: 256] = s.txdat_flit[319:64];
          wr.be[32*half +: 32] = s.txdat_flit[63:32];
          wr.beats++;
          if (wr.beats == 2) begin
            if (wr.be == '1) begin
              if (wr.data != world.latest_line(wr.addr))
                world.fail($sformatf("write-back of line %h does not carry the newest data", wr.addr));
              world.memory[wr.addr] = wr.data;
            end
            bump(line_write, wr.addr, -1);
            dbid_busy.delete(wr.dbid);
            write_by_dbid.delete(wr.dbid);
            writes.delete(wr.index);
          end
        end
      end
    endfunction

    function void count_credits(fab_sense_t s, fab_drive_t cur);
      if (s.txreq_flitv) begin
        if (tx_held[0] == 0) world.fail("TX REQ flit sent without a credit");
        else tx_held[0]--;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (s.txrsp_flitv[lane]) begin
          if (tx_held[1 + lane] == 0) world.fail($sformatf("TX RSP lane %0d flit sent without a credit", lane));
          else tx_held[1 + lane]--;
        end
      end
      if (s.txdat_flitv) begin
        if (tx_held[3] == 0) world.fail("TX DAT flit sent without a credit");
        else tx_held[3]--;
      end
      if (cur.txreq_lcrdv) tx_held[0]++;
      if (cur.txrsp_lcrdv[0]) tx_held[1]++;
      if (cur.txrsp_lcrdv[1]) tx_held[2]++;
      if (cur.txdat_lcrdv) tx_held[3]++;

      if (s.rxsnp_lcrdv) rx_held[0]++;
      if (s.rxrsp_lcrdv) rx_held[1]++;
      if (s.rxdat_lcrdv) rx_held[2]++;
      if (rx_held[0] > rx_full[0]) world.fail($sformatf("block granted %0d RX SNP credits", rx_held[0]));
      if (rx_held[1] > rx_full[1]) world.fail($sformatf("block granted %0d RX RSP credits", rx_held[1]));
      if (rx_held[2] > rx_full[2]) world.fail($sformatf("block granted %0d RX DAT credits", rx_held[2]));
    endfunction

    function bit flit_due(ref Flit q[$]);
      foreach (q[i]) if (q[i].not_before <= world.cycle + 1) return 1;
      return 0;
    endfunction

    function bit next_flit(ref Flit q[$], output logic [319:0] bits);
      foreach (q[i]) begin
        if (q[i].not_before <= world.cycle + 1) begin
          bits = q[i].bits;
          q.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // directed: flits that no transaction expects
    function void inject_dat(logic [3:0] opcode, logic [7:0] txnid, logic half);
      push(dat_q, dat_flit(opcode, txnid, 8'h00, RESP_UC, half, '1, world.random_half()), 0);
      world.err_dat_sent++;
    endfunction

    function void inject_rsp(logic [4:0] opcode, logic [7:0] txnid);
      push(rsp_q, {288'd0, rsp_flit(opcode, txnid, 8'h00, RESP_UC)}, 0);
      world.err_rsp_sent++;
    endfunction

    function void step(fab_sense_t s, bit in_reset);
      fab_drive_t cur;
      logic [319:0] bits;
      cur = drive;
      if (in_reset) begin
        reset();
        return;
      end
      if (!released) begin
        released = 1;
        tx_start = world.cycle + tx_start_delay + world.below(tx_start_spread + 1);
      end

      count_credits(s, cur);
      take_flits(s);

      // order waiting reads
      for (int i = 0; i < waiting.size(); i++) begin
        line_t a;
        a = waiting[i].addr;
        if (!hold.exists(a) && line_free(a)) begin
          HomeRead r;
          r = waiting[i];
          waiting.delete(i);
          order(r);
          i--;
        end
      end

      // write-backs
      foreach (writes[v]) begin
        HomeWrite wr;
        wr = writes[v];
        if (!wr.answered && !wb_hold && wr.answer_at <= world.cycle + 1 && count(line_snoop, wr.addr) == 0) begin
          wr.dbid = take_dbid();
          wr.answered = 1;
          write_by_dbid[wr.dbid] = wr;
          bump(line_write, wr.addr, 1);
          push(rsp_q, {288'd0, rsp_flit(COMP_DBID_RESP, 8'h80 + 8'(v), wr.dbid, RESP_I)}, 0);
        end
      end

      // directed snoops
      for (int i = 0; i < later_line.size(); i++) begin
        if (later_time[i] <= world.cycle + 1 && line_free(later_line[i])) begin
          send_snoop(later_line[i], later_op[i], 0);
          later_line.delete(i);
          later_op.delete(i);
          later_time.delete(i);
          i--;
        end
      end

      // snoops on behalf of other requesters, kept two deep when streaming
      if (snoops_on && snp_q.size() < 2 && world.percent(snoop_percent)) begin
        for (int tries = 0; tries < (snoop_stream ? 16 : 6) && snp_q.size() < 2; tries++) begin
          line_t a;
          a = snoop_base + 42'(world.below(snoop_lines));
          if (line_free(a)) begin
            send_snoop(a, pick_snoop_op(world.percent(inval_percent)));
            if (!snoop_stream) break;
          end
        end
      end

      // next values
      drive = '0;
      if (flit_due(snp_q)) begin
        snp_due++;
        world.mark("snoop_due", world.cycle + 1);
      end else if (rx_held[0] > 0) begin
        snp_idle++;
        world.mark("snoop_idle", world.cycle + 1);
      end
      if (flit_due(dat_q)) begin
        dat_due++;
        world.mark("dat_due", world.cycle + 1);
        if (rx_held[2] == 0) world.mark("dat_no_credit", world.cycle + 1);
      end
      if (rx_held[0] > 0 && next_flit(snp_q, bits)) begin
        snp_sent++;
        drive.rxsnp_flitv = 1;
        drive.rxsnp_flit = bits[63:0];
        rx_held[0]--;
      end
      if (rx_held[1] > 0 && next_flit(rsp_q, bits)) begin
        drive.rxrsp_flitv = 1;
        drive.rxrsp_flit = bits[31:0];
        rx_held[1]--;
      end
      if (rx_held[2] > 0 && !dat_pause && next_flit(dat_q, bits)) begin
        dat_sent++;
        drive.rxdat_flitv = 1;
        drive.rxdat_flit = bits;
        rx_held[2]--;
      end
      if (world.cycle + 1 >= tx_start) begin
        drive.txreq_lcrdv = tx_held[0] < tx_max[0] && world.percent(tx_grant_percent);
        drive.txrsp_lcrdv[0] = tx_held[1] < tx_max[1] && world.percent(tx_grant_percent);
        drive.txrsp_lcrdv[1] = tx_held[2] < tx_max[2] && world.percent(tx_grant_percent);
        drive.txdat_lcrdv = tx_held[3] < tx_max[3] && world.percent(tx_grant_percent);
      end
    endfunction
  endclass

endpackage
