// The valid flop has no reset and loads only on a request, so it stays unknown
module stuck_valid (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic [7:0] request_data,
  output logic       out_valid,
  output logic       out_ready,
  output logic [7:0] out_data
);

  always_ff @(posedge clk) begin
    if (request) begin
      out_valid <= 1'b1;
      out_data  <= request_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

endmodule
