// -----------------------------------------------------------------------------
// rmc_data_path.sv : data macros, merge, bank mux and read register
// -----------------------------------------------------------------------------
module rmc_data_path
  import rmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // cycle 2 operation
  input  logic                      op_valid,
  input  logic                      op_fill,
  input  logic [2:0]                op_opcode,
  input  logic [FLOW_BITS-1:0]      op_flow,
  input  logic [LINE_ADDR_BITS-1:0] op_line,
  input  logic [2:0]                op_word,
  input  logic [LINE_BYTES-1:0]     op_mask,
  input  logic [LINE_BITS-1:0]      op_data,

  // cycle 2 command
  input  logic                      data_read,
  input  logic                      data_write,
  input  logic [1:0]                data_way,
  input  logic                      data_merge_atomic,
  input  logic                      data_evict,
  input  logic                      respond,
  input  logic [1:0]                rsp_status,
  input  logic [1:0]                rsp_kind,
  input  logic [LINE_BYTES-1:0]     fill_keep_mask,

  // cycle 5 results
  output logic                      push_valid,
  output logic [2:0]                push_opcode,
  output logic [FLOW_BITS-1:0]      push_flow,
  output logic [1:0]                push_status,
  output logic [LINE_BITS-1:0]      push_data,
  output logic                      evict_data_valid,
  output logic [LINE_BITS-1:0]      evict_data
);

  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_WORD = 2'd2;
  localparam int         PART_BITS = 128;

  typedef struct packed {
    logic                 bank;
    logic [7:0]           row;
    logic                 merge_atomic;
    logic [2:0]           opcode;
    logic [FLOW_BITS-1:0] flow;
    logic [1:0]           status;
    logic [1:0]           kind;
    logic [2:0]           word;
  } command_t;

  typedef struct packed {
    logic read;
    logic write;
    logic respond;
    logic evict;
    logic carry;
  } control_t;

  // ---------------------------------------------------------------------------
  // Cycle 3 register
  // ---------------------------------------------------------------------------
  control_t                  s3_control;
  command_t                  s3_command;
  command_t                  command;
  logic [LINE_BITS-1:0]      s3_data;
  logic [LINE_BYTES-1:0]     s3_select;
  logic                      carry;
  logic                      s3_clk;

  // puts, atomics and fills carry data; the enable ignores the tag hit
  assign carry = op_valid & (op_fill | (op_opcode != OP_GET));

  assign command.bank         = op_line[2];
  assign command.row          = {op_line[8:3], data_way};
  assign command.merge_atomic = data_merge_atomic;
  assign command.opcode       = op_opcode;
  assign command.flow         = op_flow;
  assign command.status       = rsp_status;
  assign command.kind         = rsp_kind;
  assign command.word         = op_word;

  rmc_icg u_s3_icg (
    .clk         (clk),
    .enable      (carry),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data   <= op_data;
    s3_select <= op_fill ? ~fill_keep_mask : op_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_control <= '0;
    end else begin
      s3_control.read    <= op_valid & data_read;
      s3_control.write   <= op_valid & data_write;
      s3_control.respond <= op_valid & respond;
      s3_control.evict   <= op_valid & data_evict;
      s3_control.carry   <= carry;
    end
  end

  always_ff @(posedge clk) begin
    s3_command <= command;
  end

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------
  logic                 s6_write;
  logic                 s6_bank;
  logic [7:0]           s6_row;
  logic [LINE_BITS-1:0] s6_data;

  logic [1:0]           macro_ce;
  logic [1:0]           macro_we;
  logic [7:0]           macro_addr [2];
  logic [LINE_BITS-1:0] macro_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic writing;
    logic reading;

    assign writing       = s6_write & (s6_bank == b[0]);
    assign reading       = s3_control.read & (s3_command.bank == b[0]);
    assign macro_ce[b]   = writing | reading;
    assign macro_we[b]   = writing;
    assign macro_addr[b] = writing ? s6_row : s3_command.row;
  end

  rmc_sram_data u_data_bank0_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (s6_data[0*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[0][0*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank0_1 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (s6_data[1*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[0][1*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank0_2 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (s6_data[2*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[0][2*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank0_3 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (s6_data[3*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[0][3*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank1_0 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (s6_data[0*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[1][0*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank1_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (s6_data[1*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[1][1*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank1_2 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (s6_data[2*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[1][2*PART_BITS +: PART_BITS])
  );

  rmc_sram_data u_data_bank1_3 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (s6_data[3*PART_BITS +: PART_BITS]),
    .rdata (macro_rdata[1][3*PART_BITS +: PART_BITS])
  );

  // ---------------------------------------------------------------------------
  // Cycle 4 register
  // ---------------------------------------------------------------------------
  control_t              s4_control;
  command_t              s4_command;
  logic [LINE_BITS-1:0]  s4_data;
  logic [LINE_BYTES-1:0] s4_select;
  logic                  s4_clk;

  rmc_icg u_s4_icg (
    .clk         (clk),
    .enable      (s3_control.carry),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data   <= s3_data;
    s4_select <= s3_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_control <= '0;
    end else begin
      s4_control <= s3_control;
    end
  end

  always_ff @(posedge clk) begin
    s4_command <= s3_command;
  end

  // ---------------------------------------------------------------------------
  // Bank mux, word select and read register
  // ---------------------------------------------------------------------------
  logic                  s5_write;
  logic                  s5_respond;
  logic                  s5_evict;
  command_t              s5_command;
  logic [LINE_BITS-1:0]  s5_data;
  logic [LINE_BYTES-1:0] s5_select;
  logic [LINE_BITS-1:0]  read_line;
  logic [63:0]           read_word;
  logic [LINE_BITS-1:0]  bank_line;
  logic                  s5_clk;
  logic                  read_clk;

  assign bank_line = s4_command.bank ? macro_rdata[1] : macro_rdata[0];

  rmc_icg u_s5_icg (
    .clk         (clk),
    .enable      (s4_control.carry),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  rmc_icg u_read_icg (
    .clk         (clk),
    .enable      (s4_control.read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_data   <= s4_data;
    s5_select <= s4_select;
  end

  always_ff @(posedge read_clk) begin
    read_line <= bank_line;
    read_word <= bank_line[s4_command.word*64 +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_write   <= 1'b0;
      s5_respond <= 1'b0;
      s5_evict   <= 1'b0;
    end else begin
      s5_write   <= s4_control.write;
      s5_respond <= s4_control.respond;
      s5_evict   <= s4_control.evict;
    end
  end

  always_ff @(posedge clk) begin
    s5_command <= s4_command;
  end

  // ---------------------------------------------------------------------------
  // Merge and atomic
  // ---------------------------------------------------------------------------
  logic [63:0]          atomic_result;
  logic [LINE_BITS-1:0] merged;

  rmc_atomic u_atomic (
    .opcode   (s5_command.opcode),
    .old_word (read_word),
    .operand  (s5_data[63:0]),
    .compare  (s5_data[127:64]),
    .result   (atomic_result)
  );

  always_comb begin
    merged = read_line;
    if (s5_command.merge_atomic) begin
      // Decode the word instead of a variable part-select on the left. Yosys
      // lowers that to a negative shift, which Verilator places at word 0.
      for (int w = 0; w < LINE_BITS / 64; w++) begin
        if (s5_command.word == 3'(w)) begin
          merged[w*64 +: 64] = atomic_result;
        end
      end
    end else begin
      for (int i = 0; i < LINE_BYTES; i++) begin
        if (s5_select[i]) begin
          merged[i*8 +: 8] = s5_data[i*8 +: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------
  logic s6_clk;

  rmc_icg u_s6_icg (
    .clk         (clk),
    .enable      (s5_write),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_data <= merged;
    s6_bank <= s5_command.bank;
    s6_row  <= s5_command.row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
    end else begin
      s6_write <= s5_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Response and eviction data
  // ---------------------------------------------------------------------------
  assign push_valid  = s5_respond;
  assign push_opcode = s5_command.opcode;
  assign push_flow   = s5_command.flow;
  assign push_status = s5_command.status;

  always_comb begin
    push_data = '0;
    if (s5_command.kind == KIND_LINE) begin
      push_data = read_line;
    end else if (s5_command.kind == KIND_WORD) begin
      push_data[63:0] = read_word;
    end
  end

  assign evict_data_valid = s5_evict;
  assign evict_data       = read_line;

endmodule
