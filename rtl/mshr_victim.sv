// Victim entries, victim buffer and write-back sequencing.
// A victim takes a free entry and its CAM address in the cycle it leaves V0,
// and each half is written into the buffer one cycle later. WriteBackFull goes
// out once both halves are in, and CopyBackWrData after CompDBIDResp. Snoop
// answers from the buffer wait in a small queue and go before write-backs on
// the buffer's read port.
module mshr_victim
  import mshr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // V0, from the L2 interface
  input  logic                                 vic_valid,
  input  logic                                 vic_snoop,
  input  logic                                 vic_beat,
  input  logic [LINE_ADDR_W-1:0]               vic_addr,
  input  logic [DATA_W-1:0]                    vic_data,
  output logic                                 vic_victim_ready,
  output logic                                 victim_ready_next,
  output logic                                 v0_accept,
  output logic                                 v1_first,
  output logic [LINE_ADDR_W-1:0]               v1_addr,

  // entries and CAM
  output logic [VICTIM_ENTRIES-1:0]            next_victim,
  output logic [VICTIM_ENTRIES-1:0]            cam_write,
  output logic [VICTIM_ENTRIES-1:0]            cam_read,
  input  logic [LINE_ADDR_W-1:0]               cam_read_addr,
  output logic [VICTIM_ENTRIES-1:0]            victim_valid,
  output logic [VICTIM_ENTRIES-1:0]            victim_snoopable,
  output logic [VICTIM_ENTRIES*2-1:0]          victim_effect,

  // snoop answers from the buffer
  input  logic                                 s2_answer,
  input  logic [VICTIM_ENTRIES-1:0]            s2_answer_select,
  input  logic [VICTIM_W-1:0]                  s2_answer_victim,
  input  logic [7:0]                           s2_answer_txnid,
  input  logic [2:0]                           s2_answer_resp,
  input  logic [1:0]                           s2_answer_effect,
  input  logic                                 s2_invalidate,
  input  logic                                 cross_answer,
  input  logic [7:0]                           cross_answer_txnid,
  input  logic [2:0]                           cross_answer_resp,
  input  logic [1:0]                           cross_answer_effect,
  input  logic                                 cross_invalidate,
  output logic                                 answer_room,

  // CompDBIDResp
  input  logic                                 rxrsp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RSP_FLIT_W-1:0]                rxrsp_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                 rsp_dbid_ok,

  // fabric
  output logic                                 txreq_wb_valid,
  input  logic                                 txreq_wb_ready,
  output logic [REQ_FLIT_W-1:0]                txreq_wb_flit,
  output logic                                 txdat_vsnp_valid,
  input  logic                                 txdat_vsnp_ready,
  output logic [DAT_FLIT_W-1:0]                txdat_vsnp_flit,
  output logic                                 txdat_wb_valid,
  input  logic                                 txdat_wb_ready,
  output logic [DAT_FLIT_W-1:0]                txdat_wb_flit,

  // credits and readback
  output logic                                 vic_credit_return,
  output logic [VICTIM_ENTRIES*6-1:0]          victim_state,
  output logic [5:0]                           victims_used
);

  localparam int ANSWER_DEPTH = 4;
  localparam int ANSWER_W = VICTIM_W + 8 + 3;

  // entry state
  logic [1:0]                  state [VICTIM_ENTRIES];
  logic [1:0]                  effect [VICTIM_ENTRIES];
  logic [1:0]                  halves [VICTIM_ENTRIES];
  logic [VICTIM_ENTRIES-1:0]   wb_sent;
  logic [VICTIM_ENTRIES-1:0]   copy_started;
  logic [VICTIM_ENTRIES-1:0]   done;
  logic [VICTIM_ENTRIES-1:0]   answer_pending;
  logic [7:0]                  dbid [VICTIM_ENTRIES];

  // V0 and V1
  logic                        v0_take;
  logic [VICTIM_W-1:0]         next_index;
  logic [VICTIM_W-1:0]         current_victim;
  logic                        v1_valid;
  logic [VICTIM_W-1:0]         v1_victim;
  logic                        v1_beat;
  logic [DATA_W-1:0]           v1_data;
  logic                        v1_gclk;
  logic [VICTIM_ENTRIES-1:0]   v1_select;

  // answer queue
  logic [ANSWER_W-1:0]         answer_slot [ANSWER_DEPTH];
  logic [1:0]                  answer_head;
  logic [1:0]                  answer_tail;
  logic [2:0]                  answer_count;
  logic                        answer_beat;
  logic                        answer_valid;
  logic [ANSWER_W-1:0]         answer;
  logic [VICTIM_W-1:0]         answer_victim;
  logic [7:0]                  answer_txnid;
  logic [2:0]                  answer_resp;
  logic                        answer_issue;
  logic                        answer_ready;
  logic [VICTIM_ENTRIES-1:0]   first_written;
  logic                        answer_pop;
  logic [ANSWER_W-1:0]         s2_entry;
  logic [ANSWER_W-1:0]         cross_entry;
  logic [VICTIM_ENTRIES-1:0]   answer_done;
  logic [VICTIM_ENTRIES-1:0]   s2_select;

  // write-backs
  logic [VICTIM_ENTRIES-1:0]   wb_due;
  logic [VICTIM_ENTRIES-1:0]   wb_grant;
  logic [VICTIM_W-1:0]         wb_index;
  logic                        wb_load;
  logic [REQ_FLIT_W-1:0]       wb_flit;
  logic                        rsp_dbid;
  logic [VICTIM_W-1:0]         rsp_victim;
  logic [VICTIM_ENTRIES-1:0]   rsp_select;
  logic [VICTIM_ENTRIES-1:0]   copy_due;
  logic [VICTIM_ENTRIES-1:0]   copy_grant;
  logic [VICTIM_ENTRIES-1:0]   copy_grant_any;
  logic [VICTIM_ENTRIES-1:0]   copy_grant_next;
  logic [VICTIM_ENTRIES-1:0]   copy_above;
  logic [VICTIM_ENTRIES-1:0]   copy_next;
  logic [VICTIM_W-1:0]         copy_index;
  logic                        copy_start;
  logic [1:0]                  copy_effect;
  logic [7:0]                  copy_dbid;
  logic                        copy_active;
  logic [VICTIM_W-1:0]         copy_victim;
  logic                        copy_beat;
  logic [7:0]                  copy_txnid;
  logic [2:0]                  copy_resp;
  logic                        copy_no_data;
  logic                        copy_issue;
  logic [VICTIM_W-1:0]         wb_data_victim;
  logic [VICTIM_ENTRIES-1:0]   copy_finished;

  // buffer read port
  logic                        read_enable;
  logic [5:0]                  read_word;
  logic [DATA_W-1:0]           read_data;
  logic                        read_pending;
  logic                        read_for_answer;
  logic                        read_beat;
  logic [7:0]                  read_txnid;
  logic [2:0]                  read_resp;
  logic                        read_no_data;
  logic [VICTIM_W-1:0]         read_victim;
  logic                        read_busy;
  logic                        vsnp_load;
  logic                        wbdat_load;
  logic [DAT_FLIT_W-1:0]       read_flit;
  logic                        wb_request_gclk;
  logic                        vsnp_gclk;
  logic                        wb_data_gclk;

  // free
  logic [VICTIM_ENTRIES-1:0]   free_ready;
  logic [VICTIM_ENTRIES-1:0]   free_grant;

  // V0 take
  assign v0_take = vic_valid && !vic_snoop && vic_victim_ready;
  assign v0_accept = v0_take && !vic_beat;
  assign vic_victim_ready = answer_count != 3'(ANSWER_DEPTH);

  // The queue cannot fill in the next cycle when it holds at most one answer,
  // or at most three with no first half in V1 to cross a snoop, because an S2
  // answer needs answer_room. Pops are left out so that the bound comes from
  // registers alone.
  assign victim_ready_next = answer_count <= 3'd1 || (answer_count < 3'(ANSWER_DEPTH) && !v1_first);

  // Once its write-back data has left, a victim no longer answers snoops, so
  // S2 never queues an answer for an entry that is being freed.
  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_vector
    assign victim_valid[j] = state[j] != VICTIM_FREE;
    assign victim_snoopable[j] = victim_valid[j] && !done[j];
    assign first_written[j] = halves[j][0];
  end

  // allocation, a free entry always exists because the L2 is credited
  mshr_pick #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_next_pick (
    .request (~victim_valid),
    .grant   (next_victim)
  );

  mshr_encode #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_next_index (
    .onehot (next_victim),
    .index  (next_index)
  );

  assign cam_write = v0_accept ? next_victim : '0;

  always_ff @(posedge clk) begin
    if (v0_accept) begin
      current_victim <= next_index;
    end
  end

  // V1, buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= v0_take;
    end
  end

  always_ff @(posedge clk) begin
    if (v0_take) begin
      v1_victim <= vic_beat ? current_victim : next_index;
      v1_beat <= vic_beat;
    end
  end

  mshr_clock_gate u_v1_gate (
    .clk     (clk),
    .en      (v0_take),
    .test_en (scan_en),
    .gclk    (v1_gclk)
  );

  always_ff @(posedge v1_gclk) begin
    v1_data <= vic_data;
    v1_addr <= vic_addr;
  end

  assign v1_first = v1_valid && !v1_beat;

  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_v1_select
    assign v1_select[j] = v1_valid && v1_victim == VICTIM_W'(j);
    assign s2_select[j] = s2_answer && s2_answer_victim == VICTIM_W'(j);
    assign rsp_select[j] = rsp_dbid && rsp_victim == VICTIM_W'(j);
  end

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic [63:0] rdata;

    mshr_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_word),
      .rdata (rdata),
      .wen   (v1_valid),
      .waddr ({v1_victim, v1_beat}),
      .wdata (v1_data[k*64 +: 64]),
      .wmask ('1)
    );

    assign read_data[k*64 +: 64] = rdata;
  end

  // answer queue, two pushes a cycle
  assign s2_entry = {s2_answer_victim, s2_answer_txnid, s2_answer_resp};
  assign cross_entry = {v1_victim, cross_answer_txnid, cross_answer_resp};
  assign answer_room = answer_count <= 3'(ANSWER_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_tail <= '0;
      answer_head <= '0;
      answer_count <= '0;
      answer_beat <= 1'b0;
    end else begin
      answer_tail <= answer_tail + 2'(s2_answer) + 2'(cross_answer);
      answer_count <= answer_count + 3'(s2_answer) + 3'(cross_answer) - 3'(answer_pop);
      if (answer_pop) begin
        answer_head <= answer_head + 2'd1;
      end
      if (answer_issue) begin
        answer_beat <= !answer_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_answer) begin
      answer_slot[answer_tail] <= s2_entry;
    end
    if (cross_answer) begin
      answer_slot[answer_tail + 2'(s2_answer)] <= cross_entry;
    end
  end

  // An answer decided in S2 reads the buffer in the same cycle when nothing waits.
  assign answer_valid = answer_count != '0 || s2_answer;
  assign answer = (answer_count != '0) ? answer_slot[answer_head] : s2_entry;
  assign answer_victim = answer[ANSWER_W-1 -: VICTIM_W];
  assign answer_txnid = answer[10:3];
  assign answer_resp = answer[2:0];
  assign answer_ready = (answer_count != '0) ? halves[answer_victim][answer_beat] : |(s2_answer_select & first_written);
  assign answer_issue = answer_valid && answer_ready && !read_busy;
  assign answer_pop = answer_issue && answer_beat;

  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_answer_done
    assign answer_done[j] = answer_pop && answer_victim == VICTIM_W'(j);
  end

  // WriteBackFull once both halves are in
  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_wb_due
    assign wb_due[j] = state[j] == VICTIM_WAITING && halves[j] == 2'b11 && !wb_sent[j];
    assign copy_due[j] = state[j] == VICTIM_SENDING && !copy_started[j];
  end

  mshr_pick #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_wb_pick (
    .request (wb_due),
    .grant   (wb_grant)
  );

  mshr_encode #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_wb_index (
    .onehot (wb_grant),
    .index  (wb_index)
  );

  assign wb_load = (|wb_due) && (!txreq_wb_valid || txreq_wb_ready);
  assign cam_read = wb_load ? wb_grant : '0;

  always_comb begin
    wb_flit = '0;
    wb_flit[REQ_OPCODE_LSB +: 7] = REQ_WRITE_BACK_FULL;
    wb_flit[REQ_TXNID_LSB +: 8] = {3'b100, wb_index};
    wb_flit[REQ_ADDR_LSB +: LINE_ADDR_W] = cam_read_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txreq_wb_valid <= 1'b0;
    end else if (wb_load) begin
      txreq_wb_valid <= 1'b1;
    end else if (txreq_wb_ready) begin
      txreq_wb_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_wb_request_gate (
    .clk     (clk),
    .en      (wb_load),
    .test_en (scan_en),
    .gclk    (wb_request_gclk)
  );

  always_ff @(posedge wb_request_gclk) begin
    txreq_wb_flit <= wb_flit;
  end

  // CompDBIDResp
  assign rsp_victim = rxrsp_flit[RSP_TXNID_LSB +: VICTIM_W];
  assign rsp_dbid = rxrsp_valid
                 && rxrsp_flit[RSP_OPCODE_LSB +: 5] == RSP_COMP_DBID_RESP
                 && rxrsp_flit[RSP_TXNID_LSB + VICTIM_W +: 3] == 3'b100
                 && state[rsp_victim] == VICTIM_WAITING
                 && wb_sent[rsp_victim];
  assign rsp_dbid_ok = rsp_dbid;

  // CopyBackWrData, one victim at a time. The pick goes round the entries
  // from the one after the last started, because a fixed order lets new
  // victims in low entries starve the others while TX DAT is busy.
  mshr_pick #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_copy_pick (
    .request (copy_due),
    .grant   (copy_grant_any)
  );

  mshr_pick #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_copy_pick_next (
    .request (copy_due & copy_next),
    .grant   (copy_grant_next)
  );

  assign copy_grant = (|(copy_due & copy_next)) ? copy_grant_next : copy_grant_any;

  always_comb begin
    copy_above = copy_grant;
    for (int step = 1; step < VICTIM_ENTRIES; step = step * 2) begin
      copy_above = copy_above | (copy_above << step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_next <= '0;
    end else if (copy_start) begin
      copy_next <= copy_above << 1;
    end
  end

  mshr_encode #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_copy_index (
    .onehot (copy_grant),
    .index  (copy_index)
  );

  // The next victim starts as the current one reads its last beat, so the
  // write-back data stream has no gap between victims.
  assign copy_start = (!copy_active || (copy_issue && copy_beat)) && (|copy_due);
  assign copy_dbid = dbid[copy_index];

  // The snoop effect is taken as each beat is read, so a snoop that lands
  // after CompDBIDResp still shapes the write-back.
  assign copy_effect = effect[copy_victim];
  assign copy_resp = (copy_effect == 2'd0) ? RESP_UD_PD : (copy_effect == 2'd1) ? RESP_SC : RESP_I;
  assign copy_no_data = copy_effect == 2'd2;
  assign copy_issue = copy_active && !answer_issue && !read_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_beat <= 1'b0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_beat <= 1'b0;
    end else if (copy_issue) begin
      copy_active <= !copy_beat;
      copy_beat <= !copy_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_victim <= copy_index;
      copy_txnid <= copy_dbid;
    end
  end

  // buffer read port, snoop answers first
  assign read_enable = answer_issue || copy_issue;
  assign read_word = answer_issue ? {answer_victim, answer_beat} : {copy_victim, copy_beat};

  // The macro holds its read data until the next read, so a read waits while
  // the data of the previous one has no register to go to.
  assign vsnp_load = read_pending && read_for_answer && (!txdat_vsnp_valid || txdat_vsnp_ready);
  assign wbdat_load = read_pending && !read_for_answer && (!txdat_wb_valid || txdat_wb_ready);
  assign read_busy = read_pending && !vsnp_load && !wbdat_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable || read_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_for_answer <= answer_issue;
      read_beat <= answer_issue ? answer_beat : copy_beat;
      read_txnid <= answer_issue ? answer_txnid : copy_txnid;
      read_resp <= answer_issue ? answer_resp : copy_resp;
      read_no_data <= !answer_issue && copy_no_data;
      read_victim <= copy_victim;
    end
  end

  always_comb begin
    read_flit = '0;
    read_flit[DAT_OPCODE_LSB +: 4] = read_for_answer ? DAT_SNP_RESP_DATA : DAT_COPY_BACK_WR_DATA;
    read_flit[DAT_TXNID_LSB +: 8] = read_txnid;
    read_flit[DAT_RESP_LSB +: 3] = read_resp;
    read_flit[DAT_DATAID_BIT] = read_beat;
    read_flit[DAT_BE_LSB +: BE_W] = {BE_W{!read_no_data}};
    read_flit[DAT_DATA_LSB +: DATA_W] = read_data;
  end

  // S3 answer register and write-back data register
  always_ff @(posedge clk) begin
    if (rst) begin
      txdat_vsnp_valid <= 1'b0;
      txdat_wb_valid <= 1'b0;
    end else begin
      if (vsnp_load) begin
        txdat_vsnp_valid <= 1'b1;
      end else if (txdat_vsnp_ready) begin
        txdat_vsnp_valid <= 1'b0;
      end
      if (wbdat_load) begin
        txdat_wb_valid <= 1'b1;
      end else if (txdat_wb_ready) begin
        txdat_wb_valid <= 1'b0;
      end
    end
  end

  mshr_clock_gate u_vsnp_gate (
    .clk     (clk),
    .en      (vsnp_load),
    .test_en (scan_en),
    .gclk    (vsnp_gclk)
  );

  always_ff @(posedge vsnp_gclk) begin
    txdat_vsnp_flit <= read_flit;
  end

  mshr_clock_gate u_wb_data_gate (
    .clk     (clk),
    .en      (wbdat_load),
    .test_en (scan_en),
    .gclk    (wb_data_gclk)
  );

  always_ff @(posedge wb_data_gclk) begin
    txdat_wb_flit <= read_flit;
    wb_data_victim <= read_victim;
  end

  // the second beat has left for the fabric
  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_copy_finished
    assign copy_finished[j] = txdat_wb_valid && txdat_wb_ready
                           && txdat_wb_flit[DAT_DATAID_BIT]
                           && wb_data_victim == VICTIM_W'(j);
    assign free_ready[j] = done[j] && !answer_pending[j];
  end

  // free one entry a cycle and return its credit
  mshr_pick #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_free_pick (
    .request (free_ready),
    .grant   (free_grant)
  );

  assign vic_credit_return = |free_ready;

  // per-entry state
  for (genvar j = 0; j < VICTIM_ENTRIES; j++) begin : g_entry
    logic       dbid_gclk;
    logic [7:0] entry_dbid;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[j] <= VICTIM_FREE;
        effect[j] <= 2'd0;
        halves[j] <= 2'b00;
        wb_sent[j] <= 1'b0;
        copy_started[j] <= 1'b0;
        done[j] <= 1'b0;
      end else if (free_grant[j]) begin
        state[j] <= VICTIM_FREE;
        effect[j] <= 2'd0;
        halves[j] <= 2'b00;
        wb_sent[j] <= 1'b0;
        copy_started[j] <= 1'b0;
        done[j] <= 1'b0;
      end else begin
        if (cam_write[j]) begin
          state[j] <= VICTIM_WAITING;
        end else if (rsp_select[j]) begin
          state[j] <= VICTIM_SENDING;
        end

        if (s2_select[j]) begin
          effect[j] <= s2_answer_effect;
        end else if (s2_invalidate && s2_answer_select[j]) begin
          effect[j] <= 2'd2;
        end else if ((cross_answer || cross_invalidate) && v1_select[j]) begin
          effect[j] <= cross_answer_effect;
        end

        if (v1_select[j]) begin
          halves[j][v1_beat] <= 1'b1;
        end
        if (cam_read[j]) begin
          wb_sent[j] <= 1'b1;
        end
        if (copy_start && copy_grant[j]) begin
          copy_started[j] <= 1'b1;
        end
        if (copy_finished[j]) begin
          done[j] <= 1'b1;
        end
      end
    end

    // an answer queued for this victim holds off its free
    always_ff @(posedge clk) begin
      if (rst) begin
        answer_pending[j] <= 1'b0;
      end else if (s2_select[j] || (cross_answer && v1_select[j])) begin
        answer_pending[j] <= 1'b1;
      end else if (answer_done[j]) begin
        answer_pending[j] <= 1'b0;
      end
    end

    mshr_clock_gate u_dbid_gate (
      .clk     (clk),
      .en      (rsp_select[j]),
      .test_en (scan_en),
      .gclk    (dbid_gclk)
    );

    always_ff @(posedge dbid_gclk) begin
      entry_dbid <= rxrsp_flit[RSP_DBID_LSB +: 8];
    end

    assign dbid[j] = entry_dbid;

    assign victim_effect[j*2 +: 2] = effect[j];
    assign victim_state[j*6 +: 6] = {halves[j], effect[j], state[j]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victims_used <= '0;
    end else if (v0_accept && !vic_credit_return) begin
      victims_used <= victims_used + 6'd1;
    end else if (vic_credit_return && !v0_accept) begin
      victims_used <= victims_used - 6'd1;
    end
  end

endmodule
