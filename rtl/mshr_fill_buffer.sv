// Fill data in two banks by entry bit 0, and the byte valids of each line.
// A bank word is one half line at {entry[5:1], beat}. The store path has
// already kept its writes off the bank that a fill writes in the same cycle.
module mshr_fill_buffer
  import mshr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // one read a cycle, bank word and byte valids
  input  logic                 read,
  input  logic [ENTRY_W-1:0]   read_entry,
  input  logic                 read_beat,
  output logic [DATA_W-1:0]    read_data,
  output logic [63:0]          read_valids,

  // merged fill beat, whole word
  input  logic                 fill_write,
  input  logic [ENTRY_W-1:0]   fill_entry,
  input  logic                 fill_beat,
  input  logic [DATA_W-1:0]    fill_data,

  // store, under its byte enables
  input  logic                 store_write,
  input  logic [ENTRY_W-1:0]   store_entry,
  input  logic                 store_beat,
  input  logic [DATA_W-1:0]    store_data,
  input  logic [BE_W-1:0]      store_be,

  // byte valids
  input  logic                 valid_write,
  input  logic [ENTRY_W-1:0]   valid_entry,
  input  logic [63:0]          valid_data,
  input  logic [63:0]          valid_mask
);

  logic              read_bank;
  logic [DATA_W-1:0] store_mask;
  logic [DATA_W-1:0] bank_data [2];

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      store_mask[b*8 +: 8] = {8{store_be[b]}};
    end
  end

  // data banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic              fill_here;
    logic              store_here;
    logic [5:0]        write_word;
    logic [DATA_W-1:0] write_data;
    logic [DATA_W-1:0] write_mask;

    assign fill_here = fill_write && fill_entry[0] == 1'(bank);
    assign store_here = store_write && store_entry[0] == 1'(bank);
    assign write_word = fill_here ? {fill_entry[5:1], fill_beat} : {store_entry[5:1], store_beat};
    assign write_data = fill_here ? fill_data : store_data;
    assign write_mask = fill_here ? '1 : store_mask;

    for (genvar k = 0; k < 4; k++) begin : g_sram
      mshr_sram_64x64 u_sram (
        .clk   (clk),
        .ren   (read && read_entry[0] == 1'(bank)),
        .raddr ({read_entry[5:1], read_beat}),
        .rdata (bank_data[bank][k*64 +: 64]),
        .wen   (fill_here || store_here),
        .waddr (write_word),
        .wdata (write_data[k*64 +: 64]),
        .wmask (write_mask[k*64 +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (read) begin
      read_bank <= read_entry[0];
    end
  end

  assign read_data = bank_data[read_bank];

  // byte valids
  mshr_sram_64x64 u_valids (
    .clk   (clk),
    .ren   (read),
    .raddr (read_entry),
    .rdata (read_valids),
    .wen   (valid_write),
    .waddr (valid_entry),
    .wdata (valid_data),
    .wmask (valid_mask)
  );

endmodule
