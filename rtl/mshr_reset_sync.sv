// Reset synchronizer, asserted asynchronously and released on the second clk edge
module mshr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_en,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The reset is held released while scan_en is high, so that shifting never
  // resets the domain. A reset asserted during shift takes effect when
  // scan_en falls, because the two flops are cleared asynchronously anyway.
  assign rst_out = !stage2 && !scan_en;

endmodule
