// Core-domain registers reached from the APB slave.
// An access arrives as a four-phase request from the pclk domain. We capture
// its address and data when the synchronized request rises, apply the write
// or take the readback snapshot in the next cycle, and hold the acknowledge
// until the request falls. After our own reset a request is taken only once
// it has been seen low, so a request left over from before the reset is never
// served.
module mshr_csr
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // handshake from the APB slave
  input  logic                                  csr_req,
  input  logic                                  csr_write,
  // Only the LIMIT field and its strobe are written from csr_wdata.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                           csr_addr,
  input  logic [31:0]                           csr_wdata,
  input  logic [3:0]                            csr_strb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                  csr_ack,
  output logic [31:0]                           csr_rdata,

  // limit and readback
  output logic [6:0]                            entry_limit,
  input  logic [MAX_ENTRIES*16-1:0]             entry_state,
  input  logic [MAX_ENTRIES*LINE_ADDR_W-1:0]    entry_addr,
  input  logic [VICTIM_ENTRIES*6-1:0]           victim_state,
  input  logic [VICTIM_ENTRIES*LINE_ADDR_W-1:0] victim_addr,
  input  logic [6:0]                            status_entries_used,
  input  logic [5:0]                            status_victims_used,
  input  logic [3:0]                            status_fwd_used,

  // event counts
  input  logic                                  err_dat_inc,
  input  logic                                  err_rsp_inc,
  input  logic [1:0]                            err_snprsp_inc,
  input  logic                                  replay_inc
);

  localparam int COUNTERS = 4;
  localparam int REGISTER_TERMS = 6;
  localparam int ENTRY_TERMS = 3 * MSHR_ENTRIES;
  localparam int VICTIM_TERMS = 3 * VICTIM_ENTRIES;
  localparam int TERMS = REGISTER_TERMS + ENTRY_TERMS + VICTIM_TERMS;
  localparam int LEAVES = 2 ** $clog2(TERMS);

  logic                request_seen;
  logic [1:0]          settle;
  logic                armed;
  logic                start;
  logic                busy;
  logic                access_write;
  logic [11:2]         access_addr;
  logic                access_low_byte;
  logic [6:0]          access_data;
  logic                in_registers;
  logic                in_entries;
  logic                in_victims;
  logic [2:0]          register_index;
  logic [5:0]          slot;
  logic [4:0]          victim_slot;
  logic [1:0]          word;
  logic                write_cycle;
  logic [6:0]          limit_value;
  logic [1:0]          increment [COUNTERS];
  logic [16:0]         counter_sum [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic [15:0]         counter [COUNTERS];
  logic [31:0]         term [TERMS];
  logic [31:0]         tree [2 * LEAVES - 1];
  logic [31:0]         readback;

  // request synchronizer
  mshr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (csr_req),
    .q   (request_seen)
  );

  // Handshake. request_seen shows its reset value for two cycles after rst,
  // so armed waits for settle before it trusts a low request.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      armed <= 1'b0;
      busy <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed <= armed || (settle[1] && !request_seen);
      busy <= start;
      csr_ack <= request_seen && (busy || csr_ack);
    end
  end

  assign start = request_seen && armed && !busy && !csr_ack;

  // Access capture. csr_write, csr_addr, csr_strb and csr_wdata come from the
  // pclk domain and are held by the APB slave while csr_req is high, so they
  // are stable when start, which follows u_request_sync, loads them here.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_addr <= 10'd0;
      access_low_byte <= 1'b0;
      access_data <= 7'd0;
    end else if (start) begin
      access_write <= csr_write;
      access_addr <= csr_addr[11:2];
      access_low_byte <= csr_strb[0];
      access_data <= csr_wdata[6:0];
    end
  end

  // address decode
  assign in_registers = access_addr[11:5] == 7'd0;
  assign in_entries = access_addr[11:10] == 2'b01;
  assign in_victims = access_addr[11:9] == 3'b100;
  assign register_index = access_addr[4:2];
  assign slot = access_addr[9:4];
  assign victim_slot = access_addr[8:4];
  assign word = access_addr[3:2];

  assign write_cycle = busy && access_write;

  // entry limit
  assign limit_value = access_data > 7'(MSHR_ENTRIES) ? 7'(MSHR_ENTRIES) : access_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_limit <= 7'(MSHR_ENTRIES);
    end else if (write_cycle && in_registers && register_index == 3'd2 && access_low_byte) begin
      entry_limit <= limit_value;
    end
  end

  // Error and replay counters. Any write clears a counter, whatever its data
  // and strobes. Events in the same cycle as the clear are kept, so the
  // counter restarts at their number. ERR_SNPRSP can take two in a cycle.
  assign increment[0] = {1'b0, err_dat_inc};
  assign increment[1] = {1'b0, err_rsp_inc};
  assign increment[2] = err_snprsp_inc;
  assign increment[3] = {1'b0, replay_inc};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign clear[k] = write_cycle && in_registers && register_index == 3'(4 + k);
    assign counter_sum[k] = {1'b0, counter[k]} + 17'(increment[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[k] <= 16'd0;
      end else if (clear[k]) begin
        counter[k] <= 16'(increment[k]);
      end else if (counter_sum[k][16]) begin
        counter[k] <= 16'hFFFF;
      end else begin
        counter[k] <= counter_sum[k][15:0];
      end
    end
  end

  // readback terms
  always_comb begin
    term[0] = {25'd0, entry_limit} & {32{in_registers && register_index == 3'd2}};
    term[1] = {14'd0, status_fwd_used, status_victims_used, 1'b0, status_entries_used}
              & {32{in_registers && register_index == 3'd3}};
    for (int k = 0; k < COUNTERS; k++) begin
      term[2 + k] = {16'd0, counter[k]} & {32{in_registers && register_index == 3'(4 + k)}};
    end

    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      term[REGISTER_TERMS + 3 * i] = {17'd0, entry_state[i * 16 +: 15]}
                                     & {32{in_entries && slot == 6'(i) && word == 2'd0}};
      term[REGISTER_TERMS + 3 * i + 1] = entry_addr[i * LINE_ADDR_W +: 32]
                                         & {32{in_entries && slot == 6'(i) && word == 2'd1}};
      term[REGISTER_TERMS + 3 * i + 2] = {22'd0, entry_addr[i * LINE_ADDR_W + 32 +: 10]}
                                         & {32{in_entries && slot == 6'(i) && word == 2'd2}};
    end

    for (int j = 0; j < VICTIM_ENTRIES; j++) begin
      term[REGISTER_TERMS + ENTRY_TERMS + 3 * j] = {26'd0, victim_state[j * 6 +: 6]}
                                                   & {32{in_victims && victim_slot == 5'(j) && word == 2'd0}};
      term[REGISTER_TERMS + ENTRY_TERMS + 3 * j + 1] = victim_addr[j * LINE_ADDR_W +: 32]
                                                       & {32{in_victims && victim_slot == 5'(j) && word == 2'd1}};
      term[REGISTER_TERMS + ENTRY_TERMS + 3 * j + 2] = {22'd0, victim_addr[j * LINE_ADDR_W + 32 +: 10]}
                                                       & {32{in_victims && victim_slot == 5'(j) && word == 2'd2}};
    end
  end

  // balanced OR tree over the terms
  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    if (n < TERMS) begin : g_term
      assign tree[LEAVES - 1 + n] = term[n];
    end else begin : g_empty
      assign tree[LEAVES - 1 + n] = 32'd0;
    end
  end

  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    assign tree[n] = tree[2 * n + 1] | tree[2 * n + 2];
  end

  assign readback = tree[0];

  // Snapshot, loaded at the edge that raises csr_ack and held until the next
  // access. It needs no reset because csr_ack qualifies it.
  always_ff @(posedge clk) begin
    if (busy) begin
      csr_rdata <= readback;
    end
  end

endmodule
