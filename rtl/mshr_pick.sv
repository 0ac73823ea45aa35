// Lowest-numbered request wins
module mshr_pick #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] covered;

  // parallel prefix OR, so the depth grows with log2(WIDTH)
  always_comb begin
    covered = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      covered = covered | (covered << step);
    end
  end

  assign grant = request & ~(covered << 1);

endmodule
