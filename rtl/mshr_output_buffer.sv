// Output register and one skid entry of an outbound L2 channel
module mshr_output_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // core side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // port side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_q;
  logic             ready_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             drain;
  logic             skid_valid_next;

  // handshake outputs held low from the first cycle of rst
  assign in_ready = ready_q && !rst;
  assign out_valid = valid_q && !rst;

  assign in_fire = in_valid && in_ready;
  assign drain = !valid_q || out_ready;

  // A transfer that finds the output register stalled goes to the skid entry.
  // Ready only looks at the skid entry, so it can come from a flop.
  assign skid_valid_next = skid_valid ? !drain : in_fire && !drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (drain) begin
        valid_q <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // payload
  logic out_gclk;
  logic skid_gclk;

  mshr_clock_gate u_out_gate (
    .clk     (clk),
    .en      (drain && (skid_valid || in_fire)),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  mshr_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (in_fire && !drain),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= in_data;
  end

endmodule
