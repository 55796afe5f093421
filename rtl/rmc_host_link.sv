// -----------------------------------------------------------------------------
// rmc_host_link.sv : host channels, clock crossings and host-side records
// -----------------------------------------------------------------------------
module rmc_host_link
  import rmc_pkg::*;
(
  // ---------------------------------------------------------------------------
  // Core side (clk_core)
  // ---------------------------------------------------------------------------
  input  logic                                  clk_core,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  output logic                                  rd_ready,
  input  logic                                  rd_valid,
  input  logic [1:0]                            rd_type,
  input  logic [HOST_ID_BITS-1:0]               rd_id,
  input  logic [LINE_ADDR_BITS-1:0]             rd_addr,

  output logic                                  fill_valid,
  input  logic                                  fill_ready,
  output logic [HOST_ID_BITS-1:0]               fill_id,
  output logic [1:0]                            fill_grant,
  output logic [LINE_BITS-1:0]                  fill_data,

  output logic                                  snoop_valid,
  input  logic                                  snoop_ready,
  output logic                                  snoop_type,
  output logic [LINE_ADDR_BITS-1:0]             snoop_addr,

  input  logic                                  snoop_rsp_valid,
  output logic                                  snoop_rsp_ready,
  input  logic                                  snoop_rsp_hit,
  input  logic                                  snoop_rsp_dirty,
  input  logic                                  snoop_rsp_err,
  input  logic                                  snoop_rsp_slot,

  output logic                                  evict_space,
  output logic                                  evict_slot,
  input  logic                                  evict_reserve,
  input  logic                                  evict_kind,
  input  logic [LINE_ADDR_BITS-1:0]             evict_addr,
  input  logic                                  evict_data_valid,
  input  logic [LINE_BITS-1:0]                  evict_data,
  output logic [EVICT_SLOTS-1:0]                evict_match_valid,
  output logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] evict_match_addr,

  output logic                                  host_down,
  output logic [MISS_ENTRIES-1:0]               id_blocked,

  // ---------------------------------------------------------------------------
  // Host side (clk_host)
  // ---------------------------------------------------------------------------
  input  logic                                  clk_host,
  input  logic                                  host_rst_n,

  output logic                                  host_req_valid,
  input  logic                                  host_req_ready,
  output logic [1:0]                            host_req_type,
  output logic [HOST_ID_BITS-1:0]               host_req_id,
  output logic [LINE_ADDR_BITS-1:0]             host_req_addr,

  input  logic                                  host_fill_valid,
  output logic                                  host_fill_ready,
  input  logic [HOST_ID_BITS-1:0]               host_fill_id,
  input  logic [1:0]                            host_fill_grant,
  input  logic                                  host_fill_last,
  input  logic [BEAT_BITS-1:0]                  host_fill_data,

  output logic                                  host_wb_valid,
  input  logic                                  host_wb_ready,
  output logic                                  host_wb_kind,
  output logic [LINE_ADDR_BITS-1:0]             host_wb_addr,
  output logic                                  host_wb_last,
  output logic [BEAT_BITS-1:0]                  host_wb_data,

  input  logic                                  host_snp_valid,
  output logic                                  host_snp_ready,
  input  logic                                  host_snp_type,
  input  logic [LINE_ADDR_BITS-1:0]             host_snp_addr,

  output logic                                  host_snp_rsp_valid,
  input  logic                                  host_snp_rsp_ready,
  output logic                                  host_snp_rsp_hit,
  output logic                                  host_snp_rsp_dirty,
  output logic                                  host_snp_rsp_err
);

  localparam int REQ_BITS      = 2 + HOST_ID_BITS + LINE_ADDR_BITS;
  localparam int INBOUND_BITS  = 2 + LINE_ADDR_BITS + 2 + HOST_ID_BITS + 2 + BEAT_BITS;
  localparam int ANSWER_BITS   = 3;
  localparam int SNOOP_LIMIT   = 31;

  // inbound word: snoop part, then fill beat part
  localparam int IN_SNOOP      = 0;
  localparam int IN_SNOOP_TYPE = 1;
  localparam int IN_SNOOP_ADDR = 2;
  localparam int IN_BEAT       = IN_SNOOP_ADDR + LINE_ADDR_BITS;
  localparam int IN_LAST       = IN_BEAT + 1;
  localparam int IN_ID         = IN_LAST + 1;
  localparam int IN_GRANT      = IN_ID + HOST_ID_BITS;
  localparam int IN_DATA       = IN_GRANT + 2;

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------
  logic                    core_link_up;
  logic                    host_link_up;
  logic                    req_push_ready;
  logic                    req_core_active;
  logic                    req_head_valid;
  logic                    req_head_take;
  logic [REQ_BITS-1:0]     req_head;
  logic                    req_host_active;

  rmc_async_fifo #(.WIDTH(REQ_BITS), .DEPTH(4), .GATE_WORDS(1'b1)) u_req_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (rd_valid && core_link_up),
    .wr_ready  (req_push_ready),
    .wr_data   ({rd_type, rd_id, rd_addr}),
    .wr_active (req_core_active),
    .rd_clk    (clk_host),
    .rd_rst_n  (host_rst_n),
    .rd_valid  (req_head_valid),
    .rd_ready  (req_head_take),
    .rd_data   (req_head),
    .rd_active (req_host_active)
  );

  logic                    inbound_push;
  logic                    inbound_push_ready;
  logic [INBOUND_BITS-1:0] inbound_word;
  logic                    inbound_host_active;
  logic                    inbound_head_valid;
  logic                    inbound_head_take;
  logic [INBOUND_BITS-1:0] inbound_head;
  logic                    inbound_core_active;

  rmc_async_fifo #(.WIDTH(INBOUND_BITS), .DEPTH(4), .GATE_WORDS(1'b1)) u_inbound_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_host),
    .wr_rst_n  (host_rst_n),
    .wr_valid  (inbound_push),
    .wr_ready  (inbound_push_ready),
    .wr_data   (inbound_word),
    .wr_active (inbound_host_active),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (inbound_head_valid),
    .rd_ready  (inbound_head_take),
    .rd_data   (inbound_head),
    .rd_active (inbound_core_active)
  );

  logic                    answer_push;
  logic                    answer_push_ready;
  logic [ANSWER_BITS-1:0]  answer_word;
  logic                    answer_core_active;
  logic                    answer_head_valid;
  logic                    answer_head_take;
  logic [ANSWER_BITS-1:0]  answer_head;
  logic                    answer_host_active;

  // Every snoop that the host side takes has room for its answer here, so the
  // core never holds a snoop, and the fills behind it, for answer space.
  rmc_async_fifo #(.WIDTH(ANSWER_BITS), .DEPTH(32)) u_answer_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (answer_push),
    .wr_ready  (answer_push_ready),
    .wr_data   (answer_word),
    .wr_active (answer_core_active),
    .rd_clk    (clk_host),
    .rd_rst_n  (host_rst_n),
    .rd_valid  (answer_head_valid),
    .rd_ready  (answer_head_take),
    .rd_data   (answer_head),
    .rd_active (answer_host_active)
  );

  // The three FIFOs finish their reset handshakes a cycle or two apart. Each
  // side uses them only when all three are up, so no record sees a half link.
  assign core_link_up = req_core_active && inbound_core_active && answer_core_active;
  assign host_link_up = req_host_active && inbound_host_active && answer_host_active;
  assign host_down    = !core_link_up;

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------
  assign rd_ready = req_push_ready && core_link_up;

  // ---------------------------------------------------------------------------
  // Fill and snoop delivery
  // ---------------------------------------------------------------------------
  // Snoops and fill beats share one FIFO in the order the host side accepted
  // them. A word carrying both is delivered snoop first.
  logic                 head_snoop;
  logic                 head_beat;
  logic                 head_last;
  logic                 snoop_taken;
  logic                 snoop_pending;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] fill_low;

  assign head_valid    = inbound_head_valid && core_link_up;
  assign head_snoop    = head_valid && inbound_head[IN_SNOOP];
  assign head_beat     = head_valid && inbound_head[IN_BEAT];
  assign head_last     = inbound_head[IN_LAST];
  assign snoop_pending = head_snoop && !snoop_taken;

  assign snoop_valid   = snoop_pending;
  assign snoop_type    = inbound_head[IN_SNOOP_TYPE];
  assign snoop_addr    = inbound_head[IN_SNOOP_ADDR +: LINE_ADDR_BITS];

  assign fill_valid    = head_beat && head_last && !snoop_pending;
  assign fill_id       = inbound_head[IN_ID +: HOST_ID_BITS];
  assign fill_grant    = inbound_head[IN_GRANT +: 2];
  assign fill_data     = {inbound_head[IN_DATA +: BEAT_BITS], fill_low};

  always_comb begin
    inbound_head_take = 1'b0;
    if (snoop_pending) begin
      inbound_head_take = snoop_ready && !head_beat;
    end else if (head_beat) begin
      inbound_head_take = !head_last || fill_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_link_up) begin
      snoop_taken <= 1'b0;
    end else if (inbound_head_take) begin
      snoop_taken <= 1'b0;
    end else if (snoop_pending && snoop_ready) begin
      snoop_taken <= 1'b1;
    end
  end

  logic fill_low_clk;

  rmc_icg u_fill_low_icg (
    .clk         (clk_core),
    .enable      (head_beat && !head_last && !snoop_pending),
    .test_enable (scan_en),
    .gated_clk   (fill_low_clk)
  );

  always_ff @(posedge fill_low_clk) begin
    fill_low <= inbound_head[IN_DATA +: BEAT_BITS];
  end

  // ---------------------------------------------------------------------------
  // Eviction buffer
  // ---------------------------------------------------------------------------
  logic [EVICT_SLOTS-1:0]                      slot_sent;
  logic [EVICT_SLOTS-1:0]                      slot_full;
  logic [EVICT_SLOTS-1:0]                      slot_kind;
  logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0]  slot_addr;
  logic [EVICT_SLOTS-1:0][LINE_BITS-1:0]       slot_data;
  logic [EVICT_SLOTS-1:0]                      slot_done_host;
  logic [EVICT_SLOTS-1:0]                      slot_done_core;

  rmc_evict_buffer u_evict_buffer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .evict_space       (evict_space),
    .evict_slot        (evict_slot),
    .evict_reserve     (evict_reserve),
    .evict_kind        (evict_kind),
    .evict_addr        (evict_addr),
    .evict_data_valid  (evict_data_valid),
    .evict_data        (evict_data),
    .evict_match_valid (evict_match_valid),
    .evict_match_addr  (evict_match_addr),
    .slot_sent         (slot_sent),
    .slot_full         (slot_full),
    .slot_kind         (slot_kind),
    .slot_addr         (slot_addr),
    .slot_data         (slot_data),
    .slot_done         (slot_done_core)
  );

  rmc_sync #(.WIDTH(EVICT_SLOTS)) u_done_sync (
    .clk (clk_core),
    .d   (slot_done_host),
    .q   (slot_done_core)
  );

  // ---------------------------------------------------------------------------
  // Snoop answers
  // ---------------------------------------------------------------------------
  // A dirty answer waits here until the write-back of its slot has been
  // accepted on host_wb, so the host never sees it ahead of the data.
  logic                   answer_valid;
  logic                   answer_waiting;
  logic                   answer_slot;
  logic [ANSWER_BITS-1:0] answer_bits;
  logic                   answer_capture;
  logic [EVICT_SLOTS-1:0] slot_busy;

  assign answer_push     = answer_valid && !answer_waiting && core_link_up;
  assign answer_word     = answer_bits;
  assign snoop_rsp_ready = !answer_valid || host_down;
  assign answer_capture  = snoop_rsp_valid && snoop_rsp_ready && !host_down;

  always_ff @(posedge clk_core) begin
    if (host_down) begin
      answer_valid <= 1'b0;
    end else if (answer_capture) begin
      answer_valid <= 1'b1;
    end else if (answer_push && answer_push_ready) begin
      answer_valid <= 1'b0;
    end
  end

  // the answer may come in the cycle that reserves its slot
  always_comb begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      slot_busy[s] = (evict_match_valid[s] && !slot_sent[s]) ||
                     (evict_reserve && evict_space && evict_slot == 1'(s));
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_capture) begin
      answer_waiting <= snoop_rsp_dirty && slot_busy[snoop_rsp_slot];
    end else if (slot_sent[answer_slot]) begin
      answer_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_capture) begin
      answer_slot <= snoop_rsp_slot;
      answer_bits <= {snoop_rsp_hit, snoop_rsp_dirty, snoop_rsp_err};
    end
  end

  // ---------------------------------------------------------------------------
  // Blocked host IDs
  // ---------------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] id_stale;

  rmc_sync #(.WIDTH(MISS_ENTRIES)) u_stale_sync (
    .clk (clk_core),
    .d   (id_stale),
    .q   (id_blocked)
  );

  // ===========================================================================
  // Host side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Read request channel
  // ---------------------------------------------------------------------------
  logic                      req_valid_q;
  logic                      req_accept;
  logic                      req_load;
  logic [1:0]                req_type_q;
  logic [HOST_ID_BITS-1:0]   req_id_q;
  logic [LINE_ADDR_BITS-1:0] req_addr_q;

  assign req_accept    = req_valid_q && host_req_ready;
  assign req_head_take = (!req_valid_q || host_req_ready) && host_link_up;
  assign req_load      = req_head_take && req_head_valid;

  always_ff @(posedge clk_host) begin
    if (!host_rst_n) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= 1'b1;
    end else if (req_accept) begin
      req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (req_load) begin
      {req_type_q, req_id_q, req_addr_q} <= req_head;
    end
  end

  assign host_req_valid = req_valid_q && host_rst_n;
  assign host_req_type  = req_type_q;
  assign host_req_id    = req_id_q;
  assign host_req_addr  = req_addr_q;

  // ---------------------------------------------------------------------------
  // Outstanding and stale IDs
  // ---------------------------------------------------------------------------
  // IDs outstanding when the core resets turn stale. Their fills are accepted
  // and dropped, and the core does not reuse them until then. A request still
  // waiting on the pins counts as outstanding, because its valid cannot be
  // taken back and the host may accept it after the link is up again.
  logic [MISS_ENTRIES-1:0] id_outstanding;
  logic [MISS_ENTRIES-1:0] req_held;
  logic                    fill_accept;
  logic                    fill_stale;
  logic [31:0]             id_stale_wide;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      req_held[i] = req_valid_q && 32'(req_id_q) == i;
    end
  end

  assign fill_accept   = host_fill_valid && host_fill_ready;
  assign id_stale_wide = 32'(id_stale);
  assign fill_stale    = id_stale_wide[host_fill_id];

  always_ff @(posedge clk_host) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (!host_rst_n) begin
        id_outstanding[i] <= 1'b0;
        id_stale[i]       <= 1'b0;
      end else if (req_accept && 32'(req_id_q) == i) begin
        id_outstanding[i] <= 1'b1;
        id_stale[i]       <= id_stale[i] || !host_link_up;
      end else if (fill_accept && host_fill_last && 32'(host_fill_id) == i) begin
        id_outstanding[i] <= 1'b0;
        id_stale[i]       <= 1'b0;
      end else if (!host_link_up) begin
        id_outstanding[i] <= id_outstanding[i] | req_held[i];
        id_stale[i]       <= id_stale[i] | id_outstanding[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Inbound fills and snoops
  // ---------------------------------------------------------------------------
  logic                   snoop_accept;
  logic                   snoop_draining;
  logic [4:0]             snoop_count;
  logic                   wb_held;
  logic [EVICT_SLOTS-1:0] slot_held;

  assign snoop_accept = host_snp_valid && host_snp_ready;
  assign inbound_push = (fill_accept && !fill_stale) || snoop_accept;

  assign inbound_word[IN_SNOOP]                        = snoop_accept;
  assign inbound_word[IN_SNOOP_TYPE]                   = host_snp_type;
  assign inbound_word[IN_SNOOP_ADDR +: LINE_ADDR_BITS] = host_snp_addr;
  assign inbound_word[IN_BEAT]                         = fill_accept && !fill_stale;
  assign inbound_word[IN_LAST]                         = host_fill_last;
  assign inbound_word[IN_ID +: HOST_ID_BITS]           = host_fill_id;
  assign inbound_word[IN_GRANT +: 2]                   = host_fill_grant;
  assign inbound_word[IN_DATA +: BEAT_BITS]            = host_fill_data;

  // After an outage no snoop is taken until every write-back that the slice
  // held through it has been taken. The core may no longer know such a line,
  // and an answer ahead of the data would let the host read stale memory.
  assign host_fill_ready = inbound_push_ready && host_link_up;
  assign host_snp_ready  = inbound_push_ready && host_link_up && !snoop_draining &&
                           snoop_count != 5'(SNOOP_LIMIT) && !wb_held && slot_held == '0;

  // ---------------------------------------------------------------------------
  // Snoop answer channel
  // ---------------------------------------------------------------------------
  // snoop_count holds the snoops accepted and not yet answered on the pins.
  // When the core side goes down their answers are lost, so each is answered
  // here with err set before the channel carries core answers again.
  logic rsp_valid_q;
  logic rsp_hit_q;
  logic rsp_dirty_q;
  logic rsp_err_q;
  logic rsp_load;
  logic rsp_lost;

  assign rsp_load         = !rsp_valid_q || host_snp_rsp_ready;
  assign rsp_lost         = snoop_draining && snoop_count != 0 && rsp_load;
  assign answer_head_take = rsp_load && !snoop_draining && host_link_up;

  always_ff @(posedge clk_host) begin
    if (!host_rst_n) begin
      snoop_count <= '0;
    end else begin
      snoop_count <= snoop_count + 5'(snoop_accept) -
                     5'(rsp_lost || (answer_head_take && answer_head_valid));
    end
  end

  always_ff @(posedge clk_host) begin
    if (!host_link_up) begin
      snoop_draining <= 1'b1;
    end else if (snoop_count == 0) begin
      snoop_draining <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!host_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (rsp_load) begin
      rsp_valid_q <= rsp_lost || (answer_head_take && answer_head_valid);
    end
  end

  always_ff @(posedge clk_host) begin
    if (rsp_lost) begin
      {rsp_hit_q, rsp_dirty_q, rsp_err_q} <= 3'b001;
    end else if (answer_head_take && answer_head_valid) begin
      {rsp_hit_q, rsp_dirty_q, rsp_err_q} <= answer_head;
    end
  end

  assign host_snp_rsp_valid = rsp_valid_q && host_rst_n;
  assign host_snp_rsp_hit   = rsp_hit_q;
  assign host_snp_rsp_dirty = rsp_dirty_q;
  assign host_snp_rsp_err   = rsp_err_q;

  // ---------------------------------------------------------------------------
  // Write-back channel
  // ---------------------------------------------------------------------------
  // The host side copies a full slot into its own registers in one step, then
  // sends both beats from them. The slot holds still until done returns, so
  // the copy needs no FIFO, and a core reset cannot cut a write-back short.
  logic [EVICT_SLOTS-1:0]    slot_full_host;
  logic [EVICT_SLOTS-1:0]    slot_taken;
  logic [EVICT_SLOTS-1:0]    slot_ready;
  logic                      wb_valid_q;
  logic                      wb_last_q;
  logic                      wb_kind_q;
  logic                      wb_slot_q;
  logic                      wb_accept;
  logic                      wb_finish;
  logic                      wb_load;
  logic                      wb_pick;
  logic                      wb_last_slot;
  logic [LINE_ADDR_BITS-1:0] wb_addr_q;
  logic [BEAT_BITS-1:0]      wb_low_q;
  logic [BEAT_BITS-1:0]      wb_high_q;

  rmc_sync #(.WIDTH(EVICT_SLOTS)) u_full_sync (
    .clk (clk_host),
    .d   (slot_full),
    .q   (slot_full_host)
  );

  assign slot_ready = slot_full_host & ~slot_taken & ~slot_done_host;
  assign wb_accept  = wb_valid_q && host_wb_ready;
  assign wb_finish  = wb_accept && wb_last_q;
  assign wb_load    = host_link_up && |slot_ready && (!wb_valid_q || wb_finish);
  assign wb_pick    = slot_ready[!wb_last_slot] ? !wb_last_slot : wb_last_slot;

  always_ff @(posedge clk_host) begin
    if (!host_rst_n) begin
      wb_valid_q   <= 1'b0;
      wb_last_q    <= 1'b0;
      wb_last_slot <= 1'b1;
    end else if (wb_load) begin
      wb_valid_q   <= 1'b1;
      wb_last_q    <= 1'b0;
      wb_last_slot <= wb_pick;
    end else if (wb_finish) begin
      wb_valid_q   <= 1'b0;
    end else if (wb_accept) begin
      wb_last_q    <= 1'b1;
    end
  end

  logic wb_clk;

  rmc_icg u_wb_icg (
    .clk         (clk_host),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_kind_q <= slot_kind[wb_pick];
    wb_slot_q <= wb_pick;
    wb_addr_q <= slot_addr[wb_pick];
    wb_low_q  <= slot_data[wb_pick][BEAT_BITS-1:0];
    wb_high_q <= slot_data[wb_pick][LINE_BITS-1:BEAT_BITS];
  end

  // A host reset sends a slot that it cut short again from beat 0. Its done
  // flag survives the reset, so a line whose last beat was taken is not sent
  // twice while the core has still to see the flag.
  always_ff @(posedge clk_host) begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      if (!host_rst_n || !slot_full_host[s]) begin
        slot_taken[s] <= 1'b0;
      end else if (wb_load && wb_pick == 1'(s)) begin
        slot_taken[s] <= 1'b1;
      end else if (wb_finish && wb_slot_q == 1'(s)) begin
        slot_taken[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_host) begin
    for (int s = 0; s < EVICT_SLOTS; s++) begin
      if (!slot_full_host[s]) begin
        slot_done_host[s] <= 1'b0;
      end else if (wb_finish && wb_slot_q == 1'(s) && slot_taken[s]) begin
        slot_done_host[s] <= 1'b1;
      end
    end
  end

  // write-backs held over a link outage
  always_ff @(posedge clk_host) begin
    wb_held   <= wb_valid_q && (wb_held || !host_link_up);
    slot_held <= slot_full_host & (slot_held | {EVICT_SLOTS{!host_link_up}});
  end

  assign host_wb_valid = wb_valid_q && host_rst_n;
  assign host_wb_kind  = wb_kind_q;
  assign host_wb_addr  = wb_addr_q;
  assign host_wb_last  = wb_last_q;
  assign host_wb_data  = wb_last_q ? wb_high_q : wb_low_q;

endmodule
