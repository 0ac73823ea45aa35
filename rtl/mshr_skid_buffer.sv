// Input register and two-entry skid buffer of an inbound L2 channel
module mshr_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // core side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam bit DATA_RESET = WIDTH < 16;

  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;
  logic             ready_q;
  logic             in_fire;
  logic             buffered;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [2:0]       level_next;
  logic [WIDTH-1:0] head_data;

  // The synchronous reset takes a cycle to clear the flops, so the handshake
  // outputs are also gated with rst directly.
  assign in_ready = ready_q && !rst;
  assign in_fire = in_valid && in_ready;

  // present the oldest entry
  assign buffered = count != 2'd0;
  assign out_valid = (stage_valid || buffered) && !rst;
  assign out_data = buffered ? head_data : stage_data;

  // The input register empties every cycle, into the core or into the buffer.
  assign pop = buffered && out_ready;
  assign push = stage_valid && (buffered || !out_ready);

  mshr_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (stage_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (count)
  );

  // Ready is registered, so it must leave room for what the input register
  // holds next cycle and for one more transfer in the cycle it is seen high.
  assign level_next = 3'(count) + 3'(push) - 3'(pop) + 3'(in_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      stage_valid <= in_fire;
      ready_q <= level_next <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (DATA_RESET && rst) begin
      stage_data <= '0;
    end else if (in_fire) begin
      stage_data <= in_data;
    end
  end

endmodule
