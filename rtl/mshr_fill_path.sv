// The fill pipeline merges stored bytes into the fabric's data and returns
// each line to the L2. F0 reads the entry's stored bytes, byte valids and
// sub-entries, and F1 merges and decides whether the half goes on toward the
// L2 now or waits. Only a half that waits is written into the fill buffer at
// F2, and a return engine reads it back later at F0, in a slot that no fill
// takes or, once a fill has kept it waiting for a cycle, in the next slot.
// Replays ride beside the beats from F2 on. An entry is freed once the L2 has
// its line, its CompAck is out and every request that was accepted or offered
// when the L2 took the last transfer has passed R2.
module mshr_fill_path
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // F0, RX DAT and RX RSP
  input  logic                                rxdat_valid,
  output logic                                rxdat_ready,
  input  logic [DAT_FLIT_W-1:0]               rxdat_flit,
  input  logic                                rxrsp_valid,
  output logic                                rxrsp_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RSP_FLIT_W-1:0]               rxrsp_flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                rsp_dbid_ok,

  // entry table
  input  logic [MSHR_ENTRIES-1:0]             entry_valid,
  input  logic [MSHR_ENTRIES-1:0]             entry_upgrade,
  input  logic [MSHR_ENTRIES-1:0]             entry_landed,
  input  logic [MSHR_ENTRIES-1:0]             entry_pending_zero,
  input  logic [MSHR_ENTRIES-1:0]             entry_returned,
  input  logic [MSHR_ENTRIES-1:0]             entry_deferred,
  input  logic [MSHR_ENTRIES*SUB_COUNT_W-1:0] entry_sub_count,
  input  logic [MSHR_ENTRIES-1:0]             alloc,
  output logic [MSHR_ENTRIES-1:0]             close,
  output logic [MSHR_ENTRIES-1:0]             returned_set,
  output logic [MSHR_ENTRIES-1:0]             free,
  output logic                                free_valid,

  // request pipeline
  input  logic                                sub_write,
  input  logic [ENTRY_W-1:0]                  sub_write_entry,
  input  logic [2:0]                          sub_write_slot,
  input  logic [17:0]                         sub_write_fields,
  input  logic                                request_pass,
  input  logic [2:0]                          drain_count,
  output logic                                drain_wait,
  input  logic                                hold_close,
  input  logic                                replay_valid,
  output logic                                replay_ready,
  input  logic [LINE_ADDR_W-1:0]              replay_addr,
  input  logic [17:0]                         replay_fields,

  // store path
  input  logic                                store_write,
  input  logic [ENTRY_W-1:0]                  store_entry,
  input  logic                                store_beat,
  input  logic [BE_W-1:0]                     store_be,
  input  logic [DATA_W-1:0]                   store_data,
  input  logic [1:0]                          fill_hold,
  output logic [1:0]                          bank_busy,
  output logic                                fill_read,
  output logic [ENTRY_W-1:0]                  fill_read_entry,
  output logic                                fill_read_beat,

  // fill buffer
  output logic                                buffer_read,
  output logic [ENTRY_W-1:0]                  buffer_read_entry,
  output logic                                buffer_read_beat,
  input  logic [DATA_W-1:0]                   buffer_read_data,
  input  logic [63:0]                         buffer_read_valids,
  output logic                                buffer_write,
  output logic [ENTRY_W-1:0]                  buffer_write_entry,
  output logic                                buffer_write_beat,
  output logic [DATA_W-1:0]                   buffer_write_data,

  // sub-entry memory
  output logic                                sub_read,
  output logic [ENTRY_W-1:0]                  sub_read_entry,
  input  logic [SUBS*SUB_W-1:0]               sub_read_data,

  // F3, fill return to the L2 interface
  output logic                                fill_valid,
  input  logic                                fill_credit,
  output logic [LINE_ADDR_W-1:0]              fill_addr,
  output logic                                fill_ret_valid,
  output logic                                fill_beat,
  output logic                                fill_last,
  output logic [2:0]                          fill_resp,
  output logic [BE_W-1:0]                     fill_be,
  output logic [DATA_W-1:0]                   fill_data,
  output logic [3:0]                          fill_sub_valid,
  output logic [4*SUB_W-1:0]                  fill_sub,
  output logic                                fill_rpl_valid,
  output logic [LINE_ADDR_W-1:0]              fill_rpl_addr,
  output logic [SUB_W-1:0]                    fill_rpl_sub,
  input  logic                                l2_fill_accept,

  // CompAck
  output logic                                txrsp_ack_valid,
  input  logic                                txrsp_ack_ready,
  output logic [RSP_FLIT_W-1:0]               txrsp_ack_flit,

  // counters
  output logic                                err_dat_inc,
  output logic                                err_rsp_inc,
  output logic                                replay_inc
);

  // beats and replays from F1 to the port: F2, F3, the output register and
  // the west skid
  localparam int WEST_DEPTH = 4;

  // per-entry fill state
  logic [MSHR_ENTRIES-1:0]   arrived [2];
  logic [MSHR_ENTRIES-1:0]   have [2];
  logic [MSHR_ENTRIES-1:0]   sent [2];
  logic [MSHR_ENTRIES-1:0]   first_half;
  logic [MSHR_ENTRIES-1:0]   dataless;
  logic [MSHR_ENTRIES-1:0]   ack_due;
  logic [MSHR_ENTRIES-1:0]   ack_sent;
  logic [2:0]                drain [MSHR_ENTRIES];
  logic [7:0]                dbid [MSHR_ENTRIES];
  logic [2:0]                grant [MSHR_ENTRIES];

  // F0
  logic [3:0]                dat_opcode;
  logic [7:0]                dat_txnid;
  logic [7:0]                dat_dbid;
  logic [2:0]                dat_resp;
  logic                      dat_beat;
  logic [DATA_W-1:0]         dat_data;
  logic [MSHR_ENTRIES-1:0]   dat_select;
  logic                      dat_take;
  logic                      dat_ok;
  logic                      dat_first;
  logic                      fill_f0;
  logic [MSHR_ENTRIES-1:0]   fill_first;
  logic                      dat_landed;
  logic                      sub_hit_f0;
  logic                      rsp_take;
  logic [7:0]                rsp_txnid;
  logic [MSHR_ENTRIES-1:0]   rsp_select;
  logic                      comp_ok;
  logic [MSHR_ENTRIES-1:0]   comp_close;

  // return engine
  logic [MSHR_ENTRIES-1:0]   in_flight [2];
  logic [MSHR_ENTRIES-1:0]   engine_flight [2];
  logic [MSHR_ENTRIES-1:0]   f1_flight [2];
  logic [MSHR_ENTRIES-1:0]   first_ready;
  logic [MSHR_ENTRIES-1:0]   second_ready;
  logic [MSHR_ENTRIES-1:0]   engine_ready;
  logic [MSHR_ENTRIES-1:0]   engine_grant;
  logic [$clog2(MSHR_ENTRIES)-1:0] pick_index;
  logic                      pick_first;
  logic [2:0]                pick_resp;
  logic                      engine_valid;
  logic                      engine_load;
  logic [ENTRY_W-1:0]        engine_entry;
  logic                      engine_issue;
  logic                      engine_turn;
  logic                      engine_first;
  logic                      engine_half;
  logic                      engine_comp;
  logic                      engine_landed;
  logic [2:0]                engine_grant_resp;

  // F1
  logic                      f1_valid;
  logic                      f1_engine;
  logic [ENTRY_W-1:0]        f1_entry;
  logic                      f1_half;
  logic                      f1_last;
  logic                      f1_comp;
  logic                      f1_landed;
  logic [2:0]                f1_resp;
  logic [DATA_W-1:0]         f1_data;
  logic                      f1_sub_hit;
  logic [2:0]                f1_sub_slot;
  logic [17:0]               f1_sub_fields;
  logic                      f1_gclk;
  logic [BE_W-1:0]           f1_valids;
  logic                      store_hit_f1;
  logic [DATA_W-1:0]         merged;
  logic [BE_W-1:0]           merged_be;
  logic [SUB_W-1:0]          sub [SUBS];
  logic [4*SUB_W-1:0]        sub_out;
  logic [3:0]                sub_count;
  logic [3:0]                sub_valid;
  logic [LINE_ADDR_W-1:0]    line_addr;
  logic [MSHR_ENTRIES-1:0]   f1_select;
  logic                      f1_order_ok;
  logic                      f1_pending_ok;
  logic                      f1_send;
  logic                      f1_write;
  logic                      replay_take;
  logic [MSHR_ENTRIES-1:0]   owed;
  logic                      replay_hold;
  logic                      west_room;
  logic [2:0]                west_used;

  // F2
  logic                      f2_send;
  logic                      f2_write;
  logic                      f2_replay;
  logic [ENTRY_W-1:0]        f2_entry;
  logic                      f2_half;
  logic                      f2_last;
  logic [2:0]                f2_resp;
  logic [LINE_ADDR_W-1:0]    f2_addr;
  logic [BE_W-1:0]           f2_be;
  logic [DATA_W-1:0]         f2_data;
  logic [3:0]                f2_sub_valid;
  logic [4*SUB_W-1:0]        f2_sub;
  logic [LINE_ADDR_W-1:0]    f2_replay_addr;
  logic [17:0]               f2_replay_fields;
  logic                      f2_gclk;
  logic                      f2_replay_gclk;
  logic [MSHR_ENTRIES-1:0]   f2_select;
  logic                      f2_landed;

  // F3
  logic                      f3_load;
  logic                      f3_gclk;
  logic                      f3_beat_gclk;
  logic                      f3_replay_gclk;
  logic [ENTRY_W-1:0]        f3_entry;
  logic                      f3_line_last;
  logic [ENTRY_W:0]          taken_head;
  logic [2:0]                taken_count;
  logic                      taken_last;
  logic [MSHR_ENTRIES-1:0]   taken_select;

  // CompAck and free
  logic [MSHR_ENTRIES-1:0]   ack_grant;
  logic                      ack_load;
  logic [ENTRY_W-1:0]        ack_index;
  logic [ENTRY_W-1:0]        ack_entry;
  logic [7:0]                ack_dbid;
  logic [RSP_FLIT_W-1:0]     ack_flit;
  logic [MSHR_ENTRIES-1:0]   free_ready;
  logic                      ack_gclk;

  // F0 fields
  assign dat_opcode = rxdat_flit[DAT_OPCODE_LSB +: 4];
  assign dat_txnid = rxdat_flit[DAT_TXNID_LSB +: 8];
  assign dat_dbid = rxdat_flit[DAT_DBID_LSB +: 8];
  assign dat_resp = rxdat_flit[DAT_RESP_LSB +: 3];
  assign dat_beat = rxdat_flit[DAT_DATAID_BIT];
  assign dat_data = rxdat_flit[DAT_DATA_LSB +: DATA_W];
  assign rsp_txnid = rxrsp_flit[RSP_TXNID_LSB +: 8];

  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_select
    assign dat_select[e] = dat_txnid == 8'(e);
    assign rsp_select[e] = rsp_txnid == 8'(e);
    assign f1_select[e] = f1_entry == ENTRY_W'(e);
    assign f2_select[e] = f2_entry == ENTRY_W'(e);
  end

  // A store that has waited holds fills to its bank here, in the RX DAT buffer,
  // and the return engine holds every fill for its turn. Both channels also
  // wait while an older request is still on its way to R2, because a first
  // beat or Comp taken now would close its entry too early.
  assign rxdat_ready = !fill_hold[dat_txnid[0]] && !hold_close && !engine_turn;
  assign dat_take = rxdat_valid && rxdat_ready;
  assign rxrsp_ready = !hold_close;
  assign rsp_take = rxrsp_valid && rxrsp_ready;

  // CompData for a half that the entry still waits for
  assign dat_ok = dat_opcode == DAT_COMP_DATA
               && |(dat_select & entry_valid & ~entry_returned & ~dataless & ~(dat_beat ? arrived[1] : arrived[0]));
  assign dat_first = !(|(dat_select & (dat_beat ? arrived[0] : arrived[1])));
  assign fill_f0 = dat_take && dat_ok;
  assign fill_first = (fill_f0 && dat_first) ? dat_select : '0;
  assign dat_landed = |(dat_select & entry_landed);

  // Comp for an upgrade that has no data yet
  assign comp_ok = rsp_take
                && rxrsp_flit[RSP_OPCODE_LSB +: 5] == RSP_COMP
                && |(rsp_select & entry_upgrade)
                && !(dat_take && dat_opcode == DAT_COMP_DATA && dat_txnid == rsp_txnid);
  assign comp_close = comp_ok ? rsp_select : '0;

  // first data beat or completion closes the merge window
  assign close = fill_first | comp_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_dat_inc <= 1'b0;
      err_rsp_inc <= 1'b0;
    end else begin
      err_dat_inc <= dat_take && !dat_ok;
      err_rsp_inc <= rsp_take && !comp_ok && !rsp_dbid_ok;
    end
  end

  // return engine, the line's first half first
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_engine
    logic first;
    logic second;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign in_flight[h][e] = (engine_valid && engine_flight[h][e]) || f1_flight[h][e];
    end

    assign first = first_half[e];
    assign second = !first_half[e];
    assign first_ready[e] = have[first][e] && !sent[first][e] && !in_flight[first][e];
    assign second_ready[e] = have[second][e] && !sent[second][e] && !in_flight[second][e]
                          && (sent[first][e] || in_flight[first][e]);
    assign engine_ready[e] = entry_pending_zero[e] && (first_ready[e] || second_ready[e]);
  end

  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_engine_pick (
    .request (engine_ready),
    .grant   (engine_grant)
  );

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_engine_index (
    .onehot (engine_grant),
    .index  (pick_index)
  );

  assign pick_first = |(engine_grant & first_ready);

  always_comb begin
    pick_resp = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      pick_resp = pick_resp | ({3{engine_grant[e]}} & grant[e]);
    end
  end

  // The engine's pick is registered, which keeps the picker off the memories'
  // address inputs, and issues in the next F0 slot that no fill takes. A
  // stream of fills would leave it no such slot, so a pick that a fill has
  // kept out for a cycle holds RX DAT back in the next cycle and issues then.
  // The turn is decided a cycle ahead to keep it off the ready's path.
  assign engine_issue = engine_valid && !dat_take;
  assign engine_load = (|engine_ready) && (!engine_valid || engine_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_turn <= 1'b0;
    end else begin
      engine_turn <= engine_valid && dat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
    end else if (engine_load) begin
      engine_valid <= 1'b1;
    end else if (engine_issue) begin
      engine_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_entry <= ENTRY_W'(pick_index);
      engine_first <= pick_first;
      engine_half <= (|(engine_grant & first_half)) ^ !pick_first;
      engine_comp <= |(engine_grant & dataless);
      engine_landed <= |(engine_grant & entry_landed);
      engine_grant_resp <= pick_resp;
      // The pick's entry and half, decoded, for the next picks. The half of
      // entry e is its first half unless that half is not ready.
      engine_flight[0] <= engine_grant & ~(first_half ^ ~first_ready);
      engine_flight[1] <= engine_grant & (first_half ^ ~first_ready);
    end
  end

  // The engine's beat in F1, decoded: a register of its own, so that the
  // next pick does not wait for F1's entry and half to be decoded.
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_flight[0] <= '0;
      f1_flight[1] <= '0;
    end else begin
      f1_flight[0] <= engine_issue ? engine_flight[0] : '0;
      f1_flight[1] <= engine_issue ? engine_flight[1] : '0;
    end
  end

  // F0 reads, for a fill or for the engine
  assign buffer_read = dat_take || engine_issue;
  assign buffer_read_entry = dat_take ? dat_txnid[ENTRY_W-1:0] : engine_entry;
  assign buffer_read_beat = dat_take ? dat_beat : engine_half;
  assign sub_read = buffer_read;
  assign sub_read_entry = buffer_read_entry;
  assign fill_read = dat_take;
  assign fill_read_entry = dat_txnid[ENTRY_W-1:0];
  assign fill_read_beat = dat_beat;

  // The read misses an R2 sub-entry write at the end of F0, so F1 takes it.
  assign sub_hit_f0 = sub_write && sub_write_entry == dat_txnid[ENTRY_W-1:0];

  // F1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= fill_f0 || engine_issue;
    end
  end

  mshr_clock_gate u_f1_gate (
    .clk     (clk),
    .en      (fill_f0 || engine_issue),
    .test_en (scan_en),
    .gclk    (f1_gclk)
  );

  always_ff @(posedge f1_gclk) begin
    f1_engine <= !dat_take;
    f1_entry <= buffer_read_entry;
    f1_half <= buffer_read_beat;
    f1_last <= dat_take ? !dat_first : !engine_first;
    f1_comp <= !dat_take && engine_comp;
    f1_landed <= dat_take ? dat_landed : engine_landed;
    f1_resp <= dat_take ? dat_resp : engine_grant_resp;
    f1_sub_hit <= dat_take && sub_hit_f0;
    f1_sub_slot <= sub_write_slot;
    f1_sub_fields <= sub_write_fields;
    f1_data <= dat_data;
  end

  // F1 merge, stored bytes over the fabric's
  assign f1_valids = f1_landed ? (f1_half ? buffer_read_valids[63:32] : buffer_read_valids[31:0]) : '0;
  assign store_hit_f1 = !f1_engine && store_write && store_entry == f1_entry && store_beat == f1_half;

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      logic from_store;
      logic from_buffer;

      from_store = store_hit_f1 && store_be[b];
      from_buffer = f1_engine ? (!f1_comp || f1_valids[b]) : f1_valids[b];
      if (from_store) begin
        merged[b*8 +: 8] = store_data[b*8 +: 8];
      end else if (from_buffer) begin
        merged[b*8 +: 8] = buffer_read_data[b*8 +: 8];
      end else if (f1_engine) begin
        merged[b*8 +: 8] = '0;
      end else begin
        merged[b*8 +: 8] = f1_data[b*8 +: 8];
      end
    end
  end

  assign merged_be = (f1_engine && f1_comp) ? f1_valids : '1;

  // sub-entries, with the R2 write that the F0 read missed
  always_comb begin
    for (int s = 0; s < SUBS; s++) begin
      sub[s] = '0;
      if (f1_sub_hit && f1_sub_slot == 3'(s)) begin
        sub[s][17:0] = f1_sub_fields;
      end else begin
        sub[s][17:0] = sub_read_data[s*SUB_W +: 18];
      end
    end
  end

  assign sub_out = f1_last ? {sub[7], sub[6], sub[5], sub[4]} : {sub[3], sub[2], sub[1], sub[0]};

  always_comb begin
    line_addr = '0;
    for (int s = 0; s < 3; s++) begin
      line_addr[s*14 +: 14] = sub_read_data[s*SUB_W + 18 +: 14];
    end
  end

  always_comb begin
    sub_count = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      sub_count = sub_count | ({SUB_COUNT_W{f1_entry == ENTRY_W'(e)}} & entry_sub_count[e*SUB_COUNT_W +: SUB_COUNT_W]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sub_valid[i] = sub_count > (f1_last ? 4'(i + 4) : 4'(i));
    end
  end

  // A beat goes on toward the port at once when its line may be returned now
  // and a west slot is free. Otherwise it is written into the fill buffer at
  // F2 and the return engine sends it later. An engine beat that finds no
  // slot is dropped and picked again, since the buffer still holds it.
  assign f1_order_ok = !f1_last || |(f1_select & (f1_half ? sent[0] : sent[1]));
  assign f1_pending_ok = f1_engine || |(f1_select & entry_pending_zero);
  assign f1_send = f1_valid && west_room && f1_order_ok && f1_pending_ok;
  assign f1_write = f1_valid && !f1_engine && !f1_send;

  // A replay rides on the beat sent in the same cycle, or takes a slot alone.
  // It waits while a half that the buffer holds could be sent, or is being
  // written, because that half may be of the replayed request's line and was
  // ahead of it in the pipeline. The L2 must never see the replay before the
  // return, or it sends the request again after the entry has been released.
  // Halves that wait for store data are not waited for, since the L2 may take
  // its time to send the data.
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_owed
    assign owed[e] = entry_pending_zero[e] && ((have[0][e] && !sent[0][e]) || (have[1][e] && !sent[1][e]));
  end

  assign replay_hold = f2_write || |owed;
  assign replay_ready = west_room && !replay_hold;
  assign replay_take = replay_valid && replay_ready;

  // West slots are counted from F1 to the port and come back one cycle after
  // the L2 takes a transfer, so that F1 never sends a beat that the skid
  // could not hold when l2_fill_ready falls.
  assign west_room = west_used != 3'(WEST_DEPTH) || fill_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_used <= '0;
    end else begin
      west_used <= west_used + 3'(f1_send || replay_take) - 3'(fill_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_inc <= 1'b0;
    end else begin
      replay_inc <= replay_take;
    end
  end

  // F2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      f2_send <= 1'b0;
      f2_write <= 1'b0;
      f2_replay <= 1'b0;
    end else begin
      f2_send <= f1_send;
      f2_write <= f1_write;
      f2_replay <= replay_take;
    end
  end

  mshr_clock_gate u_f2_gate (
    .clk     (clk),
    .en      (f1_send || f1_write),
    .test_en (scan_en),
    .gclk    (f2_gclk)
  );

  mshr_clock_gate u_f2_replay_gate (
    .clk     (clk),
    .en      (replay_take),
    .test_en (scan_en),
    .gclk    (f2_replay_gclk)
  );

  always_ff @(posedge f2_gclk) begin
    f2_entry <= f1_entry;
    f2_half <= f1_half;
    f2_last <= f1_last;
    f2_resp <= f1_resp;
    f2_sub_valid <= sub_valid;
    f2_addr <= line_addr;
    f2_be <= merged_be;
    f2_data <= merged;
    f2_sub <= sub_out;
  end

  always_ff @(posedge f2_replay_gclk) begin
    f2_replay_addr <= replay_addr;
    f2_replay_fields <= replay_fields;
  end

  // F2 bank write, only for beats that wait
  assign bank_busy[0] = f2_write && !f2_entry[0];
  assign bank_busy[1] = f2_write && f2_entry[0];
  assign buffer_write = f2_write;
  assign buffer_write_entry = f2_entry;
  assign buffer_write_beat = f2_half;
  assign buffer_write_data = f2_data;

  assign f2_landed = |(f2_select & entry_landed);

  // F3 register, never held
  assign f3_load = f2_send || f2_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= f3_load;
    end
  end

  mshr_clock_gate u_f3_gate (
    .clk     (clk),
    .en      (f3_load),
    .test_en (scan_en),
    .gclk    (f3_gclk)
  );

  mshr_clock_gate u_f3_beat_gate (
    .clk     (clk),
    .en      (f2_send),
    .test_en (scan_en),
    .gclk    (f3_beat_gclk)
  );

  mshr_clock_gate u_f3_replay_gate (
    .clk     (clk),
    .en      (f2_replay),
    .test_en (scan_en),
    .gclk    (f3_replay_gclk)
  );

  always_ff @(posedge f3_gclk) begin
    fill_ret_valid <= f2_send;
    fill_rpl_valid <= f2_replay;
    fill_beat <= f2_send && f2_half;
    fill_last <= f2_send && f2_last;
    fill_sub_valid <= f2_send ? f2_sub_valid : '0;
    f3_line_last <= f2_send && f2_last;
  end

  always_ff @(posedge f3_beat_gclk) begin
    fill_resp <= f2_landed ? RESP_UD_PD : f2_resp;
    f3_entry <= f2_entry;
    fill_addr <= f2_addr;
    fill_be <= f2_be;
    fill_data <= f2_data;
    fill_sub <= f2_sub;
  end

  always_ff @(posedge f3_replay_gclk) begin
    fill_rpl_addr <= f2_replay_addr;
    fill_rpl_sub <= SUB_W'(f2_replay_fields);
  end

  // Transfers waiting in the L2 interface, to see when the L2 takes a line's last.
  mshr_fifo #(
    .WIDTH (ENTRY_W + 1),
    .DEPTH (WEST_DEPTH)
  ) u_taken (
    .clk       (clk),
    .rst       (rst),
    .push      (fill_valid),
    .push_data ({f3_line_last, f3_entry}),
    .pop       (l2_fill_accept),
    .head_data (taken_head),
    .count     (taken_count)
  );

  assign taken_last = l2_fill_accept && taken_head[ENTRY_W] && taken_count != '0;

  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_taken
    assign taken_select[e] = taken_last && taken_head[ENTRY_W-1:0] == ENTRY_W'(e);
  end

  // CompAck once the L2 has the line
  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_ack_pick (
    .request (ack_due),
    .grant   (ack_grant)
  );

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_ack_index (
    .onehot (ack_grant),
    .index  (ack_index[$clog2(MSHR_ENTRIES)-1:0])
  );

  if ($clog2(MSHR_ENTRIES) < ENTRY_W) begin : g_ack_pad
    assign ack_index[ENTRY_W-1:$clog2(MSHR_ENTRIES)] = '0;
  end

  assign ack_load = (|ack_due) && (!txrsp_ack_valid || txrsp_ack_ready);

  always_comb begin
    ack_dbid = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      ack_dbid = ack_dbid | ({8{ack_grant[e]}} & dbid[e]);
    end
  end

  always_comb begin
    ack_flit = '0;
    ack_flit[RSP_OPCODE_LSB +: 5] = RSP_COMP_ACK;
    ack_flit[RSP_TXNID_LSB +: 8] = ack_dbid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txrsp_ack_valid <= 1'b0;
    end else if (ack_load) begin
      txrsp_ack_valid <= 1'b1;
    end else if (txrsp_ack_ready) begin
      txrsp_ack_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_ack_gate (
    .clk     (clk),
    .en      (ack_load),
    .test_en (scan_en),
    .gclk    (ack_gclk)
  );

  always_ff @(posedge ack_gclk) begin
    txrsp_ack_flit <= ack_flit;
    ack_entry <= ack_index;
  end

  // The line counts as returned once the L2 has its last transfer, and the
  // entry is freed after its CompAck has left as well.
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_returned
    assign returned_set[e] = taken_select[e];
    assign free_ready[e] = entry_returned[e] && ack_sent[e] && drain[e] == '0 && !entry_deferred[e];
  end

  // returned entries still waiting for requests
  always_comb begin
    drain_wait = 1'b0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      drain_wait = drain_wait || drain[e] != '0;
    end
  end

  // one entry freed a cycle
  assign free_valid = |free_ready;

  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_free_pick (
    .request (free_ready),
    .grant   (free)
  );

  // per-entry fill state
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_entry
    logic       response_gclk;
    logic       response_write;
    logic [7:0] response_dbid;
    logic [2:0] response_grant;

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (rst || alloc[e]) begin
          arrived[h][e] <= 1'b0;
          have[h][e] <= 1'b0;
          sent[h][e] <= 1'b0;
        end else begin
          if (fill_f0 && dat_select[e] && dat_beat == 1'(h)) begin
            arrived[h][e] <= 1'b1;
          end
          if ((f2_write && f2_select[e] && f2_half == 1'(h)) || comp_close[e]) begin
            have[h][e] <= 1'b1;
          end
          if (f1_send && f1_select[e] && f1_half == 1'(h)) begin
            sent[h][e] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || alloc[e]) begin
        first_half[e] <= 1'b0;
        dataless[e] <= 1'b0;
        ack_due[e] <= 1'b0;
        ack_sent[e] <= 1'b0;
      end else begin
        if (fill_first[e]) begin
          first_half[e] <= dat_beat;
        end
        if (comp_close[e]) begin
          dataless[e] <= 1'b1;
        end
        if (taken_select[e]) begin
          ack_due[e] <= 1'b1;
        end else if (ack_load && ack_grant[e]) begin
          ack_due[e] <= 1'b0;
        end
        if (txrsp_ack_valid && txrsp_ack_ready && ack_entry == ENTRY_W'(e)) begin
          ack_sent[e] <= 1'b1;
        end
      end
    end

    // requests still to pass R2 before the entry may be freed
    always_ff @(posedge clk) begin
      if (rst) begin
        drain[e] <= '0;
      end else if (taken_select[e]) begin
        drain[e] <= drain_count;
      end else if (request_pass && drain[e] != '0) begin
        drain[e] <= drain[e] - 3'd1;
      end
    end

    // DBID and granted state of the first beat or the Comp
    assign response_write = fill_first[e] || comp_close[e];

    mshr_clock_gate u_response_gate (
      .clk     (clk),
      .en      (response_write),
      .test_en (scan_en),
      .gclk    (response_gclk)
    );

    always_ff @(posedge response_gclk) begin
      response_dbid <= fill_first[e] ? dat_dbid : rxrsp_flit[RSP_DBID_LSB +: 8];
      response_grant <= fill_first[e] ? dat_resp : rxrsp_flit[RSP_RESP_LSB +: 3];
    end

    assign dbid[e] = response_dbid;
    assign grant[e] = response_grant;
  end

endmodule
