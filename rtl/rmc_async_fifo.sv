// -----------------------------------------------------------------------------
// rmc_async_fifo.sv : Gray-pointer clock-crossing FIFO with joint reset
// -----------------------------------------------------------------------------
module rmc_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter bit GATE_WORDS = 1'b0
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_active,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_active
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  typedef enum logic [2:0] {
    LINK_IDLE    = 3'd0,
    LINK_REQUEST = 3'd1,
    LINK_FLUSH   = 3'd2,
    LINK_HOLD    = 3'd3,
    LINK_RELEASE = 3'd4
  } link_state_t;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] memory [DEPTH];

  // ---------------------------------------------------------------------------
  // Crossing synchronizers
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                wr_request;
  logic                wr_ack;
  logic                rd_request;
  logic                rd_ack;
  logic [1:0]          wr_handshake_at_rd;
  logic [1:0]          rd_handshake_at_wr;

  rmc_sync #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  rmc_sync #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  rmc_sync #(.WIDTH(2)) u_wr_handshake_sync (
    .clk (rd_clk),
    .d   ({wr_request, wr_ack}),
    .q   (wr_handshake_at_rd)
  );

  rmc_sync #(.WIDTH(2)) u_rd_handshake_sync (
    .clk (wr_clk),
    .d   ({rd_request, rd_ack}),
    .q   (rd_handshake_at_wr)
  );

  // ---------------------------------------------------------------------------
  // Write side reset handshake
  // ---------------------------------------------------------------------------
  // A side that resets asks the other side to stop and clear, and clears its own
  // pointer only after that acknowledgement, so the other side never sees a
  // pointer jump while it is still running.
  link_state_t wr_state;
  logic        wr_peer_request;
  logic        wr_peer_ack;
  logic        wr_peer_request_seen;
  logic        wr_ack_low_seen;
  logic        wr_block;
  logic        wr_clear;

  assign wr_peer_request = rd_handshake_at_wr[1];
  assign wr_peer_ack     = rd_handshake_at_wr[0];

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_state <= LINK_REQUEST;
    end else begin
      case (wr_state)
        LINK_REQUEST: if (wr_peer_ack && wr_ack_low_seen) wr_state <= LINK_FLUSH;
        LINK_FLUSH:   wr_state <= LINK_HOLD;
        LINK_HOLD:    wr_state <= LINK_RELEASE;
        LINK_RELEASE: if (!wr_peer_ack) wr_state <= LINK_IDLE;
        default:      wr_state <= LINK_IDLE;
      endcase
    end
  end

  // no reset here: it must see the acknowledgement low before a new request
  always_ff @(posedge wr_clk) begin
    if (wr_state == LINK_REQUEST) wr_ack_low_seen <= wr_ack_low_seen | !wr_peer_ack;
    else                          wr_ack_low_seen <= !wr_peer_ack;
  end

  always_ff @(posedge wr_clk) begin
    wr_request           <= (wr_state == LINK_REQUEST && wr_ack_low_seen) ||
                            wr_state == LINK_FLUSH || wr_state == LINK_HOLD;
    wr_peer_request_seen <= wr_peer_request;
    wr_ack               <= wr_rst_n & wr_peer_request_seen;
  end

  assign wr_block = !wr_rst_n || wr_state != LINK_IDLE || wr_peer_request ||
                    wr_peer_request_seen || wr_ack;

  assign wr_clear = (wr_state == LINK_REQUEST && wr_peer_ack && wr_ack_low_seen) ||
                    wr_state == LINK_FLUSH || wr_state == LINK_HOLD || wr_peer_request;

  assign wr_active = !wr_block;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] rd_binary_at_wr;
  logic [PTR_BITS-1:0] wr_level_next;
  logic                wr_ready_q;
  logic                wr_push;

  always_comb begin
    rd_binary_at_wr[PTR_BITS-1] = rd_gray_at_wr[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      rd_binary_at_wr[i] = rd_binary_at_wr[i+1] ^ rd_gray_at_wr[i];
    end
  end

  assign wr_push        = wr_valid && wr_ready_q && !wr_block;
  assign wr_binary_next = wr_clear ? '0 : wr_binary + PTR_BITS'(wr_push);
  assign wr_level_next  = wr_binary_next - rd_binary_at_wr;

  always_ff @(posedge wr_clk) begin
    wr_binary <= wr_binary_next;
    wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) wr_ready_q <= 1'b0;
    else           wr_ready_q <= !wr_block && !wr_clear && wr_level_next < PTR_BITS'(DEPTH);
  end

  assign wr_ready = wr_ready_q;

  // The word at the write pointer is not visible to the reader until the
  // pointer moves, so it is written whenever there is room. This keeps the
  // input valid out of the enable of the whole word.
  if (GATE_WORDS) begin : g_gated
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      logic             word_clk;
      logic [WIDTH-1:0] word_q;

      rmc_icg u_word_icg (
        .clk         (wr_clk),
        .enable      (wr_ready_q && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= wr_data;
      end

      assign memory[i] = word_q;
    end
  end else begin : g_plain
    always_ff @(posedge wr_clk) begin
      if (wr_ready_q) memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side reset handshake
  // ---------------------------------------------------------------------------
  link_state_t rd_state;
  logic        rd_peer_request;
  logic        rd_peer_ack;
  logic        rd_peer_request_seen;
  logic        rd_ack_low_seen;
  logic        rd_block;
  logic        rd_clear;

  assign rd_peer_request = wr_handshake_at_rd[1];
  assign rd_peer_ack     = wr_handshake_at_rd[0];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_state <= LINK_REQUEST;
    end else begin
      case (rd_state)
        LINK_REQUEST: if (rd_peer_ack && rd_ack_low_seen) rd_state <= LINK_FLUSH;
        LINK_FLUSH:   rd_state <= LINK_HOLD;
        LINK_HOLD:    rd_state <= LINK_RELEASE;
        LINK_RELEASE: if (!rd_peer_ack) rd_state <= LINK_IDLE;
        default:      rd_state <= LINK_IDLE;
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_state == LINK_REQUEST) rd_ack_low_seen <= rd_ack_low_seen | !rd_peer_ack;
    else                          rd_ack_low_seen <= !rd_peer_ack;
  end

  always_ff @(posedge rd_clk) begin
    rd_request           <= (rd_state == LINK_REQUEST && rd_ack_low_seen) ||
                            rd_state == LINK_FLUSH || rd_state == LINK_HOLD;
    rd_peer_request_seen <= rd_peer_request;
    rd_ack               <= rd_rst_n & rd_peer_request_seen;
  end

  assign rd_block = !rd_rst_n || rd_state != LINK_IDLE || rd_peer_request ||
                    rd_peer_request_seen || rd_ack;

  assign rd_clear = (rd_state == LINK_REQUEST && rd_peer_ack && rd_ack_low_seen) ||
                    rd_state == LINK_FLUSH || rd_state == LINK_HOLD || rd_peer_request;

  assign rd_active = !rd_block;

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_step;
  logic [PTR_BITS-1:0] rd_gray_step;
  logic                rd_pop;

  assign rd_valid       = !rd_block && rd_gray != wr_gray_at_rd;
  assign rd_pop         = rd_valid && rd_ready;
  assign rd_data        = memory[rd_binary[ADDR_BITS-1:0]];

  // The next pointers are formed from the registers alone, so that the pop,
  // which the core side decides late in its cycle, only selects them.
  assign rd_binary_step = rd_binary + 1'b1;
  assign rd_gray_step   = rd_binary_step ^ (rd_binary_step >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_step;
      rd_gray   <= rd_gray_step;
    end
  end

endmodule
