// Request pipeline fed entry events that break the free-entry rules
module bad_events_tb;
  localparam int ENTRIES = 32;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [ENTRIES-1:0] entry_valid = '0;
  logic [ENTRIES-1:0] entry_free = '0;
  string              name;

  always #1 clk = ~clk;

  mshr_alloc #(
    .MSHR_ENTRIES (ENTRIES)
  ) u_alloc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .l2_req_valid       (1'b0),
    .l2_req_accept      (1'b0),
    .req_valid          (1'b0),
    .req_ready          (),
    .req_hold           (),
    .req_addr           ('0),
    .req_op             ('0),
    .req_thread         ('0),
    .req_id             ('0),
    .req_offset         ('0),
    .req_entry_key      ('0),
    .req_victim_key     ('0),
    .west_entry_key     (),
    .west_victim_key    (),
    .west_entry_match   ('0),
    .west_victim_match  ('0),
    .vic_valid          (1'b0),
    .vic_snoop          (1'b0),
    .vic_addr           ('0),
    .snoop_table_hit    (1'b0),
    .entry_valid        (entry_valid),
    .entry_free         (entry_free),
    .drain_wait         (1'b0),
    .entry_open         ('0),
    .entry_shared       ('0),
    .entry_full         ('0),
    .entry_read_to_send ('0),
    .entry_kind         ('0),
    .entry_sub_count    ('0),
    .entries_used       ('0),
    .entry_limit        (7'(ENTRIES)),
    .alloc              (),
    .alloc_valid        (),
    .alloc_kind         (),
    .alloc_store        (),
    .merge              (),
    .merge_store        (),
    .read_sent          (),
    .r2_addr            (),
    .read_select        (),
    .read_addr          ('0),
    .read_port_busy     (1'b0),
    .sub_write          (),
    .sub_write_entry    (),
    .sub_write_slot     (),
    .sub_write_fields   (),
    .sub_write_alloc    (),
    .outcome_push       (),
    .outcome_discard    (),
    .outcome_entry      (),
    .outcome_room       (1'b1),
    .replay_valid       (),
    .replay_ready       (1'b1),
    .replay_addr        (),
    .replay_fields      (),
    .txreq_rd_valid     (),
    .txreq_rd_ready     (1'b1),
    .txreq_rd_flit      (),
    .request_pass       (),
    .drain_count        (),
    .hold_close         ()
  );

  // Each case changes the inputs on a falling edge, after the reset.
  initial begin
    if (!$value$plusargs("case=%s", name)) name = "none";
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    repeat (2) @(negedge clk);
    case (name)
      // entry 0 comes into use without an allocation
      "stray": entry_valid[0] = 1'b1;
      // the freed entry is not in use
      "freed_unused": entry_free[5] = 1'b1;
      // two entries freed in one cycle, caught ahead of freed_in_use
      "freed_twice": entry_free[31:30] = 2'b11;
      default: ;
    endcase
    repeat (4) @(negedge clk);
    $display("case %s ran without a failed assertion", name);
    $finish;
  end

endmodule
