// Input register, FIFO and link credit return of a fabric RX channel
module mshr_rx_buffer #(
  parameter int WIDTH = 64,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst,

  // link side
  input  logic             flitv,
  input  logic [WIDTH-1:0] flit,
  output logic             lcrdv,

  // core side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = CREDITS - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(CREDITS + 1);

  logic               lcrdv_q;
  logic               stage_valid;
  logic [WIDTH-1:0]   stage_data;
  logic               buffered;
  logic               full;
  logic               direct;
  logic               push;
  logic               pop;
  logic               hold;
  logic               take;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   head_data;
  logic [OWED_W-1:0]  owed;
  logic [OWED_W-1:0]  owed_total;

  // present the oldest flit
  assign buffered = count != '0;
  assign full = count == COUNT_W'(DEPTH);
  assign out_valid = (stage_valid || buffered) && !rst;
  assign out_data = buffered ? head_data : stage_data;
  assign take = out_valid && out_ready;

  // input register to the core or into the FIFO
  assign pop = buffered && out_ready;
  assign direct = stage_valid && !buffered && out_ready;
  assign push = stage_valid && !direct && (!full || pop);
  assign hold = stage_valid && !direct && !push;

  mshr_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (stage_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (count)
  );

  // The input register holds only while every credit is in use, so no legal
  // flit can arrive then. A flit sent without a credit would overwrite it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= flitv || hold;
    end
  end

  always_ff @(posedge clk) begin
    if (flitv) begin
      stage_data <= flit;
    end
  end

  // credit return, the initial credits first
  assign lcrdv = lcrdv_q && !rst;
  assign owed_total = owed + OWED_W'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= OWED_W'(CREDITS);
      lcrdv_q <= 1'b0;
    end else begin
      lcrdv_q <= owed_total != '0;
      owed <= owed_total - OWED_W'(owed_total != '0);
    end
  end

endmodule
