// Index of a one-hot vector
module mshr_encode #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_W{onehot[i]}} & INDEX_W'(i));
    end
  end

endmodule
