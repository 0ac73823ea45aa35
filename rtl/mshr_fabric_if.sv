// East-edge flit registers and link credits of the fabric channels.
// Each RX channel writes every flit into one of as many rows as it grants
// credits. Each TX channel sends from its output register only with a credit
// in hand. TX DAT gives snoop answers priority over write-backs and alternates
// between the L2's answers, held in a two-beat buffer, and answers from the
// victim buffer.
module mshr_fabric_if
  import mshr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  // RX to the core
  output logic         rxsnp_valid,
  input  logic         rxsnp_ready,
  output logic [63:0]  rxsnp_flit,

  output logic         rxrsp_valid,
  input  logic         rxrsp_ready,
  output logic [31:0]  rxrsp_flit,

  output logic         rxdat_valid,
  input  logic         rxdat_ready,
  output logic [319:0] rxdat_flit,

  // TX REQ sources
  input  logic         txreq_rd_valid,
  output logic         txreq_rd_ready,
  input  logic [63:0]  txreq_rd_flit,

  input  logic         txreq_wb_valid,
  output logic         txreq_wb_ready,
  input  logic [63:0]  txreq_wb_flit,

  // TX RSP sources
  input  logic         txrsp_ack_valid,
  output logic         txrsp_ack_ready,
  input  logic [31:0]  txrsp_ack_flit,

  input  logic         txrsp_snp_valid,
  output logic         txrsp_snp_ready,
  input  logic [31:0]  txrsp_snp_flit,

  // TX DAT sources
  input  logic         txdat_l2snp_valid,
  output logic         txdat_l2snp_ready,
  output logic         l2snp_ready_next,
  input  logic [319:0] txdat_l2snp_flit,

  input  logic         txdat_vsnp_valid,
  output logic         txdat_vsnp_ready,
  input  logic [319:0] txdat_vsnp_flit,

  input  logic         txdat_wb_valid,
  output logic         txdat_wb_ready,
  input  logic [319:0] txdat_wb_flit
);

  // RX SNP, S0
  mshr_rx_buffer #(
    .WIDTH   (SNP_FLIT_W),
    .CREDITS (RXSNP_CREDITS)
  ) u_rxsnp (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flitv     (fab_rxsnp_flitv),
    .flit      (fab_rxsnp_flit),
    .lcrdv     (fab_rxsnp_lcrdv),
    .out_valid (rxsnp_valid),
    .out_ready (rxsnp_ready),
    .out_data  (rxsnp_flit)
  );

  // RX RSP
  mshr_rx_buffer #(
    .WIDTH   (RSP_FLIT_W),
    .CREDITS (RXRSP_CREDITS)
  ) u_rxrsp (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flitv     (fab_rxrsp_flitv),
    .flit      (fab_rxrsp_flit),
    .lcrdv     (fab_rxrsp_lcrdv),
    .out_valid (rxrsp_valid),
    .out_ready (rxrsp_ready),
    .out_data  (rxrsp_flit)
  );

  // RX DAT, F0
  mshr_rx_buffer #(
    .WIDTH   (DAT_FLIT_W),
    .CREDITS (RXDAT_CREDITS),
    .HEAD_W  (DAT_BE_LSB)
  ) u_rxdat (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flitv     (fab_rxdat_flitv),
    .flit      (fab_rxdat_flit),
    .lcrdv     (fab_rxdat_lcrdv),
    .out_valid (rxdat_valid),
    .out_ready (rxdat_ready),
    .out_data  (rxdat_flit)
  );

  // TX REQ, R4

  logic txreq_flitv_q;
  logic txreq_credit;
  logic txreq_prefer_wb;
  logic txreq_send_rd;
  logic txreq_send_wb;
  logic txreq_gclk;

  mshr_credit_counter u_txreq_credit (
    .clk       (clk),
    .rst       (rst),
    .grant     (fab_txreq_lcrdv),
    .spend     (txreq_send_rd || txreq_send_wb),
    .available (txreq_credit)
  );

  assign txreq_rd_ready = txreq_credit && (!txreq_wb_valid || !txreq_prefer_wb);
  assign txreq_wb_ready = txreq_credit && (!txreq_rd_valid || txreq_prefer_wb);
  assign txreq_send_rd = txreq_rd_valid && txreq_rd_ready;
  assign txreq_send_wb = txreq_wb_valid && txreq_wb_ready;

  assign fab_txreq_flitv = txreq_flitv_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      txreq_flitv_q <= 1'b0;
      txreq_prefer_wb <= 1'b0;
    end else begin
      txreq_flitv_q <= txreq_send_rd || txreq_send_wb;
      if (txreq_send_rd) begin
        txreq_prefer_wb <= 1'b1;
      end else if (txreq_send_wb) begin
        txreq_prefer_wb <= 1'b0;
      end
    end
  end

  mshr_clock_gate u_txreq_gate (
    .clk     (clk),
    .en      (txreq_send_rd || txreq_send_wb),
    .test_en (scan_en),
    .gclk    (txreq_gclk)
  );

  always_ff @(posedge txreq_gclk) begin
    fab_txreq_flit <= txreq_send_rd ? txreq_rd_flit : txreq_wb_flit;
  end

  // TX RSP lane 0, CompAck

  logic        ack_flitv_q;
  logic        ack_credit;
  logic        ack_send;
  logic [31:0] ack_flit;
  logic        ack_gclk;

  mshr_credit_counter u_ack_credit (
    .clk       (clk),
    .rst       (rst),
    .grant     (fab_txrsp_lcrdv[0]),
    .spend     (ack_send),
    .available (ack_credit)
  );

  assign txrsp_ack_ready = ack_credit;
  assign ack_send = txrsp_ack_valid && ack_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_flitv_q <= 1'b0;
    end else begin
      ack_flitv_q <= ack_send;
    end
  end

  mshr_clock_gate u_ack_gate (
    .clk     (clk),
    .en      (ack_send),
    .test_en (scan_en),
    .gclk    (ack_gclk)
  );

  always_ff @(posedge ack_gclk) begin
    ack_flit <= txrsp_ack_flit;
  end

  // TX RSP lane 1, S3

  logic        snp_flitv_q;
  logic        snp_credit;
  logic        snp_send;
  logic [31:0] snp_flit;
  logic        snp_gclk;

  mshr_credit_counter u_snp_credit (
    .clk       (clk),
    .rst       (rst),
    .grant     (fab_txrsp_lcrdv[1]),
    .spend     (snp_send),
    .available (snp_credit)
  );

  assign txrsp_snp_ready = snp_credit;
  assign snp_send = txrsp_snp_valid && snp_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_flitv_q <= 1'b0;
    end else begin
      snp_flitv_q <= snp_send;
    end
  end

  mshr_clock_gate u_snp_gate (
    .clk     (clk),
    .en      (snp_send),
    .test_en (scan_en),
    .gclk    (snp_gclk)
  );

  always_ff @(posedge snp_gclk) begin
    snp_flit <= txrsp_snp_flit;
  end

  assign fab_txrsp_flitv = {snp_flitv_q, ack_flitv_q} & {2{!rst}};
  assign fab_txrsp_flit = {snp_flit, ack_flit};

  // TX DAT, S4

  logic         txdat_flitv_q;
  logic         l2snp_ready_q;
  logic         txdat_credit;
  logic         l2snp_fire;
  logic         l2snp_buffered;
  logic         l2snp_candidate;
  logic         l2snp_push;
  logic         l2snp_pop;
  logic         l2snp_bypass;
  logic [1:0]   l2snp_count;
  logic [1:0]   l2snp_count_next;
  logic [319:0] l2snp_head;
  logic [319:0] l2snp_row [2];
  logic         l2snp_write_row;
  logic         l2snp_read_row;
  logic         txdat_gclk;
  logic         prefer_vsnp;
  logic         send_l2snp;
  logic         send_vsnp;
  logic         send_wb;
  logic         txdat_send;

  mshr_credit_counter u_txdat_credit (
    .clk       (clk),
    .rst       (rst),
    .grant     (fab_txdat_lcrdv),
    .spend     (txdat_send),
    .available (txdat_credit)
  );

  // The L2's answers take the buffer only when they cannot go straight out.
  assign txdat_l2snp_ready = l2snp_ready_q && !rst;
  assign l2snp_fire = txdat_l2snp_valid && txdat_l2snp_ready;
  assign l2snp_buffered = l2snp_count != 2'd0;
  assign l2snp_candidate = l2snp_buffered || l2snp_fire;

  // snoop answers before write-backs
  assign send_l2snp = txdat_credit && l2snp_candidate && (!txdat_vsnp_valid || !prefer_vsnp);
  assign txdat_vsnp_ready = txdat_credit && (!l2snp_candidate || prefer_vsnp);
  assign txdat_wb_ready = txdat_credit && !l2snp_candidate && !txdat_vsnp_valid;
  assign send_vsnp = txdat_vsnp_valid && txdat_vsnp_ready;
  assign send_wb = txdat_wb_valid && txdat_wb_ready;
  assign txdat_send = send_l2snp || send_vsnp || send_wb;

  assign l2snp_pop = send_l2snp && l2snp_buffered;
  assign l2snp_bypass = send_l2snp && !l2snp_buffered;
  assign l2snp_push = l2snp_fire && !l2snp_bypass;
  assign l2snp_count_next = l2snp_count + 2'(l2snp_push) - 2'(l2snp_pop);
  assign l2snp_ready_next = l2snp_count_next != 2'd2;

  // two-beat buffer, rows written and read in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      l2snp_write_row <= 1'b0;
      l2snp_read_row <= 1'b0;
      l2snp_count <= 2'd0;
    end else begin
      l2snp_write_row <= l2snp_write_row ^ l2snp_push;
      l2snp_read_row <= l2snp_read_row ^ l2snp_pop;
      l2snp_count <= l2snp_count_next;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_l2snp_row
    logic         gclk;
    logic [319:0] data;

    mshr_clock_gate u_gate (
      .clk     (clk),
      .en      (l2snp_push && l2snp_write_row == 1'(i)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= txdat_l2snp_flit;
    end

    assign l2snp_row[i] = data;
  end

  assign l2snp_head = l2snp_read_row ? l2snp_row[1] : l2snp_row[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      l2snp_ready_q <= 1'b0;
      prefer_vsnp <= 1'b0;
      txdat_flitv_q <= 1'b0;
    end else begin
      l2snp_ready_q <= l2snp_ready_next;
      if (send_l2snp) begin
        prefer_vsnp <= 1'b1;
      end else if (send_vsnp) begin
        prefer_vsnp <= 1'b0;
      end
      txdat_flitv_q <= txdat_send;
    end
  end

  assign fab_txdat_flitv = txdat_flitv_q && !rst;

  mshr_clock_gate u_txdat_gate (
    .clk     (clk),
    .en      (txdat_send),
    .test_en (scan_en),
    .gclk    (txdat_gclk)
  );

  always_ff @(posedge txdat_gclk) begin
    fab_txdat_flit <= ({320{l2snp_pop}} & l2snp_head)
                    | ({320{l2snp_bypass}} & txdat_l2snp_flit)
                    | ({320{send_vsnp}} & txdat_vsnp_flit)
                    | ({320{send_wb}} & txdat_wb_flit);
  end

endmodule
