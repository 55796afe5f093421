// -----------------------------------------------------------------------------
// rmc_pkg.sv : shared sizes and codes of the cache slice
// -----------------------------------------------------------------------------
package rmc_pkg;

  // sizing
  localparam int MISS_ENTRIES    = 8;
  localparam int MISS_TARGETS    = 4;
  localparam int HOST_ID_BITS    = 5;
  localparam int RSP_ENTRIES     = 8;
  localparam int EVICT_SLOTS     = 2;
  localparam int QUEUE_ENTRIES   = 3;

  // address and line geometry
  localparam int ADDR_BITS       = 46;
  localparam int LINE_ADDR_BITS  = 40;
  localparam int LINE_BITS       = 512;
  localparam int LINE_BYTES      = 64;
  localparam int BEAT_BITS       = 256;
  localparam int FLOW_BITS       = 8;
  localparam int WAYS            = 4;
  localparam int SETS            = 64;
  localparam int SET_BITS        = 6;
  localparam int TAG_BITS        = 33;
  localparam int CHECK_BITS      = 7;
  localparam int WAY_FIELD_BITS  = 64;

  // request and response opcodes
  localparam logic [2:0] OP_GET  = 3'd0;
  localparam logic [2:0] OP_PUT  = 3'd1;
  localparam logic [2:0] OP_ADD  = 3'd2;
  localparam logic [2:0] OP_SWAP = 3'd3;
  localparam logic [2:0] OP_CAS  = 3'd4;

  // response status
  localparam logic [1:0] STATUS_OKAY       = 2'd0;
  localparam logic [1:0] STATUS_TAG_ERROR  = 2'd1;
  localparam logic [1:0] STATUS_HOST_ERROR = 2'd2;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd3;

  // coherence state of a way
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // host link codes
  localparam logic [1:0] HREQ_READ_SHARED = 2'd0;
  localparam logic [1:0] HREQ_READ_OWN    = 2'd1;
  localparam logic [1:0] GRANT_ERROR      = 2'd0;
  localparam logic [1:0] GRANT_S          = 2'd1;
  localparam logic [1:0] GRANT_E          = 2'd2;
  localparam logic       WB_EVICT         = 1'b0;
  localparam logic       WB_SNOOP         = 1'b1;
  localparam logic       SNOOP_INVALIDATE = 1'b0;
  localparam logic       SNOOP_DOWNGRADE  = 1'b1;

endpackage
