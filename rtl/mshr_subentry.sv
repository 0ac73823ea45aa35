// Sub-entry memory, one word of eight 32-bit sub-entries per miss entry.
// Bits 31:18 of a sub-entry are zero at the port, so the allocation also
// stores the entry's line address there (14 bits in each of slots 0 to 2).
// The fill return reads the address with the sub-entries and needs no path
// from the CAM.
module mshr_subentry
  import mshr_pkg::*;
(
  input  logic                     clk,

  // write from R2
  input  logic                     write,
  input  logic [ENTRY_W-1:0]       write_entry,
  input  logic [2:0]               write_slot,
  input  logic [17:0]              write_fields,
  input  logic                     write_alloc,
  input  logic [LINE_ADDR_W-1:0]   write_addr,

  // read
  input  logic                     read,
  input  logic [ENTRY_W-1:0]       read_entry,
  output logic [SUBS*SUB_W-1:0]    read_data
);

  logic [SUBS*SUB_W-1:0] word;
  logic [SUBS*SUB_W-1:0] mask;

  always_comb begin
    word = '0;
    mask = '0;
    for (int s = 0; s < SUBS; s++) begin
      word[s*SUB_W +: 18] = write_fields;
      mask[s*SUB_W +: 18] = {18{write_slot == 3'(s)}};
    end
    for (int s = 0; s < 3; s++) begin
      word[s*SUB_W + 18 +: 14] = write_addr[s*14 +: 14];
      mask[s*SUB_W + 18 +: 14] = {14{write_alloc}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram
    mshr_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (read),
      .raddr (read_entry),
      .rdata (read_data[k*64 +: 64]),
      .wen   (write),
      .waddr (write_entry),
      .wdata (word[k*64 +: 64]),
      .wmask (mask[k*64 +: 64])
    );
  end

endmodule
