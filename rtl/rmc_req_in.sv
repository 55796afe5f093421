// -----------------------------------------------------------------------------
// rmc_req_in.sv : west request queue held until the lookup verdict
// -----------------------------------------------------------------------------
module rmc_req_in
  import rmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [2:0]            req_opcode,
  input  logic [FLOW_BITS-1:0]  req_flow,
  input  logic [ADDR_BITS-1:0]  req_addr,
  input  logic [LINE_BYTES-1:0] req_mask,
  input  logic [LINE_BITS-1:0]  req_data,

  output logic                  issue_valid,
  output logic [2:0]            issue_opcode,
  output logic [FLOW_BITS-1:0]  issue_flow,
  output logic [ADDR_BITS-1:0]  issue_addr,
  output logic [LINE_BYTES-1:0] issue_mask,
  output logic [LINE_BITS-1:0]  issue_data,
  input  logic                  issue_take,
  input  logic                  retire,
  input  logic                  rewind
);

  localparam int ENTRIES = QUEUE_ENTRIES;

  typedef struct packed {
    logic [2:0]            opcode;
    logic [FLOW_BITS-1:0]  flow;
    logic [ADDR_BITS-1:0]  addr;
    logic [LINE_BYTES-1:0] mask;
    logic [LINE_BITS-1:0]  data;
  } request_t;

  function automatic logic [ENTRIES-1:0] next_slot(input logic [ENTRIES-1:0] slot);
    return {slot[ENTRIES-2:0], slot[ENTRIES-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Queue pointers and counts
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] issue_slot;
  logic [ENTRIES-1:0] tail;
  logic [1:0]         held;
  logic [1:0]         waiting;

  logic               accept;
  logic [ENTRIES-1:0] head_next;
  logic [1:0]         held_next;
  logic [1:0]         waiting_next;

  assign accept = req_valid & req_ready;

  assign head_next = retire ? next_slot(head) : head;

  assign held_next = held + {1'b0, accept} - {1'b0, retire};

  always_comb begin
    if (rewind) begin
      waiting_next = held_next;
    end else begin
      waiting_next = waiting + {1'b0, accept} - {1'b0, issue_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= ENTRIES'(1);
      issue_slot <= ENTRIES'(1);
      tail       <= ENTRIES'(1);
      held       <= '0;
      waiting    <= '0;
      req_ready  <= 1'b0;
    end else begin
      head <= head_next;

      if (rewind) begin
        issue_slot <= head_next;
      end else if (issue_take) begin
        issue_slot <= next_slot(issue_slot);
      end

      if (accept) begin
        tail <= next_slot(tail);
      end

      held    <= held_next;
      waiting <= waiting_next;

      // Ready is registered, so it is granted only while a slot stays free even
      // if the request now in the verdict cycle is turned away.
      req_ready <= enable & (held_next != 2'(ENTRIES));
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  request_t incoming;
  request_t entry [ENTRIES];

  assign incoming.opcode = req_opcode;
  assign incoming.flow   = req_flow;
  assign incoming.addr   = req_addr;
  assign incoming.mask   = req_mask;
  assign incoming.data   = req_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    rmc_icg u_icg (
      .clk         (clk),
      .enable      (accept & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Issue select
  // ---------------------------------------------------------------------------
  request_t issue_entry;

  always_comb begin
    issue_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_slot[i]) begin
        issue_entry = issue_entry | entry[i];
      end
    end
  end

  assign issue_valid  = waiting != 2'd0;
  assign issue_opcode = issue_entry.opcode;
  assign issue_flow   = issue_entry.flow;
  assign issue_addr   = issue_entry.addr;
  assign issue_mask   = issue_entry.mask;
  assign issue_data   = issue_entry.data;

  // ---------------------------------------------------------------------------
  // Arbiter protocol
  // ---------------------------------------------------------------------------
  take_needs_entry : assert property (@(posedge clk) disable iff (!rst_n) !issue_take || issue_valid);
  retire_needs_issue : assert property (@(posedge clk) disable iff (!rst_n) !retire || held != waiting);

endmodule
