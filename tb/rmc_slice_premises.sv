// -----------------------------------------------------------------------------
// rmc_slice_premises.sv : design premises held by bound assertions
// -----------------------------------------------------------------------------
// The binds reach inside the RTL, so this file stays out of the sign-off
// bench, which must run unchanged on the netlists. The simulator runs of the
// bench compile it beside the testbench. +premise_counts prints how often
// each antecedent held.

// =============================================================================
// Eviction buffer
// =============================================================================
module rmc_evict_buffer_premises
  import rmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [EVICT_SLOTS-1:0] awaiting,
  input  logic [EVICT_SLOTS-1:0] reserve_hit,
  input  logic [EVICT_SLOTS-1:0] data_hit,
  input  logic                   evict_data_valid
);

  // reservation order
  longint unsigned cycle;
  longint unsigned reserved_at [EVICT_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int s = 0; s < EVICT_SLOTS; s++) begin
        if (reserve_hit[s]) begin
          reserved_at[s] <= cycle;
        end
      end
    end
  end

  data_finds_waiting_slot: assert property (@(posedge clk) disable iff (!rst_n)
    evict_data_valid |-> $onehot(data_hit))
    else $error("premise data_finds_waiting_slot: eviction data with no slot to take it");

  for (genvar s = 0; s < EVICT_SLOTS; s++) begin : g_slot
    localparam int OTHER = EVICT_SLOTS - 1 - s;

    data_to_oldest_slot: assert property (@(posedge clk) disable iff (!rst_n)
      data_hit[s] && awaiting[OTHER] |-> reserved_at[s] < reserved_at[OTHER])
      else $error("premise data_to_oldest_slot: eviction data went to slot %0d ahead of the older slot %0d",
                  s, OTHER);
  end

  // antecedent counts
  longint unsigned both_waiting_data = 0;

  always @(posedge clk) begin
    if (rst_n && evict_data_valid && awaiting == '1) begin
      both_waiting_data <= both_waiting_data + 1;
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("premise data_to_oldest_slot: %0d data with both slots waiting", both_waiting_data);
    end
  end

endmodule

// =============================================================================
// Lookup
// =============================================================================
module rmc_lookup_premises
  import rmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  logic                row_fix,
  input  logic                op_bank,
  input  logic [SET_BITS-1:0] op_set,
  input  logic                lru_touch,
  input  logic [1:0]          lru_way,
  input  logic                victim_found,
  input  logic [WAYS-1:0]     open_ways,
  input  logic [WAYS-1:0]     empty_ways,
  input  logic [1:0]          lru_victim
);

  // LRU bits written since reset: a touch of ways 0 and 1 writes bits 0 and 1,
  // a touch of ways 2 and 3 writes bits 0 and 2
  logic [2:0] written [2][SETS];
  logic       lru_decides;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SETS; s++) begin
          written[b][s] <= '0;
        end
      end
    end else if (op_valid && lru_touch) begin
      written[op_bank][op_set] <= written[op_bank][op_set] | (lru_way[1] ? 3'b101 : 3'b011);
    end
  end

  // The bits pick the victim only when no open way is empty and the way
  // they name is open. A row with a check-bit error is not decided on.
  assign lru_decides = op_valid && !row_fix && victim_found && empty_ways == '0 && open_ways[lru_victim];

  lru_written_before_read: assert property (@(posedge clk) disable iff (!rst_n)
    lru_decides |-> written[op_bank][op_set] == 3'b111)
    else $error("premise lru_written_before_read: bank %0d set %0d chose a victim with LRU bits %b unwritten",
                $sampled(op_bank), $sampled(op_set), ~written[$sampled(op_bank)][$sampled(op_set)]);

  // antecedent counts
  longint unsigned decided = 0;

  always @(posedge clk) begin
    if (rst_n && lru_decides) begin
      decided <= decided + 1;
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("premise lru_written_before_read: %0d victims chosen by the LRU bits", decided);
    end
  end

endmodule

// =============================================================================
// Host link
// =============================================================================
module rmc_host_link_premises
  import rmc_pkg::*;
(
  input  logic                   clk_host,
  input  logic                   host_rst_n,
  input  logic                   wb_load,
  input  logic [EVICT_SLOTS-1:0] slot_ready,
  input  logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] slot_addr,
  input  logic [2:0]             request_state,
  input  logic                   request_peer_ack,
  input  logic                   request_peer_request,
  input  logic                   request_peer_request_seen,
  input  logic                   request_ack,
  input  logic                   inbound_host_active,
  input  logic                   answer_host_active
);

  localparam logic [2:0] LINK_RELEASE = 3'd4;

  // Both slots are ready at a load when their full flags cross in the same
  // host cycle, which a core period shorter than the host period allows. The
  // pick is then free only because the two slots hold different lines.
  logic tied_load;

  assign tied_load = wb_load && slot_ready == '1;

  tied_slots_hold_two_lines: assert property (@(posedge clk_host) disable iff (!host_rst_n)
    tied_load |-> slot_addr[0] != slot_addr[1])
    else $error("premise tied_slots_hold_two_lines: both eviction slots ready with line %h when the write-back channel loads",
                $sampled(slot_addr[0]));

  // The host side of the request FIFO waits in RELEASE for its writer's
  // acknowledge to fall. While nothing else blocks it there, the inbound and
  // answer FIFOs must keep the host link down.
  logic request_release_wait;

  assign request_release_wait = request_state == LINK_RELEASE && request_peer_ack && !request_peer_request &&
                                !request_peer_request_seen && !request_ack;

  request_release_link_down: assert property (@(posedge clk_host) disable iff (!host_rst_n)
    request_release_wait |-> !(inbound_host_active && answer_host_active))
    else $error("premise request_release_link_down: host link ready while the request FIFO waits in RELEASE");

  // antecedent counts
  longint unsigned loads         = 0;
  longint unsigned tied_loads    = 0;
  longint unsigned release_waits = 0;

  always @(posedge clk_host) begin
    if (host_rst_n === 1'b1 && wb_load) begin
      loads <= loads + 1;
    end
    if (host_rst_n === 1'b1 && tied_load) begin
      tied_loads <= tied_loads + 1;
    end
    if (host_rst_n === 1'b1 && request_release_wait) begin
      release_waits <= release_waits + 1;
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("premise tied_slots_hold_two_lines: %0d write-back loads, %0d with both slots ready", loads,
               tied_loads);
      $display("premise request_release_link_down: %0d host cycles waiting in RELEASE", release_waits);
    end
  end

endmodule

// =============================================================================
// Miss file
// =============================================================================
module rmc_miss_file_premises
  import rmc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      op_valid,
  input  logic                                      op_req,
  input  logic                                      op_replay,
  input  logic                                      op_snoop,
  input  logic                                      row_fix,
  input  logic [LINE_ADDR_BITS-1:0]                 op_line,
  input  logic [EVICT_SLOTS-1:0]                    evict_match_valid,
  input  logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] evict_match_addr,
  input  logic [EVICT_SLOTS-1:0]                    slot_snoop
);

  request_replay_apart: assert property (@(posedge clk) disable iff (!rst_n)
    op_valid |-> !(op_req && op_replay))
    else $error("premise request_replay_apart: a request and a replay in cycle 2 together");

  // A dirty snoop answer leaves only once its slot has been sent, and the
  // host sends the next snoop of the line only after that answer (H5).
  logic [EVICT_SLOTS-1:0] snoop_slot_match;
  logic                   snoop_decided;

  always_comb begin
    for (int i = 0; i < EVICT_SLOTS; i++) begin
      snoop_slot_match[i] = evict_match_valid[i] && slot_snoop[i] && evict_match_addr[i] == op_line;
    end
  end

  assign snoop_decided = op_valid && op_snoop && !row_fix;

  snoop_meets_no_snoop_slot: assert property (@(posedge clk) disable iff (!rst_n)
    snoop_decided |-> snoop_slot_match == '0)
    else $error("premise snoop_meets_no_snoop_slot: snoop of line %h meets the slot of an earlier snoop", $sampled(op_line));

  // antecedent counts
  longint unsigned replays          = 0;
  longint unsigned snoops           = 0;
  longint unsigned snoops_near_slot = 0;

  always @(posedge clk) begin
    if (rst_n && op_valid && op_replay) begin
      replays <= replays + 1;
    end
    if (rst_n && snoop_decided) begin
      snoops <= snoops + 1;
      if ((evict_match_valid & slot_snoop) != '0) begin
        snoops_near_slot <= snoops_near_slot + 1;
      end
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("premise request_replay_apart: %0d replays decided", replays);
      $display("premise snoop_meets_no_snoop_slot: %0d snoops decided, %0d while a snoop slot was held",
               snoops, snoops_near_slot);
    end
  end

endmodule

// =============================================================================
// Issue-again windows
// =============================================================================
// A fill, abort or replay that meets a tag error is issued again two cycles
// after its first issue, or later while a data row write of cycle 3 (same set)
// or of cycle 4 (same bank) holds its line. When its source presents another
// operation at that cycle, the number of cycles since that operation appeared
// is counted for the bench cases. For a fill that is the abort presented once
// a host reset has dropped the FIFO.
module rmc_pipe_arb_windows
  import rmc_pkg::*;
  import rmc_window_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      op_valid,
  input  logic                      op_fill,
  input  logic                      op_abort,
  input  logic                      op_replay,
  input  logic [HOST_ID_BITS-1:0]   op_entry,
  input  logic [LINE_ADDR_BITS-1:0] op_line,
  input  logic                      row_fix,
  input  logic                      verdict_data_write,
  input  logic                      fill_valid,
  input  logic                      abort_valid,
  input  logic [HOST_ID_BITS-1:0]   abort_id,
  input  logic                      replay_valid,
  input  logic [HOST_ID_BITS-1:0]   replay_entry
);

  bit                        open;
  bit                        replay_kind;
  bit                        fill_kind;
  logic [HOST_ID_BITS-1:0]   held_entry;
  logic [LINE_ADDR_BITS-1:0] held_line;
  int                        age;
  int                        appeared;
  int                        appeared_kind;

  // data row writes decided one and two cycles ago
  bit                        write_recent [2];
  logic [LINE_ADDR_BITS-1:0] write_line   [2];

  initial begin
    monitor_present = 1;
    open            = 0;
    write_recent    = '{0, 0};
  end

  always @(posedge clk) begin
    int  other_kind;
    bit  other;
    bit  line_held;

    if (rst_n !== 1'b1) begin
      open = 0;
    end else begin

      // first issue met the error
      if (!open && op_valid && row_fix && (op_fill || op_replay)) begin
        open        = 1;
        replay_kind = op_replay;
        fill_kind   = op_fill && !op_abort;
        held_entry  = op_entry;
        held_line   = op_line;
        age         = 0;
        appeared    = 0;
      end

      if (open) begin
        age++;

        // what the source presents in this cycle
        if (replay_kind) begin
          other      = !replay_valid || replay_entry != held_entry;
          other_kind = WINDOW_REPLAY;
        end else if (fill_kind) begin
          other      = !fill_valid && abort_valid;
          other_kind = WINDOW_ABORT;
        end else begin
          other      = fill_valid || !abort_valid || abort_id != held_entry;
          other_kind = fill_valid ? WINDOW_FILL : WINDOW_MARKED;
        end
        if (other && appeared == 0) begin
          appeared      = age;
          appeared_kind = other_kind;
        end
        if (!other) begin
          appeared = 0;
        end

        // issue again once no data row write holds the line
        line_held = (write_recent[0] && write_line[0][8:2] == held_line[8:2]) ||
                    (write_recent[1] && write_line[1][2] == held_line[2]);
        if (age >= 2 && !line_held) begin
          if (other && appeared != 0 && age - appeared < WINDOW_SPAN) begin
            window_seen[appeared_kind][age - appeared]++;
          end
          open = 0;
        end else if (age > 8) begin
          open = 0;
        end
      end

      write_recent[1] = write_recent[0];
      write_line[1]   = write_line[0];
      write_recent[0] = op_valid && verdict_data_write;
      write_line[0]   = op_line;
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("windows: fill at the issue again %0d %0d %0d %0d", window_seen[WINDOW_FILL][0],
               window_seen[WINDOW_FILL][1], window_seen[WINDOW_FILL][2], window_seen[WINDOW_FILL][3]);
      $display("windows: marked entry at the issue again %0d %0d %0d %0d", window_seen[WINDOW_MARKED][0],
               window_seen[WINDOW_MARKED][1], window_seen[WINDOW_MARKED][2], window_seen[WINDOW_MARKED][3]);
      $display("windows: ready entry at the issue again %0d %0d %0d %0d", window_seen[WINDOW_REPLAY][0],
               window_seen[WINDOW_REPLAY][1], window_seen[WINDOW_REPLAY][2], window_seen[WINDOW_REPLAY][3]);
      $display("windows: abort at the issue again of a fill %0d %0d %0d %0d", window_seen[WINDOW_ABORT][0],
               window_seen[WINDOW_ABORT][1], window_seen[WINDOW_ABORT][2], window_seen[WINDOW_ABORT][3]);
    end
  end

endmodule

// =============================================================================
// Victim against a waiting snoop
// =============================================================================
// Counts the misses that take, as their dirty victim, the line of a snoop
// that met an uncorrectable tag error and waits for an eviction slot.
module rmc_miss_file_victim_race
  import rmc_pkg::*;
  import rmc_window_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      op_valid,
  input  logic                      op_req,
  input  logic                      op_snoop,
  input  logic                      op_err_seen,
  input  logic [LINE_ADDR_BITS-1:0] op_line,
  input  logic                      verdict_accept,
  input  logic                      evict_reserve,
  input  logic                      evict_kind,
  input  logic [LINE_ADDR_BITS-1:0] evict_addr
);

  bit                        waiting;
  logic [LINE_ADDR_BITS-1:0] waiting_line;

  initial begin
    waiting = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      waiting = 0;
    end else if (op_valid) begin
      if (op_snoop) begin
        waiting      = op_err_seen && !verdict_accept;
        waiting_line = op_line;
      end else if (op_req && waiting && verdict_accept && evict_reserve && evict_kind == WB_EVICT &&
                   evict_addr == waiting_line) begin
        victim_races++;
      end
    end
  end

  final begin
    if ($test$plusargs("premise_counts")) begin
      $display("victim races: %0d", victim_races);
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================
bind rmc_evict_buffer rmc_evict_buffer_premises u_premises (
  .clk              (clk),
  .rst_n            (rst_n),
  .awaiting         (awaiting),
  .reserve_hit      (reserve_hit),
  .data_hit         (data_hit),
  .evict_data_valid (evict_data_valid)
);

bind rmc_lookup rmc_lookup_premises u_premises (
  .clk          (clk),
  .rst_n        (rst_n),
  .op_valid     (op_valid),
  .row_fix      (row_fix),
  .op_bank      (op_bank),
  .op_set       (op_set),
  .lru_touch    (lru_touch),
  .lru_way      (lru_way),
  .victim_found (victim_found),
  .open_ways    (open_ways),
  .empty_ways   (empty_ways),
  .lru_victim   (lru_victim)
);

bind rmc_host_link rmc_host_link_premises u_premises (
  .clk_host                  (clk_host),
  .host_rst_n                (host_rst_n),
  .wb_load                   (wb_load),
  .slot_ready                (slot_ready),
  .slot_addr                 (slot_addr),
  .request_state             (u_req_fifo.rd_state),
  .request_peer_ack          (u_req_fifo.rd_peer_ack),
  .request_peer_request      (u_req_fifo.rd_peer_request),
  .request_peer_request_seen (u_req_fifo.rd_peer_request_seen),
  .request_ack               (u_req_fifo.rd_ack),
  .inbound_host_active       (inbound_host_active),
  .answer_host_active        (answer_host_active)
);

bind rmc_miss_file rmc_miss_file_premises u_premises (
  .clk               (clk),
  .rst_n             (rst_n),
  .op_valid          (op_valid),
  .op_req            (op_req),
  .op_replay         (op_replay),
  .op_snoop          (op_snoop),
  .row_fix           (row_fix),
  .op_line           (op_line),
  .evict_match_valid (evict_match_valid),
  .evict_match_addr  (evict_match_addr),
  .slot_snoop        (slot_snoop)
);

bind rmc_pipe_arb rmc_pipe_arb_windows u_windows (
  .clk                (clk),
  .rst_n              (rst_n),
  .op_valid           (op_valid),
  .op_fill            (op_fill),
  .op_abort           (op_abort),
  .op_replay          (op_replay),
  .op_entry           (op_entry),
  .op_line            (op_line),
  .row_fix            (row_fix),
  .verdict_data_write (verdict_data_write),
  .fill_valid         (fill_valid),
  .abort_valid        (abort_valid),
  .abort_id           (abort_id),
  .replay_valid       (replay_valid),
  .replay_entry       (replay_entry)
);

bind rmc_miss_file rmc_miss_file_victim_race u_victim_race (
  .clk            (clk),
  .rst_n          (rst_n),
  .op_valid       (op_valid),
  .op_req         (op_req),
  .op_snoop       (op_snoop),
  .op_err_seen    (op_err_seen),
  .op_line        (op_line),
  .verdict_accept (verdict_accept),
  .evict_reserve  (evict_reserve),
  .evict_kind     (evict_kind),
  .evict_addr     (evict_addr)
);
