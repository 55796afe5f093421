// -----------------------------------------------------------------------------
// rmc_evict_buffer.sv : two-line eviction buffer, core side
// -----------------------------------------------------------------------------
module rmc_evict_buffer
  import rmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // core pipeline
  output logic                                  evict_space,
  output logic                                  evict_slot,
  input  logic                                  evict_reserve,
  input  logic                                  evict_kind,
  input  logic [LINE_ADDR_BITS-1:0]             evict_addr,
  input  logic                                  evict_data_valid,
  input  logic [LINE_BITS-1:0]                  evict_data,
  output logic [EVICT_SLOTS-1:0]                evict_match_valid,
  output logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] evict_match_addr,

  // write-back of a held line finished
  output logic [EVICT_SLOTS-1:0]                slot_sent,

  // host side of the crossing (held data, read in the host clock)
  output logic [EVICT_SLOTS-1:0]                slot_full,
  output logic [EVICT_SLOTS-1:0]                slot_kind,
  output logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] slot_addr,
  output logic [EVICT_SLOTS-1:0][LINE_BITS-1:0] slot_data,
  input  logic [EVICT_SLOTS-1:0]                slot_done
);

  typedef enum logic [1:0] {
    SLOT_FREE   = 2'd0,
    SLOT_WAIT   = 2'd1,
    SLOT_FULL   = 2'd2,
    SLOT_RETURN = 2'd3
  } slot_state_t;

  slot_state_t [EVICT_SLOTS-1:0] state;
  logic        [EVICT_SLOTS-1:0] awaiting;
  logic        [EVICT_SLOTS-1:0] available;
  logic        [EVICT_SLOTS-1:0] reserve_hit;
  logic        [EVICT_SLOTS-1:0] data_hit;
  logic                          data_first;
  logic                          data_slot;

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------
  // A slot is taken again only after the host side has dropped its done flag,
  // so a stale done can never free the next line held in that slot.
  always_comb begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      awaiting[s]  = state[s] == SLOT_WAIT;
      available[s] = state[s] == SLOT_FREE && !slot_done[s];
    end
  end

  assign evict_space = |available;
  assign evict_slot  = !available[0];
  assign data_slot   = awaiting[data_first] ? data_first : !data_first;

  always_comb begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      reserve_hit[s] = evict_reserve && evict_space && evict_slot == 1'(s);
      data_hit[s]    = evict_data_valid && awaiting[data_slot] && data_slot == 1'(s);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot states
  // ---------------------------------------------------------------------------
  slot_state_t [EVICT_SLOTS-1:0] state_next;
  logic        [EVICT_SLOTS-1:0] full_q;

  always_comb begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      state_next[s] = state[s];
      case (state[s])
        SLOT_FREE: begin
          if (reserve_hit[s]) state_next[s] = SLOT_WAIT;
        end
        SLOT_WAIT: begin
          if (data_hit[s]) state_next[s] = SLOT_FULL;
        end
        SLOT_FULL: begin
          if (slot_done[s]) state_next[s] = SLOT_RETURN;
        end
        SLOT_RETURN: begin
          if (!slot_done[s]) state_next[s] = SLOT_FREE;
        end
      endcase
    end
  end

  // full_q crosses to the host clock, so it comes straight from a flip-flop
  always_ff @(posedge clk) begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      if (!rst_n) begin
        state[s]  <= SLOT_FREE;
        full_q[s] <= 1'b0;
      end else begin
        state[s]  <= state_next[s];
        full_q[s] <= state_next[s] == SLOT_FULL;
      end
    end
  end

  // data goes to the older of two waiting slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_first <= 1'b0;
    end else if (evict_reserve && evict_space) begin
      if (!awaiting[!evict_slot] || data_hit[!evict_slot]) data_first <= evict_slot;
      else                                                 data_first <= !evict_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot contents
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      if (reserve_hit[s]) begin
        slot_kind[s] <= evict_kind;
        slot_addr[s] <= evict_addr;
      end
    end
  end

  for (genvar s = 0; s < EVICT_SLOTS; s++) begin : g_slot
    logic                 data_clk;
    logic [LINE_BITS-1:0] data_q;

    rmc_icg u_data_icg (
      .clk         (clk),
      .enable      (data_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= evict_data;
    end

    assign slot_data[s] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign slot_full = full_q;

  always_comb begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      evict_match_valid[s] = state[s] == SLOT_WAIT || state[s] == SLOT_FULL;
      evict_match_addr[s]  = slot_addr[s];
      slot_sent[s]         = state[s] == SLOT_FULL && slot_done[s];
    end
  end

endmodule
