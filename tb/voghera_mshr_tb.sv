`timescale 1ns / 1ps

// Self-checking top-level testbench of voghera_mshr
module voghera_mshr_tb;
  /*verilator tracing_off*/
  import bench_pkg::*;
  import l2_model_pkg::*;
  import fabric_model_pkg::*;
  import scoreboard_pkg::*;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real  clk_period;
  real  pclk_phase;
  real  pclk_period;

  // bench-driven values
  l2_drive_t  l2_in;
  fab_drive_t fab_in;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;

  // block outputs
  wire [15:0]  scan_out;
  wire         l2_req_ready, l2_st_ready, l2_fill_valid, l2_fill_ret_valid, l2_fill_beat, l2_fill_last;
  wire         l2_fill_rpl_valid;
  wire [41:0]  l2_fill_addr, l2_fill_rpl_addr;
  wire [31:0]  l2_fill_rpl_sub;
  wire [2:0]   l2_fill_resp;
  wire [31:0]  l2_fill_be;
  wire [255:0] l2_fill_data;
  wire [3:0]   l2_fill_sub_valid;
  wire [127:0] l2_fill_sub;
  wire         l2_vic_ready, l2_vic_credit, l2_snp_valid, l2_snprsp_ready;
  wire [41:0]  l2_snp_addr;
  wire [4:0]   l2_snp_op;
  wire [3:0]   l2_snp_id;
  wire         fab_txreq_flitv, fab_rxsnp_lcrdv, fab_rxrsp_lcrdv, fab_rxdat_lcrdv, fab_txdat_flitv;
  wire [63:0]  fab_txreq_flit;
  wire [1:0]   fab_txrsp_flitv;
  wire [63:0]  fab_txrsp_flit;
  wire [319:0] fab_txdat_flit;
  wire [31:0]  apb_prdata;
  wire         apb_pready, apb_pslverr;

  // Only the block and the window mark are traced, to keep the activity dump small
  /*verilator tracing_on*/
  bit activity_window;

  voghera_mshr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .l2_req_valid      (l2_in.req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_in.req_addr),
    .l2_req_op         (l2_in.req_op),
    .l2_req_thread     (l2_in.req_thread),
    .l2_req_id         (l2_in.req_id),
    .l2_req_offset     (l2_in.req_offset),
    .l2_st_valid       (l2_in.st_valid),
    .l2_st_ready       (l2_st_ready),
    .l2_st_beat        (l2_in.st_beat),
    .l2_st_be          (l2_in.st_be),
    .l2_st_data        (l2_in.st_data),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_in.fill_ready),
    .l2_fill_addr      (l2_fill_addr),
    .l2_fill_ret_valid (l2_fill_ret_valid),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_last      (l2_fill_last),
    .l2_fill_resp      (l2_fill_resp),
    .l2_fill_be        (l2_fill_be),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_sub_valid (l2_fill_sub_valid),
    .l2_fill_sub       (l2_fill_sub),
    .l2_fill_rpl_valid (l2_fill_rpl_valid),
    .l2_fill_rpl_addr  (l2_fill_rpl_addr),
    .l2_fill_rpl_sub   (l2_fill_rpl_sub),
    .l2_vic_valid      (l2_in.vic_valid),
    .l2_vic_ready      (l2_vic_ready),
    .l2_vic_addr       (l2_in.vic_addr),
    .l2_vic_beat       (l2_in.vic_beat),
    .l2_vic_snoop      (l2_in.vic_snoop),
    .l2_vic_snp_id     (l2_in.vic_snp_id),
    .l2_vic_resp       (l2_in.vic_resp),
    .l2_vic_data       (l2_in.vic_data),
    .l2_vic_credit     (l2_vic_credit),
    .l2_snp_valid      (l2_snp_valid),
    .l2_snp_ready      (l2_in.snp_ready),
    .l2_snp_addr       (l2_snp_addr),
    .l2_snp_op         (l2_snp_op),
    .l2_snp_id         (l2_snp_id),
    .l2_snprsp_valid   (l2_in.snprsp_valid),
    .l2_snprsp_ready   (l2_snprsp_ready),
    .l2_snprsp_id      (l2_in.snprsp_id),
    .l2_snprsp_resp    (l2_in.snprsp_resp),
    .fab_txreq_flitv   (fab_txreq_flitv),
    .fab_txreq_flit    (fab_txreq_flit),
    .fab_txreq_lcrdv   (fab_in.txreq_lcrdv),
    .fab_rxsnp_flitv   (fab_in.rxsnp_flitv),
    .fab_rxsnp_flit    (fab_in.rxsnp_flit),
    .fab_rxsnp_lcrdv   (fab_rxsnp_lcrdv),
    .fab_rxrsp_flitv   (fab_in.rxrsp_flitv),
    .fab_rxrsp_flit    (fab_in.rxrsp_flit),
    .fab_rxrsp_lcrdv   (fab_rxrsp_lcrdv),
    .fab_txrsp_flitv   (fab_txrsp_flitv),
    .fab_txrsp_flit    (fab_txrsp_flit),
    .fab_txrsp_lcrdv   (fab_in.txrsp_lcrdv),
    .fab_rxdat_flitv   (fab_in.rxdat_flitv),
    .fab_rxdat_flit    (fab_in.rxdat_flit),
    .fab_rxdat_lcrdv   (fab_rxdat_lcrdv),
    .fab_txdat_flitv   (fab_txdat_flitv),
    .fab_txdat_flit    (fab_txdat_flit),
    .fab_txdat_lcrdv   (fab_in.txdat_lcrdv),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );
  /*verilator tracing_off*/

  World       world;
  L2Model     l2;
  FabricModel fabric;
  Scoreboard  board;
  event       stepped;
  bit         running;
  bit         apb_busy;
  bit         shared_snoops;
  line_t      next_line;
  string      test;

  // ------------------------------------------------------------------
  // one clk edge: check, let the models react, then drive the next values

  always @(posedge clk) begin
    l2_sense_t  l2_seen;
    fab_sense_t fabric_seen;
    if (running) begin
      l2_seen.req_ready = l2_req_ready;
      l2_seen.st_ready = l2_st_ready;
      l2_seen.fill_valid = l2_fill_valid;
      l2_seen.fill_addr = l2_fill_addr;
      l2_seen.fill_ret_valid = l2_fill_ret_valid;
      l2_seen.fill_beat = l2_fill_beat;
      l2_seen.fill_last = l2_fill_last;
      l2_seen.fill_resp = l2_fill_resp;
      l2_seen.fill_be = l2_fill_be;
      l2_seen.fill_data = l2_fill_data;
      l2_seen.fill_sub_valid = l2_fill_sub_valid;
      l2_seen.fill_sub = l2_fill_sub;
      l2_seen.fill_rpl_valid = l2_fill_rpl_valid;
      l2_seen.fill_rpl_addr = l2_fill_rpl_addr;
      l2_seen.fill_rpl_sub = l2_fill_rpl_sub;
      l2_seen.vic_ready = l2_vic_ready;
      l2_seen.vic_credit = l2_vic_credit;
      l2_seen.snp_valid = l2_snp_valid;
      l2_seen.snp_addr = l2_snp_addr;
      l2_seen.snp_op = l2_snp_op;
      l2_seen.snp_id = l2_snp_id;
      l2_seen.snprsp_ready = l2_snprsp_ready;
      fabric_seen.txreq_flitv = fab_txreq_flitv;
      fabric_seen.txreq_flit = fab_txreq_flit;
      fabric_seen.rxsnp_lcrdv = fab_rxsnp_lcrdv;
      fabric_seen.rxrsp_lcrdv = fab_rxrsp_lcrdv;
      fabric_seen.txrsp_flitv = fab_txrsp_flitv;
      fabric_seen.txrsp_flit = fab_txrsp_flit;
      fabric_seen.rxdat_lcrdv = fab_rxdat_lcrdv;
      fabric_seen.txdat_flitv = fab_txdat_flitv;
      fabric_seen.txdat_flit = fab_txdat_flit;

      world.cycle++;
      if (!rst_n && !board.was_reset) world.core_reset();
      board.ack_short = fabric.tx_max[1] < TX_CREDITS_MAX || fabric.tx_grant_percent < 100;
      board.observe(l2_in, l2_seen, fab_in, fabric_seen, rst_n);
      l2.step(l2_seen, !rst_n);
      fabric.step(fabric_seen, !rst_n);

      // Inputs change a fifth of a period after the edge, clear of every clock gate.
      #(clk_period * 0.2);
      l2_in = l2.drive;
      fab_in = fabric.drive;
      -> stepped;
    end
  end

  task automatic cycles(int n);
    repeat (n) @(stepped);
  endtask

  function automatic line_t fresh_line();
    next_line += 42'd5;
    return next_line;
  endfunction

  // ------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                            output bit aborted, input bit now = 0);
    int waited;
    rdata = '0;
    err = 0;
    aborted = 0;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    if (!now) begin
      @(posedge pclk);
      #0.5;
    end
    if (!presetn) begin
      aborted = 1;
      apb_busy = 0;
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'd0;
    apb_pstrb = write ? strb : 4'd0;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #0.5;
      apb_penable = 1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          break;
        end
        if (++waited > 200) begin
          world.fail($sformatf("APB access to %h never completed", addr));
          aborted = 1;
          break;
        end
      end
    end else begin
      aborted = 1;
    end
    #0.5;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit err, aborted;
    apb_access(0, addr, 0, 0, data, err, aborted);
    if (err || aborted) world.fail($sformatf("APB read of %h failed (pslverr %0d)", addr, err));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    bit err, aborted;
    if (addr == REG_LIMIT) world.limit_unsure = 1;
    apb_access(1, addr, data, strb, unused, err, aborted);
    if (err || aborted) world.fail($sformatf("APB write of %h failed (pslverr %0d)", addr, err));
    if (addr == REG_LIMIT) begin
      if (strb[0]) world.limit = data[6:0] > ENTRIES ? ENTRIES : int'(data[6:0]);
      cycles(2);
      world.limit_unsure = 0;
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] got;
    read_reg(addr, got);
    if ((got & mask) != (want & mask))
      world.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got & mask, want & mask));
  endtask

  // ------------------------------------------------------------------
  // common steps

  task automatic settle(string what, int limit = 4000);
    int waited;
    waited = 0;
    while (!(l2.quiet() && fabric.quiet() && fabric.credits_home() && board.drained() && l2.credits == VICTIMS)) begin
      cycles(1);
      if (++waited > limit) begin
        world.fail($sformatf("%s: the block did not drain within %0d cycles (L2 %0d, home %0d, credits %0d/%0d/%0d, scoreboard %0d, victim credits %0d)",
                         what, limit, l2.quiet(), fabric.quiet(), fabric.rx_held[0], fabric.rx_held[1],
                         fabric.rx_held[2], board.drained(), l2.credits));
        board.dump();
        break;
      end
    end
  endtask

  task automatic wait_read(line_t a, string what);
    int waited;
    waited = 0;
    while (!fabric.read_txnid.exists(a)) begin
      cycles(1);
      if (++waited > 300) begin
        world.fail($sformatf("%s: no read of line %h", what, a));
        break;
      end
    end
  endtask

  task automatic own(line_t a, l2_state_e want);
    int saved, waited;
    saved = fabric.unique_percent;
    fabric.unique_percent = (want == L2_UC) ? 100 : 0;
    void'(l2.access(a, want == L2_UD));
    waited = 0;
    while (l2.state_of(a) != want) begin
      cycles(1);
      if (++waited > 400) begin
        world.fail($sformatf("line %h did not reach L2 state %s", a, want.name()));
        break;
      end
    end
    fabric.unique_percent = saved;
    settle("filling a line");
  endtask

  task automatic quiet_stimulus();
    l2.generate_on = 0;
    l2.stream = 0;
    l2.victim_stream = 0;
    l2.new_per_32 = 0;
    l2.merge_age = 0;
    l2.commit_replays = 0;
    l2.fill_drop.delete();
    fabric.snoops_on = 0;
    fabric.snoop_stream = 0;
    fabric.dat_pause = 0;
    fabric.defer_percent = 0;
    l2.fill_ready_percent = 100;
    l2.snp_ready_percent = 100;
    l2.answer_delay_min = 0;
    l2.answer_delay_max = 1;
    l2.st_delay_max = 1;
    l2.vic_gap_max = 0;
    l2.evict_percent = 0;
    l2.capacity = 1000;
    fabric.first_delay_max = 0;
    fabric.beat_gap_max = 0;
    fabric.wb_delay_min = 0;
    fabric.wb_delay_max = 0;
    for (int c = 0; c < 4; c++) fabric.tx_max[c] = TX_CREDITS_MAX;
    fabric.tx_grant_percent = 100;
  endtask

  task automatic random_stimulus(int flavour);
    l2.generate_on = 1;
    l2.gen_percent = 40 + world.below(50);
    l2.store_percent = 30 + world.below(50);
    l2.merge_percent = 20 + world.below(40);
    l2.reserved_percent = 3;
    l2.work_base = 42'h1000;
    l2.work_lines = flavour == 2 ? 12 : 40 + world.below(60);
    l2.capacity = 8 + world.below(24);
    l2.evict_percent = 3;
    l2.fill_ready_percent = flavour == 0 ? 100 : 60 + world.below(40);
    l2.snp_ready_percent = flavour == 0 ? 100 : 60 + world.below(40);
    l2.answer_delay_max = world.below(6);
    l2.st_delay_max = world.below(6);
    l2.vic_gap_max = world.below(3);
    l2.retry_delay_max = 4 + world.below(20);
    fabric.snoops_on = 1;
    fabric.snoop_percent = 10 + world.below(40);
    fabric.snoop_base = 42'h1000 - 42'd8;
    fabric.snoop_lines = l2.work_lines + 16;
    fabric.inval_percent = 20 + world.below(50);
    fabric.defer_percent = 10 + world.below(20);
    fabric.first_delay_max = world.below(8);
    fabric.beat_gap_max = world.below(4);
    fabric.comp_percent = 50;
    fabric.unique_percent = 40;
    fabric.wb_delay_max = world.below(12);
    fabric.tx_start_spread = world.below(8);
    if (flavour != 0) begin
      for (int c = 0; c < 4; c++) fabric.tx_max[c] = 1 + world.below(TX_CREDITS_MAX);
      fabric.tx_grant_percent = 40 + world.below(60);
    end
    world.note($sformatf("random stimulus %0d", flavour));
  endtask

  task automatic core_reset_pulse(real low_ns);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real low_ns);
    presetn = 0;
    #(low_ns);
    presetn = 1;
  endtask

  // a reset edge due after the delay, moved off any rising edge of pclk
  function automatic real clear_of_pclk(real delay);
    real since;
    since = $realtime + delay - (pclk_phase + 5.0);
    since = since - pclk_period * $floor(since / pclk_period);
    if (since < 0.05 || since > pclk_period - 0.05) return delay + 0.1;
    return delay;
  endfunction

  // a delay that keeps reset edges away from clock edges
  function automatic real off_edge();
    return clear_of_pclk(clk_period * (0.3 + 0.4 * real'(world.below(1000)) / 1000.0));
  endfunction

  // a delay into the clk cycle that starts the given number of cycles after the next rising edge
  function automatic real core_slot(int later);
    real next_rise;
    next_rise = clk_period * ($ceil($realtime / clk_period - 0.5) + 0.5);
    return clear_of_pclk(next_rise - $realtime + clk_period * (real'(later) + 0.3 + 0.4 * real'(world.below(1000)) / 1000.0));
  endfunction

  // ------------------------------------------------------------------
  // runs: sustained-rate workloads

  // Stimulus of the rate workloads. The L2 offers a request every cycle, 15 of every 32 to new
  // lines and the rest merging into entries made in the last 24 cycles, which still wait for
  // their first beat. The home sends the first CompData 40 cycles after the read and the
  // second half in the next cycle. Snoops come every cycle to lines that no cache holds, and the
  // L2 offers old dirty victims whenever it holds a victim credit.
  localparam int ROUND_TRIP = 40;

  task automatic rate_stimulus();
    quiet_stimulus();
    l2.generate_on = 1;
    l2.stream = 1;
    l2.victim_stream = 1;
    l2.new_per_32 = 15;
    l2.merge_age = 24;
    l2.store_percent = 50;
    l2.reserved_percent = 1;
    l2.next_fresh = 42'h4_0000;
    l2.capacity = 24;
    l2.answer_delay_max = 1;
    l2.st_delay_max = 0;
    l2.retry_delay_max = 4;
    fabric.snoops_on = 1;
    fabric.snoop_stream = 1;
    fabric.snoop_percent = 100;
    fabric.snoop_base = 42'h3000_0000;
    fabric.snoop_lines = 512;
    fabric.inval_percent = 30;
    fabric.first_delay_min = ROUND_TRIP - 1;
    fabric.first_delay_max = ROUND_TRIP - 1;
    fabric.beat_gap_max = 0;
    fabric.unique_percent = 30;
    fabric.wb_delay_max = 2;
    world.tally_on = 1;
  endtask

  function automatic real rate(string what, longint t0, longint t1);
    return world.per_kcycle(what, t0, t1);
  endfunction

  // Fails the run when a path was not offered its rate over the window: the given event
  // (a cycle in which the path had nothing to offer) may take at most 1% of the cycles.
  function automatic void offered(string idle, longint t0, longint t1, string what);
    int n;
    n = world.count(idle, t0, t1);
    if (n > (t1 - t0) / 100) world.fail($sformatf("%s: %0d of %0d cycles with %s", what, n, t1 - t0, idle));
  endfunction

  // Activity of the block over window A for the power report, built only with WORKLOAD_ACTIVITY
  // and written only when +activity=FILE names a VCD. Verilator 5.046 ignores $dumpoff and the
  // scope of $dumpvars, so the dump runs on to the end of the run and activity_window marks the
  // window in it.
`ifdef WORKLOAD_ACTIVITY
  task automatic activity_dump(bit on);
    string path;
    if (!$value$plusargs("activity=%s", path)) return;
    activity_window = on;
    if (on) begin
      $dumpfile(path);
      $dumpvars(0, dut);
      $display("activity: window opens at cycle %0d", world.cycle + 1);
    end else begin
      $dumpoff;
      $display("activity: window closes at cycle %0d", world.cycle + 1);
    end
  endtask
`else
  task automatic activity_dump(bit on);
  endtask
`endif

  task automatic test_workload();
    longint a0, a1, b0, b1, in_use_sum;
    int new_lines, made, in_use_max;
    rate_stimulus();
    in_use_sum = 0;
    in_use_max = 0;

    // window A: every path at its rate in steady state
    cycles(1200);
    a0 = world.cycle + 1;
    activity_dump(1);
    for (int c = 0; c < 4000; c++) begin
      int used;
      cycles(1);
      used = board.entries_in_use();
      in_use_sum += used;
      if (used > in_use_max) in_use_max = used;
    end
    a1 = world.cycle + 1;
    activity_dump(0);

    // Window B: 17 of every 32 requests go to new lines, more than the fill path carries, and
    // the home first holds its data until every entry waits for a line, so that a data flit
    // is due in every cycle of the window. The window opens once the first beats after the
    // hold have had time to reach l2_fill.
    l2.new_per_32 = 17;
    fabric.dat_pause = 1;
    cycles(100);
    fabric.dat_pause = 0;
    cycles(10);
    b0 = world.cycle + 1;
    cycles(1000);
    b1 = world.cycle + 1;
    l2.new_per_32 = 15;

    // Only a request that allocated or merged counts as served, so the window's requests must
    // be answered before the figures are read.
    cycles(300);

    made = world.count("made", a0, a1);
    new_lines = world.count("made_new_line", a0, a1);
    $display("workload: round trip %0d cycles, window A cycles %0d to %0d, window B %0d to %0d", ROUND_TRIP, a0, a1, b0, b1);
    $display("window A: miss entries in use %.1f on average, %0d at most", real'(in_use_sum) / real'(a1 - a0), in_use_max);
    $display("window A per 1000 cycles: requests offered %.1f accepted %.1f served %.1f replayed %.1f, new lines %.1f of %.1f made",
             rate("req_offered", a0, a1), rate("req_accepted", a0, a1), rate("served", a0, a1), rate("replayed", a0, a1),
             rate("made_new_line", a0, a1), rate("made", a0, a1));
    $display("window A per 1000 cycles: snoops %.1f, dataless answers %.1f, victims in %.1f, write-backs %.1f, reads %.1f, fill lines %.1f",
             rate("snoop", a0, a1), rate("dataless_answer", a0, a1), rate("victim_in", a0, a1), rate("writeback", a0, a1),
             rate("read", a0, a1), rate("fill_line", a0, a1));
    $display("window B per 1000 cycles: data flits due %.1f (no RX DAT credit %.1f), fill transfers %.1f, lines %.1f, replays riding %.1f alone %.1f, held %.1f",
             rate("dat_due", b0, b1), rate("dat_no_credit", b0, b1), rate("fill_transfer", b0, b1), rate("fill_line", b0, b1),
             rate("replay_riding", b0, b1), rate("replay_alone", b0, b1), rate("fill_held", b0, b1));

    // The load must be on offer whenever the block can take it, or the figures say nothing.
    if (world.count("req_offered", a0, a1) != a1 - a0)
      world.fail($sformatf("workload: a request was offered in %0d of %0d cycles", world.count("req_offered", a0, a1), a1 - a0));
    offered("snoop_idle", a0, a1, "workload window A");
    offered("vic_idle", a0, a1, "workload window A");
    if (world.count("dat_due", b0, b1) < (b1 - b0) * 99 / 100)
      world.fail($sformatf("workload window B: a data flit was due in only %0d of %0d cycles", world.count("dat_due", b0, b1), b1 - b0));
    if (2 * new_lines >= made || 100 * new_lines < 45 * made)
      world.fail($sformatf("workload: %0d of %0d requests to new lines, outside 45%% to 50%%", new_lines, made));
    if (world.count("l2_data_answer", a0, a1) + world.count("victim_answer", a0, a1) != 0)
      world.fail("workload: snoops were answered with data");

    $display("FIGURE req_per_kcycle %.1f", rate("served", a0, a1));
    $display("FIGURE snoop_per_kcycle %.1f", rate("snoop", a0, a1));
    $display("FIGURE fill_lines_per_kcycle %.1f", rate("fill_line", b0, b1));
    $display("FIGURE victim_lines_per_kcycle %.1f", rate("writeback", a0, a1));
  endtask

  // The rate workload with snoops that need data. Every cycle the home snoops a line: 70% to
  // lines that no cache holds, 20% to lines that the L2 holds dirty, and 10% to lines whose
  // victim is in the victim buffer. Snoop data answers and write-backs share TX DAT.
  task automatic test_shared();
    longint s0, s1;
    rate_stimulus();
    fabric.snoops_on = 0;
    fabric.wb_delay_max = 12;
    shared_snoops = 1;
    fork
      while (shared_snoops) begin
        for (int tries = 0; tries < 6 && fabric.snp_q.size() < 2; tries++) begin
          line_t a;
          int roll;
          roll = world.below(100);
          a = fabric.snoop_base + 42'(world.below(fabric.snoop_lines));
          if (roll < 20) a = dirty_in_l2(a);
          else if (roll < 30) a = victim_in_buffer(a);
          if (fabric.line_free(a)) fabric.send_snoop(a, fabric.pick_snoop_op(world.percent(fabric.inval_percent)));
        end
        cycles(1);
      end
    join_none

    cycles(1200);
    s0 = world.cycle + 1;
    cycles(3000);
    s1 = world.cycle + 1;
    shared_snoops = 0;
    cycles(300);

    $display("shared: window cycles %0d to %0d, per 1000 cycles: snoops %.1f, dataless answers %.1f, requests served %.1f replayed %.1f",
             s0, s1, rate("snoop", s0, s1), rate("dataless_answer", s0, s1), rate("served", s0, s1), rate("replayed", s0, s1));
    $display("shared: victims offered %.1f in %.1f, L2 data answers in %.1f", rate("vic_offered", s0, s1), rate("victim_in", s0, s1),
             rate("answer_in", s0, s1));
    offered("snoop_idle", s0, s1, "shared window");
    offered("vic_idle", s0, s1, "shared window");
    if (world.count("l2_data_answer", s0, s1) == 0 || world.count("victim_answer", s0, s1) == 0)
      world.fail("shared: snoops were not answered with data from both the L2 and the victim buffer");

    $display("FIGURE shared_snoop_per_kcycle %.1f", rate("snoop", s0, s1));
    $display("FIGURE shared_writeback_lines_per_kcycle %.1f", rate("writeback", s0, s1));
    $display("FIGURE shared_l2_data_answers_per_kcycle %.1f", rate("l2_data_answer", s0, s1));
    $display("FIGURE shared_victim_buffer_answers_per_kcycle %.1f", rate("victim_answer", s0, s1));
    $display("FIGURE shared_victim_path_lines_per_kcycle %.1f",
             rate("writeback", s0, s1) + rate("l2_data_answer", s0, s1) + rate("victim_answer", s0, s1));
  endtask

  // a line that the L2 holds dirty and has no request or victim for, else the one given
  function automatic line_t dirty_in_l2(line_t a);
    line_t found[$];
    foreach (l2.held[i]) begin
      line_t h;
      h = l2.held[i];
      if (l2.state_of(h) == L2_UD && l2.evictable(h) && !(l2.evicting.exists(h) && l2.evicting[h] > 0)) found.push_back(h);
    end
    if (found.size() > 0) begin
      int pick;
      pick = world.below(found.size());
      a = found[pick];
    end
    return a;
  endfunction

  // a line whose victim the block has taken and not yet written back, else the one given
  function automatic line_t victim_in_buffer(line_t a);
    line_t found[$];
    foreach (board.victims[i]) if (board.victims[i].t_wb == NEVER) found.push_back(board.victims[i].addr);
    if (found.size() > 0) begin
      int pick;
      pick = world.below(found.size());
      a = found[pick];
    end
    return a;
  endfunction

  // The workload of the first full pass, which over-subscribes the fill path: 52% of the new
  // requests go to new lines, each needing two return transfers, over a round trip of 6 to 14
  // cycles. It is run for function, and its rates are printed under names of their own.
  task automatic test_stress();
    longint t0, t1, open_requests;
    quiet_stimulus();
    l2.generate_on = 1;
    l2.stream = 1;
    l2.victim_stream = 1;
    l2.store_percent = 75;
    l2.merge_percent = 48;
    l2.reserved_percent = 1;
    l2.next_fresh = 42'h4_0000;
    l2.capacity = 24;
    l2.answer_delay_max = 1;
    l2.st_delay_max = 0;
    l2.retry_delay_max = 6;
    fabric.snoops_on = 1;
    fabric.snoop_stream = 1;
    fabric.snoop_percent = 100;
    fabric.snoop_lines = 256;
    fabric.inval_percent = 30;
    fabric.first_delay_min = 6;
    fabric.first_delay_max = 14;
    fabric.comp_percent = 50;
    fabric.unique_percent = 30;
    world.tally_on = 1;
    fork
      while (running) begin
        fabric.snoop_base = l2.next_fresh - 42'd240;
        cycles(1);
      end
    join_none

    cycles(1500);
    t0 = world.cycle + 1;
    cycles(5000);
    t1 = world.cycle + 1;
    cycles(400);

    open_requests = world.count("req_accepted", t0, t1) - world.count("served", t0, t1) - world.count("replayed", t0, t1);
    $display("stress: window cycles %0d to %0d, per 1000 cycles: requests offered %.1f accepted %.1f served %.1f replayed %.1f, still open %0d",
             t0, t1, rate("req_offered", t0, t1), rate("req_accepted", t0, t1), rate("served", t0, t1), rate("replayed", t0, t1),
             open_requests);
    $display("stress: new requests %.1f, to new lines %.1f, reads %.1f, data flits due %.1f, fill transfers %.1f (replays riding %.1f, alone %.1f)",
             rate("made", t0, t1), rate("made_new_line", t0, t1), rate("read", t0, t1), rate("dat_due", t0, t1),
             rate("fill_transfer", t0, t1), rate("replay_riding", t0, t1), rate("replay_alone", t0, t1));
    offered("req_idle", t0, t1, "stress");
    offered("snoop_idle", t0, t1, "stress");
    offered("vic_idle", t0, t1, "stress");
    if (2 * world.count("made_new_line", t0, t1) < world.count("made", t0, t1))
      world.fail("stress: fewer than half of the new requests went to new lines");

    $display("FIGURE stress_req_per_kcycle %.1f", rate("served", t0, t1));
    $display("FIGURE stress_snoop_per_kcycle %.1f", rate("snoop", t0, t1));
    $display("FIGURE stress_fill_lines_per_kcycle %.1f", rate("fill_line", t0, t1));
    $display("FIGURE stress_writeback_lines_per_kcycle %.1f", rate("writeback", t0, t1));
    $display("FIGURE stress_victim_path_lines_per_kcycle %.1f",
             rate("writeback", t0, t1) + rate("l2_data_answer", t0, t1) + rate("victim_answer", t0, t1));
  endtask

  // ------------------------------------------------------------------
  // run: latencies without contention

  task automatic test_latency();
    line_t a;
    quiet_stimulus();
    world.latency_run = 1;
    l2.answer_delay_max = 0;
    l2.st_delay_max = 0;

    // fills and reads
    for (int i = 0; i < 6; i++) begin
      a = fresh_line();
      void'(l2.access(a, i % 2));
      settle("fill latency");
    end

    // answers from the victim buffer
    for (int i = 0; i < 3; i++) begin
      a = fresh_line();
      own(a, L2_UD);
      fabric.wb_hold = 1;
      l2.evict(a);
      cycles(20);
      fabric.snoop_when_free(a, i == 0 ? SNP_UNIQUE : SNP_SHARED, 0);
      cycles(20);
      fabric.wb_hold = 0;
      settle("victim answer latency");
    end

    // forwarded, answered without and with data
    for (int i = 0; i < 4; i++) begin
      a = fresh_line();
      if (i >= 2) own(a, L2_UD);
      else if (i == 1) own(a, L2_SC);
      fabric.snoop_when_free(a, i == 3 ? SNP_UNIQUE : SNP_SHARED, 0);
      settle("forwarded snoop latency");
    end
    if (!board.samples.exists("fill beat to return") || !board.samples.exists("forwarded snoop") ||
        !board.samples.exists("snoop answered from a victim"))
      world.fail("latency run measured too few cases");
    $display("FIGURE snoop_latency_cycles %0d", board.worst_snoop);
    $display("FIGURE fill_latency_cycles %0d", board.worst_fill);
  endtask

  // ------------------------------------------------------------------
  // run: merges, the merge window, store data and fill buffer banks

  task automatic test_merge();
    string patterns[8] = '{"LL", "LLSL", "SLSS", "SSSS", "LLLLLLLLLLL", "SLLLLLLLLSS", "LSLSLS", "RLR"};
    line_t a, b;
    longint at, first;
    line_t group[$];
    quiet_stimulus();

    // back-to-back requests to one line
    foreach (patterns[p]) begin
      a = fresh_line();
      at = world.cycle + 4;
      for (int k = 0; k < patterns[p].len(); k++) begin
        Want x;
        x = l2.new_want(a, patterns[p][k] == "S");
        x.reserved_op = patterns[p][k] == "R";
        x.thread = 2'(k);
        x.not_before = at + k;
        void'(l2.lookup(x));
      end
      settle("back-to-back requests");
    end
    a = fresh_line();
    own(a, L2_SC);
    at = world.cycle + 4;
    void'(l2.access(a, 1, at, 0, 0));
    void'(l2.access(a, 1, at + 1, 0, 1));
    void'(l2.access(a, 1, at + 2, 0, 2));
    settle("back-to-back upgrades");

    // requests and store data in every cycle around the first beat of a fill
    for (int k = -3; k <= 5; k++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit alloc_store, join_store;
        alloc_store = kind >= 2;
        join_store = kind[0];
        a = fresh_line();
        first = world.cycle + 22;
        void'(l2.access(a, alloc_store, world.cycle + 2, alloc_store ? first + k : 0, 0));
        void'(l2.access(a, join_store, first + k, join_store ? first + k + 1 : 0, 1));
        fabric.release_line(a, first, k & 1);
        fabric.second_gap[a] = (k + 3) % 3;
        cycles(40);
      end
      settle("merge window");
    end

    // a store that meets a ReadShared entry is replayed, and its data goes nowhere
    for (int k = 0; k < 4; k++) begin
      a = fresh_line();
      b = fresh_line();
      fabric.hold_line(a);
      void'(l2.access(a, 0, world.cycle + 2));
      void'(l2.access(a, 1, world.cycle + 4, k[0] ? world.cycle + 5 : world.cycle + 40));
      void'(l2.access(b, 1, world.cycle + 6, k[0] ? world.cycle + 6 : world.cycle + 41));
      void'(l2.access(b, 1, world.cycle + 7, k[0] ? world.cycle + 7 : world.cycle + 42, 2));
      cycles(k[1] ? 60 : 20);
      fabric.release_line(a, 0);
      settle("store replayed by a ReadShared entry");
    end

    // fills and stores aimed at one bank of the fill buffer
    fabric.hold_all = 1;
    for (int i = 0; i < 20; i++) begin
      a = fresh_line();
      group.push_back(a);
      void'(l2.access(a, 1, world.cycle + 2 + i, world.cycle + 3 + i));
    end
    foreach (group[i]) wait_read(group[i], "bank run");
    fabric.hold_all = 0;
    for (int bank = 0; bank < 2; bank++) begin
      line_t fills[$], stores[$];
      foreach (group[i]) begin
        if (fabric.read_txnid[group[i]] % 2 == bank) begin
          if (fills.size() <= stores.size()) fills.push_back(group[i]);
          else stores.push_back(group[i]);
        end
      end
      first = world.cycle + 12;
      foreach (fills[j]) begin
        fabric.second_gap[fills[j]] = 0;
        fabric.release_line(fills[j], first + 2 * j, j % 2);
      end
      foreach (stores[j]) begin
        void'(l2.access(stores[j], 1, first - 8 + j, first + j, j % 4));
        void'(l2.access(stores[j], 1, first - 7 + j, first + j + 1, (j + 1) % 4));
      end
      cycles(60);
      foreach (stores[j]) fabric.release_line(stores[j], 0);
    end
    settle("fills and stores in one bank");
  endtask

  // ------------------------------------------------------------------
  // run: the fill return channel

  // A load and a store meet a line whose return the L2 holds back, in every cycle from before
  // its first beat arrives to well after, with the second half at once or later. Each may
  // merge, or be replayed before, with or after the line's return transfers. A store that
  // meets the ReadShared entry of a load is replayed before the line's data arrives.
  task automatic replay_orders();
    line_t a;
    longint first;
    for (int gap = 0; gap <= 16; gap += 16) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int k = -10; k <= 24; k += 2) begin
          a = fresh_line();
          fabric.hold_line(a);
          void'(l2.access(a, kind, world.cycle + 2, world.cycle + 3, 0));
          wait_read(a, "replay orders");
          first = world.cycle + 14;
          fabric.second_gap[a] = gap;
          fabric.release_line(a, first, (k / 2) % 2);
          for (longint c = first + 2; c < first + 8 + 2 * ((k + 4) % 7); c++) l2.fill_drop.push_back(c);
          l2.fill_ready_percent = 70;
          void'(l2.access(a, 0, first + k, 0, 1));
          void'(l2.access(a, 1, first + k + 1, first + k + 2, 2));
          cycles(60);
        end
        l2.fill_ready_percent = 100;
        settle("replay orders");
      end
    end
  endtask

  // cex_replay_ahead_of_return. Both halves of a stored line have left the input buffer when a
  // load of the line is taken, so the load is replayed behind the line's return. In two of
  // three cases a second store merges just before the first beat, with its data around the
  // beat, so the return waits for the store to be written. The L2 drops
  // l2_fill_ready for seven cycles from each cycle around the beats' way to the port, so the
  // beats wait in the pipeline, the skid or the port. This L2 looks the line up as it applies
  // the replay and then sends the load whatever happens later, so a replay taken ahead of the
  // return makes it read the line a second time while it holds the line dirty.
  task automatic replay_ahead_of_return();
    line_t a;
    longint first;
    int errors_before;
    errors_before = world.errors;
    l2.commit_replays = 1;
    for (int k = 4; k <= 10; k += 2) begin
      for (int j = 0; j < 9; j++) begin
        a = fresh_line();
        fabric.hold_line(a);
        void'(l2.access(a, 1, world.cycle + 2, world.cycle + 3, 0));
        wait_read(a, "replay ahead of return");
        first = world.cycle + 4;
        fabric.second_gap[a] = 0;
        fabric.release_line(a, first, j % 2);
        for (int c = 0; c < 7; c++) l2.fill_drop.push_back(first + 2 + j + c);
        if (j % 3 != 0) void'(l2.access(a, 1, first - 2, first + j % 3 - 1, 2));
        void'(l2.access(a, 0, first + k, 0, 1));
        cycles(50);
        settle("replay ahead of return");
        if (board.reads_of_line[a] != 1)
          world.fail($sformatf("cex_replay_ahead_of_return: line %h was read %0d times", a, board.reads_of_line[a]));
        if (l2.state_of(a) != L2_UD) world.fail($sformatf("cex_replay_ahead_of_return: line %h not held dirty by the L2", a));
      end
    end
    l2.commit_replays = 0;
    if (board.order_owed == 0) world.fail("cex_replay_ahead_of_return: no replay was owed a return");
    if (world.errors == errors_before) $display("CASE cex_replay_ahead_of_return pass");
  endtask

  // lines whose reads the home holds, filled by loads or stores
  task automatic held_lines(int count, bit store, ref line_t lines[$]);
    longint at;
    lines.delete();
    at = world.cycle + 2;
    for (int i = 0; i < count; i++) begin
      lines.push_back(fresh_line());
      fabric.hold_line(lines[i]);
      void'(l2.access(lines[i], store, at + i, store ? at + i + 1 : 0, i % 4));
    end
    foreach (lines[i]) wait_read(lines[i], "held lines");
  endtask

  // Beats of loads leave as they arrive, one every cycle, and skip their bank write. The L2
  // drops l2_fill_ready for one or three cycles at each cycle of the stream, so that every beat
  // in flight between the write decision and the port is caught by a fall of the ready.
  task automatic ready_drops();
    line_t lines[$];
    longint first;
    for (int length = 1; length <= 3; length += 2) begin
      for (int drop = -1; drop < 16; drop++) begin
        held_lines(6, 0, lines);
        first = world.cycle + 4;
        foreach (lines[i]) begin
          fabric.second_gap[lines[i]] = 0;
          fabric.release_line(lines[i], first + 2 * i, i % 2);
        end
        for (int c = 0; c < length; c++) l2.fill_drop.push_back(first + 5 + drop + c);
        cycles(50);
      end
      settle("l2_fill_ready drops");
    end
  endtask

  // Fills of loads arrive at one line every two cycles while a store is written every cycle
  // into other entries of the same bank (the bank is entry bit 0). Beats that leave at once
  // need no bank write, so the fills must keep their pace: no flit may wait for an RX DAT
  // credit and every beat must reach l2_fill within the 6-cycle limit. A second pass with
  // l2_fill_ready at 50% has every beat written, and is checked for function.
  task automatic bank_stream(int bank, bit pressed);
    line_t loads[$], stores[$], fills[$], targets[$];
    Entry entries[$];
    longint first, last;
    held_lines(16, 0, loads);
    held_lines(14, 1, stores);
    foreach (loads[i]) if (fabric.read_txnid[loads[i]] % 2 == bank) fills.push_back(loads[i]);
    foreach (stores[i]) if (fabric.read_txnid[stores[i]] % 2 == bank) targets.push_back(stores[i]);
    if (fills.size() < 4 || targets.size() < 4) begin
      world.fail($sformatf("bank run: %0d fills and %0d store entries in bank %0d", fills.size(), targets.size(), bank));
      return;
    end
    foreach (fills[i]) begin
      Entry e;
      e = null;
      foreach (board.live[k]) if (board.live[k].addr == fills[i] && board.live[k].read_seen) e = board.live[k];
      entries.push_back(e);
    end
    cycles(10);
    if (pressed) l2.fill_ready_percent = 50;
    first = world.cycle + 12;
    foreach (fills[i]) begin
      fabric.second_gap[fills[i]] = 0;
      fabric.release_line(fills[i], first + 2 * i, i % 2);
    end
    last = first + 2 * fills.size();
    for (int j = 0; j < 2 * fills.size() + 6; j++)
      void'(l2.access(targets[j % targets.size()], 1, first - 4 + j, first - 3 + j, j % 4));
    cycles(2 * fills.size() + 40);
    if (!pressed) begin
      if (world.count("dat_no_credit", first, last) != 0)
        world.fail($sformatf("bank run: fill flits waited %0d cycles for an RX DAT credit while stores wrote bank %0d",
                             world.count("dat_no_credit", first, last), bank));
      foreach (fills[i]) begin
        Entry e;
        e = entries[i];
        if (e == null) begin
          world.fail($sformatf("bank run: line %h not followed", fills[i]));
        end else if (e.t_returned == NEVER || e.f_t - e.t_half[e.order[0]] - 1 > 6 || e.t_returned - e.t_half[e.order[1]] - 1 > 6) begin
          world.fail($sformatf("bank run: line %h (entry %0d) returned at %0d and %0d for halves in at %0d and %0d",
                               fills[i], e.txnid, e.f_t, e.t_returned, e.t_half[e.order[0]], e.t_half[e.order[1]]));
        end
      end
    end
    l2.fill_ready_percent = 100;
    release_all();
    settle("fills and stores in one bank", 6000);
  endtask

  task automatic test_fill();
    string orders[5] = '{"before the line's data arrived", "riding on the line's first beat",
                         "between the line's return transfers", "riding on the line's last beat",
                         "after the line's return"};
    quiet_stimulus();
    world.tally_on = 1;
    replay_orders();
    foreach (board.replay_orders[where]) $display("replays %s: %0d", where, board.replay_orders[where]);
    foreach (orders[i])
      if (!board.replay_orders.exists(orders[i])) world.fail($sformatf("replay orders: no replay %s", orders[i]));
    replay_ahead_of_return();
    ready_drops();
    for (int bank = 0; bank < 2; bank++) begin
      bank_stream(bank, 0);
      bank_stream(bank, 1);
    end
  endtask

  // ------------------------------------------------------------------
  // run: snoop races

  task automatic test_snoop();
    line_t a;
    longint at;
    longint comp_before;
    logic [4:0] sequences[4][3] = '{'{SNP_SHARED, SNP_UNIQUE, SNP_SHARED},
                                   '{SNP_SHARED, SNP_CLEAN, 5'h00},
                                   '{SNP_UNIQUE, SNP_ONCE, 5'h00},
                                   '{SNP_CLEAN_SHARED, SNP_MAKE_INVALID, SNP_NOT_SHARED_DIRTY}};
    logic [4:0] all_ops[8] = '{SNP_SHARED, SNP_CLEAN, SNP_ONCE, SNP_NOT_SHARED_DIRTY, SNP_UNIQUE,
                               SNP_CLEAN_SHARED, SNP_CLEAN_INVALID, SNP_MAKE_INVALID};
    l2_state_e states[4] = '{L2_UD, L2_UC, L2_SC, L2_I};
    quiet_stimulus();

    // an upgrade against SnpUnique in the same and nearby cycles, answered with Comp and with CompData
    for (int mode = 0; mode < 2; mode++) begin
      fabric.comp_percent = mode == 0 ? 100 : 0;
      comp_before = board.comp_fills;
      for (int k = -4; k <= 9; k++) begin
        a = fresh_line();
        own(a, L2_SC);
        at = world.cycle + 6;
        void'(l2.access(a, 1, at));
        fabric.snoop_when_free(a, SNP_UNIQUE, at + k);
        cycles(30);
      end
      settle("upgrade against SnpUnique");
      if (mode == 0 && board.comp_fills == comp_before) world.fail("no upgrade in the race was answered with Comp");
    end
    fabric.comp_percent = 50;

    // an eviction in each cycle around a snoop of the same line
    for (int op = 0; op < 2; op++) begin
      for (int k = -6; k <= 6; k++) begin
        a = fresh_line();
        own(a, L2_UD);
        at = world.cycle + 12;
        l2.snp_hold_until = at + 14;
        fabric.snoop_when_free(a, op == 0 ? SNP_SHARED : SNP_UNIQUE, at);
        l2.evict_at(a, at + k);
        cycles(50);
      end
      settle("eviction around a snoop");
    end

    // a deferred snoop whose line the L2 evicts after taking the fill
    for (int d = 0; d < 4; d++) begin
      for (int op = 0; op < 3; op++) begin
        a = fresh_line();
        fabric.defer_next[a] = op == 0 ? SNP_SHARED : op == 1 ? SNP_UNIQUE : SNP_CLEAN_INVALID;
        l2.evict_after_fill[a] = d;
        void'(l2.access(a, 1, world.cycle + 2, world.cycle + 3));
        l2.fill_hold_until = world.cycle + 24;
        cycles(60);
      end
      settle("deferred snoop and eviction");
    end

    // a snoop that meets a victim whose second half is not yet written
    for (int gap = 6; gap <= 12; gap += 6) begin
      for (int k = 1; k <= 5; k += 2) begin
        a = fresh_line();
        own(a, L2_UD);
        at = world.cycle + 8;
        l2.vic_gap_once = gap;
        l2.evict_at(a, at);
        fabric.snoop_when_free(a, k == 3 ? SNP_UNIQUE : SNP_SHARED, at + k);
        cycles(40);
      end
      settle("snoop against a half-written victim");
    end

    // several snoops against one victim held without CompDBIDResp
    foreach (sequences[s]) begin
      a = fresh_line();
      own(a, L2_UD);
      fabric.wb_hold = 1;
      l2.evict(a);
      cycles(20);
      foreach (sequences[s][k]) begin
        if (sequences[s][k] == 0) continue;
        fabric.snoop_when_free(a, sequences[s][k], 0);
        cycles(20);
      end
      fabric.wb_hold = 0;
      settle("snoops against a held victim");
    end

    // every snoop opcode against every L2 state
    foreach (all_ops[o]) begin
      foreach (states[s]) begin
        a = fresh_line();
        if (states[s] != L2_I) own(a, states[s]);
        fabric.snoop_when_free(a, all_ops[o], 0);
        cycles(14);
      end
      settle("snoop opcodes");
    end

    stale_forwarded_snoop();
  endtask

  // cex_stale_forwarded_snoop. A store's line is returned, the home snoops it, and the L2
  // leaves the forwarded snoop on l2_snp while it evicts the line, so the victim answers the
  // snoop at V1. The L2 then misses the line again. Its store must be replayed for as long as
  // the L2's own answer to that snoop is due, or the store's new dirty data would leave in an
  // answer that the block drops.
  task automatic stale_forwarded_snoop();
    line_t x;
    int errors_before, replays, waited;
    bit raced;
    errors_before = world.errors;
    x = fresh_line();
    fabric.hold_line(x);
    void'(l2.access(x, 1, world.cycle + 2, world.cycle + 3, 0));
    wait_read(x, "stale forwarded snoop");
    l2.fill_hold_until = NEVER;
    fabric.release_line(x, world.cycle + 2);
    void'(l2.access(x, 0, world.cycle + 3, 0, 1));
    cycles(12);

    // the home snoops X once CompAck is in, and the L2 takes the return but not the snoop
    l2.snp_hold_until = NEVER;
    l2.fill_hold_until = 0;
    fabric.snoop_when_free(x, SNP_SHARED, 0);
    wait_until_forwarded(x, 1, "cex_stale_forwarded_snoop");
    l2.evict(x);
    wait_victim_answered(x, "cex_stale_forwarded_snoop");

    // the L2 misses X again while its answer to the forwarded snoop is still due
    void'(l2.access(x, 1, world.cycle + 1));
    raced = 0;
    replays = 0;
    for (waited = 0; waited < 60; waited++) begin
      cycles(1);
      if (l2_in.req_valid && l2_req_ready && l2_in.req_addr == x && board.forward_open(x)) raced = 1;
      if (l2_fill_valid && l2_in.fill_ready && l2_fill_rpl_valid && l2_fill_rpl_addr == x) replays++;
      if (fab_txreq_flitv && fab_txreq_flit[6:0] != WRITE_BACK_FULL && fab_txreq_flit[56:15] == x)
        world.fail($sformatf("cex_stale_forwarded_snoop: read %h of line %h while the L2's answer to its forwarded snoop is due",
                             fab_txreq_flit[6:0], x));
    end
    l2.snp_hold_until = 0;
    settle("cex_stale_forwarded_snoop");

    if (!raced) world.fail("cex_stale_forwarded_snoop: no request for the line was taken while its snoop was forwarded");
    if (replays == 0) world.fail("cex_stale_forwarded_snoop: no replay while the L2's answer was due");
    if (l2.state_of(x) != L2_UD && world.memory_line(x) != world.latest_line(x))
      world.fail($sformatf("cex_stale_forwarded_snoop: the home holds stale data of line %h and the L2 no dirty copy", x));
    if (world.errors == errors_before) $display("CASE cex_stale_forwarded_snoop pass");
  endtask

  // ------------------------------------------------------------------
  // run: victims held without CompDBIDResp

  task automatic test_victim();
    line_t lines[$];
    logic [31:0] status;
    int waited;
    quiet_stimulus();
    for (int round = 0; round < 2; round++) begin
      lines.delete();
      for (int i = 0; i < 40; i++) begin
        lines.push_back(fresh_line());
        void'(l2.access(lines[i], 1, world.cycle + 2 + i));
      end
      waited = 0;
      foreach (lines[i]) while (l2.state_of(lines[i]) != L2_UD && waited < 600) begin
        cycles(1);
        waited++;
      end
      if (waited >= 600) world.fail("victim run: lines were not filled");

      // 36 victims: 32 enter the block, 4 wait in the L2 for credits
      fabric.wb_hold = 1;
      for (int i = 0; i < 36; i++) l2.evict(lines[i]);
      waited = 0;
      while (l2.credits != 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(20);
      if (l2.credits != 0 || board.victims_in_use() != VICTIMS)
        world.fail($sformatf("victim run: %0d victims in the block, L2 holds %0d credits", board.victims_in_use(), l2.credits));

      // requests for lines in the victim buffer are replayed until the victims leave
      for (int i = 0; i < 6; i++) void'(l2.access(lines[2 * i], i % 2, world.cycle + 2 + i));

      // snoops that need data answers: from the L2, from the victim buffer, from the L2's own queue
      for (int i = 36; i < 40; i++) fabric.snoop_when_free(lines[i], i % 2 ? SNP_UNIQUE : SNP_SHARED, 0);
      for (int i = 20; i < 24; i++) fabric.snoop_when_free(lines[i], i % 2 ? SNP_UNIQUE : SNP_SHARED, 0);
      for (int i = 32; i < 34; i++) fabric.snoop_when_free(lines[i], SNP_SHARED, 0);
      waited = 0;
      while ((fabric.snoops.size() != 0 || fabric.later_line.size() != 0) && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (waited >= 400) world.fail("victim run: snoops not answered while 32 victims wait for CompDBIDResp");

      read_reg(REG_STATUS, status);
      if (status[13:8] != VICTIMS) world.fail($sformatf("STATUS shows %0d victims in use, expected 32", status[13:8]));
      cycles(100);
      fabric.wb_hold = 0;
      settle("victims released", 6000);
    end

    victim_index_snoops(1);
    victim_index_snoops(0);
    request_overtakes_victim();
  endtask

  // lines held dirty by the L2, filled by stores
  task automatic dirty_lines(int count, ref line_t lines[$]);
    int waited;
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(fresh_line());
      void'(l2.access(lines[i], 1, world.cycle + 2 + i));
    end
    waited = 0;
    foreach (lines[i]) while (l2.state_of(lines[i]) != L2_UD && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (waited >= 600) world.fail("dirty lines were not filled");
    settle("dirty lines");
  endtask

  task automatic wait_until_forwarded(line_t a, bit open, string what);
    int waited;
    waited = 0;
    while (board.forward_open(a) != open && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (waited >= 300) world.fail($sformatf("%s: snoop of line %h %s", what, a, open ? "never forwarded" : "never answered by the L2"));
  endtask

  task automatic wait_victim_answered(line_t a, string what);
    int waited;
    waited = 0;
    while ((l2.evicting.exists(a) && l2.evicting[a] > 0 || fabric.line_snoop.exists(a)) && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (waited >= 300) world.fail($sformatf("%s: victim of line %h not taken or its snoop not answered", what, a));
  endtask

  // A snoop meets a victim at every index of the victim buffer, half of them by crossing a
  // forwarded snoop at V1 and half after V1, and the write-backs are held until all 32 are in.
  // Each write-back then carries the effect of its snoop.
  task automatic victim_index_snoops(bit crossing_first);
    logic [4:0] ops[4] = '{SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID, SNP_ONCE};
    line_t lines[$];
    int waited;
    dirty_lines(VICTIMS, lines);
    fabric.wb_hold = 1;
    for (int part = 0; part < 2; part++) begin
      if ((part == 0) == crossing_first) begin
        for (int i = 16 * part; i < 16 * part + 16; i++) begin
          l2.snp_hold_until = NEVER;
          fabric.snoop_when_free(lines[i], ops[i % 4], 0);
          wait_until_forwarded(lines[i], 1, "crossing at every victim index");
          l2.evict(lines[i]);
          wait_victim_answered(lines[i], "crossing at every victim index");
          l2.snp_hold_until = 0;
          wait_until_forwarded(lines[i], 0, "crossing at every victim index");
        end
      end else begin
        for (int i = 16 * part; i < 16 * part + 16; i++) l2.evict(lines[i]);
        cycles(60);
        for (int i = 16 * part; i < 16 * part + 16; i++) fabric.snoop_when_free(lines[i], ops[(i + 1) % 4], 0);
        waited = 0;
        while ((fabric.snoops.size() != 0 || fabric.later_line.size() != 0) && waited < 400) begin
          cycles(1);
          waited++;
        end
        if (waited >= 400) world.fail("snoops against held victims were not answered");
      end
    end
    if (board.victims_in_use() != VICTIMS)
      world.fail($sformatf("snoops at every victim index: %0d victims in the block, expected 32", board.victims_in_use()));
    fabric.wb_hold = 0;
    settle("snoops at every victim index", 6000);
  endtask

  // cex_request_overtakes_victim. No TX DAT credits are granted, and snoop data answers from
  // the L2 fill the block until l2_vic_ready falls. The L2 then offers the victim of X and
  // misses X again. By the L2's rule the load waits until the victim is taken, so it is
  // searched behind the victim, and the line it gets back must be the victim's data.
  task automatic request_overtakes_victim();
    line_t lines[$];
    line_t x;
    line_data_t victim_data;
    int errors_before, used;
    bit filled, stalled, early;
    errors_before = world.errors;
    dirty_lines(25, lines);
    x = lines.pop_front();

    // The block spends TX DAT credits in pairs, and the answers must fill it up to a whole line
    // for the L2 to be left with nothing on l2_vic. A first attempt with an even count of
    // credits shows whether that needs an even or an odd count.
    used = 0;
    filled = 0;
    for (int attempt = 0; attempt < 2 && !filled; attempt++) begin
      if (fabric.tx_held[3] % 2 != attempt) begin
        fabric.tx_max[3] = fabric.tx_held[3] - 1;
        fabric.snoop_when_free(lines[used++], SNP_SHARED, 0);
        cycles(30);
      end
      fabric.tx_max[3] = 0;
      while (l2_vic_ready && used < lines.size()) begin
        fabric.snoop_when_free(lines[used++], SNP_SHARED, 0);
        cycles(25);
      end
      filled = !l2_vic_ready && l2.vic_line == null && l2.answers.size() == 0;
      if (!filled) begin
        fabric.tx_max[3] = TX_CREDITS_MAX;
        settle("snoop answers held by TX DAT credits");
      end
    end
    if (!filled) world.fail("cex_request_overtakes_victim: snoop answers did not leave l2_vic_ready low");

    victim_data = l2.data[x];
    l2.evict(x);
    stalled = 0;
    early = 0;
    for (int i = 0; i < 40; i++) begin
      cycles(1);
      if (l2_in.vic_valid && l2_in.vic_addr == x && !l2_vic_ready) stalled = 1;
      if (i == 2) void'(l2.access(x, 0, world.cycle + 1));
      if (l2_in.req_valid && l2_in.req_addr == x) early = 1;
    end
    if (!stalled) world.fail("cex_request_overtakes_victim: the victim was not held by l2_vic_ready");
    if (early) world.fail("bench L2 offered a load of a line whose victim was not yet taken");

    fabric.tx_max[3] = TX_CREDITS_MAX;
    settle("request behind a stalled victim");
    if (l2.state_of(x) == L2_I || l2.data[x] != victim_data)
      world.fail($sformatf("cex_request_overtakes_victim: the load of line %h did not return the victim's data", x));
    if (world.errors == errors_before) $display("CASE cex_request_overtakes_victim pass");
  endtask

  // ------------------------------------------------------------------
  // run: full miss table, entry limit, sub-entry limit, fill return held

  task automatic release_all();
    line_t held[$];
    foreach (fabric.hold[a]) held.push_back(a);
    foreach (held[i]) fabric.release_line(held[i], 0);
  endtask

  task automatic test_table();
    line_t a;
    line_t group[$];
    longint at, first;
    logic [31:0] status;
    quiet_stimulus();

    // every entry in use: further allocations are replayed and retried
    fabric.hold_all = 1;
    l2.retry_delay_max = 12;
    at = world.cycle + 2;
    for (int i = 0; i < 60; i++) void'(l2.access(fresh_line(), i % 3 == 0, at + i));
    cycles(200);
    read_reg(REG_STATUS, status);
    if (status[6:0] != ENTRIES) world.fail($sformatf("STATUS shows %0d entries in use, expected %0d", status[6:0], ENTRIES));
    fabric.hold_all = 0;
    release_all();
    settle("full table", 8000);

    // every entry returned through the return engine under back-pressure
    for (int round = 0; round < 3; round++) begin
      fabric.hold_all = 1;
      at = world.cycle + 2;
      for (int i = 0; i < 40; i++) void'(l2.access(fresh_line(), (i + round) % 2 == 0, at + i));
      cycles(120);
      l2.fill_hold_until = world.cycle + 100 + 100 * round;
      l2.fill_ready_percent = 30 + 20 * round;
      fabric.hold_all = 0;
      release_all();
      cycles(400);
      l2.fill_ready_percent = 100;
      settle("returns held", 8000);
    end

    // a lower limit
    write_reg(REG_LIMIT, 4);
    expect_reg(REG_LIMIT, 4, "LIMIT");
    l2.retry_enable = 0;
    fabric.hold_all = 1;
    at = world.cycle + 2;
    for (int i = 0; i < 10; i++) void'(l2.access(fresh_line(), i % 2, at + i));
    cycles(60);
    read_reg(REG_STATUS, status);
    if (status[6:0] != 4) world.fail($sformatf("STATUS shows %0d entries in use under LIMIT 4", status[6:0]));
    write_reg(REG_LIMIT, 2);
    at = world.cycle + 2;
    for (int i = 0; i < 4; i++) void'(l2.access(fresh_line(), 0, at + i));
    cycles(40);
    fabric.hold_all = 0;
    release_all();
    settle("lower limit");
    write_reg(REG_LIMIT, 100);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT above the entry count");
    l2.retry_enable = 1;

    // sub-entry limit: loads, then stores into a ReadUnique entry
    for (int kind = 0; kind < 2; kind++) begin
      a = fresh_line();
      fabric.hold_line(a);
      at = world.cycle + 2;
      for (int i = 0; i < 12; i++) begin
        Want x;
        x = l2.new_want(a, kind == 1);
        x.thread = 2'(i);
        x.not_before = at + i;
        void'(l2.lookup(x));
      end
      cycles(40);
      fabric.release_line(a, 0);
      settle("sub-entry limit");
    end

    // requests to a returning line while l2_fill_ready is held low
    for (int round = 0; round < 3; round++) begin
      line_t other;
      a = fresh_line();
      other = fresh_line();
      fabric.hold_line(a);
      void'(l2.access(a, round != 1, world.cycle + 2, world.cycle + 3));
      wait_read(a, "held return");
      first = world.cycle + 10;
      fabric.release_line(a, first);
      l2.fill_hold_until = first + 40 + 20 * round;
      for (int j = 0; j < 10; j++) void'(l2.access(a, j % 2, first - 3 + 2 * j, 0, j % 4));
      void'(l2.access(other, 0, first + 4));
      cycles(100 + 20 * round);
      settle("held return");
    end

    request_offered_during_return();

    // Every entry is freed and taken again while the fill pipeline still names it from the last
    // half of its old line. The new line's first half comes alone, so a half that the entry
    // reports too early is returned before the fabric has sent it. Second halves come after
    // the last entry has been taken, which keeps the lower entries in use.
    for (int last = 0; last < 2; last++) begin
      fabric.hold_all = 1;
      group.delete();
      at = world.cycle + 2;
      for (int i = 0; i < ENTRIES; i++) begin
        group.push_back(fresh_line());
        void'(l2.access(group[i], 0, at + i));
      end
      foreach (group[i]) wait_read(group[i], "entry reuse");
      fabric.hold_all = 0;
      foreach (group[i]) begin
        a = fresh_line();
        fabric.second_gap[group[i]] = 0;
        fabric.release_line(group[i], world.cycle + 2, 1 - last);
        cycles(40);
        fabric.hold_line(a);
        void'(l2.access(a, 0, world.cycle + 1));
        cycles(20);
        fabric.second_gap[a] = 100 * (ENTRIES - i);
        fabric.release_line(a, world.cycle + 2, 0);
        cycles(30);
      end
      settle("entry reuse", 8000);
    end

    request_waits_on_full_table();
    second_half_through_engine();
  endtask

  // Every entry is in use and a load of a new line waits on l2_req. One line comes back alone,
  // and its entry holds that load's search, so l2_req_ready must rise for it even though the
  // table is still full. The load is then replayed and must get the freed entry. We release the
  // lines one at a time, so that each entry in turn is the one returned.
  task automatic request_waits_on_full_table();
    line_t group[$];
    line_t waiting;
    longint at, counted;
    fabric.hold_all = 1;
    l2.retry_delay_max = 4;
    at = world.cycle + 2;
    for (int i = 0; i < ENTRIES; i++) begin
      group.push_back(fresh_line());
      void'(l2.access(group[i], 0, at + i));
    end
    foreach (group[i]) wait_read(group[i], "full table");

    foreach (group[i]) begin
      cycles(10);

      // held off while every entry is in use
      counted = board.requests;
      waiting = fresh_line();
      void'(l2.access(waiting, 0, world.cycle + 1));
      cycles(30);
      if (board.requests != counted)
        world.fail("full table: a request was taken while every entry was in use and none was returned");

      // one line returned, the waiting load must still get an entry
      fabric.release_line(group[i], world.cycle + 2);
      wait_read(waiting, "request waiting on a full table");
    end
    fabric.hold_all = 0;
    release_all();
    settle("request waiting on a full table", 8000);
    l2.retry_delay_max = 12;
  endtask

  // Every entry gets its half 1 first. The L2 takes those halves at once, then holds l2_fill_ready
  // low while the halves 0 arrive, so all but one of them go through the return engine with the
  // other half already sent.
  task automatic second_half_through_engine();
    line_t group[$];
    longint at;
    int waited;
    fabric.hold_all = 1;
    at = world.cycle + 2;
    for (int i = 0; i < ENTRIES; i++) begin
      group.push_back(fresh_line());
      void'(l2.access(group[i], 0, at + i));
    end
    foreach (group[i]) wait_read(group[i], "second half through the engine");
    fabric.hold_all = 0;
    foreach (group[i]) begin
      fabric.second_gap[group[i]] = 150;
      fabric.release_line(group[i], world.cycle + 2 + i, 1);
    end

    // every first half taken before the hold
    waited = 0;
    while (l2.parts.size() < ENTRIES) begin
      cycles(1);
      if (++waited > 120) begin
        world.fail($sformatf("second half through the engine: %0d of %0d first halves taken", l2.parts.size(), ENTRIES));
        break;
      end
    end
    l2.fill_hold_until = world.cycle + 250;
    cycles(250);

    // the halves 0 come out of the buffer
    waited = 0;
    while (l2.parts.size() > 0) begin
      cycles(1);
      if (++waited > 300) begin
        foreach (l2.parts[a]) world.fail($sformatf("line %h: half 0 never returned after half 1", a));
        break;
      end
    end
    settle("second half through the engine", 8000);
  endtask

  // A store's line is returned while l2_fill_ready is low, and replays of other lines fill
  // the request pipeline behind it. Returns how many requests were taken before l2_req_ready fell.
  task automatic return_behind_replays(line_t a, int others, bit load_behind, output int taken);
    longint counted;
    fabric.hold_line(a);
    void'(l2.access(a, 1, world.cycle + 2, world.cycle + 3, 0));
    wait_read(a, "return behind replays");
    l2.fill_hold_until = NEVER;
    fabric.release_line(a, world.cycle + 2);
    cycles(16);
    counted = board.requests;
    for (int i = 0; i < others; i++) void'(l2.access(fresh_line(), 0, world.cycle + 1, 0, 1 + i % 3));
    if (load_behind) void'(l2.access(a, 0, world.cycle + 1, 0, 1));
    cycles(40);
    taken = int'(board.requests - counted);
    l2.fill_hold_until = 0;
    cycles(20);
  endtask

  // cex_request_offered_during_return. The LIMIT of 1 makes every other line a replay. A first
  // pass counts how many requests the pipeline takes before l2_req_ready falls, and the second
  // puts a load of the returning line in the next place, so that the L2 takes the last return
  // transfer while that load waits on l2_req.
  task automatic request_offered_during_return();
    int taken, errors_before, held_before, replayed_before;
    errors_before = world.errors;
    write_reg(REG_LIMIT, 1);
    return_behind_replays(fresh_line(), 12, 0, taken);
    settle("request offered during the return");
    held_before = board.held_at_last;
    replayed_before = board.held_replayed;
    return_behind_replays(fresh_line(), taken, 1, taken);
    write_reg(REG_LIMIT, ENTRIES);
    settle("request offered during the return");
    if (board.held_at_last == held_before)
      world.fail("cex_request_offered_during_return: no load of the line waited on l2_req at its last return transfer");
    else if (board.held_replayed - replayed_before != board.held_at_last - held_before)
      world.fail("cex_request_offered_during_return: the load waiting at the last return transfer was not replayed");
    if (world.errors == errors_before) $display("CASE cex_request_offered_during_return pass");
  endtask

  // ------------------------------------------------------------------
  // run: registers

  task automatic test_registers();
    logic [11:0] unmapped[8] = '{12'h020, 12'h03C, 12'h3FC, 12'h40C, 12'h80C, 12'hA00, 12'hC00, 12'hFFC};
    logic [31:0] got;
    line_t a, b, c, v;
    int tx, ty, tz, j;
    quiet_stimulus();

    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONFIG, {18'd0, 6'd32, 1'b0, 7'(ENTRIES)}, "CONFIG");
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT after reset");
    expect_reg(REG_STATUS, 0, "STATUS idle");
    expect_reg(REG_ERR_DAT, 0, "ERR_DAT after reset");
    expect_reg(REG_ERR_RSP, 0, "ERR_RSP after reset");
    expect_reg(REG_ERR_SNPRSP, 0, "ERR_SNPRSP after reset");
    expect_reg(REG_REPLAYS, 0, "REPLAYS after reset");

    // LIMIT: clamping and byte lanes
    write_reg(REG_LIMIT, 10);
    expect_reg(REG_LIMIT, 10, "LIMIT");
    write_reg(REG_LIMIT, 100);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT above the entry count");
    write_reg(REG_LIMIT, 5, 4'b0000);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT written without byte lanes");
    write_reg(REG_LIMIT, 32'h0505_0505, 4'b1110);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT written without byte lane 0");
    write_reg(REG_LIMIT, 32'hFFFF_FF00 | (ENTRIES - 3), 4'b0001);
    expect_reg(REG_LIMIT, ENTRIES - 3, "LIMIT written in byte lane 0");
    write_reg(REG_LIMIT, 32'h7F);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT 127");
    write_reg(REG_LIMIT, 0);
    expect_reg(REG_LIMIT, 0, "LIMIT 0");
    a = fresh_line();
    void'(l2.access(a, 0, world.cycle + 2));
    cycles(30);
    write_reg(REG_LIMIT, ENTRIES);
    settle("LIMIT 0");

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0, "unmapped address");
    end
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT after writes elsewhere");
    expect_reg(REG_ENTRY + 16 * ENTRIES, 0, "entry above MSHR_ENTRIES");
    expect_reg(REG_ENTRY + 16 * 63 + 4, 0, "entry 63 address");

    // entry readback: a ReadShared entry with merges, a ReadUnique entry waiting for store data,
    // and a MakeReadUnique entry whose store is written
    c = fresh_line();
    own(c, L2_SC);
    a = fresh_line();
    b = fresh_line();
    fabric.hold_line(a);
    fabric.hold_line(b);
    fabric.hold_line(c);
    void'(l2.access(c, 1, world.cycle + 2, world.cycle + 3));
    for (int i = 0; i < 4; i++) begin
      Want x;
      x = l2.new_want(a, 0);
      x.thread = 2'(i);
      x.not_before = world.cycle + 4 + i;
      void'(l2.lookup(x));
    end
    void'(l2.access(b, 1, world.cycle + 9, world.cycle + 100000));
    wait_read(a, "entry readback");
    wait_read(b, "entry readback");
    wait_read(c, "entry readback");
    cycles(10);
    tx = fabric.read_txnid[a];
    ty = fabric.read_txnid[b];
    tz = fabric.read_txnid[c];
    expect_reg(REG_ENTRY + 16 * tx, {17'd0, 1'b0, 4'd0, 4'd4, 2'd0, 1'b0, 3'd1}, "ENTRY_STATE ReadShared");
    expect_reg(REG_ENTRY + 16 * tx + 4, a[31:0], "ENTRY_ADDR_LO");
    expect_reg(REG_ENTRY + 16 * tx + 8, {22'd0, a[41:32]}, "ENTRY_ADDR_HI");
    expect_reg(REG_ENTRY + 16 * ty, {17'd0, 1'b0, 4'd1, 4'd1, 2'd1, 1'b0, 3'd1}, "ENTRY_STATE ReadUnique");
    expect_reg(REG_ENTRY + 16 * tz, {17'd0, 1'b1, 4'd0, 4'd1, 2'd2, 1'b0, 3'd2}, "ENTRY_STATE MakeReadUnique");
    expect_reg(REG_STATUS, 3, "STATUS with three entries", 32'h7F);
    l2.st_q[0].not_before = 0;
    cycles(10);
    expect_reg(REG_ENTRY + 16 * ty, {17'd0, 1'b1, 4'd0, 4'd1, 2'd1, 1'b0, 3'd1}, "ENTRY_STATE after store data");

    // first half in, then a snoop deferred behind it
    fabric.second_gap[a] = 400;
    fabric.release_line(a, world.cycle + 3, 0);
    cycles(20);
    expect_reg(REG_ENTRY + 16 * tx, {17'd0, 1'b0, 4'd0, 4'd4, 2'd0, 1'b0, 3'd3}, "ENTRY_STATE fill received");

    // unexpected flits: other opcodes, no such entry, a half already in, Comp for a ReadShared entry
    fabric.inject_dat(SNP_RESP_DATA, 8'(tx), 0);
    fabric.inject_dat(COMP_DATA, 8'd60, 0);
    fabric.inject_dat(COPY_BACK_WR_DATA, 8'd3, 1);
    fabric.inject_dat(COMP_DATA, 8'(tx), 0);
    fabric.inject_rsp(COMP, 8'd61);
    fabric.inject_rsp(COMP, 8'(ty));
    fabric.inject_rsp(COMP_DBID_RESP, 8'h87);
    fabric.inject_rsp(COMP_ACK, 8'(tx));
    fabric.inject_rsp(SNP_RESP, 8'd0);
    l2.bad_answer(4'd3);
    l2.bad_answer(4'd14);
    world.err_snprsp_sent += 2;
    cycles(30);

    // a data answer with an id that is not outstanding counts once, with idle cycles between its halves
    l2.vic_gap_once = 12;
    l2.bad_data_answer(4'd9);
    world.err_snprsp_sent++;
    cycles(40);

    // the home ordered this snoop before the read, so it may arrive now
    fabric.send_snoop(a, SNP_SHARED, 0, 1);
    cycles(20);
    expect_reg(REG_ENTRY + 16 * tx, {17'd0, 1'b0, 4'd0, 4'd4, 2'd0, 1'b0, 3'd4}, "ENTRY_STATE snoop deferred");
    fabric.release_line(b, 0);
    fabric.release_line(c, 0);
    settle("deferred entry", 600);

    expect_reg(REG_ERR_DAT, world.err_dat_sent, "ERR_DAT");
    expect_reg(REG_ERR_RSP, world.err_rsp_sent, "ERR_RSP");
    expect_reg(REG_ERR_SNPRSP, world.err_snprsp_sent, "ERR_SNPRSP");
    if (board.unexpected_dat != world.err_dat_sent || board.unexpected_rsp != world.err_rsp_sent ||
        board.unexpected_snprsp != world.err_snprsp_sent)
      world.fail("bench error: injected flits and unexpected flits differ");
    write_reg(REG_ERR_DAT, 32'h1234);
    write_reg(REG_ERR_RSP, 0);
    write_reg(REG_ERR_SNPRSP, 32'hFFFF_FFFF);
    world.err_dat_sent = 0;
    world.err_rsp_sent = 0;
    world.err_snprsp_sent = 0;
    board.unexpected_dat = 0;
    board.unexpected_rsp = 0;
    board.unexpected_snprsp = 0;
    expect_reg(REG_ERR_DAT, 0, "ERR_DAT cleared");
    expect_reg(REG_ERR_RSP, 0, "ERR_RSP cleared");
    expect_reg(REG_ERR_SNPRSP, 0, "ERR_SNPRSP cleared");

    // replay count
    write_reg(REG_REPLAYS, 0);
    world.replays_seen = 0;
    for (int i = 0; i < 5; i++) begin
      a = fresh_line();
      fabric.hold_line(a);
      void'(l2.access(a, 0, world.cycle + 2));
      void'(l2.access(a, 1, world.cycle + 3));
      cycles(12);
      fabric.release_line(a, 0);
    end
    settle("replay count");
    expect_reg(REG_REPLAYS, world.replays_seen, "REPLAYS");
    if (world.replays_seen < 5) world.fail("register run: fewer replays than planned");

    // victim readback
    v = fresh_line();
    own(v, L2_UD);
    fabric.wb_hold = 1;
    l2.evict(v);
    cycles(24);
    j = board.vic_line.exists(v) ? board.vic_line[v].index : -1;
    if (j < 0) begin
      world.fail("register run: victim not written back");
    end else begin
      expect_reg(REG_VICTIM + 16 * j, 32'h31, "VICTIM_STATE waiting");
      expect_reg(REG_VICTIM + 16 * j + 4, v[31:0], "VICTIM_ADDR_LO");
      expect_reg(REG_VICTIM + 16 * j + 8, {22'd0, v[41:32]}, "VICTIM_ADDR_HI");
      expect_reg(REG_STATUS, 32'h100, "STATUS with one victim", 32'h3F7F);
      fabric.snoop_when_free(v, SNP_SHARED, 0);
      cycles(20);
      expect_reg(REG_VICTIM + 16 * j, 32'h35, "VICTIM_STATE after SnpShared");
      fabric.snoop_when_free(v, SNP_CLEAN_INVALID, 0);
      cycles(20);
      expect_reg(REG_VICTIM + 16 * j, 32'h39, "VICTIM_STATE after SnpCleanInvalid");
    end
    fabric.wb_hold = 0;
    settle("victim readback");
    if (j >= 0) expect_reg(REG_VICTIM + 16 * j, 0, "VICTIM_STATE freed");

    // a line whose CompAck waits for a credit: the entry reads back as returned once the L2 has it
    fabric.tx_max[1] = 0;
    for (int i = 0; i < TX_CREDITS_MAX + 1; i++) void'(l2.access(fresh_line(), 0, world.cycle + 2 + 3 * i));
    a = fresh_line();
    cycles(120);
    void'(l2.access(a, 0, world.cycle + 2));
    wait_read(a, "CompAck credit");
    cycles(30);
    tx = fabric.read_txnid[a];
    read_reg(REG_ENTRY + 16 * tx, got);
    if (got[2:0] != 3'd3 || got[3] != (board.current.exists(a) && board.current[a].t_returned != NEVER) || got[9:6] != 1)
      world.fail($sformatf("ENTRY_STATE %h for a line whose CompAck has no credit", got));
    fabric.tx_max[1] = TX_CREDITS_MAX;
    settle("CompAck credit");

    // forwarded snoops outstanding
    l2.answer_hold = 1;
    for (int i = 0; i < 3; i++) fabric.snoop_when_free(fresh_line(), SNP_SHARED, 0);
    cycles(20);
    expect_reg(REG_STATUS, 3 << 14, "STATUS with three forwarded snoops", 32'h3_C000);
    l2.answer_hold = 0;
    settle("forwarded snoops");
    expect_reg(REG_STATUS, 0, "STATUS idle at the end");
  endtask

  // ------------------------------------------------------------------
  // run: resets in mid-traffic

  task automatic test_reset_core();
    realtime rise;
    logic [31:0] got;
    bit err, aborted;
    line_t a;
    int waited;
    random_stimulus(1);
    fabric.tx_start_spread = 0;
    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = round % 3;
      write_reg(REG_LIMIT, ENTRIES - 8 + round);
      cycles(300 + world.below(200));

      // resets at the minimum length, then a transfer in the first cycle after each
      #(off_edge());
      case (kind)
        0: core_reset_pulse(40.0);
        1: apb_reset_pulse(40.0);
        default: fork
          core_reset_pulse(40.0);
          begin
            #(clk_period * world.below(8));
            apb_reset_pulse(40.0);
          end
        join
      endcase
      rise = $realtime;
      if (kind != 1) begin
        a = fresh_line();
        void'(l2.access(a, round % 2));
      end
      if (kind != 0) begin
        apb_access(0, REG_ID, 0, 0, got, err, aborted, 1);
        if (err || aborted || got != ID_VALUE) world.fail("ID read in the first cycle after presetn rises failed");
      end
      apb_access(0, REG_STATUS, 0, 0, got, err, aborted, kind != 0 ? 0 : 1);
      if (kind != 1 && $realtime < rise + 40.0 && (!err || got != 0))
        world.fail($sformatf("STATUS read answered %0.1f ns after rst_n rose gave pslverr %0d data %h, expected an error",
                         $realtime - rise, err, got));
      if (err && got != 0) world.fail("an access answered with pslverr carries data");
      if (kind == 1 && err) world.fail("STATUS read after presetn alone gave an error");
      apb_access(0, REG_ID, 0, 0, got, err, aborted);
      if (err || got != ID_VALUE) world.fail("ID read during core recovery failed");
      cycles(60);
      expect_reg(REG_LIMIT, kind == 1 ? ENTRIES - 8 + round : ENTRIES, "LIMIT after reset");
      if (kind != 1) world.limit = ENTRIES;
      if (kind != 1) begin
        expect_reg(REG_ERR_DAT, 0, "ERR_DAT after core reset");
        expect_reg(REG_ERR_RSP, 0, "ERR_RSP after core reset");
      end
    end

    // a core reset asserted while l2_vic_credit is high, which must fall with it
    l2.evict_percent = 40;
    waited = 0;
    while (!l2_vic_credit && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (!l2_vic_credit) begin
      world.fail("reset run: no victim credit returned to time a core reset against");
    end else begin
      #(clk_period * 0.2);
      core_reset_pulse(40.0);
    end
    l2.evict_percent = 3;
    cycles(60);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT after a core reset during a victim credit");

    // during a longer core reset the APB side answers ID and CONFIG, and refuses the rest
    #(off_edge());
    fork
      core_reset_pulse(300.0);
      begin
        #(20.0);
        apb_access(0, REG_ID, 0, 0, got, err, aborted);
        if (err || got != ID_VALUE) world.fail("ID read during a core reset failed");
        apb_access(0, REG_CONFIG, 0, 0, got, err, aborted);
        if (err || got != {18'd0, 6'd32, 1'b0, 7'(ENTRIES)}) world.fail("CONFIG read during a core reset failed");
        apb_access(0, REG_LIMIT, 0, 0, got, err, aborted);
        if (!err || got != 0) world.fail("LIMIT read during a core reset was not refused");
        apb_access(1, REG_LIMIT, 5, 4'hF, got, err, aborted);
        if (!err) world.fail("LIMIT write during a core reset was not refused");
      end
    join
    cycles(80);
    expect_reg(REG_LIMIT, ENTRIES, "LIMIT after a write refused during core reset");
    write_reg(REG_LIMIT, ENTRIES);
  endtask

  // ------------------------------------------------------------------
  // run: resets in each cycle of an APB access crossing between the clocks

  task automatic test_reset_cross();
    realtime start, took;
    logic [31:0] got;
    bit err, aborted;
    random_stimulus(0);
    l2.gen_percent = 30;
    fabric.snoop_percent = 15;
    world.limit_unsure = 1;

    start = $realtime;
    write_reg(REG_LIMIT, ENTRIES - 1);
    took = $realtime - start;
    world.limit_unsure = 1;

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; clk_period * step < took + 5.0; step++) begin
        logic [31:0] value;
        bit write;
        realtime began;
        write = world.percent(50);
        value = ENTRIES - 8 + world.below(9);
        cycles(8 + world.below(16));
        fork
          begin
            logic [31:0] rd;
            bit e, ab;
            apb_access(write, write ? REG_LIMIT : REG_STATUS, value, 4'hF, rd, e, ab);
            if (!ab && e && rd != 0) world.fail("an APB access answered with pslverr carries data");
          end
          begin
            @(posedge pclk);
            began = $realtime;
            #(0.6);
            #(core_slot(step));
            case (kind)
              0: core_reset_pulse(40.0);
              1: apb_reset_pulse(40.0);
              default: fork
                core_reset_pulse(40.0);
                apb_reset_pulse(40.0);
              join
            endcase
            if (kind != 0) begin
              apb_access(0, REG_ID, 0, 0, got, err, aborted, 1);
              if (err || aborted || got != ID_VALUE) world.fail("ID read in the first cycle after presetn rises failed");
            end else begin
              realtime rise;
              rise = $realtime;
              apb_access(0, REG_STATUS, 0, 0, got, err, aborted, 1);
              if ($realtime < rise + 40.0 && (!err || got != 0))
                world.fail("core register read answered within 40 ns of rst_n rising was not refused");
            end
          end
        join
        #(6 * 10.0);
        read_reg(REG_LIMIT, got);
        if (kind != 1 && got != ENTRIES) world.fail($sformatf("LIMIT %0d after a core reset", got));
        if (kind == 1 && !(got == ENTRIES - 1 || (write && got == value)))
          world.fail($sformatf("LIMIT %0d after an APB reset, expected %0d or %0d", got, ENTRIES - 1, value));
        if (got != ENTRIES - 1) begin
          write_reg(REG_LIMIT, ENTRIES - 1);
          world.limit_unsure = 1;
        end
      end
    end
    write_reg(REG_LIMIT, ENTRIES);
  endtask

  // ------------------------------------------------------------------
  // run: random traffic

  task automatic test_random(int flavour);
    random_stimulus(flavour);
    if (flavour == 2) begin
      write_reg(REG_LIMIT, 6);
      l2.retry_delay_max = 30;
    end
    for (int phase = 0; phase < 4; phase++) begin
      cycles(1500);
      if (phase == 1) random_stimulus(flavour);
      if (phase == 2 && flavour == 2) write_reg(REG_LIMIT, ENTRIES);
    end
  endtask

  `include "mutant_tests.svh"
  `include "fault_tests.svh"

  // ------------------------------------------------------------------
  // test dispatch: +test takes a comma-separated list, run in order with a drain between

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "shared":      test_shared();
      "stress":      test_stress();
      "latency":     test_latency();
      "merge":       test_merge();
      "fill":        test_fill();
      "snoop":       test_snoop();
      "victim":      test_victim();
      "table":       test_table();
      "registers":   test_registers();
      "reset_core":  test_reset_core();
      "reset_cross": test_reset_cross();
      "apb_release":  test_apb_release();
      "free_pair":    test_free_pair();
      "engine_order": test_engine_order();
      "snoop_reuse":  test_snoop_reuse();
      "snprsp_first_half": test_snprsp_first_half();
      "txreq_after_reset": test_txreq_after_reset();
      "return_under_data_stream":      test_return_under_data_stream();
      "make_invalid_victim":           test_make_invalid_victim();
      "requests_without_data_credits": test_requests_without_data_credits();
      "comp_beside_unexpected_data":   test_comp_beside_unexpected_data();
      "snoop_answer_errors":           test_snoop_answer_errors();
      "entry_state_returned":          test_entry_state_returned();
      "crossing_fills_answer_queue":   test_crossing_fills_answer_queue();
      "snoop_rate_with_victim_answers": test_snoop_rate_with_victim_answers();
      "random": begin
        for (int flavour = 0; flavour < 3; flavour++) begin
          test_random(flavour);
          drain(name);
        end
      end
      default:       world.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog allowance of each test, in ns
  function automatic longint test_budget(string name);
    case (name)
      "reset_cross": return 120_000;
      "random":      return 70_000;
      "return_under_data_stream":      return 40_000;
      "make_invalid_victim":           return 10_000;
      "requests_without_data_credits": return 10_000;
      "comp_beside_unexpected_data":   return 10_000;
      "snoop_answer_errors":           return 10_000;
      "entry_state_returned":          return 20_000;
      "snoop_rate_with_victim_answers": return 20_000;
      default:       return 40_000;
    endcase
  endfunction

  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic drain(string name);
    quiet_stimulus();
    fabric.wb_hold = 0;
    fabric.hold_all = 0;
    release_all();
    l2.fill_hold_until = 0;
    l2.snp_hold_until = 0;
    l2.answer_hold = 0;
    settle($sformatf("end of %s", name), 6000);
    world.latency_run = 0;
    world.tally_on = 0;
    world.events.delete();
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    logic [63:0] clock_hash;
    real period;
    longint limit_ns;
    logic [31:0] got;
    string names[$];

    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    running = 0;
    apb_busy = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    l2_in = '0;
    fab_in = '0;
    next_line = 42'h2_0000;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    clk_period = period;
    world = new(seed, test);
    world.verbose = $test$plusargs("verbose");
    l2 = new(world);
    fabric = new(world);
    board = new(world);

    // The pclk phase comes from the seed, and pclk runs 1 to 4 ps short of 10 ns, well inside its
    // setup uncertainty, so that its phase against clk drifts by a whole clk period every 3 to
    // 12 us. Both come from their own hash of the seed, so the stimulus does not depend on them.
    clock_hash = mix64(64'(seed) ^ 64'h6A09_E667_F3BC_C908);
    pclk_phase = real'(clock_hash[31:0] % 10000) / 1000.0;
    pclk_period = 10.0 - 0.001 * real'(1 + clock_hash[33:32]);
    $display("clocks: clk %.3f ns, pclk %.3f ns rising first at %.3f ns", clk_period, pclk_period, pclk_phase + 5.0);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever begin
          #5.0 pclk = 1;
          #(pclk_period - 5.0) pclk = 0;
        end
      end
    join_none

    split_tests(test, names);
    limit_ns = 0;
    foreach (names[i]) limit_ns += test_budget(names[i]);
    fork
      begin
        #(limit_ns * 1.0);
        $display("BENCH FAIL watchdog: run %s still going after %0d ns", test, limit_ns);
        $finish;
      end
    join_none

    // both resets from power-up, released apart
    running = 1;
    #(60.0 + off_edge());
    presetn = 1;
    #(7.0 + off_edge());
    rst_n = 1;
    cycles(20);

    foreach (names[i]) begin
      run_test(names[i]);
      drain(names[i]);
    end
    board.final_report();
    expect_reg(REG_STATUS, 0, "STATUS at the end of the run");
    read_reg(REG_REPLAYS, got);
    if (got != (world.replays_seen > 65535 ? 65535 : world.replays_seen))
      world.fail($sformatf("REPLAYS reads %0d, %0d replays seen", got, world.replays_seen));
    expect_reg(REG_ERR_DAT, world.err_dat_sent, "ERR_DAT at the end");
    expect_reg(REG_ERR_RSP, world.err_rsp_sent, "ERR_RSP at the end");
    expect_reg(REG_ERR_SNPRSP, world.err_snprsp_sent, "ERR_SNPRSP at the end");

    $display("run %s: %0d cycles, %0d requests, %0d merges, %0d replays, %0d fills (%0d dataless), %0d victims, %0d snoops (%0d deferred, %0d from victims)",
             test, world.cycle, board.requests, board.merges, board.replays, board.fill_lines, board.comp_fills, board.victim_lines,
             board.snoop_flits, board.deferrals, board.victim_answers);
    $display("request outcomes (requests/replays):%s", board.kind_text());
    $display("replays owed a return: %0d of %0d checked", board.order_owed, board.order_checked);
    if (world.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", world.errors);
    $finish;
  end

endmodule
