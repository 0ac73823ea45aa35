// Per-entry state of the miss entries.
// Every unit that moves an entry along sends a one-hot event vector, and this
// table turns the events into the next state, sub-entry count and pending
// store count of each entry. The deferred snoop of an entry is kept here in a
// clock-gated register, with its own flag beside the state, so that a snoop
// can be deferred as soon as the first beat reaches the block while the merge
// window stays open until the fill pipeline takes that beat.
module mshr_entry_table
  import mshr_pkg::*;
#(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // request pipeline
  input  logic [MSHR_ENTRIES-1:0]          alloc,
  input  logic                             alloc_valid,
  input  logic [1:0]                       alloc_kind,
  input  logic                             alloc_store,
  input  logic [MSHR_ENTRIES-1:0]          merge,
  input  logic                             merge_store,
  input  logic [MSHR_ENTRIES-1:0]          read_sent,

  // fill and store paths
  input  logic [MSHR_ENTRIES-1:0]          close,

  // first beat or Comp seen at the fabric ports
  input  logic                             dat_seen,
  input  logic [7:0]                       dat_seen_txnid,
  input  logic                             comp_seen,
  input  logic [7:0]                       comp_seen_txnid,
  input  logic [MSHR_ENTRIES-1:0]          store_done,
  input  logic [MSHR_ENTRIES-1:0]          returned_set,
  input  logic [MSHR_ENTRIES-1:0]          free,
  input  logic                             free_valid,

  // snoop pipeline
  input  logic [MSHR_ENTRIES-1:0]          defer,
  input  logic [4:0]                       defer_op,
  input  logic [7:0]                       defer_txnid,
  input  logic [MSHR_ENTRIES-1:0]          defer_taken,

  // state vectors
  output logic [MSHR_ENTRIES-1:0]          entry_valid,
  output logic [MSHR_ENTRIES-1:0]          entry_open,
  output logic [MSHR_ENTRIES-1:0]          entry_upgrade,
  output logic [MSHR_ENTRIES-1:0]          entry_filled,
  output logic [MSHR_ENTRIES-1:0]          entry_deferred,
  output logic [MSHR_ENTRIES-1:0]          entry_returned,
  output logic [MSHR_ENTRIES-1:0]          entry_shared,
  output logic [MSHR_ENTRIES-1:0]          entry_full,
  output logic [MSHR_ENTRIES-1:0]          entry_landed,
  output logic [MSHR_ENTRIES-1:0]          entry_pending_zero,
  output logic [MSHR_ENTRIES-1:0]          entry_read_to_send,
  output logic [MSHR_ENTRIES*2-1:0]        entry_kind,
  output logic [MSHR_ENTRIES*SUB_COUNT_W-1:0] entry_sub_count,
  output logic [MSHR_ENTRIES*5-1:0]        entry_defer_op,
  output logic [MSHR_ENTRIES*8-1:0]        entry_defer_txnid,

  // readback
  output logic [MSHR_ENTRIES*16-1:0]       entry_state,
  output logic [6:0]                       entries_used
);

  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_entry
    logic [2:0]             state;
    logic                   returned;
    logic                   deferred;
    logic                   arrived;
    logic                   arrive;
    logic [1:0]             kind;
    logic [SUB_COUNT_W-1:0] sub_count;
    logic [SUB_COUNT_W-1:0] pending;
    logic [SUB_COUNT_W-1:0] pending_step;
    logic [SUB_COUNT_W-1:0] pending_next;
    logic                   landed;
    logic                   read_to_send;
    logic [4:0]             deferred_op;
    logic [7:0]             deferred_txnid;
    logic                   defer_gclk;

    // pending stores
    // Both neighbours of the count are formed ahead of the late merge and
    // alloc events, which then only pick one.
    always_comb begin
      case ({merge[i] && merge_store, store_done[i]})
        2'b10:   pending_step = pending + SUB_COUNT_W'(1);
        2'b01:   pending_step = pending - SUB_COUNT_W'(1);
        default: pending_step = pending;
      endcase
      pending_next = alloc[i] ? SUB_COUNT_W'(alloc_store) : pending_step;
    end

    assign arrive = (dat_seen && dat_seen_txnid == 8'(i) && (state == ENTRY_RP || state == ENTRY_UP))
                 || (comp_seen && comp_seen_txnid == 8'(i) && state == ENTRY_UP);

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= ENTRY_FREE;
        returned <= 1'b0;
        deferred <= 1'b0;
        arrived <= 1'b0;
        kind <= 2'd0;
        sub_count <= '0;
        pending <= '0;
        landed <= 1'b0;
        read_to_send <= 1'b0;
      end else begin
        pending <= pending_next;

        // state
        if (alloc[i]) begin
          state <= (alloc_kind == 2'd2) ? ENTRY_UP : ENTRY_RP;
        end else if (free[i]) begin
          state <= ENTRY_FREE;
        end else if (close[i]) begin
          state <= ENTRY_FR;
        end

        if (alloc[i] || free[i] || defer_taken[i]) begin
          deferred <= 1'b0;
        end else if (defer[i]) begin
          deferred <= 1'b1;
        end

        if (alloc[i] || free[i]) begin
          arrived <= 1'b0;
        end else if (arrive) begin
          arrived <= 1'b1;
        end

        if (alloc[i] || free[i]) begin
          returned <= 1'b0;
        end else if (returned_set[i]) begin
          returned <= 1'b1;
        end

        // read sent, sub-entries
        if (alloc[i]) begin
          kind <= alloc_kind;
          sub_count <= SUB_COUNT_W'(1);
        end else if (free[i]) begin
          kind <= 2'd0;
          sub_count <= '0;
        end else if (merge[i]) begin
          sub_count <= sub_count + SUB_COUNT_W'(1);
        end

        if (alloc[i] || free[i]) begin
          landed <= 1'b0;
        end else if (store_done[i]) begin
          landed <= 1'b1;
        end

        if (alloc[i]) begin
          read_to_send <= 1'b1;
        end else if (read_sent[i]) begin
          read_to_send <= 1'b0;
        end
      end
    end

    // deferred snoop
    mshr_clock_gate u_defer_gate (
      .clk     (clk),
      .en      (defer[i]),
      .test_en (scan_en),
      .gclk    (defer_gclk)
    );

    always_ff @(posedge defer_gclk) begin
      deferred_op <= defer_op;
      deferred_txnid <= defer_txnid;
    end

    // state vectors
    assign entry_valid[i] = state != ENTRY_FREE;
    assign entry_open[i] = state == ENTRY_RP || state == ENTRY_UP;
    assign entry_upgrade[i] = state == ENTRY_UP;
    assign entry_filled[i] = (state == ENTRY_FR || arrived) && !returned && !deferred;
    assign entry_deferred[i] = deferred;
    assign entry_returned[i] = returned;
    assign entry_shared[i] = kind == 2'd0;
    assign entry_full[i] = sub_count == SUB_COUNT_W'(SUBS);
    assign entry_landed[i] = landed;
    assign entry_pending_zero[i] = pending == '0;
    assign entry_read_to_send[i] = read_to_send;
    assign entry_kind[i*2 +: 2] = kind;
    assign entry_sub_count[i*SUB_COUNT_W +: SUB_COUNT_W] = sub_count;
    assign entry_defer_op[i*5 +: 5] = deferred_op;
    assign entry_defer_txnid[i*8 +: 8] = deferred_txnid;
    assign entry_state[i*16 +: 16] = {1'b0, landed, pending, sub_count, kind, returned,
                                      (deferred && !returned) ? ENTRY_SD : state};
  end

  // entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used <= '0;
    end else if (alloc_valid && !free_valid) begin
      entries_used <= entries_used + 7'd1;
    end else if (free_valid && !alloc_valid) begin
      entries_used <= entries_used - 7'd1;
    end
  end

endmodule
