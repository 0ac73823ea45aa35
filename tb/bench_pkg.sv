// Testbench constants, flit fields and the state that the models share
package bench_pkg;

  // sizes seen at the ports
  localparam int ENTRIES        = 32;
  localparam int VICTIMS        = 32;
  localparam int SUBS           = 8;
  localparam int FORWARD_IDS    = 15;
  localparam int RX_SNP_CREDITS = 4;
  localparam int RX_RSP_CREDITS = 4;
  localparam int RX_DAT_CREDITS = 6;
  localparam int TX_CREDITS_MAX = 15;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef logic [41:0]  line_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0]  line_mask_t;

  // L2 request operations
  localparam logic [1:0] OP_LOAD     = 2'd0;
  localparam logic [1:0] OP_STORE    = 2'd1;
  localparam logic [1:0] OP_UPGRADE  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // REQ opcodes
  localparam logic [6:0] READ_SHARED      = 7'h01;
  localparam logic [6:0] READ_UNIQUE      = 7'h07;
  localparam logic [6:0] WRITE_BACK_FULL  = 7'h1B;
  localparam logic [6:0] MAKE_READ_UNIQUE = 7'h41;

  // SNP opcodes
  localparam logic [4:0] SNP_SHARED           = 5'h01;
  localparam logic [4:0] SNP_CLEAN            = 5'h02;
  localparam logic [4:0] SNP_ONCE             = 5'h03;
  localparam logic [4:0] SNP_NOT_SHARED_DIRTY = 5'h04;
  localparam logic [4:0] SNP_UNIQUE           = 5'h07;
  localparam logic [4:0] SNP_CLEAN_SHARED     = 5'h08;
  localparam logic [4:0] SNP_CLEAN_INVALID    = 5'h09;
  localparam logic [4:0] SNP_MAKE_INVALID     = 5'h0A;

  // RSP opcodes
  localparam logic [4:0] SNP_RESP       = 5'h01;
  localparam logic [4:0] COMP_ACK       = 5'h02;
  localparam logic [4:0] COMP           = 5'h04;
  localparam logic [4:0] COMP_DBID_RESP = 5'h05;

  // DAT opcodes
  localparam logic [3:0] SNP_RESP_DATA     = 4'h1;
  localparam logic [3:0] COPY_BACK_WR_DATA = 4'h2;
  localparam logic [3:0] COMP_DATA         = 4'h4;

  // Resp field
  localparam logic [2:0] RESP_I     = 3'd0;
  localparam logic [2:0] RESP_SC    = 3'd1;
  localparam logic [2:0] RESP_UC    = 3'd2;
  localparam logic [2:0] RESP_I_PD  = 3'd4;
  localparam logic [2:0] RESP_SC_PD = 3'd5;
  localparam logic [2:0] RESP_UD_PD = 3'd6;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_LIMIT      = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_ERR_DAT    = 12'h010;
  localparam logic [11:0] REG_ERR_RSP    = 12'h014;
  localparam logic [11:0] REG_ERR_SNPRSP = 12'h018;
  localparam logic [11:0] REG_REPLAYS    = 12'h01C;
  localparam logic [11:0] REG_ENTRY      = 12'h400;
  localparam logic [11:0] REG_VICTIM     = 12'h800;
  localparam logic [31:0] ID_VALUE       = 32'h4D53_4852;

  // values driven into the block on the L2 side
  typedef struct packed {
    logic         req_valid;
    logic [41:0]  req_addr;
    logic [1:0]   req_op;
    logic [1:0]   req_thread;
    logic [7:0]   req_id;
    logic [5:0]   req_offset;
    logic         st_valid;
    logic         st_beat;
    logic [31:0]  st_be;
    logic [255:0] st_data;
    logic         fill_ready;
    logic         vic_valid;
    logic [41:0]  vic_addr;
    logic         vic_beat;
    logic         vic_snoop;
    logic [3:0]   vic_snp_id;
    logic [2:0]   vic_resp;
    logic [255:0] vic_data;
    logic         snp_ready;
    logic         snprsp_valid;
    logic [3:0]   snprsp_id;
    logic [2:0]   snprsp_resp;
  } l2_drive_t;

  // values that the block drives on the L2 side
  typedef struct packed {
    logic         req_ready;
    logic         st_ready;
    logic         fill_valid;
    logic [41:0]  fill_addr;
    logic         fill_ret_valid;
    logic         fill_beat;
    logic         fill_last;
    logic [2:0]   fill_resp;
    logic [31:0]  fill_be;
    logic [255:0] fill_data;
    logic [3:0]   fill_sub_valid;
    logic [127:0] fill_sub;
    logic         fill_rpl_valid;
    logic [41:0]  fill_rpl_addr;
    logic [31:0]  fill_rpl_sub;
    logic         vic_ready;
    logic         vic_credit;
    logic         snp_valid;
    logic [41:0]  snp_addr;
    logic [4:0]   snp_op;
    logic [3:0]   snp_id;
    logic         snprsp_ready;
  } l2_sense_t;

  // values driven into the block on the fabric side
  typedef struct packed {
    logic         txreq_lcrdv;
    logic         rxsnp_flitv;
    logic [63:0]  rxsnp_flit;
    logic         rxrsp_flitv;
    logic [31:0]  rxrsp_flit;
    logic [1:0]   txrsp_lcrdv;
    logic         rxdat_flitv;
    logic [319:0] rxdat_flit;
    logic         txdat_lcrdv;
  } fab_drive_t;

  // values that the block drives on the fabric side
  typedef struct packed {
    logic         txreq_flitv;
    logic [63:0]  txreq_flit;
    logic         rxsnp_lcrdv;
    logic         rxrsp_lcrdv;
    logic [1:0]   txrsp_flitv;
    logic [63:0]  txrsp_flit;
    logic         rxdat_lcrdv;
    logic         txdat_flitv;
    logic [319:0] txdat_flit;
  } fab_sense_t;

  // flit builders
  function automatic logic [63:0] snp_flit(logic [4:0] opcode, logic [7:0] txnid, line_t addr);
    logic [63:0] f;
    f = '0;
    f[4:0] = opcode;
    f[12:5] = txnid;
    f[54:13] = addr;
    return f;
  endfunction

  function automatic logic [31:0] rsp_flit(logic [4:0] opcode, logic [7:0] txnid, logic [7:0] dbid,
                                           logic [2:0] resp);
    logic [31:0] f;
    f = '0;
    f[4:0] = opcode;
    f[12:5] = txnid;
    f[20:13] = dbid;
    f[23:21] = resp;
    return f;
  endfunction

  function automatic logic [319:0] dat_flit(logic [3:0] opcode, logic [7:0] txnid, logic [7:0] dbid,
                                            logic [2:0] resp, logic data_id, logic [31:0] be,
                                            logic [255:0] data);
    logic [319:0] f;
    f = '0;
    f[3:0] = opcode;
    f[11:4] = txnid;
    f[19:12] = dbid;
    f[22:20] = resp;
    f[23] = data_id;
    f[63:32] = be;
    f[319:64] = data;
    return f;
  endfunction

  function automatic logic [6:0] read_opcode(logic [1:0] op);
    case (op)
      OP_STORE:   return READ_UNIQUE;
      OP_UPGRADE: return MAKE_READ_UNIQUE;
      default:    return READ_SHARED;
    endcase
  endfunction

  function automatic bit invalidating(logic [4:0] op);
    return op == SNP_UNIQUE || op == SNP_CLEAN_INVALID || op == SNP_MAKE_INVALID;
  endfunction

  function automatic bit passes_dirty(logic [2:0] resp);
    return resp == RESP_I_PD || resp == RESP_SC_PD || resp == RESP_UD_PD;
  endfunction

  function automatic logic [31:0] sub_entry(logic [7:0] id, logic [1:0] thread, logic [1:0] op,
                                            logic [5:0] offset);
    return {14'd0, offset, op, thread, id};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // contents of a line that nothing has written yet
  function automatic line_data_t first_contents(line_t addr);
    line_data_t d;
    for (int word = 0; word < 8; word++) begin
      d[64*word +: 64] = mix64({19'd0, addr, word[2:0]} + 64'h9E37_79B9_7F4A_7C15);
    end
    return d;
  endfunction

  function automatic string hex_half(logic [255:0] d);
    return $sformatf("%064h", d);
  endfunction

  // Run-wide state: cycle count, errors, random numbers, and the coherence images.
  // memory is what the home holds; latest is the newest value of a line, which
  // differs from memory only while the L2 side holds the line dirty.
  class World;
    string      test;
    int         seed;
    longint     cycle;
    int         errors;
    bit [63:0]  rng;
    bit         latency_run;
    bit         verbose;

    line_data_t memory[line_t];
    line_data_t latest[line_t];
    bit         superseded[line_t];

    // entry limit as the bench last wrote it, and whether a write is crossing
    int         limit;
    bit         limit_unsure;

    // event times for the rate windows of the workload runs
    bit         tally_on;
    longint     events[string][$];

    // expected register counts
    int         replays_seen;
    int         err_dat_sent;
    int         err_rsp_sent;
    int         err_snprsp_sent;

    function new(int seed, string test);
      this.seed = seed;
      this.test = test;
      rng = mix64(64'(seed) + 64'h1234_5678_9ABC_DEF1);
      if (rng == 0) rng = 1;
      cycle = 0;
      errors = 0;
      limit = ENTRIES;
      limit_unsure = 0;
    endfunction

    function int unsigned random();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[47:16];
    endfunction

    // 0 to n-1
    function int below(int n);
      if (n <= 1) return 0;
      return int'(random() % n);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function logic [255:0] random_half();
      logic [255:0] d;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = random();
      return d;
    endfunction

    function logic [31:0] random_be();
      logic [31:0] be;
      case (below(4))
        0: be = 32'hFFFF_FFFF;
        1: be = 32'h1 << below(32);
        default: be = random();
      endcase
      if (be == 0) be = 32'h8000_0001;
      return be;
    endfunction

    function void fail(string what);
      errors++;
      if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, what);
      if (errors == 40) $display("BENCH FAIL further errors not shown");
    endfunction

    function void note(string what);
      if (verbose) $display("[%0d] %s", cycle, what);
    endfunction

    function void mark(string what, longint t = -1);
      if (!tally_on) return;
      events[what].push_back(t < 0 ? cycle : t);
    endfunction

    // events at times t0 to t1 - 1
    function int count(string what, longint t0, longint t1);
      int n;
      n = 0;
      if (!events.exists(what)) return 0;
      foreach (events[what][i]) if (events[what][i] >= t0 && events[what][i] < t1) n++;
      return n;
    endfunction

    function real per_kcycle(string what, longint t0, longint t1);
      return 1000.0 * real'(count(what, t0, t1)) / real'(t1 - t0);
    endfunction

    function line_data_t memory_line(line_t addr);
      if (memory.exists(addr)) return memory[addr];
      return first_contents(addr);
    endfunction

    function line_data_t latest_line(line_t addr);
      if (latest.exists(addr)) return latest[addr];
      return memory_line(addr);
    endfunction

    // A core reset loses whatever the L2 held dirty.
    function void core_reset();
      latest.delete();
      superseded.delete();
      limit = ENTRIES;
      replays_seen = 0;
      err_dat_sent = 0;
      err_rsp_sent = 0;
      err_snprsp_sent = 0;
    endfunction
  endclass

endpackage
