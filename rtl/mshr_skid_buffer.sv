// Input register and one skid entry of an inbound L2 channel
module mshr_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // core side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             stage_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] stage_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             push;
  logic             hold;
  logic             stage_valid_next;
  logic             skid_valid_next;

  // The synchronous reset takes a cycle to clear the flops, so the handshake
  // outputs are also gated with rst directly.
  assign in_ready = ready_q && !rst;
  assign in_fire = in_valid && in_ready;

  // the skid entry is always the older one
  assign out_valid = (stage_valid || skid_valid) && !rst;
  assign out_data = skid_valid ? skid_data : stage_data;

  // The input register moves into the skid entry unless the core takes it
  // directly. It holds only while both are full and the core stalls.
  assign push = stage_valid && (skid_valid == out_ready);
  assign hold = stage_valid && skid_valid && !out_ready;
  assign stage_valid_next = in_fire || hold;
  assign skid_valid_next = push || (skid_valid && !out_ready);

  // Ready is registered, so it is only high when the next cycle starts with
  // at most one entry in use and a transfer then still finds room.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= !(stage_valid_next && skid_valid_next);
    end
  end

  // payload
  logic stage_gclk;
  logic skid_gclk;

  mshr_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (in_fire),
    .test_en (scan_en),
    .gclk    (stage_gclk)
  );

  mshr_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_data <= in_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= stage_data;
  end

endmodule
