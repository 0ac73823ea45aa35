// Small FIFO with one-hot pointers
module mshr_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  // Narrow payloads are reset like control flops, wide ones rely on the count.
  localparam bit DATA_RESET = WIDTH < 16;

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [WIDTH-1:0] slot_data [DEPTH];

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= (write_slot << 1) | (write_slot >> (DEPTH - 1));
      end
      if (pop) begin
        read_slot <= (read_slot << 1) | (read_slot >> (DEPTH - 1));
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (DATA_RESET && rst) begin
        slot_data[i] <= '0;
      end else if (push && write_slot[i]) begin
        slot_data[i] <= push_data;
      end
    end
  end

  // head read
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_slot[i]}} & slot_data[i]);
    end
  end

endmodule
