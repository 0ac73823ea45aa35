// West-edge port registers of the L2 channels.
// Every inbound channel has its input register, whose content the core sees in
// the next cycle. The request, store and snoop answer channels have one skid
// entry behind it, so the port ready can come from a flop. The victim channel
// has none and opens its port only for a cycle in which V0 is sure to be free.
// The snoop channel ends in an output register with one skid entry. The fill
// return ends in an output register with three skid entries behind it and no
// ready toward the core: the fill path sends only what a count of free places
// allows, and each transfer that the L2 takes returns one place in the next
// cycle.
module mshr_l2_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // L2 request
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [41:0]  l2_req_addr,
  input  logic [1:0]   l2_req_op,
  input  logic [1:0]   l2_req_thread,
  input  logic [7:0]   l2_req_id,
  input  logic [5:0]   l2_req_offset,

  output logic         req_valid,
  input  logic         req_ready,
  input  logic         req_hold,
  output logic [41:0]  req_addr,
  output logic [1:0]   req_op,
  output logic [1:0]   req_thread,
  output logic [7:0]   req_id,
  output logic [5:0]   req_offset,
  output logic [41:0]  req_entry_key,
  output logic [41:0]  req_victim_key,

  // L2 store data
  input  logic         l2_st_valid,
  output logic         l2_st_ready,
  input  logic         l2_st_beat,
  input  logic [31:0]  l2_st_be,
  input  logic [255:0] l2_st_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic         st_beat,
  output logic [31:0]  st_be,
  output logic [255:0] st_data,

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

  input  logic         fill_valid,
  output logic         fill_credit,
  input  logic [41:0]  fill_addr,
  input  logic         fill_ret_valid,
  input  logic         fill_beat,
  input  logic         fill_last,
  input  logic [2:0]   fill_resp,
  input  logic [31:0]  fill_be,
  input  logic [255:0] fill_data,
  input  logic [3:0]   fill_sub_valid,
  input  logic [127:0] fill_sub,
  input  logic         fill_rpl_valid,
  input  logic [41:0]  fill_rpl_addr,
  input  logic [31:0]  fill_rpl_sub,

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

  output logic         vic_valid,
  input  logic         vic_ready,
  input  logic         vic_ready_next,
  output logic [41:0]  vic_addr,
  output logic         vic_beat,
  output logic         vic_snoop,
  output logic [3:0]   vic_snp_id,
  output logic [2:0]   vic_resp,
  output logic [255:0] vic_data,
  input  logic         vic_credit_return,

  // snoops forwarded to the L2
  output logic         l2_snp_valid,
  input  logic         l2_snp_ready,
  output logic [41:0]  l2_snp_addr,
  output logic [4:0]   l2_snp_op,
  output logic [3:0]   l2_snp_id,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [41:0]  snp_addr,
  input  logic [4:0]   snp_op,
  input  logic [3:0]   snp_id,

  // L2 dataless snoop answers
  input  logic         l2_snprsp_valid,
  output logic         l2_snprsp_ready,
  input  logic [3:0]   l2_snprsp_id,
  input  logic [2:0]   l2_snprsp_resp,

  output logic         snprsp_valid,
  input  logic         snprsp_ready,
  output logic [3:0]   snprsp_id,
  output logic [2:0]   snprsp_resp
);

  localparam int REQ_W = 42 + 2 + 2 + 8 + 6;
  localparam int ST_W = 1 + 32 + 256;
  localparam int SNPRSP_W = 4 + 3;
  localparam int FILL_W = 42 + 1 + 1 + 1 + 3 + 32 + 256 + 4 + 128 + 1 + 42 + 32;
  localparam int SNP_W = 42 + 5 + 4;

  // request, R0, held off while the miss entries run out
  logic req_offered;
  logic req_room;

  assign req_offered = l2_req_valid && !req_hold;
  assign l2_req_ready = req_room && !req_hold;

  // The line address also leaves as two copies, the CAM's keys for its miss
  // and victim entries.
  mshr_skid_buffer #(
    .WIDTH    (REQ_W),
    .COPIES   (2),
    .COPY_LSB (REQ_W - 42),
    .COPY_W   (42)
  ) u_req (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (req_offered),
    .in_ready  (req_room),
    .in_data   ({l2_req_addr, l2_req_op, l2_req_thread, l2_req_id, l2_req_offset}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  ({req_addr, req_op, req_thread, req_id, req_offset}),
    .out_copy  ({req_victim_key, req_entry_key})
  );

  // store data, T0
  mshr_skid_buffer #(
    .WIDTH (ST_W)
  ) u_st (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (l2_st_valid),
    .in_ready  (l2_st_ready),
    .in_data   ({l2_st_beat, l2_st_be, l2_st_data}),
    .out_valid (st_valid),
    .out_ready (st_ready),
    .out_data  ({st_beat, st_be, st_data}),
    .out_copy  ()
  );

  // victims and snoop data answers, V0
  // A victim must never wait in a skid entry behind a transfer that cannot
  // leave, such as a data answer short of TX DAT credits, because requests and
  // dataless snoop answers compare only with V0 and V1. The port therefore
  // opens for a cycle only when V0 will be empty then, or both of its readers
  // will take what it holds (vic_ready_next).
  logic vic_valid_q;
  logic vic_ready_q;
  logic vic_fire;
  logic vic_held;
  logic vic_valid_next;
  logic vic_gclk;

  assign l2_vic_ready = vic_ready_q && !rst;
  assign vic_fire = l2_vic_valid && l2_vic_ready;
  assign vic_held = vic_valid_q && !vic_ready;
  assign vic_valid_next = vic_fire || vic_held;
  assign vic_valid = vic_valid_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      vic_valid_q <= 1'b0;
      vic_ready_q <= 1'b0;
    end else begin
      vic_valid_q <= vic_valid_next;
      vic_ready_q <= !vic_valid_next || vic_ready_next;
    end
  end

  mshr_clock_gate u_vic_gate (
    .clk     (clk),
    .en      (vic_fire),
    .test_en (scan_en),
    .gclk    (vic_gclk)
  );

  always_ff @(posedge vic_gclk) begin
    vic_addr <= l2_vic_addr;
    vic_beat <= l2_vic_beat;
    vic_snoop <= l2_vic_snoop;
    vic_snp_id <= l2_vic_snp_id;
    vic_resp <= l2_vic_resp;
    vic_data <= l2_vic_data;
  end

`ifndef SYNTHESIS
  // V0 takes a transfer only while it is empty or its entry leaves. The check
  // starts after the first reset, because the registers hold no value before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      v0_kept: assert (!(vic_fire && vic_held));
    end
  end
`endif

  // dataless snoop answers
  mshr_skid_buffer #(
    .WIDTH (SNPRSP_W)
  ) u_snprsp (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (l2_snprsp_valid),
    .in_ready  (l2_snprsp_ready),
    .in_data   ({l2_snprsp_id, l2_snprsp_resp}),
    .out_valid (snprsp_valid),
    .out_ready (snprsp_ready),
    .out_data  ({snprsp_id, snprsp_resp}),
    .out_copy  ()
  );

  // fill return, F4, and its skid
  localparam int FILL_SKID = 3;

  logic                 fill_out_valid;
  logic [FILL_W-1:0]    fill_in;
  logic [FILL_W-1:0]    fill_out;
  logic                 fill_drain;
  logic [FILL_SKID-1:0] skid_write;
  logic [FILL_SKID-1:0] skid_read;
  logic [1:0]           skid_count;
  logic                 skid_empty;
  logic                 skid_push;
  logic                 skid_pop;
  logic [FILL_W-1:0]    skid_data [FILL_SKID];
  logic [FILL_W-1:0]    skid_head;
  logic                 fill_out_gclk;
  logic                 out_ret_valid;
  logic                 out_rpl_valid;
  logic                 out_beat;
  logic                 out_last;
  logic [3:0]           out_sub_valid;

  assign fill_in = {fill_addr, fill_ret_valid, fill_beat, fill_last, fill_resp, fill_be, fill_data,
                    fill_sub_valid, fill_sub, fill_rpl_valid, fill_rpl_addr, fill_rpl_sub};
  assign {l2_fill_addr, out_ret_valid, out_beat, out_last, l2_fill_resp, l2_fill_be, l2_fill_data,
          out_sub_valid, l2_fill_sub, out_rpl_valid, l2_fill_rpl_addr, l2_fill_rpl_sub} = fill_out;

  // The skid keeps the order: a transfer goes straight to the output register
  // only when the skid is empty.
  assign l2_fill_valid = fill_out_valid && !rst;
  assign fill_drain = !fill_out_valid || l2_fill_ready;
  assign skid_empty = skid_count == '0;
  assign skid_pop = fill_drain && !skid_empty;
  assign skid_push = fill_valid && !(fill_drain && skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_out_valid <= 1'b0;
      skid_write <= FILL_SKID'(1);
      skid_read <= FILL_SKID'(1);
      skid_count <= '0;
      fill_credit <= 1'b0;
    end else begin
      if (fill_drain) begin
        fill_out_valid <= !skid_empty || fill_valid;
      end
      if (skid_push) begin
        skid_write <= {skid_write[FILL_SKID-2:0], skid_write[FILL_SKID-1]};
      end
      if (skid_pop) begin
        skid_read <= {skid_read[FILL_SKID-2:0], skid_read[FILL_SKID-1]};
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      fill_credit <= l2_fill_valid && l2_fill_ready;
    end
  end

  for (genvar i = 0; i < FILL_SKID; i++) begin : g_fill_skid
    logic              gclk;
    logic [FILL_W-1:0] data;

    mshr_clock_gate u_gate (
      .clk     (clk),
      .en      (skid_push && skid_write[i]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= fill_in;
    end

    assign skid_data[i] = data;
  end

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < FILL_SKID; i++) begin
      skid_head = skid_head | ({FILL_W{skid_read[i]}} & skid_data[i]);
    end
  end

  mshr_clock_gate u_fill_out_gate (
    .clk     (clk),
    .en      (fill_drain && (!skid_empty || fill_valid)),
    .test_en (scan_en),
    .gclk    (fill_out_gclk)
  );

  always_ff @(posedge fill_out_gclk) begin
    fill_out <= skid_empty ? fill_in : skid_head;
  end

  // The output register has no reset, so the qualifier fields are forced to
  // 0 between transfers and the L2 never sees them unknown after reset.
  assign l2_fill_ret_valid = out_ret_valid && l2_fill_valid;
  assign l2_fill_rpl_valid = out_rpl_valid && l2_fill_valid;
  assign l2_fill_beat = out_beat && l2_fill_valid;
  assign l2_fill_last = out_last && l2_fill_valid;
  assign l2_fill_sub_valid = out_sub_valid & {4{l2_fill_valid}};

  // forwarded snoops, S3
  mshr_output_buffer #(
    .WIDTH (SNP_W)
  ) u_snp (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (snp_valid),
    .in_ready  (snp_ready),
    .in_data   ({snp_addr, snp_op, snp_id}),
    .out_valid (l2_snp_valid),
    .out_ready (l2_snp_ready),
    .out_data  ({l2_snp_addr, l2_snp_op, l2_snp_id})
  );

  // victim credits
  logic vic_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      vic_credit_q <= 1'b0;
    end else begin
      vic_credit_q <= vic_credit_return;
    end
  end

  assign l2_vic_credit = vic_credit_q && !rst;

endmodule
