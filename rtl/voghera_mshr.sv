// Voghera-MSHR top level
module voghera_mshr #(
  parameter int MSHR_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // L2 request
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [41:0]  l2_req_addr,
  input  logic [1:0]   l2_req_op,
  input  logic [1:0]   l2_req_thread,
  input  logic [7:0]   l2_req_id,
  input  logic [5:0]   l2_req_offset,

  // L2 store data
  input  logic         l2_st_valid,
  output logic         l2_st_ready,
  input  logic         l2_st_beat,
  input  logic [31:0]  l2_st_be,
  input  logic [255:0] l2_st_data,

  // L2 fill return
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [41:0]  l2_fill_addr,
  output logic         l2_fill_ret_valid,
  output logic         l2_fill_beat,
  output logic         l2_fill_last,
  output logic [2:0]   l2_fill_resp,
  output logic [31:0]  l2_fill_be,
  output logic [255:0] l2_fill_data,
  output logic [3:0]   l2_fill_sub_valid,
  output logic [127:0] l2_fill_sub,
  output logic         l2_fill_rpl_valid,
  output logic [41:0]  l2_fill_rpl_addr,
  output logic [31:0]  l2_fill_rpl_sub,

  // L2 victims and snoop data answers
  input  logic         l2_vic_valid,
  output logic         l2_vic_ready,
  input  logic [41:0]  l2_vic_addr,
  input  logic         l2_vic_beat,
  input  logic         l2_vic_snoop,
  input  logic [3:0]   l2_vic_snp_id,
  input  logic [2:0]   l2_vic_resp,
  input  logic [255:0] l2_vic_data,
  output logic         l2_vic_credit,

  // snoops forwarded to the L2
  output logic         l2_snp_valid,
  input  logic         l2_snp_ready,
  output logic [41:0]  l2_snp_addr,
  output logic [4:0]   l2_snp_op,
  output logic [3:0]   l2_snp_id,

  // L2 dataless snoop answers
  input  logic         l2_snprsp_valid,
  output logic         l2_snprsp_ready,
  input  logic [3:0]   l2_snprsp_id,
  input  logic [2:0]   l2_snprsp_resp,

  // fabric TX REQ
  output logic         fab_txreq_flitv,
  output logic [63:0]  fab_txreq_flit,
  input  logic         fab_txreq_lcrdv,

  // fabric RX SNP
  input  logic         fab_rxsnp_flitv,
  input  logic [63:0]  fab_rxsnp_flit,
  output logic         fab_rxsnp_lcrdv,

  // fabric RX RSP
  input  logic         fab_rxrsp_flitv,
  input  logic [31:0]  fab_rxrsp_flit,
  output logic         fab_rxrsp_lcrdv,

  // fabric TX RSP, lane 0 CompAck, lane 1 snoop responses
  output logic [1:0]   fab_txrsp_flitv,
  output logic [63:0]  fab_txrsp_flit,
  input  logic [1:0]   fab_txrsp_lcrdv,

  // fabric RX DAT
  input  logic         fab_rxdat_flitv,
  input  logic [319:0] fab_rxdat_flit,
  output logic         fab_rxdat_lcrdv,

  // fabric TX DAT
  output logic         fab_txdat_flitv,
  output logic [319:0] fab_txdat_flit,
  input  logic         fab_txdat_lcrdv,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  import mshr_pkg::*;

  // resets
  logic       rst_sync;
  logic [1:0] rst_pipe;
  logic       rst;
  logic       prst;

  mshr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_en     (scan_en),
    .rst_out     (rst_sync)
  );

  // Two more stages carry the release to the whole domain. The synchronizer
  // output still asserts the reset at once.
  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[0], rst_sync};
  end

  assign rst = rst_sync || rst_pipe[1];

  // Each core unit takes its reset from a register of its own, so that no
  // single net fans out to the whole domain. The copies are kept apart in
  // synthesis. The edge units keep the direct reset, which holds the ports
  // idle from the moment a reset is asserted; the core follows one cycle
  // later and is out of reset before any port can accept a transfer.
  logic rst_alloc;
  logic rst_entries;
  logic rst_store;
  logic rst_fill_buffer;
  logic rst_fill;
  logic rst_victim;
  logic rst_snoop;
  logic rst_csr;

  (* keep *) always_ff @(posedge clk) rst_alloc <= rst;
  (* keep *) always_ff @(posedge clk) rst_entries <= rst;
  (* keep *) always_ff @(posedge clk) rst_store <= rst;
  (* keep *) always_ff @(posedge clk) rst_fill_buffer <= rst;
  (* keep *) always_ff @(posedge clk) rst_fill <= rst;
  (* keep *) always_ff @(posedge clk) rst_victim <= rst;
  (* keep *) always_ff @(posedge clk) rst_snoop <= rst;
  (* keep *) always_ff @(posedge clk) rst_csr <= rst;

  // The APB side synchronizes the core's reset state, so it must come from a
  // register: rst itself is an OR of two registers.
  logic rst_state;
  (* keep *) always_ff @(posedge clk) rst_state <= rst;

  mshr_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .scan_en     (scan_en),
    .rst_out     (prst)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // L2 interface, core side
  logic                      req_valid;
  logic                      req_ready;
  logic                      req_hold;
  logic [LINE_ADDR_W-1:0]    req_addr;
  logic [1:0]                req_op;
  logic [1:0]                req_thread;
  logic [7:0]                req_id;
  logic [5:0]                req_offset;
  logic [LINE_ADDR_W-1:0]    req_entry_key;
  logic [LINE_ADDR_W-1:0]    req_victim_key;
  logic                      st_valid;
  logic                      st_ready;
  logic                      st_beat;
  logic [BE_W-1:0]           st_be;
  logic [DATA_W-1:0]         st_data;
  logic                      fill_valid;
  logic                      fill_credit;
  logic [LINE_ADDR_W-1:0]    fill_addr;
  logic                      fill_ret_valid;
  logic                      fill_beat;
  logic                      fill_last;
  logic [2:0]                fill_resp;
  logic [BE_W-1:0]           fill_be;
  logic [DATA_W-1:0]         fill_data;
  logic [3:0]                fill_sub_valid;
  logic [4*SUB_W-1:0]        fill_sub;
  logic                      fill_rpl_valid;
  logic [LINE_ADDR_W-1:0]    fill_rpl_addr;
  logic [SUB_W-1:0]          fill_rpl_sub;
  logic                      vic_valid;
  logic                      vic_ready;
  logic                      vic_ready_next;
  logic [LINE_ADDR_W-1:0]    vic_addr;
  logic                      vic_beat;
  logic                      vic_snoop;
  logic [FWD_ID_W-1:0]       vic_snp_id;
  logic [2:0]                vic_resp;
  logic [DATA_W-1:0]         vic_data;
  logic                      vic_credit_return;
  logic                      snp_valid;
  logic                      snp_ready;
  logic [LINE_ADDR_W-1:0]    snp_addr;
  logic [4:0]                snp_op;
  logic [FWD_ID_W-1:0]       snp_id;
  logic                      snprsp_valid;
  logic                      snprsp_ready;
  logic [FWD_ID_W-1:0]       snprsp_id;
  logic [2:0]                snprsp_resp;

  // fabric interface, core side
  logic                      rxsnp_valid;
  logic                      rxsnp_ready;
  logic [SNP_FLIT_W-1:0]     rxsnp_flit;
  logic                      rxrsp_valid;
  logic                      rxrsp_ready;
  logic                      rxrsp_take;
  logic [RSP_FLIT_W-1:0]     rxrsp_flit;
  logic                      rxdat_valid;
  logic                      rxdat_ready;
  logic [DAT_FLIT_W-1:0]     rxdat_flit;
  logic                      txreq_rd_valid;
  logic                      txreq_rd_ready;
  logic [REQ_FLIT_W-1:0]     txreq_rd_flit;
  logic                      txreq_wb_valid;
  logic                      txreq_wb_ready;
  logic [REQ_FLIT_W-1:0]     txreq_wb_flit;
  logic                      txrsp_ack_valid;
  logic                      txrsp_ack_ready;
  logic [RSP_FLIT_W-1:0]     txrsp_ack_flit;
  logic                      txrsp_snp_valid;
  logic                      txrsp_snp_ready;
  logic [RSP_FLIT_W-1:0]     txrsp_snp_flit;
  logic                      txdat_l2snp_valid;
  logic                      txdat_l2snp_ready;
  logic                      l2snp_ready_next;
  logic [DAT_FLIT_W-1:0]     txdat_l2snp_flit;
  logic                      txdat_vsnp_valid;
  logic                      txdat_vsnp_ready;
  logic [DAT_FLIT_W-1:0]     txdat_vsnp_flit;
  logic                      txdat_wb_valid;
  logic                      txdat_wb_ready;
  logic [DAT_FLIT_W-1:0]     txdat_wb_flit;

  // port-level transfers
  logic                      l2_req_accept;
  logic                      l2_fill_accept;

  // CAM
  logic [LINE_ADDR_W-1:0]    west_entry_key;
  logic [LINE_ADDR_W-1:0]    west_victim_key;
  logic [MSHR_ENTRIES-1:0]   west_entry_match;
  logic [VICTIM_ENTRIES-1:0] west_victim_match;
  logic [LINE_ADDR_W-1:0]    east_entry_key;
  logic [LINE_ADDR_W-1:0]    east_victim_key;
  logic [MSHR_ENTRIES-1:0]   east_entry_match;
  logic [VICTIM_ENTRIES-1:0] east_victim_match;
  logic [MSHR_ENTRIES-1:0]   read_select;
  logic [MSHR_ENTRIES-1:0]   defer_read_select;
  logic [LINE_ADDR_W-1:0]    entry_read_addr;
  logic                      read_port_busy;
  logic [VICTIM_ENTRIES-1:0] victim_cam_write;
  logic [VICTIM_ENTRIES-1:0] victim_cam_read;
  logic [LINE_ADDR_W-1:0]    victim_read_addr;
  logic [MSHR_ENTRIES*LINE_ADDR_W-1:0]   cam_entry_addr;
  logic [VICTIM_ENTRIES*LINE_ADDR_W-1:0] cam_victim_addr;

  // entry table
  logic [MSHR_ENTRIES-1:0]   alloc;
  logic                      alloc_valid;
  logic [1:0]                alloc_kind;
  logic                      alloc_store;
  logic [MSHR_ENTRIES-1:0]   merge;
  logic                      merge_store;
  logic [MSHR_ENTRIES-1:0]   read_sent;
  logic [MSHR_ENTRIES-1:0]   close;
  logic [MSHR_ENTRIES-1:0]   store_done;
  logic [MSHR_ENTRIES-1:0]   returned_set;
  logic [MSHR_ENTRIES-1:0]   entry_free;
  logic                      entry_free_valid;
  logic [MSHR_ENTRIES-1:0]   defer;
  logic [4:0]                defer_op;
  logic [7:0]                defer_txnid;
  logic [MSHR_ENTRIES-1:0]   defer_taken;
  logic [MSHR_ENTRIES-1:0]   entry_valid;
  logic [MSHR_ENTRIES-1:0]   entry_open;
  logic [MSHR_ENTRIES-1:0]   entry_upgrade;
  logic [MSHR_ENTRIES-1:0]   entry_filled;
  logic [MSHR_ENTRIES-1:0]   entry_deferred;
  logic [MSHR_ENTRIES-1:0]   entry_returned;
  logic [MSHR_ENTRIES-1:0]   entry_shared;
  logic [MSHR_ENTRIES-1:0]   entry_full;
  logic [MSHR_ENTRIES-1:0]   entry_landed;
  logic [MSHR_ENTRIES-1:0]   entry_pending_zero;
  logic [MSHR_ENTRIES-1:0]   entry_read_to_send;
  logic [MSHR_ENTRIES*2-1:0] entry_kind;
  logic [MSHR_ENTRIES*SUB_COUNT_W-1:0] entry_sub_count;
  logic [MSHR_ENTRIES*5-1:0] entry_defer_op;
  logic [MSHR_ENTRIES*8-1:0] entry_defer_txnid;
  logic [MSHR_ENTRIES*16-1:0] table_entry_state;
  logic [6:0]                entries_used;
  logic [6:0]                entry_limit;

  // request pipeline
  logic [LINE_ADDR_W-1:0]    r2_addr;
  logic                      sub_write;
  logic [ENTRY_W-1:0]        sub_write_entry;
  logic [2:0]                sub_write_slot;
  logic [17:0]               sub_write_fields;
  logic                      sub_write_alloc;
  logic                      outcome_push;
  logic                      outcome_discard;
  logic [ENTRY_W-1:0]        outcome_entry;
  logic                      outcome_room;
  logic                      replay_valid;
  logic                      replay_ready;
  logic [LINE_ADDR_W-1:0]    replay_addr;
  logic [17:0]               replay_fields;
  logic                      request_pass;
  logic [2:0]                drain_count;
  logic                      hold_close;
  logic                      drain_wait;

  // first beats and Comps at the fabric ports
  logic                      dat_seen_flitv;
  logic [3:0]                dat_seen_opcode;
  logic [7:0]                dat_seen_txnid;
  logic                      rsp_seen_flitv;
  logic [4:0]                rsp_seen_opcode;
  logic [7:0]                rsp_seen_txnid;
  logic                      dat_seen;
  logic                      comp_seen;

  // store path and fill buffer
  logic                      store_write;
  logic [ENTRY_W-1:0]        store_entry;
  logic                      store_beat;
  logic [BE_W-1:0]           store_be;
  logic [DATA_W-1:0]         store_data;
  logic                      valid_write;
  logic [63:0]               valid_data;
  logic [63:0]               valid_mask;
  logic [1:0]                bank_busy;
  logic [1:0]                fill_hold;
  logic                      fill_read;
  logic [ENTRY_W-1:0]        fill_read_entry;
  logic                      fill_read_beat;
  logic                      buffer_read;
  logic [ENTRY_W-1:0]        buffer_read_entry;
  logic                      buffer_read_beat;
  logic [DATA_W-1:0]         buffer_read_data;
  logic [63:0]               buffer_read_valids;
  logic                      buffer_write;
  logic [ENTRY_W-1:0]        buffer_write_entry;
  logic                      buffer_write_beat;
  logic [DATA_W-1:0]         buffer_write_data;
  logic                      sub_read;
  logic [ENTRY_W-1:0]        sub_read_entry;
  logic [SUBS*SUB_W-1:0]     sub_read_data;

  // victims and snoops
  logic                      vic_victim_ready;
  logic                      victim_ready_next;
  logic                      vic_snoop_ready;
  logic                      v0_accept;
  logic                      v1_first;
  logic [LINE_ADDR_W-1:0]    v1_addr;
  logic [VICTIM_ENTRIES-1:0] next_victim;
  logic [VICTIM_ENTRIES-1:0] victim_valid;
  logic [VICTIM_ENTRIES-1:0] victim_snoopable;
  logic [VICTIM_ENTRIES-1:0] s2_answer_select;
  logic [VICTIM_ENTRIES*2-1:0] victim_effect;
  logic                      answer_room;
  logic                      s2_answer;
  logic [VICTIM_W-1:0]       s2_answer_victim;
  logic [7:0]                s2_answer_txnid;
  logic [2:0]                s2_answer_resp;
  logic [1:0]                s2_answer_effect;
  logic                      s2_invalidate;
  logic                      cross_answer;
  logic [7:0]                cross_answer_txnid;
  logic [2:0]                cross_answer_resp;
  logic [1:0]                cross_answer_effect;
  logic                      cross_invalidate;
  logic                      rsp_dbid_ok;
  logic                      snoop_table_hit;

  // status and counters
  logic [VICTIM_ENTRIES*6-1:0] victim_state;
  logic [5:0]                victims_used;
  logic [3:0]                fwd_used;
  logic                      err_dat_inc;
  logic                      err_rsp_inc;
  logic [1:0]                err_snprsp_inc;
  logic                      replay_inc;

  // APB crossing
  logic                      csr_req;
  logic                      csr_write;
  logic [11:0]               csr_addr;
  logic [31:0]               csr_wdata;
  logic [3:0]                csr_strb;
  logic                      csr_ack;
  logic [31:0]               csr_rdata;
  logic [MAX_ENTRIES*16-1:0] csr_entry_state;
  logic [MAX_ENTRIES*LINE_ADDR_W-1:0] csr_entry_addr;

  assign l2_req_accept = l2_req_valid && l2_req_ready;
  assign l2_fill_accept = l2_fill_valid && l2_fill_ready;

  // A copy of the RX DAT and RX RSP headers, taken at the ports next to the
  // input rows, lets a snoop see data that still waits in the input buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      dat_seen_flitv <= 1'b0;
      rsp_seen_flitv <= 1'b0;
    end else begin
      dat_seen_flitv <= fab_rxdat_flitv;
      rsp_seen_flitv <= fab_rxrsp_flitv;
    end
  end

  always_ff @(posedge clk) begin
    dat_seen_opcode <= fab_rxdat_flit[DAT_OPCODE_LSB +: 4];
    dat_seen_txnid <= fab_rxdat_flit[DAT_TXNID_LSB +: 8];
    rsp_seen_opcode <= fab_rxrsp_flit[RSP_OPCODE_LSB +: 5];
    rsp_seen_txnid <= fab_rxrsp_flit[RSP_TXNID_LSB +: 8];
  end

  assign dat_seen = dat_seen_flitv && dat_seen_opcode == DAT_COMP_DATA;
  assign comp_seen = rsp_seen_flitv && rsp_seen_opcode == RSP_COMP;
  assign rxrsp_take = rxrsp_valid && rxrsp_ready;

  // west edge
  mshr_l2_if u_l2_if (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_op         (l2_req_op),
    .l2_req_thread     (l2_req_thread),
    .l2_req_id         (l2_req_id),
    .l2_req_offset     (l2_req_offset),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_hold          (req_hold),
    .req_addr          (req_addr),
    .req_op            (req_op),
    .req_thread        (req_thread),
    .req_id            (req_id),
    .req_offset        (req_offset),
    .req_entry_key     (req_entry_key),
    .req_victim_key    (req_victim_key),
    .l2_st_valid       (l2_st_valid),
    .l2_st_ready       (l2_st_ready),
    .l2_st_beat        (l2_st_beat),
    .l2_st_be          (l2_st_be),
    .l2_st_data        (l2_st_data),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_beat           (st_beat),
    .st_be             (st_be),
    .st_data           (st_data),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_addr      (l2_fill_addr),
    .l2_fill_ret_valid (l2_fill_ret_valid),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_last      (l2_fill_last),
    .l2_fill_resp      (l2_fill_resp),
    .l2_fill_be        (l2_fill_be),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_sub_valid (l2_fill_sub_valid),
    .l2_fill_sub       (l2_fill_sub),
    .l2_fill_rpl_valid (l2_fill_rpl_valid),
    .l2_fill_rpl_addr  (l2_fill_rpl_addr),
    .l2_fill_rpl_sub   (l2_fill_rpl_sub),
    .fill_valid        (fill_valid),
    .fill_credit       (fill_credit),
    .fill_addr         (fill_addr),
    .fill_ret_valid    (fill_ret_valid),
    .fill_beat         (fill_beat),
    .fill_last         (fill_last),
    .fill_resp         (fill_resp),
    .fill_be           (fill_be),
    .fill_data         (fill_data),
    .fill_sub_valid    (fill_sub_valid),
    .fill_sub          (fill_sub),
    .fill_rpl_valid    (fill_rpl_valid),
    .fill_rpl_addr     (fill_rpl_addr),
    .fill_rpl_sub      (fill_rpl_sub),
    .l2_vic_valid      (l2_vic_valid),
    .l2_vic_ready      (l2_vic_ready),
    .l2_vic_addr       (l2_vic_addr),
    .l2_vic_beat       (l2_vic_beat),
    .l2_vic_snoop      (l2_vic_snoop),
    .l2_vic_snp_id     (l2_vic_snp_id),
    .l2_vic_resp       (l2_vic_resp),
    .l2_vic_data       (l2_vic_data),
    .l2_vic_credit     (l2_vic_credit),
    .vic_valid         (vic_valid),
    .vic_ready         (vic_ready),
    .vic_ready_next    (vic_ready_next),
    .vic_addr          (vic_addr),
    .vic_beat          (vic_beat),
    .vic_snoop         (vic_snoop),
    .vic_snp_id        (vic_snp_id),
    .vic_resp          (vic_resp),
    .vic_data          (vic_data),
    .vic_credit_return (vic_credit_return),
    .l2_snp_valid      (l2_snp_valid),
    .l2_snp_ready      (l2_snp_ready),
    .l2_snp_addr       (l2_snp_addr),
    .l2_snp_op         (l2_snp_op),
    .l2_snp_id         (l2_snp_id),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_addr          (snp_addr),
    .snp_op            (snp_op),
    .snp_id            (snp_id),
    .l2_snprsp_valid   (l2_snprsp_valid),
    .l2_snprsp_ready   (l2_snprsp_ready),
    .l2_snprsp_id      (l2_snprsp_id),
    .l2_snprsp_resp    (l2_snprsp_resp),
    .snprsp_valid      (snprsp_valid),
    .snprsp_ready      (snprsp_ready),
    .snprsp_id         (snprsp_id),
    .snprsp_resp       (snprsp_resp)
  );

  // east edge
  mshr_fabric_if u_fabric_if (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .fab_txreq_flitv   (fab_txreq_flitv),
    .fab_txreq_flit    (fab_txreq_flit),
    .fab_txreq_lcrdv   (fab_txreq_lcrdv),
    .fab_rxsnp_flitv   (fab_rxsnp_flitv),
    .fab_rxsnp_flit    (fab_rxsnp_flit),
    .fab_rxsnp_lcrdv   (fab_rxsnp_lcrdv),
    .fab_rxrsp_flitv   (fab_rxrsp_flitv),
    .fab_rxrsp_flit    (fab_rxrsp_flit),
    .fab_rxrsp_lcrdv   (fab_rxrsp_lcrdv),
    .fab_txrsp_flitv   (fab_txrsp_flitv),
    .fab_txrsp_flit    (fab_txrsp_flit),
    .fab_txrsp_lcrdv   (fab_txrsp_lcrdv),
    .fab_rxdat_flitv   (fab_rxdat_flitv),
    .fab_rxdat_flit    (fab_rxdat_flit),
    .fab_rxdat_lcrdv   (fab_rxdat_lcrdv),
    .fab_txdat_flitv   (fab_txdat_flitv),
    .fab_txdat_flit    (fab_txdat_flit),
    .fab_txdat_lcrdv   (fab_txdat_lcrdv),
    .rxsnp_valid       (rxsnp_valid),
    .rxsnp_ready       (rxsnp_ready),
    .rxsnp_flit        (rxsnp_flit),
    .rxrsp_valid       (rxrsp_valid),
    .rxrsp_ready       (rxrsp_ready),
    .rxrsp_flit        (rxrsp_flit),
    .rxdat_valid       (rxdat_valid),
    .rxdat_ready       (rxdat_ready),
    .rxdat_flit        (rxdat_flit),
    .txreq_rd_valid    (txreq_rd_valid),
    .txreq_rd_ready    (txreq_rd_ready),
    .txreq_rd_flit     (txreq_rd_flit),
    .txreq_wb_valid    (txreq_wb_valid),
    .txreq_wb_ready    (txreq_wb_ready),
    .txreq_wb_flit     (txreq_wb_flit),
    .txrsp_ack_valid   (txrsp_ack_valid),
    .txrsp_ack_ready   (txrsp_ack_ready),
    .txrsp_ack_flit    (txrsp_ack_flit),
    .txrsp_snp_valid   (txrsp_snp_valid),
    .txrsp_snp_ready   (txrsp_snp_ready),
    .txrsp_snp_flit    (txrsp_snp_flit),
    .txdat_l2snp_valid (txdat_l2snp_valid),
    .txdat_l2snp_ready (txdat_l2snp_ready),
    .l2snp_ready_next  (l2snp_ready_next),
    .txdat_l2snp_flit  (txdat_l2snp_flit),
    .txdat_vsnp_valid  (txdat_vsnp_valid),
    .txdat_vsnp_ready  (txdat_vsnp_ready),
    .txdat_vsnp_flit   (txdat_vsnp_flit),
    .txdat_wb_valid    (txdat_wb_valid),
    .txdat_wb_ready    (txdat_wb_ready),
    .txdat_wb_flit     (txdat_wb_flit)
  );

  // line addresses, in the center
  mshr_cam #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_cam (
    .clk               (clk),
    .scan_en           (scan_en),
    .entry_write       (alloc),
    .entry_write_addr  (r2_addr),
    .victim_write      (victim_cam_write),
    .victim_write_addr (vic_addr),
    .entry_valid       (entry_valid),
    .victim_valid      (victim_valid),
    .west_entry_key    (west_entry_key),
    .west_victim_key   (west_victim_key),
    .west_entry_match  (west_entry_match),
    .west_victim_match (west_victim_match),
    .east_entry_key    (east_entry_key),
    .east_victim_key   (east_victim_key),
    .east_entry_match  (east_entry_match),
    .east_victim_match (east_victim_match),
    .entry_read        (read_select | defer_read_select),
    .entry_read_addr   (entry_read_addr),
    .victim_read       (victim_cam_read),
    .victim_read_addr  (victim_read_addr),
    .entry_addr        (cam_entry_addr),
    .victim_addr       (cam_victim_addr)
  );

  // request pipeline
  mshr_alloc #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_alloc (
    .clk                (clk),
    .rst                (rst_alloc),
    .scan_en            (scan_en),
    .l2_req_valid       (l2_req_valid),
    .l2_req_accept      (l2_req_accept),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_hold           (req_hold),
    .req_addr           (req_addr),
    .req_op             (req_op),
    .req_thread         (req_thread),
    .req_id             (req_id),
    .req_offset         (req_offset),
    .req_entry_key      (req_entry_key),
    .req_victim_key     (req_victim_key),
    .west_entry_key     (west_entry_key),
    .west_victim_key    (west_victim_key),
    .west_entry_match   (west_entry_match),
    .west_victim_match  (west_victim_match),
    .vic_valid          (vic_valid),
    .vic_snoop          (vic_snoop),
    .vic_addr           (vic_addr),
    .snoop_table_hit    (snoop_table_hit),
    .entry_valid        (entry_valid),
    .entry_free         (entry_free),
    .drain_wait         (drain_wait),
    .entry_open         (entry_open),
    .entry_shared       (entry_shared),
    .entry_full         (entry_full),
    .entry_read_to_send (entry_read_to_send),
    .entry_kind         (entry_kind),
    .entry_sub_count    (entry_sub_count),
    .entries_used       (entries_used),
    .entry_limit        (entry_limit),
    .alloc              (alloc),
    .alloc_valid        (alloc_valid),
    .alloc_kind         (alloc_kind),
    .alloc_store        (alloc_store),
    .merge              (merge),
    .merge_store        (merge_store),
    .read_sent          (read_sent),
    .r2_addr            (r2_addr),
    .read_select        (read_select),
    .read_addr          (entry_read_addr),
    .read_port_busy     (read_port_busy),
    .sub_write          (sub_write),
    .sub_write_entry    (sub_write_entry),
    .sub_write_slot     (sub_write_slot),
    .sub_write_fields   (sub_write_fields),
    .sub_write_alloc    (sub_write_alloc),
    .outcome_push       (outcome_push),
    .outcome_discard    (outcome_discard),
    .outcome_entry      (outcome_entry),
    .outcome_room       (outcome_room),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_addr        (replay_addr),
    .replay_fields      (replay_fields),
    .txreq_rd_valid     (txreq_rd_valid),
    .txreq_rd_ready     (txreq_rd_ready),
    .txreq_rd_flit      (txreq_rd_flit),
    .request_pass       (request_pass),
    .drain_count        (drain_count),
    .hold_close         (hold_close)
  );

  // miss entry state
  mshr_entry_table #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_entry_table (
    .clk                (clk),
    .rst                (rst_entries),
    .scan_en            (scan_en),
    .alloc              (alloc),
    .alloc_valid        (alloc_valid),
    .alloc_kind         (alloc_kind),
    .alloc_store        (alloc_store),
    .merge              (merge),
    .merge_store        (merge_store),
    .read_sent          (read_sent),
    .close              (close),
    .dat_seen           (dat_seen),
    .dat_seen_txnid     (dat_seen_txnid),
    .comp_seen          (comp_seen),
    .comp_seen_txnid    (rsp_seen_txnid),
    .store_done         (store_done),
    .returned_set       (returned_set),
    .free               (entry_free),
    .free_valid         (entry_free_valid),
    .defer              (defer),
    .defer_op           (defer_op),
    .defer_txnid        (defer_txnid),
    .defer_taken        (defer_taken),
    .entry_valid        (entry_valid),
    .entry_open         (entry_open),
    .entry_upgrade      (entry_upgrade),
    .entry_filled       (entry_filled),
    .entry_deferred     (entry_deferred),
    .entry_returned     (entry_returned),
    .entry_shared       (entry_shared),
    .entry_full         (entry_full),
    .entry_landed       (entry_landed),
    .entry_pending_zero (entry_pending_zero),
    .entry_read_to_send (entry_read_to_send),
    .entry_kind         (entry_kind),
    .entry_sub_count    (entry_sub_count),
    .entry_defer_op     (entry_defer_op),
    .entry_defer_txnid  (entry_defer_txnid),
    .entry_state        (table_entry_state),
    .entries_used       (entries_used)
  );

  // sub-entries
  mshr_subentry u_subentry (
    .clk          (clk),
    .write        (sub_write),
    .write_entry  (sub_write_entry),
    .write_slot   (sub_write_slot),
    .write_fields (sub_write_fields),
    .write_alloc  (sub_write_alloc),
    .write_addr   (r2_addr),
    .read         (sub_read),
    .read_entry   (sub_read_entry),
    .read_data    (sub_read_data)
  );

  // stores
  mshr_store_path #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_store_path (
    .clk             (clk),
    .rst             (rst_store),
    .scan_en         (scan_en),
    .outcome_push    (outcome_push),
    .outcome_discard (outcome_discard),
    .outcome_entry   (outcome_entry),
    .outcome_room    (outcome_room),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_beat         (st_beat),
    .st_be           (st_be),
    .st_data         (st_data),
    .entry_landed    (entry_landed),
    .store_done      (store_done),
    .bank_busy       (bank_busy),
    .fill_read       (fill_read),
    .fill_read_entry (fill_read_entry),
    .fill_read_beat  (fill_read_beat),
    .fill_hold       (fill_hold),
    .store_write     (store_write),
    .store_entry     (store_entry),
    .store_beat      (store_beat),
    .store_be        (store_be),
    .store_data      (store_data),
    .valid_write     (valid_write),
    .valid_data      (valid_data),
    .valid_mask      (valid_mask)
  );

  // fill data and byte valids
  mshr_fill_buffer u_fill_buffer (
    .clk         (clk),
    .rst         (rst_fill_buffer),
    .read        (buffer_read),
    .read_entry  (buffer_read_entry),
    .read_beat   (buffer_read_beat),
    .read_data   (buffer_read_data),
    .read_valids (buffer_read_valids),
    .fill_write  (buffer_write),
    .fill_entry  (buffer_write_entry),
    .fill_beat   (buffer_write_beat),
    .fill_data   (buffer_write_data),
    .store_write (store_write),
    .store_entry (store_entry),
    .store_beat  (store_beat),
    .store_data  (store_data),
    .store_be    (store_be),
    .valid_write (valid_write),
    .valid_entry (store_entry),
    .valid_data  (valid_data),
    .valid_mask  (valid_mask)
  );

  // fills and retire
  mshr_fill_path #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_fill_path (
    .clk                (clk),
    .rst                (rst_fill),
    .scan_en            (scan_en),
    .rxdat_valid        (rxdat_valid),
    .rxdat_ready        (rxdat_ready),
    .rxdat_flit         (rxdat_flit),
    .rxrsp_valid        (rxrsp_valid),
    .rxrsp_ready        (rxrsp_ready),
    .rxrsp_flit         (rxrsp_flit),
    .rsp_dbid_ok        (rsp_dbid_ok),
    .entry_valid        (entry_valid),
    .entry_upgrade      (entry_upgrade),
    .entry_landed       (entry_landed),
    .entry_pending_zero (entry_pending_zero),
    .entry_returned     (entry_returned),
    .entry_deferred     (entry_deferred),
    .entry_sub_count    (entry_sub_count),
    .alloc              (alloc),
    .close              (close),
    .returned_set       (returned_set),
    .free               (entry_free),
    .free_valid         (entry_free_valid),
    .sub_write          (sub_write),
    .sub_write_entry    (sub_write_entry),
    .sub_write_slot     (sub_write_slot),
    .sub_write_fields   (sub_write_fields),
    .request_pass       (request_pass),
    .drain_count        (drain_count),
    .hold_close         (hold_close),
    .drain_wait         (drain_wait),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_addr        (replay_addr),
    .replay_fields      (replay_fields),
    .store_write        (store_write),
    .store_entry        (store_entry),
    .store_beat         (store_beat),
    .store_be           (store_be),
    .store_data         (store_data),
    .fill_hold          (fill_hold),
    .bank_busy          (bank_busy),
    .fill_read          (fill_read),
    .fill_read_entry    (fill_read_entry),
    .fill_read_beat     (fill_read_beat),
    .buffer_read        (buffer_read),
    .buffer_read_entry  (buffer_read_entry),
    .buffer_read_beat   (buffer_read_beat),
    .buffer_read_data   (buffer_read_data),
    .buffer_read_valids (buffer_read_valids),
    .buffer_write       (buffer_write),
    .buffer_write_entry (buffer_write_entry),
    .buffer_write_beat  (buffer_write_beat),
    .buffer_write_data  (buffer_write_data),
    .sub_read           (sub_read),
    .sub_read_entry     (sub_read_entry),
    .sub_read_data      (sub_read_data),
    .fill_valid         (fill_valid),
    .fill_credit        (fill_credit),
    .fill_addr          (fill_addr),
    .fill_ret_valid     (fill_ret_valid),
    .fill_beat          (fill_beat),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_be            (fill_be),
    .fill_data          (fill_data),
    .fill_sub_valid     (fill_sub_valid),
    .fill_sub           (fill_sub),
    .fill_rpl_valid     (fill_rpl_valid),
    .fill_rpl_addr      (fill_rpl_addr),
    .fill_rpl_sub       (fill_rpl_sub),
    .l2_fill_accept     (l2_fill_accept),
    .txrsp_ack_valid    (txrsp_ack_valid),
    .txrsp_ack_ready    (txrsp_ack_ready),
    .txrsp_ack_flit     (txrsp_ack_flit),
    .err_dat_inc        (err_dat_inc),
    .err_rsp_inc        (err_rsp_inc),
    .replay_inc         (replay_inc)
  );

  // victims
  // The snoop unit takes an L2 data answer whenever the two-beat buffer has
  // room, so its ready in the next cycle is at least l2snp_ready_next.
  assign vic_ready = vic_snoop ? vic_snoop_ready : vic_victim_ready;
  assign vic_ready_next = l2snp_ready_next && victim_ready_next;

  mshr_victim u_victim (
    .clk                 (clk),
    .rst                 (rst_victim),
    .scan_en             (scan_en),
    .vic_valid           (vic_valid),
    .vic_snoop           (vic_snoop),
    .vic_beat            (vic_beat),
    .vic_addr            (vic_addr),
    .vic_data            (vic_data),
    .vic_victim_ready    (vic_victim_ready),
    .victim_ready_next   (victim_ready_next),
    .v0_accept           (v0_accept),
    .v1_first            (v1_first),
    .v1_addr             (v1_addr),
    .next_victim         (next_victim),
    .cam_write           (victim_cam_write),
    .cam_read            (victim_cam_read),
    .cam_read_addr       (victim_read_addr),
    .victim_valid        (victim_valid),
    .victim_snoopable    (victim_snoopable),
    .victim_effect       (victim_effect),
    .s2_answer           (s2_answer),
    .s2_answer_select    (s2_answer_select),
    .s2_answer_victim    (s2_answer_victim),
    .s2_answer_txnid     (s2_answer_txnid),
    .s2_answer_resp      (s2_answer_resp),
    .s2_answer_effect    (s2_answer_effect),
    .s2_invalidate       (s2_invalidate),
    .cross_answer        (cross_answer),
    .cross_answer_txnid  (cross_answer_txnid),
    .cross_answer_resp   (cross_answer_resp),
    .cross_answer_effect (cross_answer_effect),
    .cross_invalidate    (cross_invalidate),
    .answer_room         (answer_room),
    .rxrsp_valid         (rxrsp_take),
    .rxrsp_flit          (rxrsp_flit),
    .rsp_dbid_ok         (rsp_dbid_ok),
    .txreq_wb_valid      (txreq_wb_valid),
    .txreq_wb_ready      (txreq_wb_ready),
    .txreq_wb_flit       (txreq_wb_flit),
    .txdat_vsnp_valid    (txdat_vsnp_valid),
    .txdat_vsnp_ready    (txdat_vsnp_ready),
    .txdat_vsnp_flit     (txdat_vsnp_flit),
    .txdat_wb_valid      (txdat_wb_valid),
    .txdat_wb_ready      (txdat_wb_ready),
    .txdat_wb_flit       (txdat_wb_flit),
    .vic_credit_return   (vic_credit_return),
    .victim_state        (victim_state),
    .victims_used        (victims_used)
  );

  // snoops
  mshr_snoop #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_snoop (
    .clk                 (clk),
    .rst                 (rst_snoop),
    .scan_en             (scan_en),
    .rxsnp_valid         (rxsnp_valid),
    .rxsnp_ready         (rxsnp_ready),
    .rxsnp_flit          (rxsnp_flit),
    .east_entry_key      (east_entry_key),
    .east_victim_key     (east_victim_key),
    .east_entry_match    (east_entry_match),
    .east_victim_match   (east_victim_match),
    .request_key         (req_addr),
    .request_table_hit   (snoop_table_hit),
    .v0_accept           (v0_accept),
    .vic_addr            (vic_addr),
    .next_victim         (next_victim),
    .v1_first            (v1_first),
    .v1_addr             (v1_addr),
    .victim_valid        (victim_snoopable),
    .victim_effect       (victim_effect),
    .answer_room         (answer_room),
    .s2_answer           (s2_answer),
    .s2_answer_select    (s2_answer_select),
    .s2_answer_victim    (s2_answer_victim),
    .s2_answer_txnid     (s2_answer_txnid),
    .s2_answer_resp      (s2_answer_resp),
    .s2_answer_effect    (s2_answer_effect),
    .s2_invalidate       (s2_invalidate),
    .cross_answer        (cross_answer),
    .cross_answer_txnid  (cross_answer_txnid),
    .cross_answer_resp   (cross_answer_resp),
    .cross_answer_effect (cross_answer_effect),
    .cross_invalidate    (cross_invalidate),
    .entry_filled        (entry_filled),
    .entry_deferred      (entry_deferred),
    .entry_returned      (entry_returned),
    .entry_defer_op      (entry_defer_op),
    .entry_defer_txnid   (entry_defer_txnid),
    .defer               (defer),
    .defer_op            (defer_op),
    .defer_txnid         (defer_txnid),
    .defer_taken         (defer_taken),
    .defer_read_select   (defer_read_select),
    .read_port_busy      (read_port_busy),
    .read_addr           (entry_read_addr),
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_addr            (snp_addr),
    .snp_op              (snp_op),
    .snp_id              (snp_id),
    .snprsp_valid        (snprsp_valid),
    .snprsp_ready        (snprsp_ready),
    .snprsp_id           (snprsp_id),
    .snprsp_resp         (snprsp_resp),
    .vic_valid           (vic_valid),
    .vic_snoop           (vic_snoop),
    .vic_beat            (vic_beat),
    .vic_snp_id          (vic_snp_id),
    .vic_resp            (vic_resp),
    .vic_data            (vic_data),
    .vic_snoop_ready     (vic_snoop_ready),
    .txrsp_snp_valid     (txrsp_snp_valid),
    .txrsp_snp_ready     (txrsp_snp_ready),
    .txrsp_snp_flit      (txrsp_snp_flit),
    .txdat_l2snp_valid   (txdat_l2snp_valid),
    .txdat_l2snp_ready   (txdat_l2snp_ready),
    .txdat_l2snp_flit    (txdat_l2snp_flit),
    .fwd_used            (fwd_used),
    .err_snprsp_inc      (err_snprsp_inc)
  );

  // Entries above MSHR_ENTRIES read as zero.
  assign csr_entry_state = (MAX_ENTRIES * 16)'(table_entry_state);
  assign csr_entry_addr = (MAX_ENTRIES * LINE_ADDR_W)'(cam_entry_addr);

  // APB slave and core-domain registers
  mshr_apb_regs #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .core_in_reset (rst_state),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_strb      (csr_strb),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  mshr_csr #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_csr (
    .clk                 (clk),
    .rst                 (rst_csr),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_strb            (csr_strb),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .entry_limit         (entry_limit),
    .entry_state         (csr_entry_state),
    .entry_addr          (csr_entry_addr),
    .victim_state        (victim_state),
    .victim_addr         (cam_victim_addr),
    .status_entries_used (entries_used),
    .status_victims_used (victims_used),
    .status_fwd_used     (fwd_used),
    .err_dat_inc         (err_dat_inc),
    .err_rsp_inc         (err_rsp_inc),
    .err_snprsp_inc      (err_snprsp_inc),
    .replay_inc          (replay_inc)
  );

endmodule
