// -----------------------------------------------------------------------------
// rmc_cfg_regs.sv : AXI4-Lite control and status registers
// -----------------------------------------------------------------------------
module rmc_cfg_regs
  import rmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  // core domain, read and written in step with clk_core
  output logic [6:0]  inject_mask,
  output logic        inject_armed,
  input  logic        inject_applied,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrected_count,
  output logic [1:0]  count_clear,
  input  logic [4:0]  live_entries,
  input  logic        tag_walk_busy,
  input  logic        host_down
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CONFIG      = 10'h001;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h002;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0]  WORD_CORRECTED   = 10'h004;
  localparam logic [9:0]  WORD_UNCORRECTED = 10'h005;
  localparam logic [9:0]  WORD_COUNT_CLEAR = 10'h006;
  localparam logic [9:0]  WORD_INJECT      = 10'h007;
  localparam logic [9:0]  WORD_STATUS      = 10'h008;

  localparam logic [31:0] ID_VALUE         = 32'h524D_4301;
  localparam logic [31:0] CONFIG_VALUE     = {14'b0, 2'(EVICT_SLOTS), 4'b0, 4'(RSP_ENTRIES), 3'b0, 5'(MISS_ENTRIES)};
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  logic        address_held;
  logic        data_held;
  logic        write_now;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [9:0]  write_word;
  logic [6:0]  write_low;
  logic        write_arm;
  logic        strobe_low;
  logic        strobe_high;
  logic        write_mapped;

  assign write_now    = address_held && data_held && !bvalid_q;
  assign write_mapped = write_word <= WORD_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      bvalid_q     <= 1'b0;
    end else begin
      if (cfg_awvalid && !address_held) address_held <= 1'b1;
      else if (write_now)               address_held <= 1'b0;

      if (cfg_wvalid && !data_held) data_held <= 1'b1;
      else if (write_now)           data_held <= 1'b0;

      if (write_now)                 bvalid_q <= 1'b1;
      else if (cfg_bready)           bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    // An offset that is not a multiple of four is held as an unmapped word, so
    // it answers SLVERR and writes nothing.
    if (cfg_awvalid && !address_held) write_word <= (cfg_awaddr[1:0] == 2'b00) ? cfg_awaddr[11:2] : 10'h3FF;
    if (cfg_wvalid && !data_held) begin
      write_low   <= cfg_wdata[6:0];
      write_arm   <= cfg_wdata[31];
      strobe_low  <= cfg_wstrb[0];
      strobe_high <= cfg_wstrb[3];
    end
    if (write_now) bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_count_clear;
  logic       write_inject;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_event;
  logic [1:0] clear_q;
  logic [6:0] mask_q;
  logic       armed_q;
  logic       arm_waiting;

  assign write_irq_status  = write_now && write_word == WORD_IRQ_STATUS  && strobe_low;
  assign write_irq_enable  = write_now && write_word == WORD_IRQ_ENABLE  && strobe_low;
  assign write_count_clear = write_now && write_word == WORD_COUNT_CLEAR && strobe_low;
  assign write_inject      = write_now && write_word == WORD_INJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b001;
      clear_q    <= 2'b00;
      mask_q     <= 7'b0;
    end else begin
      // an event in the same cycle as a write of 1 wins
      irq_status <= irq_event | (irq_status & ~(write_irq_status ? write_low[2:0] : 3'b000));
      if (write_irq_enable) irq_enable <= write_low[2:0];
      clear_q <= write_count_clear ? write_low[1:0] : 2'b00;
      if (write_inject && strobe_low) mask_q <= write_low;
    end
  end

  // injection handshake: armed stays high until the core reports the mask
  // applied, and a new arm waits until the core has dropped that report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q     <= 1'b0;
      arm_waiting <= 1'b0;
    end else if (armed_q) begin
      if (inject_applied) armed_q <= 1'b0;
    end else if (arm_waiting || (write_inject && strobe_high && write_arm)) begin
      armed_q     <= !inject_applied;
      arm_waiting <= inject_applied;
    end
  end

  // ---------------------------------------------------------------------------
  // Error events from the core counters
  // ---------------------------------------------------------------------------
  // A count that moves to a value other than zero marks an error. Zero comes
  // from a clear or a core reset and raises nothing.
  logic [15:0] corrected_seen;
  logic [15:0] uncorrected_seen;
  logic        seen_valid;

  always_ff @(posedge clk) begin
    corrected_seen   <= corrected_count;
    uncorrected_seen <= uncorrected_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) seen_valid <= 1'b0;
    else        seen_valid <= 1'b1;
  end

  assign irq_event[0] = seen_valid && uncorrected_count != uncorrected_seen && uncorrected_count != 16'd0;
  assign irq_event[1] = seen_valid && corrected_count != corrected_seen && corrected_count != 16'd0;

  // Link down seen (release 1.4): set at every clk_cfg edge at which the host
  // link is down, so a write of 1 clears it only once the link is up again.
  assign irq_event[2] = host_down;

  // ---------------------------------------------------------------------------
  // Revision byte of ID
  // ---------------------------------------------------------------------------
  logic [7:0] revision;

  rmc_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .value (revision)
  );

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'b0;
    case (cfg_araddr[11:2])
      WORD_ID:          read_value = {ID_VALUE[31:8], revision};
      WORD_CONFIG:      read_value = CONFIG_VALUE;
      WORD_IRQ_STATUS:  read_value = {29'b0, irq_status};
      WORD_IRQ_ENABLE:  read_value = {29'b0, irq_enable};
      WORD_CORRECTED:   read_value = {16'b0, corrected_count};
      WORD_UNCORRECTED: read_value = {16'b0, uncorrected_count};
      WORD_COUNT_CLEAR: read_value = 32'b0;
      WORD_INJECT:      read_value = {armed_q | arm_waiting, 24'b0, mask_q};
      WORD_STATUS:      read_value = {22'b0, host_down, tag_walk_busy, 3'b0, live_entries};
      default:          read_mapped = 1'b0;
    endcase
    if (cfg_araddr[1:0] != 2'b00) begin
      read_mapped = 1'b0;
      read_value  = 32'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)                         rvalid_q <= 1'b0;
    else if (cfg_arvalid && !rvalid_q)  rvalid_q <= 1'b1;
    else if (cfg_rready)                rvalid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cfg_arvalid && !rvalid_q) begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ---------------------------------------------------------------------------
  // Port outputs, all low while the cfg reset is asserted
  // ---------------------------------------------------------------------------
  assign cfg_awready  = rst_n && !address_held;
  assign cfg_wready   = rst_n && !data_held;
  assign cfg_bvalid   = rst_n && bvalid_q;
  assign cfg_bresp    = rst_n ? bresp_q : 2'b00;
  assign cfg_arready  = rst_n && !rvalid_q;
  assign cfg_rvalid   = rst_n && rvalid_q;
  assign cfg_rdata    = rst_n ? rdata_q : 32'b0;
  assign cfg_rresp    = rst_n ? rresp_q : 2'b00;
  assign cfg_irq      = rst_n && |(irq_status & irq_enable);

  // core-domain requests, masked on the core side
  assign inject_mask  = mask_q;
  assign inject_armed = armed_q;
  assign count_clear  = clear_q;

endmodule
