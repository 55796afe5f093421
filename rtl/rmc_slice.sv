// -----------------------------------------------------------------------------
// rmc_slice.sv : remote memory access cache slice, top level
// -----------------------------------------------------------------------------
module rmc_slice
  import rmc_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_host,
  input  logic                      rst_core_n,
  input  logic                      rst_host_n,
  input  logic                      rst_cfg_n,

  // west requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [2:0]                req_opcode,
  input  logic [FLOW_BITS-1:0]      req_flow,
  input  logic [ADDR_BITS-1:0]      req_addr,
  input  logic [LINE_BYTES-1:0]     req_mask,
  input  logic [LINE_BITS-1:0]      req_data,

  // east responses
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [2:0]                rsp_opcode,
  output logic [FLOW_BITS-1:0]      rsp_flow,
  output logic [1:0]                rsp_status,
  output logic [LINE_BITS-1:0]      rsp_data,

  // south host link
  output logic                      host_req_valid,
  input  logic                      host_req_ready,
  output logic [1:0]                host_req_type,
  output logic [HOST_ID_BITS-1:0]   host_req_id,
  output logic [LINE_ADDR_BITS-1:0] host_req_addr,

  input  logic                      host_fill_valid,
  output logic                      host_fill_ready,
  input  logic [HOST_ID_BITS-1:0]   host_fill_id,
  input  logic [1:0]                host_fill_grant,
  input  logic                      host_fill_last,
  input  logic [BEAT_BITS-1:0]      host_fill_data,

  output logic                      host_wb_valid,
  input  logic                      host_wb_ready,
  output logic                      host_wb_kind,
  output logic [LINE_ADDR_BITS-1:0] host_wb_addr,
  output logic                      host_wb_last,
  output logic [BEAT_BITS-1:0]      host_wb_data,

  input  logic                      host_snp_valid,
  output logic                      host_snp_ready,
  input  logic                      host_snp_type,
  input  logic [LINE_ADDR_BITS-1:0] host_snp_addr,
  output logic                      host_snp_rsp_valid,
  input  logic                      host_snp_rsp_ready,
  output logic                      host_snp_rsp_hit,
  output logic                      host_snp_rsp_dirty,
  output logic                      host_snp_rsp_err,

  // north control port
  output logic                      cfg_aclk,
  input  logic                      cfg_awvalid,
  output logic                      cfg_awready,
  input  logic [11:0]               cfg_awaddr,
  input  logic                      cfg_wvalid,
  output logic                      cfg_wready,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_bvalid,
  input  logic                      cfg_bready,
  output logic [1:0]                cfg_bresp,
  input  logic                      cfg_arvalid,
  output logic                      cfg_arready,
  input  logic [11:0]               cfg_araddr,
  output logic                      cfg_rvalid,
  input  logic                      cfg_rready,
  output logic [31:0]               cfg_rdata,
  output logic [1:0]                cfg_rresp,
  output logic                      cfg_irq,

  // north test
  input  logic                      clk_scan,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_core_root;
  logic clk_host_root;
  logic clk_cfg_root;
  logic core_rst_n;
  logic host_rst_n;
  logic cfg_rst_n;

  rmc_clock_root u_clock_root (
    .clk_core      (clk_core),
    .clk_host      (clk_host),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .clk_core_root (clk_core_root),
    .clk_host_root (clk_host_root),
    .clk_cfg_root  (clk_cfg_root),
    .cfg_aclk      (cfg_aclk)
  );

  rmc_reset_sync u_reset_core (
    .clk         (clk_core_root),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  rmc_reset_sync u_reset_host (
    .clk         (clk_host_root),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_host_n),
    .rst_n       (host_rst_n)
  );

  rmc_reset_sync u_reset_cfg (
    .clk         (clk_cfg_root),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_cfg_n),
    .rst_n       (cfg_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit nets
  // ---------------------------------------------------------------------------
  logic                      walk_busy;
  logic                      host_down;
  logic                      queue_enable;
  logic                      queue_ready;
  logic                      east_valid;

  logic                      issue_valid;
  logic [2:0]                issue_opcode;
  logic [FLOW_BITS-1:0]      issue_flow;
  logic [ADDR_BITS-1:0]      issue_addr;
  logic [LINE_BYTES-1:0]     issue_mask;
  logic [LINE_BITS-1:0]      issue_data;
  logic                      issue_take;
  logic                      issue_retire;
  logic                      issue_rewind;

  logic                      fill_valid;
  logic [HOST_ID_BITS-1:0]   fill_id;
  logic [1:0]                fill_grant;
  logic [LINE_BITS-1:0]      fill_data;
  logic                      fill_ready;
  logic [LINE_ADDR_BITS-1:0] fill_line;
  logic                      abort_valid;
  logic [HOST_ID_BITS-1:0]   abort_id;
  logic [LINE_ADDR_BITS-1:0] abort_line;
  logic [MISS_ENTRIES-1:0]   id_blocked;

  logic                      snoop_valid;
  logic                      snoop_type;
  logic [LINE_ADDR_BITS-1:0] snoop_addr;
  logic                      snoop_ready;
  logic                      snoop_rsp_valid;
  logic                      snoop_rsp_hit;
  logic                      snoop_rsp_dirty;
  logic                      snoop_rsp_err;
  logic                      snoop_rsp_ready;

  logic                      replay_valid;
  logic [HOST_ID_BITS-1:0]   replay_entry;
  logic [LINE_ADDR_BITS-1:0] replay_line;
  logic [FLOW_BITS-1:0]      replay_flow;
  logic [2:0]                replay_opcode;
  logic [2:0]                replay_word;
  logic [127:0]              replay_operands;
  logic [1:0]                replay_status;

  logic                      rd_valid;
  logic                      rd_ready;
  logic [1:0]                rd_type;
  logic [HOST_ID_BITS-1:0]   rd_id;
  logic [LINE_ADDR_BITS-1:0] rd_addr;

  logic                      evict_space;
  logic                      evict_reserve;
  logic                      evict_kind;
  logic [LINE_ADDR_BITS-1:0] evict_addr;
  logic                      evict_data_valid;
  logic [LINE_BITS-1:0]      evict_data;
  logic                      evict_slot;
  logic [EVICT_SLOTS-1:0]    evict_match_valid;
  logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] evict_match_addr;
  logic                      snoop_rsp_slot;

  logic                      credit_return;
  logic                      push_valid;
  logic [2:0]                push_opcode;
  logic [FLOW_BITS-1:0]      push_flow;
  logic [1:0]                push_status;
  logic [LINE_BITS-1:0]      push_data;

  logic                      read_valid;
  logic                      read_bank;
  logic [SET_BITS-1:0]       read_set;

  logic                      op_valid;
  logic                      op_req;
  logic                      op_replay;
  logic                      op_fill;
  logic                      op_snoop;
  logic                      op_abort;
  logic [2:0]                op_opcode;
  logic [FLOW_BITS-1:0]      op_flow;
  logic [LINE_ADDR_BITS-1:0] op_line;
  logic [2:0]                op_word;
  logic [LINE_BYTES-1:0]     op_mask;
  logic [LINE_BITS-1:0]      op_data;
  logic [HOST_ID_BITS-1:0]   op_entry;
  logic [1:0]                op_status;
  logic [1:0]                op_grant;
  logic                      op_snoop_type;
  logic                      op_held;
  logic                      op_err_seen;

  logic                      hit;
  logic [1:0]                hit_way;
  logic [1:0]                hit_state;
  logic                      victim_found;
  logic [1:0]                victim_way;
  logic [1:0]                victim_state;
  logic [LINE_ADDR_BITS-1:0] victim_line;
  logic                      row_fix;
  logic                      row_uncorrectable;
  logic [WAYS-1:0]           reserved_ways;
  logic                      tag_write;
  logic [1:0]                tag_write_way;
  logic [1:0]                tag_write_state;
  logic                      lru_touch;
  logic [1:0]                lru_way;

  logic                      verdict_accept;
  logic                      verdict_data_write;
  logic                      verdict_respond;
  logic                      data_read;
  logic                      data_write;
  logic [1:0]                data_way;
  logic                      data_merge_atomic;
  logic                      data_evict;
  logic [1:0]                rsp_kind;
  logic [1:0]                rsp_code;
  logic [LINE_BYTES-1:0]     fill_keep_mask;

  logic [CHECK_BITS-1:0]     inject_mask;
  logic                      inject_armed;
  logic                      inject_request;
  logic                      inject_applied;
  logic [1:0]                count_clear;
  logic [1:0]                clear_request;
  logic                      cfg_running;
  logic [15:0]               corrected_count;
  logic [15:0]               uncorrected_count;
  logic [4:0]                live_entries;

  // ---------------------------------------------------------------------------
  // West request queue
  // ---------------------------------------------------------------------------
  rmc_req_in u_req_in (
    .clk          (clk_core_root),
    .rst_n        (core_rst_n),
    .enable       (queue_enable),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (queue_ready),
    .req_opcode   (req_opcode),
    .req_flow     (req_flow),
    .req_addr     (req_addr),
    .req_mask     (req_mask),
    .req_data     (req_data),
    .issue_valid  (issue_valid),
    .issue_opcode (issue_opcode),
    .issue_flow   (issue_flow),
    .issue_addr   (issue_addr),
    .issue_mask   (issue_mask),
    .issue_data   (issue_data),
    .issue_take   (issue_take),
    .retire       (issue_retire),
    .rewind       (issue_rewind)
  );

  // The port flags drop with the asynchronous reset assertion, before the
  // synchronous reset of their flip-flops takes effect at the next edge.
  assign req_ready = queue_ready & core_rst_n;
  assign rsp_valid = east_valid & core_rst_n;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  rmc_pipe_arb u_pipe_arb (
    .clk                (clk_core_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .walk_busy          (walk_busy),
    .queue_enable       (queue_enable),
    .issue_valid        (issue_valid),
    .issue_opcode       (issue_opcode),
    .issue_flow         (issue_flow),
    .issue_addr         (issue_addr),
    .issue_mask         (issue_mask),
    .issue_data         (issue_data),
    .issue_take         (issue_take),
    .retire             (issue_retire),
    .rewind             (issue_rewind),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_grant         (fill_grant),
    .fill_data          (fill_data),
    .fill_line          (fill_line),
    .fill_ready         (fill_ready),
    .host_down          (host_down),
    .abort_valid        (abort_valid),
    .abort_id           (abort_id),
    .abort_line         (abort_line),
    .snoop_valid        (snoop_valid),
    .snoop_type         (snoop_type),
    .snoop_addr         (snoop_addr),
    .snoop_ready        (snoop_ready),
    .snoop_busy         (snoop_rsp_valid),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_line        (replay_line),
    .replay_flow        (replay_flow),
    .replay_opcode      (replay_opcode),
    .replay_word        (replay_word),
    .replay_operands    (replay_operands),
    .replay_status      (replay_status),
    .credit_return      (credit_return),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_set           (read_set),
    .op_valid           (op_valid),
    .op_req             (op_req),
    .op_replay          (op_replay),
    .op_fill            (op_fill),
    .op_snoop           (op_snoop),
    .op_abort           (op_abort),
    .op_opcode          (op_opcode),
    .op_flow            (op_flow),
    .op_line            (op_line),
    .op_word            (op_word),
    .op_mask            (op_mask),
    .op_data            (op_data),
    .op_entry           (op_entry),
    .op_status          (op_status),
    .op_grant           (op_grant),
    .op_snoop_type      (op_snoop_type),
    .op_held            (op_held),
    .op_err_seen        (op_err_seen),
    .row_fix            (row_fix),
    .row_uncorrectable  (row_uncorrectable),
    .verdict_accept     (verdict_accept),
    .verdict_tag_write  (tag_write),
    .verdict_data_write (verdict_data_write),
    .verdict_respond    (verdict_respond)
  );

  // ---------------------------------------------------------------------------
  // Tag lookup
  // ---------------------------------------------------------------------------
  rmc_lookup u_lookup (
    .clk               (clk_core_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_set          (read_set),
    .op_valid          (op_valid),
    .op_held           (op_held),
    .op_line           (op_line),
    .reserved_ways     (reserved_ways),
    .hit               (hit),
    .hit_way           (hit_way),
    .hit_state         (hit_state),
    .victim_found      (victim_found),
    .victim_way        (victim_way),
    .victim_state      (victim_state),
    .victim_line       (victim_line),
    .row_fix           (row_fix),
    .row_uncorrectable (row_uncorrectable),
    .tag_write         (tag_write),
    .tag_write_way     (tag_write_way),
    .tag_write_state   (tag_write_state),
    .lru_touch         (lru_touch),
    .lru_way           (lru_way),
    .walk_busy         (walk_busy),
    .inject_mask       (inject_mask),
    .inject_armed      (inject_armed),
    .inject_applied    (inject_applied),
    .count_clear       (count_clear),
    .corrected_count   (corrected_count),
    .uncorrected_count (uncorrected_count)
  );

  // ---------------------------------------------------------------------------
  // Miss file
  // ---------------------------------------------------------------------------
  rmc_miss_file u_miss_file (
    .clk                (clk_core_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .op_valid           (op_valid),
    .op_req             (op_req),
    .op_replay          (op_replay),
    .op_fill            (op_fill),
    .op_snoop           (op_snoop),
    .op_abort           (op_abort),
    .op_opcode          (op_opcode),
    .op_flow            (op_flow),
    .op_line            (op_line),
    .op_word            (op_word),
    .op_mask            (op_mask),
    .op_operands        (op_data[127:0]),
    .op_entry           (op_entry),
    .op_status          (op_status),
    .op_grant           (op_grant),
    .op_snoop_type      (op_snoop_type),
    .op_err_seen        (op_err_seen),
    .hit                (hit),
    .hit_way            (hit_way),
    .hit_state          (hit_state),
    .victim_found       (victim_found),
    .victim_way         (victim_way),
    .victim_state       (victim_state),
    .victim_line        (victim_line),
    .row_fix            (row_fix),
    .reserved_ways      (reserved_ways),
    .tag_write          (tag_write),
    .tag_write_way      (tag_write_way),
    .tag_write_state    (tag_write_state),
    .lru_touch          (lru_touch),
    .lru_way            (lru_way),
    .verdict_accept     (verdict_accept),
    .verdict_data_write (verdict_data_write),
    .verdict_respond    (verdict_respond),
    .data_read          (data_read),
    .data_write         (data_write),
    .data_way           (data_way),
    .data_merge_atomic  (data_merge_atomic),
    .data_evict         (data_evict),
    .rsp_status         (rsp_code),
    .rsp_kind           (rsp_kind),
    .fill_keep_mask     (fill_keep_mask),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_line        (replay_line),
    .replay_flow        (replay_flow),
    .replay_opcode      (replay_opcode),
    .replay_word        (replay_word),
    .replay_operands    (replay_operands),
    .replay_status      (replay_status),
    .fill_id            (fill_id),
    .fill_line          (fill_line),
    .host_down          (host_down),
    .id_blocked         (id_blocked),
    .abort_valid        (abort_valid),
    .abort_id           (abort_id),
    .abort_line         (abort_line),
    .rd_valid           (rd_valid),
    .rd_type            (rd_type),
    .rd_id              (rd_id),
    .rd_addr            (rd_addr),
    .rd_ready           (rd_ready),
    .evict_space        (evict_space),
    .evict_slot         (evict_slot),
    .evict_match_valid  (evict_match_valid),
    .evict_match_addr   (evict_match_addr),
    .evict_reserve      (evict_reserve),
    .evict_kind         (evict_kind),
    .evict_addr         (evict_addr),
    .snoop_rsp_valid    (snoop_rsp_valid),
    .snoop_rsp_hit      (snoop_rsp_hit),
    .snoop_rsp_dirty    (snoop_rsp_dirty),
    .snoop_rsp_err      (snoop_rsp_err),
    .snoop_rsp_slot     (snoop_rsp_slot),
    .snoop_rsp_ready    (snoop_rsp_ready),
    .live_entries       (live_entries)
  );

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------
  rmc_data_path u_data_path (
    .clk               (clk_core_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_fill           (op_fill),
    .op_opcode         (op_opcode),
    .op_flow           (op_flow),
    .op_line           (op_line),
    .op_word           (op_word),
    .op_mask           (op_mask),
    .op_data           (op_data),
    .data_read         (data_read),
    .data_write        (data_write),
    .data_way          (data_way),
    .data_merge_atomic (data_merge_atomic),
    .data_evict        (data_evict),
    .respond           (verdict_respond),
    .rsp_status        (rsp_code),
    .rsp_kind          (rsp_kind),
    .fill_keep_mask    (fill_keep_mask),
    .push_valid        (push_valid),
    .push_opcode       (push_opcode),
    .push_flow         (push_flow),
    .push_status       (push_status),
    .push_data         (push_data),
    .evict_data_valid  (evict_data_valid),
    .evict_data        (evict_data)
  );

  // ---------------------------------------------------------------------------
  // East response buffer
  // ---------------------------------------------------------------------------
  rmc_rsp_out u_rsp_out (
    .clk           (clk_core_root),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_opcode   (push_opcode),
    .push_flow     (push_flow),
    .push_status   (push_status),
    .push_data     (push_data),
    .credit_return (credit_return),
    .rsp_valid     (east_valid),
    .rsp_ready     (rsp_ready),
    .rsp_opcode    (rsp_opcode),
    .rsp_flow      (rsp_flow),
    .rsp_status    (rsp_status),
    .rsp_data      (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Host link
  // ---------------------------------------------------------------------------
  rmc_host_link u_host_link (
    .clk_core           (clk_core_root),
    .core_rst_n         (core_rst_n),
    .clk_host           (clk_host_root),
    .host_rst_n         (host_rst_n),
    .scan_en            (scan_en),
    .rd_ready           (rd_ready),
    .rd_valid           (rd_valid),
    .rd_type            (rd_type),
    .rd_id              (rd_id),
    .rd_addr            (rd_addr),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_grant         (fill_grant),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .snoop_valid        (snoop_valid),
    .snoop_type         (snoop_type),
    .snoop_addr         (snoop_addr),
    .snoop_ready        (snoop_ready),
    .snoop_rsp_valid    (snoop_rsp_valid),
    .snoop_rsp_hit      (snoop_rsp_hit),
    .snoop_rsp_dirty    (snoop_rsp_dirty),
    .snoop_rsp_err      (snoop_rsp_err),
    .snoop_rsp_slot     (snoop_rsp_slot),
    .snoop_rsp_ready    (snoop_rsp_ready),
    .evict_space        (evict_space),
    .evict_slot         (evict_slot),
    .evict_reserve      (evict_reserve),
    .evict_kind         (evict_kind),
    .evict_addr         (evict_addr),
    .evict_data_valid   (evict_data_valid),
    .evict_data         (evict_data),
    .evict_match_valid  (evict_match_valid),
    .evict_match_addr   (evict_match_addr),
    .host_down          (host_down),
    .id_blocked         (id_blocked),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_type      (host_req_type),
    .host_req_id        (host_req_id),
    .host_req_addr      (host_req_addr),
    .host_fill_valid    (host_fill_valid),
    .host_fill_ready    (host_fill_ready),
    .host_fill_id       (host_fill_id),
    .host_fill_grant    (host_fill_grant),
    .host_fill_last     (host_fill_last),
    .host_fill_data     (host_fill_data),
    .host_wb_valid      (host_wb_valid),
    .host_wb_ready      (host_wb_ready),
    .host_wb_kind       (host_wb_kind),
    .host_wb_addr       (host_wb_addr),
    .host_wb_last       (host_wb_last),
    .host_wb_data       (host_wb_data),
    .host_snp_valid     (host_snp_valid),
    .host_snp_ready     (host_snp_ready),
    .host_snp_type      (host_snp_type),
    .host_snp_addr      (host_snp_addr),
    .host_snp_rsp_valid (host_snp_rsp_valid),
    .host_snp_rsp_ready (host_snp_rsp_ready),
    .host_snp_rsp_hit   (host_snp_rsp_hit),
    .host_snp_rsp_dirty (host_snp_rsp_dirty),
    .host_snp_rsp_err   (host_snp_rsp_err)
  );

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  rmc_cfg_regs u_cfg_regs (
    .clk               (clk_cfg_root),
    .rst_n             (cfg_rst_n),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_irq           (cfg_irq),
    .inject_mask       (inject_mask),
    .inject_armed      (inject_request),
    .inject_applied    (inject_applied),
    .corrected_count   (corrected_count),
    .uncorrected_count (uncorrected_count),
    .count_clear       (clear_request),
    .live_entries      (live_entries),
    .tag_walk_busy     (walk_busy),
    .host_down         (host_down)
  );

  // The cfg reset asserts without a clock, so the core sees it only through
  // a synchronizer. A clear or an injection is then taken whole or not at all.
  rmc_sync u_cfg_reset_sync (
    .clk (clk_core_root),
    .d   (cfg_rst_n),
    .q   (cfg_running)
  );

  assign inject_armed = inject_request & cfg_running;
  assign count_clear  = clear_request & {2{cfg_running}};

  // ---------------------------------------------------------------------------
  // Spare cells, one group a unit
  // ---------------------------------------------------------------------------
  rmc_spare_group spare_req_in (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_pipe_arb (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_lookup (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_miss_file (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_data_path (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_rsp_out (
    .clk_first  (clk_core_root),
    .clk_second (clk_core_root),
    .scan_en    (scan_en)
  );

  rmc_spare_group spare_host_link (
    .clk_first  (clk_core_root),
    .clk_second (clk_host_root),
    .scan_en    (scan_en)
  );

  // The cfg group is sized for a change of the cfg unit's size in metal alone.
  rmc_spare_group #(
    .NAND2_CELLS (14),
    .NOR2_CELLS  (4),
    .AO22_CELLS  (4),
    .OA22_CELLS  (2),
    .INV_CELLS   (12),
    .BUF_CELLS   (12)
  ) spare_cfg_regs (
    .clk_first  (clk_cfg_root),
    .clk_second (clk_cfg_root),
    .scan_en    (scan_en)
  );

endmodule
