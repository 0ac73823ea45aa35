// Link credits held by a fabric TX channel
module mshr_credit_counter
  import mshr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic grant,
  input  logic spend,
  output logic available
);

  localparam int COUNT_W = $clog2(TX_CREDIT_MAX + 1);

  logic               available_q;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  // The mesh stop grants at most TX_CREDIT_MAX, so the count never wraps.
  always_comb begin
    count_next = count;
    if (grant && !spend) begin
      count_next = count + COUNT_W'(1);
    end else if (spend && !grant) begin
      count_next = count - COUNT_W'(1);
    end
  end

  assign available = available_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      available_q <= 1'b0;
    end else begin
      count <= count_next;
      available_q <= count_next != '0;
    end
  end

endmodule
