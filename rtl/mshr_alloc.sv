// The request pipeline merges each L2 request into a miss entry, allocates
// one, or replays it. R1 searches the line in the CAM, in the victim in V0, in
// the request now in R2 and in the forwarded snoops, and R2 decides with the
// entry state of its own cycle. R2 never stalls, so a request that can neither
// merge nor allocate gets a replay answer. Requests wait in the L2 interface
// while the replay and store-outcome queues might not take them, and the port
// takes none while no entry is left for them.
module mshr_alloc
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48,
  localparam int INDEX_W = $clog2(MSHR_ENTRIES)
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // port-level request handshake, counted for entry retire
  input  logic                             l2_req_valid,
  input  logic                             l2_req_accept,

  // R0, from the L2 interface
  input  logic                             req_valid,
  output logic                             req_ready,
  output logic                             req_hold,
  input  logic [LINE_ADDR_W-1:0]           req_addr,
  input  logic [1:0]                       req_op,
  input  logic [1:0]                       req_thread,
  input  logic [7:0]                       req_id,
  input  logic [5:0]                       req_offset,
  input  logic [LINE_ADDR_W-1:0]           req_entry_key,
  input  logic [LINE_ADDR_W-1:0]           req_victim_key,

  // west search, one key for each half of the CAM
  output logic [LINE_ADDR_W-1:0]           west_entry_key,
  output logic [LINE_ADDR_W-1:0]           west_victim_key,
  input  logic [MSHR_ENTRIES-1:0]          west_entry_match,
  input  logic [VICTIM_ENTRIES-1:0]        west_victim_match,

  // victim in V0
  input  logic                             vic_valid,
  input  logic                             vic_snoop,
  input  logic [LINE_ADDR_W-1:0]           vic_addr,

  // forwarded snoop of the line answered from a victim, registered from R1
  input  logic                             snoop_table_hit,

  // entry table
  input  logic [MSHR_ENTRIES-1:0]          entry_valid,
  input  logic [MSHR_ENTRIES-1:0]          entry_free,
  input  logic                             drain_wait,
  input  logic [MSHR_ENTRIES-1:0]          entry_open,
  input  logic [MSHR_ENTRIES-1:0]          entry_shared,
  input  logic [MSHR_ENTRIES-1:0]          entry_full,
  input  logic [MSHR_ENTRIES-1:0]          entry_read_to_send,
  input  logic [MSHR_ENTRIES*2-1:0]        entry_kind,
  input  logic [MSHR_ENTRIES*SUB_COUNT_W-1:0] entry_sub_count,
  input  logic [6:0]                       entries_used,
  input  logic [6:0]                       entry_limit,
  output logic [MSHR_ENTRIES-1:0]          alloc,
  output logic                             alloc_valid,
  output logic [1:0]                       alloc_kind,
  output logic                             alloc_store,
  output logic [MSHR_ENTRIES-1:0]          merge,
  output logic                             merge_store,
  output logic [MSHR_ENTRIES-1:0]          read_sent,
  output logic [LINE_ADDR_W-1:0]           r2_addr,

  // entry address read, shared with the deferred snoops
  output logic [MSHR_ENTRIES-1:0]          read_select,
  input  logic [LINE_ADDR_W-1:0]           read_addr,
  input  logic                             read_port_busy,

  // sub-entry write
  output logic                             sub_write,
  output logic [ENTRY_W-1:0]               sub_write_entry,
  output logic [2:0]                       sub_write_slot,
  output logic [17:0]                      sub_write_fields,
  output logic                             sub_write_alloc,

  // store outcomes
  output logic                             outcome_push,
  output logic                             outcome_discard,
  output logic [ENTRY_W-1:0]               outcome_entry,
  input  logic                             outcome_room,

  // replay answers to the fill return
  output logic                             replay_valid,
  input  logic                             replay_ready,
  output logic [LINE_ADDR_W-1:0]           replay_addr,
  output logic [17:0]                      replay_fields,

  // reads to TX REQ
  output logic                             txreq_rd_valid,
  input  logic                             txreq_rd_ready,
  output logic [REQ_FLIT_W-1:0]            txreq_rd_flit,

  // requests that have passed R2, and those still to pass
  output logic                             request_pass,
  output logic [2:0]                       drain_count,
  output logic                             hold_close
);

  localparam int REPLAY_DEPTH = 8;
  localparam int REPLAY_W = LINE_ADDR_W + 18;

  logic                      take;
  logic                      v0_victim_hit;
  logic                      replay_room;
  logic [3:0]                replay_count;
  logic [7:0]                claimed;

  logic                      r2_valid;
  logic [1:0]                r2_op;
  logic [1:0]                r2_thread;
  logic [7:0]                r2_id;
  logic [5:0]                r2_offset;
  logic                      r2_victim_hit;
  logic                      prev_hit;
  logic [MSHR_ENTRIES-1:0]   r2_hit;

  logic [MSHR_ENTRIES-1:0]   hit_live;
  logic [MSHR_ENTRIES-1:0]   mergeable;
  logic                      hit_mergeable;
  logic [2:0]                hit_count;
  logic [INDEX_W-1:0]        hit_index;
  logic [MSHR_ENTRIES-1:0]   free_grant;
  logic [INDEX_W-1:0]        free_index;
  logic                      free_any;
  logic [MSHR_ENTRIES-1:0]   unused;
  logic [MSHR_ENTRIES-1:0]   unused_rest;
  logic [MSHR_ENTRIES-1:0]   covered;
  logic [MSHR_ENTRIES-1:0]   covered_rest;
  logic [MSHR_ENTRIES-1:0]   first;
  logic [MSHR_ENTRIES-1:0]   second;
  logic                      freed_first;
  logic                      freed_second;
  logic [INDEX_W-1:0]        freed_index;
  logic [INDEX_W-1:0]        first_index;
  logic [INDEX_W-1:0]        second_index;
  logic                      under_limit;
  logic                      is_store;
  logic                      merge_ok;
  logic                      alloc_ok;
  logic                      replay;
  logic [INDEX_W-1:0]        target_index;

  logic [MSHR_ENTRIES-1:0]   read_grant;
  logic                      read_load;
  logic [INDEX_W-1:0]        read_index;
  logic [1:0]                read_kind;
  logic [6:0]                read_opcode;
  logic [REQ_FLIT_W-1:0]     read_flit;
  logic                      r2_gclk;
  logic                      read_gclk;
  logic [2:0]                inflight;
  logic [2:0]                inflight_next;
  logic [2:0]                waiting_next;
  logic [REPLAY_W-1:0]       replay_head;

  // R1 search
  // The CAM takes the two copies of req_addr that the L2 interface forms, so
  // that each key net drives one half of the compares.
  assign west_entry_key = req_entry_key;
  assign west_victim_key = req_victim_key;
  assign take = req_valid && req_ready;
  assign v0_victim_hit = vic_valid && !vic_snoop && vic_addr == req_addr;
  assign req_ready = replay_room && outcome_room;

  // l2_req_ready is held low while every entry is in use or may be taken by a
  // request already past the port, counting one more for a port that is open
  // now. A request taken then could only be replayed, which costs an l2_fill
  // slot. A returned entry that still waits for an offered request to pass R2
  // lifts the hold, or the entry would never be freed.
  assign claimed = 8'(entries_used) + 8'(inflight) + 8'(!req_hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_hold <= 1'b0;
    end else begin
      req_hold <= claimed >= 8'(MSHR_ENTRIES) && !drain_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= take;
    end
  end

  mshr_clock_gate u_r2_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (r2_gclk)
  );

  always_ff @(posedge r2_gclk) begin
    r2_addr <= req_addr;
    r2_thread <= req_thread;
    r2_id <= req_id;
    r2_offset <= req_offset;
  end

  // R1 against R2. A request for the line of the one now in R2 takes the
  // entry that this one merges into or allocates, in place of its CAM match.
  // The choice is made before the R2 register, so that R2 decides from flops.
  assign prev_hit = r2_valid && r2_addr == req_addr && (merge_ok || alloc_ok);

  // These registers steer every R2 decision and run on the free-running clock,
  // because the gated branch reaches its registers late. They load in every
  // cycle, and each use is qualified by r2_valid.
  always_ff @(posedge clk) begin
    r2_op <= req_op;
    r2_victim_hit <= (|west_victim_match) || v0_victim_hit;
    r2_hit <= prev_hit ? alloc | merge : west_entry_match;
  end

  // R2 hit
  assign hit_live = r2_hit & entry_valid;
  assign is_store = r2_op == OP_STORE || r2_op == OP_UPGRADE;
  assign mergeable = entry_open & ~entry_full & ~(entry_shared & {MSHR_ENTRIES{is_store}});
  assign hit_mergeable = |(hit_live & mergeable);

  always_comb begin
    hit_count = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      hit_count = hit_count | ({3{hit_live[i]}} & entry_sub_count[i*SUB_COUNT_W +: 3]);
    end
  end

  // free entry
  // The lowest free entry is registered, so that R2 allocates from flops. Its
  // next value is formed both for an allocation in this cycle and for none,
  // and the R2 decision only selects one. The fill path frees at most one
  // entry a cycle, and only one in use, so the freed entry either comes below
  // the candidate or changes nothing.
  function automatic logic [MSHR_ENTRIES-1:0] from_low(input logic [MSHR_ENTRIES-1:0] bits);
    from_low = bits;
    for (int step = 1; step < MSHR_ENTRIES; step = step * 2) begin
      from_low = from_low | (from_low << step);
    end
  endfunction

  assign unused = ~entry_valid;
  assign unused_rest = unused & ~free_grant;
  assign covered = from_low(unused);
  assign covered_rest = from_low(unused_rest);
  assign first = unused & ~(covered << 1);
  assign second = unused_rest & ~(covered_rest << 1);
  assign freed_first = |(entry_free & ~covered);
  assign freed_second = |(entry_free & ~covered_rest);

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_freed_index (
    .onehot (entry_free),
    .index  (freed_index)
  );

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_first_index (
    .onehot (first),
    .index  (first_index)
  );

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_second_index (
    .onehot (second),
    .index  (second_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_grant <= MSHR_ENTRIES'(1);
      free_index <= '0;
      free_any <= 1'b1;
    end else if (alloc_ok) begin
      free_grant <= freed_second ? entry_free : second;
      free_index <= freed_second ? freed_index : second_index;
      free_any <= (|unused_rest) || (|entry_free);
    end else begin
      free_grant <= freed_first ? entry_free : first;
      free_index <= freed_first ? freed_index : first_index;
      free_any <= (|unused) || (|entry_free);
    end
  end

  assign under_limit = entries_used < entry_limit;

`ifndef SYNTHESIS
  // The registered pick must equal the lowest free entry of the table. The
  // checks start after the first reset, because the registers hold no value
  // before it.
  logic [MSHR_ENTRIES-1:0] lowest_unused;
  logic [INDEX_W-1:0]      lowest_index;
  logic                    reset_seen;

  initial reset_seen = 1'b0;

  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_check_pick (
    .request (unused),
    .grant   (lowest_unused)
  );

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_check_index (
    .onehot (lowest_unused),
    .index  (lowest_index)
  );

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      pick_matches: assert (free_grant == lowest_unused);
      index_matches: assert (free_index == lowest_index);
      any_matches: assert (free_any == (|unused));
      freed_once: assert ((entry_free & (entry_free - 1'b1)) == '0);
      freed_in_use: assert ((entry_free & unused) == '0);
    end
  end
`endif

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_hit_index (
    .onehot (hit_live),
    .index  (hit_index)
  );

  // R2 decision. A read sent before the L2 has answered a snoop that a crossing
  // victim already answered could bring in a dirty copy, which the L2's late
  // answer would then carry and the block drop, so such a request is replayed.
  assign merge_ok = r2_valid && !r2_victim_hit && !snoop_table_hit && hit_mergeable;
  assign alloc_ok = r2_valid && !r2_victim_hit && !snoop_table_hit && !(|r2_hit) && free_any && under_limit;
  assign replay = r2_valid && !merge_ok && !alloc_ok;

  assign alloc = alloc_ok ? free_grant : '0;
  assign alloc_valid = alloc_ok;
  assign merge = merge_ok ? hit_live : '0;
  assign alloc_kind = (r2_op == OP_UPGRADE) ? 2'd2 : (r2_op == OP_STORE) ? 2'd1 : 2'd0;
  assign alloc_store = is_store;
  assign merge_store = is_store;
  assign target_index = alloc_ok ? free_index : hit_index;

  // sub-entry write
  assign sub_write = merge_ok || alloc_ok;
  assign sub_write_entry = ENTRY_W'(target_index);
  assign sub_write_slot = alloc_ok ? 3'd0 : hit_count;
  assign sub_write_fields = {r2_offset, r2_op, r2_thread, r2_id};
  assign sub_write_alloc = alloc_ok;

  // store outcome
  assign outcome_push = r2_valid && is_store;
  assign outcome_discard = replay;
  assign outcome_entry = ENTRY_W'(target_index);

  // replay queue
  mshr_fifo #(
    .WIDTH (REPLAY_W),
    .DEPTH (REPLAY_DEPTH)
  ) u_replay_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (replay),
    .push_data ({r2_addr, sub_write_fields}),
    .pop       (replay_valid && replay_ready),
    .head_data (replay_head),
    .count     (replay_count)
  );

  // Room for the request in R2 and one more taken this cycle.
  assign replay_room = replay_count <= 4'(REPLAY_DEPTH - 2);
  assign replay_valid = replay_count != '0;
  assign replay_addr = replay_head[18 +: LINE_ADDR_W];
  assign replay_fields = replay_head[17:0];

  // reads to send
  mshr_pick #(
    .WIDTH (MSHR_ENTRIES)
  ) u_read_pick (
    .request (entry_read_to_send),
    .grant   (read_grant)
  );

  assign read_load = (|entry_read_to_send) && (!txreq_rd_valid || txreq_rd_ready) && !read_port_busy;
  assign read_select = read_load ? read_grant : '0;
  assign read_sent = read_select;

  mshr_encode #(
    .WIDTH (MSHR_ENTRIES)
  ) u_read_index (
    .onehot (read_grant),
    .index  (read_index)
  );

  always_comb begin
    read_kind = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      read_kind = read_kind | ({2{read_grant[i]}} & entry_kind[i*2 +: 2]);
    end
  end

  always_comb begin
    case (read_kind)
      2'd1:    read_opcode = REQ_READ_UNIQUE;
      2'd2:    read_opcode = REQ_MAKE_READ_UNIQUE;
      default: read_opcode = REQ_READ_SHARED;
    endcase
  end

  // R3 read request register
  always_ff @(posedge clk) begin
    if (rst) begin
      txreq_rd_valid <= 1'b0;
    end else if (read_load) begin
      txreq_rd_valid <= 1'b1;
    end else if (txreq_rd_ready) begin
      txreq_rd_valid <= 1'b0;
    end
  end

  always_comb begin
    read_flit = '0;
    read_flit[REQ_OPCODE_LSB +: 7] = read_opcode;
    read_flit[REQ_TXNID_LSB +: 8] = 8'(read_index);
    read_flit[REQ_ADDR_LSB +: LINE_ADDR_W] = read_addr;
    read_flit[REQ_EXPACK_BIT] = 1'b1;
  end

  mshr_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    txreq_rd_flit <= read_flit;
  end

  // requests accepted at the port and not yet past R2
  assign request_pass = r2_valid;
  assign inflight_next = inflight + 3'(l2_req_accept) - 3'(r2_valid);

  // A request that the L2 already offers counts as well, because it cannot
  // be withdrawn and may reach R2 after the line has gone.
  assign drain_count = inflight + 3'(l2_req_valid) - 3'(r2_valid);

  // Requests accepted two or more cycles ago and still short of R2 hold off
  // the close of a merge window, so that they still find their entry open.
  assign waiting_next = inflight - 3'(r2_valid) - 3'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
      hold_close <= 1'b0;
    end else begin
      inflight <= inflight_next;
      hold_close <= waiting_next != '0;
    end
  end

endmodule
