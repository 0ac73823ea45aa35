// Voghera-MSHR shared sizes, opcodes and flit fields
package mshr_pkg;

  // sizes
  localparam int LINE_ADDR_W    = 42;
  localparam int ENTRY_W        = 6;
  localparam int MAX_ENTRIES    = 64;
  localparam int VICTIM_ENTRIES = 32;
  localparam int VICTIM_W       = 5;
  localparam int SUBS           = 8;
  localparam int SUB_W          = 32;
  localparam int SUB_COUNT_W    = 4;
  localparam int DATA_W         = 256;
  localparam int BE_W           = 32;
  localparam int FWD_SNOOPS     = 15;
  localparam int FWD_ID_W       = 4;
  localparam int SCAN_CHAINS    = 16;

  // L2 request operations
  localparam logic [1:0] OP_LOAD    = 2'd0;
  localparam logic [1:0] OP_STORE   = 2'd1;
  localparam logic [1:0] OP_UPGRADE = 2'd2;

  // REQ opcodes
  localparam logic [6:0] REQ_READ_SHARED      = 7'h01;
  localparam logic [6:0] REQ_READ_UNIQUE      = 7'h07;
  localparam logic [6:0] REQ_WRITE_BACK_FULL  = 7'h1B;
  localparam logic [6:0] REQ_MAKE_READ_UNIQUE = 7'h41;

  // SNP opcodes
  localparam logic [4:0] SNP_SHARED          = 5'h01;
  localparam logic [4:0] SNP_CLEAN           = 5'h02;
  localparam logic [4:0] SNP_ONCE            = 5'h03;
  localparam logic [4:0] SNP_NOT_SHARED_DIRTY = 5'h04;
  localparam logic [4:0] SNP_UNIQUE          = 5'h07;
  localparam logic [4:0] SNP_CLEAN_SHARED    = 5'h08;
  localparam logic [4:0] SNP_CLEAN_INVALID   = 5'h09;
  localparam logic [4:0] SNP_MAKE_INVALID    = 5'h0A;

  // RSP opcodes
  localparam logic [4:0] RSP_SNP_RESP       = 5'h01;
  localparam logic [4:0] RSP_COMP_ACK       = 5'h02;
  localparam logic [4:0] RSP_COMP           = 5'h04;
  localparam logic [4:0] RSP_COMP_DBID_RESP = 5'h05;

  // DAT opcodes
  localparam logic [3:0] DAT_SNP_RESP_DATA     = 4'h1;
  localparam logic [3:0] DAT_COPY_BACK_WR_DATA = 4'h2;
  localparam logic [3:0] DAT_COMP_DATA         = 4'h4;

  // Resp field
  localparam logic [2:0] RESP_I     = 3'd0;
  localparam logic [2:0] RESP_SC    = 3'd1;
  localparam logic [2:0] RESP_UC    = 3'd2;
  localparam logic [2:0] RESP_I_PD  = 3'd4;
  localparam logic [2:0] RESP_SC_PD = 3'd5;
  localparam logic [2:0] RESP_UD_PD = 3'd6;

  // REQ flit
  localparam int REQ_FLIT_W = 64;
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_TXNID_LSB  = 7;
  localparam int REQ_ADDR_LSB   = 15;
  localparam int REQ_EXPACK_BIT = 57;

  // SNP flit
  localparam int SNP_FLIT_W = 64;
  localparam int SNP_OPCODE_LSB = 0;
  localparam int SNP_TXNID_LSB  = 5;
  localparam int SNP_ADDR_LSB   = 13;

  // RSP flit
  localparam int RSP_FLIT_W = 32;
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_TXNID_LSB  = 5;
  localparam int RSP_DBID_LSB   = 13;
  localparam int RSP_RESP_LSB   = 21;

  // DAT flit
  localparam int DAT_FLIT_W = 320;
  localparam int DAT_OPCODE_LSB = 0;
  localparam int DAT_TXNID_LSB  = 4;
  localparam int DAT_DBID_LSB   = 12;
  localparam int DAT_RESP_LSB   = 20;
  localparam int DAT_DATAID_BIT = 23;
  localparam int DAT_BE_LSB     = 32;
  localparam int DAT_DATA_LSB   = 64;

  // link credits granted by the block's receivers
  localparam int RXSNP_CREDITS = 4;
  localparam int RXRSP_CREDITS = 4;
  localparam int RXDAT_CREDITS = 6;
  localparam int TX_CREDIT_MAX = 15;

  // miss entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_RP   = 3'd1;
  localparam logic [2:0] ENTRY_UP   = 3'd2;
  localparam logic [2:0] ENTRY_FR   = 3'd3;
  localparam logic [2:0] ENTRY_SD   = 3'd4;

  // victim entry states
  localparam logic [1:0] VICTIM_FREE    = 2'd0;
  localparam logic [1:0] VICTIM_WAITING = 2'd1;
  localparam logic [1:0] VICTIM_SENDING = 2'd2;

endpackage
