// -----------------------------------------------------------------------------
// rmc_rsp_out.sv : response buffer and east output register
// -----------------------------------------------------------------------------
module rmc_rsp_out
  import rmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push_valid,
  input  logic [2:0]           push_opcode,
  input  logic [FLOW_BITS-1:0] push_flow,
  input  logic [1:0]           push_status,
  input  logic [LINE_BITS-1:0] push_data,
  output logic                 credit_return,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [2:0]           rsp_opcode,
  output logic [FLOW_BITS-1:0] rsp_flow,
  output logic [1:0]           rsp_status,
  output logic [LINE_BITS-1:0] rsp_data
);

  // The response register and the output register hold one response each, so
  // the buffer between them needs two entries fewer than there are credits.
  localparam int BUFFER_ENTRIES = RSP_ENTRIES - 2;

  typedef struct packed {
    logic [2:0]            opcode;
    logic [FLOW_BITS-1:0]  flow;
    logic [1:0]            status;
    logic [LINE_BITS-1:0]  data;
  } response_t;

  function automatic logic [BUFFER_ENTRIES-1:0] next_slot(input logic [BUFFER_ENTRIES-1:0] slot);
    return {slot[BUFFER_ENTRIES-2:0], slot[BUFFER_ENTRIES-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------
  logic      stage_valid;
  response_t stage;
  response_t pushed;
  logic      stage_clk;

  assign pushed.opcode = push_opcode;
  assign pushed.flow   = push_flow;
  assign pushed.status = push_status;
  assign pushed.data   = push_data;

  rmc_icg u_stage_icg (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= pushed;
  end

  // ---------------------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------------------
  logic [BUFFER_ENTRIES-1:0] head;
  logic [BUFFER_ENTRIES-1:0] tail;
  logic [2:0]                count;
  logic                      buffer_filled;
  logic                      buffer_full;

  logic                      output_open;
  logic                      output_load;
  logic                      buffer_pop;
  logic                      stage_to_buffer;
  logic                      stage_hold;

  assign buffer_filled = count != 3'd0;
  assign buffer_full   = count == 3'(BUFFER_ENTRIES);

  // rsp_ready reaches only these few gates and the clock gate enables, to keep
  // the east input budget.
  assign output_open     = !rsp_valid | rsp_ready;
  assign output_load     = output_open & (buffer_filled | stage_valid);
  assign buffer_pop      = output_open & buffer_filled;
  assign stage_to_buffer = stage_valid & (buffer_filled | !output_open) & (!buffer_full | output_open);
  assign stage_hold      = stage_valid & buffer_full & !output_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      head          <= BUFFER_ENTRIES'(1);
      tail          <= BUFFER_ENTRIES'(1);
      count         <= '0;
      rsp_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      stage_valid <= push_valid | stage_hold;

      if (buffer_pop) begin
        head <= next_slot(head);
      end

      if (stage_to_buffer) begin
        tail <= next_slot(tail);
      end

      count <= count + {2'b0, stage_to_buffer} - {2'b0, buffer_pop};

      if (output_open) begin
        rsp_valid <= buffer_filled | stage_valid;
      end

      credit_return <= rsp_valid & rsp_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------
  response_t entry [BUFFER_ENTRIES];

  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
    logic entry_clk;

    rmc_icg u_icg (
      .clk         (clk),
      .enable      (stage_to_buffer & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    response_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= stage;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // East output register
  // ---------------------------------------------------------------------------
  response_t oldest;
  response_t selected;
  response_t east;
  logic      east_clk;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (head[i]) begin
        oldest = oldest | entry[i];
      end
    end
  end

  assign selected = buffer_filled ? oldest : stage;

  rmc_icg u_east_icg (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east <= selected;
  end

  assign rsp_opcode = east.opcode;
  assign rsp_flow   = east.flow;
  assign rsp_status = east.status;
  assign rsp_data   = east.data;

  // ---------------------------------------------------------------------------
  // Credit protocol
  // ---------------------------------------------------------------------------
  push_needs_credit : assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && stage_hold));

endmodule
