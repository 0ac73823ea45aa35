// APB slave of the block's registers.
// ID and CONFIG are answered here without wait states. Every other access is
// passed to mshr_csr in the clk domain with a four-phase request and
// acknowledge, and completes when the acknowledge comes back. While the core
// domain is in reset we answer such an access with an error instead, and a
// request that is crossing when the core reset is seen is withdrawn.
module mshr_apb_regs
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        core_in_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake to the core domain
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_strb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_4852;
  localparam logic [31:0] CONFIG_VALUE = {18'd0, 6'(VICTIM_ENTRIES), 1'b0, 7'(MSHR_ENTRIES)};

  logic        ack_seen;
  logic        core_reset_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        complete;
  logic        waiting;
  logic        local_hit;
  logic [31:0] local_data;
  logic        answer_local;
  logic        answer_error;
  logic        start;
  logic        abort;
  logic        finish;
  logic        answer;

  // synchronizers
  mshr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (csr_ack),
    .q   (ack_seen)
  );

  mshr_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // The synchronizers show their reset value for two cycles after prst, so
  // no crossing starts and no error is answered until they carry the real
  // acknowledge and core reset.
  always_ff @(posedge pclk) begin
    if (prst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // access decode
  assign complete = apb_psel && apb_penable && apb_pready;
  assign waiting = apb_psel && !complete && !csr_req;
  assign local_hit = apb_paddr[11:3] == 9'd0;
  assign local_data = apb_paddr[2] ? CONFIG_VALUE : ID_VALUE;

  assign answer_local = waiting && local_hit;
  assign answer_error = waiting && !local_hit && settled && core_reset_seen;
  assign start = waiting && !local_hit && settled && !core_reset_seen && !ack_seen;
  assign abort = csr_req && core_reset_seen;
  assign finish = csr_req && ack_seen && !core_reset_seen;
  assign answer = answer_local || answer_error || abort || finish;

  // APB response
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= answer;
      apb_pslverr <= answer_error || abort;
    end
  end

  // csr_rdata is stable while ack_seen is high, because mshr_csr loads it at
  // the edge that raises csr_ack and keeps it until the next request.
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= 32'd0;
    end else if (answer) begin
      if (answer_local) begin
        apb_prdata <= local_data;
      end else if (finish) begin
        apb_prdata <= csr_rdata;
      end else begin
        apb_prdata <= 32'd0;
      end
    end
  end

  // Request, raised only once the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (prst) begin
      csr_req <= 1'b0;
    end else if (start) begin
      csr_req <= 1'b1;
    end else if (abort || finish) begin
      csr_req <= 1'b0;
    end
  end

  // csr_write, csr_addr, csr_strb and csr_wdata are held from the rise of
  // csr_req until it falls, and mshr_csr captures them on its synchronized
  // request.
  always_ff @(posedge pclk) begin
    if (prst) begin
      csr_write <= 1'b0;
      csr_addr <= 12'd0;
      csr_strb <= 4'd0;
    end else if (start) begin
      csr_write <= apb_pwrite;
      csr_addr <= apb_paddr;
      csr_strb <= apb_pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      csr_wdata <= apb_pwdata;
    end
  end

endmodule
