// -----------------------------------------------------------------------------
// rmc_scan_shift_tb.sv : shift through every scan chain of the netlist
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module rmc_scan_shift_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int  CHAINS        = 16;
  localparam real SCAN_PERIOD   = 10.0;
  localparam int  MARKER_BITS   = 8;
  localparam int  PATTERN_BITS  = 64;
  localparam int  REPORT_LIMIT  = 4;

  // chain lengths and output polarities, traced from the netlist
  `include "scan_chains.svh"

  // ===========================================================================
  // Slice pins
  // ===========================================================================
  logic         clk_core;
  logic         clk_host;
  logic         clk_scan = 1'b1;
  logic         rst_core_n;
  logic         rst_host_n;
  logic         rst_cfg_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_opcode;
  logic [7:0]   req_flow;
  logic [45:0]  req_addr;
  logic [63:0]  req_mask;
  logic [511:0] req_data;

  logic         rsp_valid;
  logic         rsp_ready;
  logic [2:0]   rsp_opcode;
  logic [7:0]   rsp_flow;
  logic [1:0]   rsp_status;
  logic [511:0] rsp_data;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [1:0]   host_req_type;
  logic [4:0]   host_req_id;
  logic [39:0]  host_req_addr;
  logic         host_fill_valid;
  logic         host_fill_ready;
  logic [4:0]   host_fill_id;
  logic [1:0]   host_fill_grant;
  logic         host_fill_last;
  logic [255:0] host_fill_data;
  logic         host_wb_valid;
  logic         host_wb_ready;
  logic         host_wb_kind;
  logic [39:0]  host_wb_addr;
  logic         host_wb_last;
  logic [255:0] host_wb_data;
  logic         host_snp_valid;
  logic         host_snp_ready;
  logic         host_snp_type;
  logic [39:0]  host_snp_addr;
  logic         host_snp_rsp_valid;
  logic         host_snp_rsp_ready;
  logic         host_snp_rsp_hit;
  logic         host_snp_rsp_dirty;
  logic         host_snp_rsp_err;

  logic         cfg_aclk;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  rmc_slice u_slice (.*);

  // ===========================================================================
  // Shift mode
  // ===========================================================================
  initial begin
    clk_core           = 1'b0;
    clk_host           = 1'b0;
    rst_core_n         = 1'b1;
    rst_host_n         = 1'b1;
    rst_cfg_n          = 1'b1;
    scan_mode          = 1'b1;
    scan_en            = 1'b1;
    scan_in            = 'x;
    req_valid          = 1'b0;
    req_opcode         = '0;
    req_flow           = '0;
    req_addr           = '0;
    req_mask           = '0;
    req_data           = '0;
    rsp_ready          = 1'b0;
    host_req_ready     = 1'b0;
    host_fill_valid    = 1'b0;
    host_fill_id       = '0;
    host_fill_grant    = '0;
    host_fill_last     = 1'b0;
    host_fill_data     = '0;
    host_wb_ready      = 1'b0;
    host_snp_valid     = 1'b0;
    host_snp_type      = 1'b0;
    host_snp_addr      = '0;
    host_snp_rsp_ready = 1'b0;
    cfg_awvalid        = 1'b0;
    cfg_awaddr         = '0;
    cfg_wvalid         = 1'b0;
    cfg_wdata          = '0;
    cfg_wstrb          = '0;
    cfg_bready         = 1'b0;
    cfg_arvalid        = 1'b0;
    cfg_araddr         = '0;
    cfg_rready         = 1'b0;
  end

  // clk_scan starts high, so its first edge is the fall that applies bit 1
  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // ===========================================================================
  // Pattern
  // ===========================================================================
  // Bit 1 enters first: a marker of 1110 and the chain number, then
  // alternating ones and zeros.
  function automatic logic pattern(int chain, int bit_index);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (bit_index < 1 || bit_index > PATTERN_BITS) begin
      return 1'b0;
    end
    if (bit_index <= MARKER_BITS) begin
      return marker[MARKER_BITS - bit_index];
    end
    return bit_index[0];
  endfunction

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Bit k is applied before scan edge k and reaches scan_out after edge
  // k + length - 1, where it is sampled on the next falling edge. Before the
  // first bit arrives the output still shows the unknown start state, which
  // proves that the chain is not shorter than traced.
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int total;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("chain %0d has no traced length", chain);
      end
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end

    for (int edge_index = 1; edge_index <= longest + PATTERN_BITS; edge_index++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  bit_index;
        logic expected;
        bit_index = edge_index - CHAIN_LENGTH[chain];
        if (bit_index >= 1 && bit_index <= PATTERN_BITS) begin
          expected = pattern(chain, bit_index) ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $error("scan_out[%0d] is %b after %0d edges, expected %b (bit %0d)", chain, scan_out[chain],
                     edge_index - 1, expected, bit_index);
            end
          end
        end else if (bit_index == 0 && CHAIN_LENGTH[chain] > 1 && !$isunknown(scan_out[chain])) begin
          errors[chain]++;
          $error("scan_out[%0d] is known (%b) after %0d edges, before the first bit can arrive", chain,
                 scan_out[chain], edge_index - 1);
        end
        scan_in[chain] = pattern(chain, edge_index);
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN-SHIFT chain %2d  length %4d  checked %3d  errors %3d", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain]);
      if (checked[chain] != PATTERN_BITS) begin
        errors[chain]++;
        $error("chain %0d: %0d bits checked, expected %0d", chain, checked[chain], PATTERN_BITS);
      end
      total += errors[chain];
    end
    if (total == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL %0d errors", total);
    end
    $finish;
  end

endmodule
