// The snoop pipeline answers each fabric snoop from a victim, defers it in a
// filled entry, or forwards it to the L2. When S2 cannot go ahead, its snoop
// searches again in the next cycle, so a held snoop never acts on a stale
// match. A victim accepted while a forwarded snoop of its line is unanswered
// takes over that snoop's answer, and the L2's later answer is dropped. Until
// that answer has arrived, requests for the line are replayed.
module mshr_snoop
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // S0, from the fabric interface
  input  logic                                rxsnp_valid,
  output logic                                rxsnp_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SNP_FLIT_W-1:0]               rxsnp_flit,
  // verilator lint_on UNUSEDSIGNAL

  // east search, one key for each half of the CAM
  output logic [LINE_ADDR_W-1:0]              east_entry_key,
  output logic [LINE_ADDR_W-1:0]              east_victim_key,
  input  logic [MSHR_ENTRIES-1:0]             east_entry_match,
  input  logic [VICTIM_ENTRIES-1:0]           east_victim_match,

  // request in R1, and its match with the forwarded snoops, for R2
  input  logic [LINE_ADDR_W-1:0]              request_key,
  output logic                                request_table_hit,

  // victim taken from V0 in this cycle, and the first half of one in V1
  input  logic                                v0_accept,
  input  logic [LINE_ADDR_W-1:0]              vic_addr,
  input  logic [VICTIM_ENTRIES-1:0]           next_victim,
  input  logic                                v1_first,
  input  logic [LINE_ADDR_W-1:0]              v1_addr,

  // victim entries
  input  logic [VICTIM_ENTRIES-1:0]           victim_valid,
  input  logic [VICTIM_ENTRIES*2-1:0]         victim_effect,
  input  logic                                answer_room,
  output logic                                s2_answer,
  output logic [VICTIM_ENTRIES-1:0]           s2_answer_select,
  output logic [VICTIM_W-1:0]                 s2_answer_victim,
  output logic [7:0]                          s2_answer_txnid,
  output logic [2:0]                          s2_answer_resp,
  output logic [1:0]                          s2_answer_effect,
  output logic                                s2_invalidate,
  output logic                                cross_answer,
  output logic [7:0]                          cross_answer_txnid,
  output logic [2:0]                          cross_answer_resp,
  output logic [1:0]                          cross_answer_effect,
  output logic                                cross_invalidate,

  // miss entries
  input  logic [MSHR_ENTRIES-1:0]             entry_filled,
  input  logic [MSHR_ENTRIES-1:0]             entry_deferred,
  input  logic [MSHR_ENTRIES-1:0]             entry_returned,
  input  logic [MSHR_ENTRIES*5-1:0]           entry_defer_op,
  input  logic [MSHR_ENTRIES*8-1:0]           entry_defer_txnid,
  output logic [MSHR_ENTRIES-1:0]             defer,
  output logic [4:0]                          defer_op,
  output logic [7:0]                          defer_txnid,
  output logic [MSHR_ENTRIES-1:0]             defer_taken,

  // entry address read for a deferred snoop
  output logic [MSHR_ENTRIES-1:0]             defer_read_select,
  output logic                                read_port_busy,
  input  logic [LINE_ADDR_W-1:0]              read_addr,

  // snoops forwarded to the L2
  output logic                                snp_valid,
  input  logic                                snp_ready,
  output logic [LINE_ADDR_W-1:0]              snp_addr,
  output logic [4:0]                          snp_op,
  output logic [FWD_ID_W-1:0]                 snp_id,

  // L2 answers
  input  logic                                snprsp_valid,
  output logic                                snprsp_ready,
  input  logic [FWD_ID_W-1:0]                 snprsp_id,
  input  logic [2:0]                          snprsp_resp,
  input  logic                                vic_valid,
  input  logic                                vic_snoop,
  input  logic                                vic_beat,
  input  logic [FWD_ID_W-1:0]                 vic_snp_id,
  input  logic [2:0]                          vic_resp,
  input  logic [DATA_W-1:0]                   vic_data,
  output logic                                vic_snoop_ready,

  // fabric responses
  output logic                                txrsp_snp_valid,
  input  logic                                txrsp_snp_ready,
  output logic [RSP_FLIT_W-1:0]               txrsp_snp_flit,
  output logic                                txdat_l2snp_valid,
  input  logic                                txdat_l2snp_ready,
  output logic [DAT_FLIT_W-1:0]               txdat_l2snp_flit,

  // status
  output logic [3:0]                          fwd_used,
  output logic [1:0]                          err_snprsp_inc
);

  localparam logic [1:0] EFFECT_SHARED = 2'd1;
  localparam logic [1:0] EFFECT_INVALID = 2'd2;

  // S1
  logic                          retry_next;
  logic                          replay_next;
  logic                          select_retry;
  (* keep *) logic               select_replay;
  (* keep *) logic               select_stored;
  (* keep *) logic               entry_select_retry;
  (* keep *) logic               entry_select_replay;
  (* keep *) logic               entry_select_stored;
  (* keep *) logic               victim_select_retry;
  (* keep *) logic               victim_select_replay;
  (* keep *) logic               victim_select_stored;
  logic [LINE_ADDR_W-1:0]        fabric_addr;
  logic [LINE_ADDR_W-1:0]        s1_addr;
  logic [4:0]                    s1_op;
  logic [7:0]                    s1_txnid;
  logic                          take_snoop;
  logic                          take_replay;
  logic [VICTIM_ENTRIES-1:0]     s1_victim_match;

  // S2
  logic                          s2_valid;
  logic                          s2_retry;
  logic [LINE_ADDR_W-1:0]        s2_addr;
  logic [4:0]                    s2_op;
  logic                          s2_make_invalid;
  logic [7:0]                    s2_txnid;
  logic [MSHR_ENTRIES-1:0]       s2_entry_match;
  logic [VICTIM_ENTRIES-1:0]     s2_victim_match;
  logic                          s2_active;
  logic                          s2_free;
  logic                          s2_proceed;
  logic [VICTIM_ENTRIES-1:0]     victim_live;
  logic                          victim_hit;
  logic [1:0]                    effect;
  logic                          invalidating;
  logic                          defer_hit;
  logic                          wait_hit;
  logic                          answer_dataless;
  logic                          answer_data;
  logic                          do_defer;
  logic                          do_forward;
  logic                          lane_free;
  logic                          lane_free_for_s2;
  logic                          s2_lane;
  logic                          snp_free;

  // forwarded snoops
  logic [FWD_SNOOPS-1:0]         fwd_valid;
  logic [FWD_SNOOPS-1:0]         fwd_answered;
  logic [LINE_ADDR_W-1:0]        fwd_addr [FWD_SNOOPS];
  logic [7:0]                    fwd_txnid [FWD_SNOOPS];
  logic [FWD_SNOOPS-1:0]         fwd_invalidating;
  logic [FWD_SNOOPS-1:0]         fwd_make_invalid;
  logic [FWD_SNOOPS-1:0]         fwd_grant;
  logic [FWD_ID_W-1:0]           fwd_index;
  logic                          fwd_free_any;
  logic [FWD_SNOOPS-1:0]         fwd_alloc;
  logic [FWD_SNOOPS-1:0]         fwd_release;
  logic [FWD_SNOOPS-1:0]         fwd_answer_end;
  logic [FWD_SNOOPS-1:0]         fwd_due_end;

  // requests behind forwarded snoops
  logic [FWD_SNOOPS-1:0]         request_match;

  // crossings with a victim in V1
  logic [FWD_SNOOPS-1:0]         table_cross;
  logic [FWD_SNOOPS-1:0]         table_cross_data;
  logic [7:0]                    table_cross_txnid;
  logic                          cross_invalidating;

  // SnpResp I owed for a SnpMakeInvalid that a victim crossed
  logic [FWD_SNOOPS-1:0]         fwd_due;
  logic [FWD_SNOOPS-1:0]         fwd_late;
  logic                          due_any;
  logic [FWD_SNOOPS-1:0]         due_grant;
  logic [7:0]                    due_txnid;
  logic                          due_send;

  // L2 answers
  logic                          rsp_known;
  logic [LINE_ADDR_W-1:0]        rsp_line;
  logic                          rsp_victim_clear;
  logic                          rsp_answered;
  logic [7:0]                    rsp_txnid;
  logic                          rsp_take;
  logic                          rsp_send;
  logic                          dat_known;
  logic                          dat_id_known;
  logic                          dat_dropping;
  logic                          dat_answered;
  logic [7:0]                    dat_txnid;
  logic                          dat_take;
  logic                          dat_send;
  logic                          lane_load;
  logic [RSP_FLIT_W-1:0]         lane_flit;
  logic [DAT_FLIT_W-1:0]         l2snp_flit;
  logic                          s2_gclk;
  logic                          snp_gclk;
  logic                          lane_gclk;
  logic                          l2snp_gclk;
  logic                          replay_gclk;

  // deferred snoops
  logic                          replay_valid;
  logic [LINE_ADDR_W-1:0]        replay_addr;
  logic [4:0]                    replay_op;
  logic [7:0]                    replay_txnid;
  logic [MSHR_ENTRIES-1:0]       replay_candidates;
  logic [MSHR_ENTRIES-1:0]       replay_grant;
  logic                          replay_pick;
  logic                          replay_select_valid;
  logic [MSHR_ENTRIES-1:0]       replay_select;
  logic [4:0]                    replay_pick_op;
  logic [7:0]                    replay_pick_txnid;

  function automatic logic is_invalidating(input logic [4:0] op);
    return op == SNP_UNIQUE || op == SNP_CLEAN_INVALID || op == SNP_MAKE_INVALID;
  endfunction

  // S1 select
  // The source of the S1 key is registered one cycle ahead, so each key bit
  // is a single AND-OR of flops. s2_retry is only ever set while s2_valid
  // holds, so it selects the held snoop by itself. The fabric's snoop is
  // selected while select_stored is low, so that flags of all zeros, as
  // before any reset, select it just as s2_retry and replay_valid do.
  assign retry_next = !s2_retry && !s2_free;
  assign replay_next = replay_select_valid || (replay_valid && !take_replay);
  assign select_retry = s2_retry;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      select_replay <= 1'b0;
      select_stored <= 1'b0;
    end else begin
      select_replay <= !retry_next && replay_next;
      select_stored <= retry_next || replay_next;
    end
  end

  // S1 key, a held snoop first, then a deferred one, then the fabric's
  assign fabric_addr = rxsnp_flit[SNP_ADDR_LSB +: LINE_ADDR_W];

  assign s1_addr = ({LINE_ADDR_W{select_retry}} & s2_addr)
                 | ({LINE_ADDR_W{select_replay}} & replay_addr)
                 | ({LINE_ADDR_W{!select_stored}} & fabric_addr);
  assign s1_op = ({5{select_retry}} & s2_op)
               | ({5{select_replay}} & replay_op)
               | ({5{!select_stored}} & rxsnp_flit[SNP_OPCODE_LSB +: 5]);
  assign s1_txnid = ({8{select_retry}} & s2_txnid)
                  | ({8{select_replay}} & replay_txnid)
                  | ({8{!select_stored}} & rxsnp_flit[SNP_TXNID_LSB +: 8]);

  // key copies for the CAM halves
  // Each half of the CAM gets its own copy of the select flags and of the key,
  // so that one key net drives 32 compares and not 64. Every register of equal
  // next state, the S2 register and the flags above among them, carries keep:
  // synthesis merges a kept register into an equal one that is not kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_select_retry <= 1'b0;
      entry_select_replay <= 1'b0;
      entry_select_stored <= 1'b0;
    end else begin
      entry_select_retry <= retry_next;
      entry_select_replay <= !retry_next && replay_next;
      entry_select_stored <= retry_next || replay_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_select_retry <= 1'b0;
      victim_select_replay <= 1'b0;
      victim_select_stored <= 1'b0;
    end else begin
      victim_select_retry <= retry_next;
      victim_select_replay <= !retry_next && replay_next;
      victim_select_stored <= retry_next || replay_next;
    end
  end

  assign east_entry_key = ({LINE_ADDR_W{entry_select_retry}} & s2_addr)
                        | ({LINE_ADDR_W{entry_select_replay}} & replay_addr)
                        | ({LINE_ADDR_W{!entry_select_stored}} & fabric_addr);
  assign east_victim_key = ({LINE_ADDR_W{victim_select_retry}} & s2_addr)
                         | ({LINE_ADDR_W{victim_select_replay}} & replay_addr)
                         | ({LINE_ADDR_W{!victim_select_stored}} & fabric_addr);

  assign s1_victim_match = east_victim_match | ((v0_accept && vic_addr == s1_addr) ? next_victim : '0);

  assign rxsnp_ready = !select_stored && s2_free;
  assign take_snoop = rxsnp_valid && rxsnp_ready;
  assign take_replay = select_replay && s2_free;

  // S2 register
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_retry <= 1'b0;
    end else begin
      if (!s2_retry && s2_free) begin
        s2_valid <= take_snoop || take_replay;
      end
      s2_retry <= retry_next;
    end
  end

  mshr_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (select_retry || take_snoop || take_replay),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_addr <= s1_addr;
    s2_op <= s1_op;
    s2_make_invalid <= s1_op == SNP_MAKE_INVALID;
    s2_txnid <= s1_txnid;
    s2_entry_match <= east_entry_match;
    s2_victim_match <= s1_victim_match;
  end

  // S2 decision
  assign s2_active = s2_valid && !s2_retry;
  assign victim_live = s2_victim_match & victim_valid;
  assign victim_hit = |victim_live;

  always_comb begin
    effect = '0;
    for (int j = 0; j < VICTIM_ENTRIES; j++) begin
      effect = effect | ({2{victim_live[j]}} & victim_effect[j*2 +: 2]);
    end
  end

  assign invalidating = is_invalidating(s2_op);
  assign defer_hit = |(s2_entry_match & entry_filled);
  assign wait_hit = |(s2_entry_match & entry_deferred & ~entry_returned);

  // SnpMakeInvalid takes SnpResp I from every victim, and its dirty data is
  // dropped with the write-back's byte enables.
  assign answer_dataless = victim_hit && (effect == EFFECT_INVALID || s2_make_invalid);
  assign answer_data = victim_hit && effect != EFFECT_INVALID && !s2_make_invalid;
  assign do_defer = !victim_hit && defer_hit;
  assign do_forward = !victim_hit && !defer_hit && !wait_hit;

  // Lane 1 takes a crossing's SnpResp first, then S2's, then an L2 answer.
  // S2 goes ahead of the L2 because every snoop behind it waits with it,
  // while an L2 answer held for a cycle catches up in lane 1's spare cycles.
  assign lane_free = !txrsp_snp_valid || txrsp_snp_ready;
  assign lane_free_for_s2 = lane_free && !due_any;
  assign s2_lane = s2_active && answer_dataless;
  assign snp_free = !snp_valid || snp_ready;

  assign s2_proceed = s2_active && ((answer_dataless && lane_free_for_s2)
                                 || (answer_data && answer_room)
                                 || do_defer
                                 || (do_forward && fwd_free_any && snp_free));
  assign s2_free = !s2_valid || s2_proceed;

  // answer from a victim
  assign s2_answer = s2_proceed && answer_data;
  assign s2_answer_select = victim_live;
  assign s2_answer_txnid = s2_txnid;
  assign s2_answer_resp = (effect == EFFECT_SHARED) ? (invalidating ? RESP_I : RESP_SC)
                                                    : (invalidating ? RESP_I_PD : RESP_SC_PD);
  assign s2_answer_effect = invalidating ? EFFECT_INVALID : EFFECT_SHARED;
  assign s2_invalidate = s2_proceed && answer_dataless;

  mshr_encode #(
    .WIDTH (VICTIM_ENTRIES)
  ) u_victim_index (
    .onehot (victim_live),
    .index  (s2_answer_victim)
  );

  // defer in a filled entry
  assign defer = (s2_proceed && do_defer) ? (s2_entry_match & entry_filled) : '0;
  assign defer_op = s2_op;
  assign defer_txnid = s2_txnid;

  // forward to the L2
  mshr_pick #(
    .WIDTH (FWD_SNOOPS)
  ) u_fwd_pick (
    .request (~fwd_valid),
    .grant   (fwd_grant)
  );

  mshr_encode #(
    .WIDTH (FWD_SNOOPS)
  ) u_fwd_index (
    .onehot (fwd_grant),
    .index  (fwd_index)
  );

  assign fwd_free_any = !(&fwd_valid);
  assign fwd_alloc = (s2_proceed && do_forward) ? fwd_grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_valid <= 1'b0;
    end else if (|fwd_alloc) begin
      snp_valid <= 1'b1;
    end else if (snp_ready) begin
      snp_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_snp_gate (
    .clk     (clk),
    .en      (|fwd_alloc),
    .test_en (scan_en),
    .gclk    (snp_gclk)
  );

  always_ff @(posedge snp_gclk) begin
    snp_addr <= s2_addr;
    snp_op <= s2_op;
    snp_id <= fwd_index;
  end

  // R1 matches the snoops that a crossing victim has answered and whose L2
  // answer is still due, since that answer is dropped. The flags are read at
  // the start of the search cycle, so an answer taken in that cycle still holds
  // the request. A crossing marks its snoop one cycle after V1, and the victim
  // itself holds requests from V0 until it is freed, which is much later.
  for (genvar i = 0; i < FWD_SNOOPS; i++) begin : g_request
    assign request_match[i] = fwd_valid[i] && fwd_answered[i] && fwd_addr[i] == request_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_table_hit <= 1'b0;
    end else begin
      request_table_hit <= |request_match;
    end
  end

  // A snoop searched up to the victim's V0 cycle saw it in V0 or in the CAM,
  // and one forwarded before then is in the table by V1.
  for (genvar i = 0; i < FWD_SNOOPS; i++) begin : g_cross
    assign table_cross[i] = v1_first && fwd_valid[i] && !fwd_answered[i] && fwd_addr[i] == v1_addr;
  end

  always_comb begin
    table_cross_txnid = '0;
    for (int i = 0; i < FWD_SNOOPS; i++) begin
      table_cross_txnid = table_cross_txnid | ({8{table_cross[i]}} & fwd_txnid[i]);
    end
  end

  // A crossed SnpMakeInvalid queues no data answer. It owes SnpResp I on
  // lane 1 instead, and the victim is invalidated all the same.
  assign table_cross_data = table_cross & ~fwd_make_invalid;
  assign cross_answer = |table_cross_data;
  assign cross_answer_txnid = table_cross_txnid;
  assign cross_invalidating = |(table_cross & fwd_invalidating);
  assign cross_answer_resp = cross_invalidating ? RESP_I_PD : RESP_SC_PD;
  assign cross_answer_effect = cross_invalidating ? EFFECT_INVALID : EFFECT_SHARED;
  assign cross_invalidate = |(table_cross & fwd_make_invalid);

  // forwarded-snoop table
  for (genvar i = 0; i < FWD_SNOOPS; i++) begin : g_fwd
    logic                   gclk;
    logic [LINE_ADDR_W-1:0] addr;
    logic [7:0]             txnid;
    logic                   invalidate;
    logic                   make_invalid;

    always_ff @(posedge clk) begin
      if (rst) begin
        fwd_valid[i] <= 1'b0;
        fwd_answered[i] <= 1'b0;
      end else if (fwd_alloc[i]) begin
        fwd_valid[i] <= 1'b1;
        fwd_answered[i] <= 1'b0;
      end else if (fwd_release[i]) begin
        fwd_valid[i] <= 1'b0;
        fwd_answered[i] <= 1'b0;
      end else if (table_cross[i]) begin
        fwd_answered[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fwd_due[i] <= 1'b0;
      end else if (table_cross[i] && make_invalid) begin
        fwd_due[i] <= 1'b1;
      end else if (due_send && due_grant[i]) begin
        fwd_due[i] <= 1'b0;
      end
    end

    mshr_clock_gate u_gate (
      .clk     (clk),
      .en      (fwd_alloc[i]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr <= s2_addr;
      txnid <= s2_txnid;
      invalidate <= invalidating;
      make_invalid <= s2_make_invalid;
    end

    assign fwd_addr[i] = addr;
    assign fwd_txnid[i] = txnid;
    assign fwd_invalidating[i] = invalidate;
    assign fwd_make_invalid[i] = make_invalid;
  end

  always_comb begin
    fwd_used = '0;
    for (int i = 0; i < FWD_SNOOPS; i++) begin
      fwd_used = fwd_used + 4'(fwd_valid[i]);
    end
  end

  // Dataless L2 answers wait while a victim of the snoop's line is still short
  // of its V1 compare with the table, in V0 or in V1.
  assign rsp_known = snprsp_id != 4'(FWD_SNOOPS) && fwd_valid[snprsp_id];
  assign rsp_answered = fwd_answered[snprsp_id];
  assign rsp_txnid = fwd_txnid[snprsp_id];

  always_comb begin
    rsp_line = '0;
    for (int i = 0; i < FWD_SNOOPS; i++) begin
      rsp_line = rsp_line | ({LINE_ADDR_W{snprsp_id == 4'(i)}} & fwd_addr[i]);
    end
  end

  assign rsp_victim_clear = !(vic_valid && !vic_snoop && !vic_beat && vic_addr == rsp_line)
                         && !(v1_first && v1_addr == rsp_line);
  // lane 1 behind an owed SnpResp and S2's
  assign snprsp_ready = lane_free && rsp_victim_clear && !due_any && !s2_lane;
  assign rsp_take = snprsp_valid && snprsp_ready;
  assign rsp_send = rsp_take && rsp_known && !rsp_answered;

  // data answers, two beats
  // A dropped first half drops its second half too, because a snoop forwarded
  // between the halves can take the same id.
  assign dat_id_known = vic_snp_id != 4'(FWD_SNOOPS) && fwd_valid[vic_snp_id];
  assign dat_known = dat_id_known && !(vic_beat && dat_dropping);
  assign dat_answered = fwd_answered[vic_snp_id];
  assign dat_txnid = fwd_txnid[vic_snp_id];
  assign vic_snoop_ready = !txdat_l2snp_valid || txdat_l2snp_ready;
  assign dat_take = vic_valid && vic_snoop && vic_snoop_ready;
  assign dat_send = dat_take && dat_known && !dat_answered;

  for (genvar i = 0; i < FWD_SNOOPS; i++) begin : g_release
    assign fwd_answer_end[i] = (rsp_take && rsp_known && snprsp_id == 4'(i))
                            || (dat_take && dat_known && vic_beat && vic_snp_id == 4'(i));
    assign fwd_due_end[i] = due_send && due_grant[i];
    assign fwd_release[i] = (fwd_answer_end[i] || fwd_late[i]) && (!fwd_due[i] || fwd_due_end[i]);
  end

  // An owed SnpResp reads its TxnID from the table, so an entry whose L2 data
  // answer ends first is released only once that SnpResp has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_late <= '0;
    end else begin
      fwd_late <= (fwd_late | fwd_answer_end) & ~fwd_release;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dat_dropping <= 1'b0;
    end else if (dat_take) begin
      dat_dropping <= !vic_beat && !dat_id_known;
    end
  end

  // both channels can drop an answer in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      err_snprsp_inc <= 2'd0;
    end else begin
      err_snprsp_inc <= 2'(rsp_take && !rsp_known) + 2'(dat_take && !dat_known && !vic_beat);
    end
  end

  // SnpResp I owed to crossed SnpMakeInvalid snoops
  assign due_any = |fwd_due;
  assign due_send = due_any && lane_free;

  mshr_pick #(
    .WIDTH (FWD_SNOOPS)
  ) u_due_pick (
    .request (fwd_due),
    .grant   (due_grant)
  );

  always_comb begin
    due_txnid = '0;
    for (int i = 0; i < FWD_SNOOPS; i++) begin
      due_txnid = due_txnid | ({8{due_grant[i]}} & fwd_txnid[i]);
    end
  end

  // TX RSP lane 1 register
  assign lane_load = due_send || rsp_send || (s2_proceed && answer_dataless);

  always_comb begin
    lane_flit = '0;
    lane_flit[RSP_OPCODE_LSB +: 5] = RSP_SNP_RESP;
    lane_flit[RSP_TXNID_LSB +: 8] = due_send ? due_txnid : rsp_send ? rsp_txnid : s2_txnid;
    lane_flit[RSP_RESP_LSB +: 3] = rsp_send ? snprsp_resp : RESP_I;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txrsp_snp_valid <= 1'b0;
    end else if (lane_load) begin
      txrsp_snp_valid <= 1'b1;
    end else if (txrsp_snp_ready) begin
      txrsp_snp_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_load),
    .test_en (scan_en),
    .gclk    (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    txrsp_snp_flit <= lane_flit;
  end

  // snoop data answer register
  always_comb begin
    l2snp_flit = '0;
    l2snp_flit[DAT_OPCODE_LSB +: 4] = DAT_SNP_RESP_DATA;
    l2snp_flit[DAT_TXNID_LSB +: 8] = dat_txnid;
    l2snp_flit[DAT_RESP_LSB +: 3] = vic_resp;
    l2snp_flit[DAT_DATAID_BIT] = vic_beat;
    l2snp_flit[DAT_BE_LSB +: BE_W] = '1;
    l2snp_flit[DAT_DATA_LSB +: DATA_W] = vic_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      txdat_l2snp_valid <= 1'b0;
    end else if (dat_send) begin
      txdat_l2snp_valid <= 1'b1;
    end else if (txdat_l2snp_ready) begin
      txdat_l2snp_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_l2snp_gate (
    .clk     (clk),
    .en      (dat_send),
    .test_en (scan_en),
    .gclk    (l2snp_gclk)
  );

  always_ff @(posedge l2snp_gclk) begin
    txdat_l2snp_flit <= l2snp_flit;
  end

  // deferred snoops of returned lines
  assign replay_candidates = entry_deferred & entry_returned;

  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_replay_pick (
    .request (replay_candidates),
    .grant   (replay_grant)
  );

  // The pick is registered before the entry's address is read, so the shared
  // read port is claimed from a flop. The entry's deferred flag clears when it
  // is picked, and its address and deferred snoop stay put until it is
  // allocated again.
  assign replay_pick = !replay_select_valid && !replay_valid && (|replay_candidates);
  assign defer_taken = replay_pick ? replay_grant : '0;
  assign defer_read_select = replay_select_valid ? replay_select : '0;
  assign read_port_busy = replay_select_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_select_valid <= 1'b0;
    end else begin
      replay_select_valid <= replay_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pick) begin
      replay_select <= replay_grant;
    end
  end

  always_comb begin
    replay_pick_op = '0;
    replay_pick_txnid = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      replay_pick_op = replay_pick_op | ({5{replay_select[i]}} & entry_defer_op[i*5 +: 5]);
      replay_pick_txnid = replay_pick_txnid | ({8{replay_select[i]}} & entry_defer_txnid[i*8 +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (replay_select_valid) begin
      replay_valid <= 1'b1;
    end else if (take_replay) begin
      replay_valid <= 1'b0;
    end
  end

  mshr_clock_gate u_replay_gate (
    .clk     (clk),
    .en      (replay_select_valid),
    .test_en (scan_en),
    .gclk    (replay_gclk)
  );

  always_ff @(posedge replay_gclk) begin
    replay_addr <= read_addr;
    replay_op <= replay_pick_op;
    replay_txnid <= replay_pick_txnid;
  end

endmodule
