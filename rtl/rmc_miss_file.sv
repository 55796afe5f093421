// -----------------------------------------------------------------------------
// rmc_miss_file.sv : miss status file with merge and replay
// -----------------------------------------------------------------------------
module rmc_miss_file
  import rmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // cycle 2 operation
  input  logic                      op_valid,
  input  logic                      op_req,
  input  logic                      op_replay,
  input  logic                      op_fill,
  input  logic                      op_snoop,
  input  logic                      op_abort,
  input  logic [2:0]                op_opcode,
  input  logic [FLOW_BITS-1:0]      op_flow,
  input  logic [LINE_ADDR_BITS-1:0] op_line,
  input  logic [2:0]                op_word,
  input  logic [LINE_BYTES-1:0]     op_mask,
  input  logic [127:0]              op_operands,
  input  logic [HOST_ID_BITS-1:0]   op_entry,
  input  logic [1:0]                op_status,
  input  logic [1:0]                op_grant,
  input  logic                      op_snoop_type,
  input  logic                      op_err_seen,

  // tag lookup
  input  logic                      hit,
  input  logic [1:0]                hit_way,
  input  logic [1:0]                hit_state,
  input  logic                      victim_found,
  input  logic [1:0]                victim_way,
  input  logic [1:0]                victim_state,
  input  logic [LINE_ADDR_BITS-1:0] victim_line,
  input  logic                      row_fix,
  output logic [WAYS-1:0]           reserved_ways,
  output logic                      tag_write,
  output logic [1:0]                tag_write_way,
  output logic [1:0]                tag_write_state,
  output logic                      lru_touch,
  output logic [1:0]                lru_way,

  // verdict
  output logic                      verdict_accept,
  output logic                      verdict_data_write,
  output logic                      verdict_respond,

  // data path command
  output logic                      data_read,
  output logic                      data_write,
  output logic [1:0]                data_way,
  output logic                      data_merge_atomic,
  output logic                      data_evict,
  output logic [1:0]                rsp_status,
  output logic [1:0]                rsp_kind,
  output logic [LINE_BYTES-1:0]     fill_keep_mask,

  // replay source
  output logic                      replay_valid,
  output logic [HOST_ID_BITS-1:0]   replay_entry,
  output logic [LINE_ADDR_BITS-1:0] replay_line,
  output logic [FLOW_BITS-1:0]      replay_flow,
  output logic [2:0]                replay_opcode,
  output logic [2:0]                replay_word,
  output logic [127:0]              replay_operands,
  output logic [1:0]                replay_status,

  // fill and abort source
  input  logic [HOST_ID_BITS-1:0]   fill_id,
  output logic [LINE_ADDR_BITS-1:0] fill_line,
  input  logic                      host_down,
  input  logic [MISS_ENTRIES-1:0]   id_blocked,
  output logic                      abort_valid,
  output logic [HOST_ID_BITS-1:0]   abort_id,
  output logic [LINE_ADDR_BITS-1:0] abort_line,

  // host read requests
  output logic                      rd_valid,
  output logic [1:0]                rd_type,
  output logic [HOST_ID_BITS-1:0]   rd_id,
  output logic [LINE_ADDR_BITS-1:0] rd_addr,
  input  logic                      rd_ready,

  // eviction buffer
  input  logic                      evict_space,
  input  logic                      evict_slot,
  input  logic [EVICT_SLOTS-1:0]    evict_match_valid,
  input  logic [EVICT_SLOTS-1:0][LINE_ADDR_BITS-1:0] evict_match_addr,
  output logic                      evict_reserve,
  output logic                      evict_kind,
  output logic [LINE_ADDR_BITS-1:0] evict_addr,

  // snoop answers
  output logic                      snoop_rsp_valid,
  output logic                      snoop_rsp_hit,
  output logic                      snoop_rsp_dirty,
  output logic                      snoop_rsp_err,
  output logic                      snoop_rsp_slot,
  input  logic                      snoop_rsp_ready,

  output logic [4:0]                live_entries
);

  localparam int N       = MISS_ENTRIES;
  localparam int T       = MISS_TARGETS;
  localparam int SLOT    = $clog2(T);
  localparam int INDEX   = $clog2(N);

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_WORD = 2'd2;

  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [2:0]           opcode;
    logic [2:0]           word;
    logic [127:0]         operands;
    logic [1:0]           status;
  } target_t;

  function automatic logic [INDEX-1:0] first_index(input logic [N-1:0] vector);
    logic [INDEX-1:0] index;
    index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (vector[e]) begin
        index = INDEX'(e);
      end
    end
    return index;
  endfunction

  function automatic logic is_atomic(input logic [2:0] opcode);
    return opcode == OP_ADD || opcode == OP_SWAP || opcode == OP_CAS;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  // Control and hit-dependent bits are plain flip-flops. Line, way, wait link
  // and target payload are gated and load on enables that ignore the tag hit.
  logic [N-1:0]                      valid;
  logic [N-1:0]                      pending;
  logic [N-1:0]                      request_due;
  logic [N-1:0]                      own;
  logic [N-1:0]                      waiting;
  logic [N-1:0]                      failed;
  logic [N-1:0]                      orphan;
  logic [N-1:0][T-1:0]               live;
  logic [N-1:0][T-1:0]               tail;
  logic [N-1:0][SLOT-1:0]            head;
  logic [N-1:0][LINE_BYTES-1:0]      mask;

  logic [LINE_ADDR_BITS-1:0]         line     [N];
  logic [1:0]                        way      [N];
  logic [INDEX-1:0]                  wait_for [N];
  target_t                           target   [N][T];

  // ---------------------------------------------------------------------------
  // Compares from the cycle-1 register
  // ---------------------------------------------------------------------------
  logic [N-1:0]          address_match;
  logic [N-1:0][T-1:0]   flow_match;
  logic [N-1:0]          youngest;
  logic [N-1:0]          free;
  logic [N-1:0]          full;
  logic [N-1:0]          has_read;
  logic [N-1:0][SLOT-1:0] tail_slot;
  logic                  match_any;
  logic [INDEX-1:0]      match_index;
  logic                  flow_live;
  logic [INDEX-1:0]      youngest_index;
  logic                  free_any;
  logic [INDEX-1:0]      free_index;
  logic                  evict_hit;
  logic                  evict_hit_slot;
  logic                  evict_held;
  logic [EVICT_SLOTS-1:0] slot_snoop;

  always_comb begin
    reserved_ways = '0;
    for (int e = 0; e < N; e++) begin
      logic [SLOT:0] count;

      address_match[e] = valid[e] & (line[e] == op_line);
      count = '0;
      has_read[e] = 1'b0;
      for (int t = 0; t < T; t++) begin
        flow_match[e][t] = live[e][t] & (target[e][t].flow == op_flow);
        count = count + (SLOT + 1)'(live[e][t]);
        has_read[e] = has_read[e] | (live[e][t] & target[e][t].status == STATUS_OKAY
                                     & target[e][t].opcode != OP_PUT);
      end
      youngest[e]  = (flow_match[e] & tail[e]) != '0;
      full[e]      = live[e] == '1;
      tail_slot[e] = head[e] + count[SLOT-1:0];
      free[e]      = !valid[e] & !id_blocked[e];

      if (valid[e] && line[e][8:2] == op_line[8:2]) begin
        reserved_ways[way[e]] = 1'b1;
      end
    end
  end

  assign match_any      = address_match != '0;
  assign match_index    = first_index(address_match);
  assign flow_live      = flow_match != '0;
  assign youngest_index = first_index(youngest);
  assign free_any       = free != '0;
  assign free_index     = first_index(free);

  // A slot filled for a snoop holds data that its own answer already claimed,
  // so a later snoop finds the line held only in slots of evicted victims.
  always_comb begin
    evict_hit      = 1'b0;
    evict_hit_slot = 1'b0;
    evict_held     = 1'b0;
    for (int i = 0; i < EVICT_SLOTS; i++) begin
      if (evict_match_valid[i] && evict_match_addr[i] == op_line) begin
        evict_hit      = 1'b1;
        evict_hit_slot = 1'(i);
        evict_held     = !slot_snoop[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_snoop <= '0;
    end else if (evict_reserve && evict_space) begin
      slot_snoop[evict_slot] <= evict_kind;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic                  is_get;
  logic                  is_put;
  logic                  is_bad;
  logic                  owned;
  logic                  status_request;
  logic [1:0]            request_status;
  logic [N-1:0]          closed;
  logic                  victim_ready;
  logic [INDEX-1:0]      entry;

  logic                  accept;
  logic                  respond;
  logic                  allocate;
  logic                  allocate_pending;
  logic                  allocate_own;
  logic                  allocate_mask;
  logic                  append;
  logic                  mark_mask;
  logic                  pop;
  logic                  remiss;
  logic                  remiss_own;
  logic                  fill_done;
  logic                  fill_error;
  logic                  clear_mask;
  logic                  snoop_answer;
  logic                  answer_hit;
  logic                  answer_dirty;
  logic [1:0]            replay_effective;

  assign is_get         = op_opcode == OP_GET;
  assign is_put         = op_opcode == OP_PUT;
  assign is_bad         = op_opcode > OP_CAS;
  assign owned          = hit_state == STATE_E || hit_state == STATE_M;
  assign status_request = is_bad | op_err_seen;
  assign request_status = is_bad ? STATUS_BAD_OPCODE : STATUS_TAG_ERROR;
  assign entry          = INDEX'(op_entry);
  assign closed         = failed | orphan;

  // A dirty victim waits for the host side, since a slot taken while it is
  // down would be dropped with the line's only copy.
  assign victim_ready   = (victim_state != STATE_M) | (evict_space & !host_down);

  always_comb begin
    replay_effective = op_status;
    if (op_status == STATUS_OKAY && failed[entry]) begin
      replay_effective = STATUS_HOST_ERROR;
    end
  end

  always_comb begin
    accept            = 1'b0;
    respond           = 1'b0;
    rsp_status        = STATUS_OKAY;
    rsp_kind          = KIND_ZERO;
    allocate          = 1'b0;
    allocate_pending  = 1'b0;
    allocate_own      = 1'b0;
    allocate_mask     = 1'b0;
    append            = 1'b0;
    mark_mask         = 1'b0;
    pop               = 1'b0;
    remiss            = 1'b0;
    remiss_own        = 1'b0;
    fill_done         = 1'b0;
    fill_error        = 1'b0;
    clear_mask        = 1'b0;
    snoop_answer      = 1'b0;
    answer_hit        = 1'b0;
    answer_dirty      = 1'b0;
    tag_write         = 1'b0;
    tag_write_way     = hit_way;
    tag_write_state   = STATE_I;
    lru_touch         = 1'b0;
    lru_way           = hit_way;
    data_read         = 1'b0;
    data_write        = 1'b0;
    data_way          = hit_way;
    data_merge_atomic = 1'b0;
    data_evict        = 1'b0;
    evict_kind        = WB_EVICT;
    evict_addr        = victim_line;

    if (op_valid && !row_fix) begin

      // request from the west queue
      if (op_req) begin
        if (status_request) begin
          if (!flow_live) begin
            accept     = 1'b1;
            respond    = 1'b1;
            rsp_status = request_status;
          end else if (!full[youngest_index] && !closed[youngest_index]) begin
            accept = 1'b1;
            append = 1'b1;
          end
        end else if (match_any) begin
          // One entry per line: a request that cannot join it waits in the queue.
          if (!closed[match_index] && !full[match_index]
              && (!flow_live || youngest_index == match_index)) begin
            if (!is_put) begin
              accept = 1'b1;
              append = 1'b1;
            end else if (!has_read[match_index]) begin
              if (pending[match_index] && own[match_index]) begin
                accept     = 1'b1;
                append     = 1'b1;
                mark_mask  = 1'b1;
                data_read  = 1'b1;
                data_write = 1'b1;
                data_way   = way[match_index];
              end else if (hit && owned) begin
                accept          = 1'b1;
                append          = 1'b1;
                data_read       = 1'b1;
                data_write      = 1'b1;
                tag_write       = hit_state == STATE_E;
                tag_write_state = STATE_M;
              end
            end
          end
        end else if (hit) begin
          if (is_get || owned) begin
            if (flow_live) begin
              if (free_any) begin
                accept   = 1'b1;
                allocate = 1'b1;
                if (is_put) begin
                  data_read       = 1'b1;
                  data_write      = 1'b1;
                  tag_write       = hit_state == STATE_E;
                  tag_write_state = STATE_M;
                end
              end
            end else begin
              accept    = 1'b1;
              respond   = 1'b1;
              data_read = 1'b1;
              lru_touch = 1'b1;
              if (is_get) begin
                rsp_kind = KIND_LINE;
              end else begin
                rsp_kind          = is_put ? KIND_ZERO : KIND_WORD;
                data_write        = 1'b1;
                data_merge_atomic = !is_put;
                tag_write         = hit_state == STATE_E;
                tag_write_state   = STATE_M;
              end
            end
          end else if (free_any && !evict_hit) begin
            // put or atomic on a shared line: ask for ownership into the same way
            accept           = 1'b1;
            allocate         = 1'b1;
            allocate_pending = 1'b1;
            allocate_own     = 1'b1;
            allocate_mask    = is_put;
            data_read        = is_put;
            data_write       = is_put;
          end
        end else if (!evict_hit && victim_found && free_any && victim_ready) begin
          accept           = 1'b1;
          allocate         = 1'b1;
          allocate_pending = 1'b1;
          allocate_own     = !is_get;
          allocate_mask    = is_put;
          data_way         = victim_way;
          tag_write_way    = victim_way;
          tag_write        = victim_state != STATE_I;
          lru_touch        = 1'b1;
          lru_way          = victim_way;
          data_evict       = victim_state == STATE_M;
          data_read        = is_put | (victim_state == STATE_M);
          data_write       = is_put;
        end
      end

      // replay of the oldest target of an entry
      if (op_replay) begin
        accept   = 1'b1;
        data_way = hit_way;
        if (replay_effective != STATUS_OKAY || is_put) begin
          respond    = 1'b1;
          rsp_status = replay_effective;
          pop        = 1'b1;
        end else if (is_get) begin
          if (hit) begin
            respond   = 1'b1;
            rsp_kind  = KIND_LINE;
            data_read = 1'b1;
            lru_touch = 1'b1;
            pop       = 1'b1;
          end else begin
            accept = !evict_hit;
            remiss = !evict_hit;
          end
        end else if (hit && owned) begin
          respond           = 1'b1;
          rsp_kind          = KIND_WORD;
          data_read         = 1'b1;
          data_write        = 1'b1;
          data_merge_atomic = 1'b1;
          tag_write         = hit_state == STATE_E;
          tag_write_state   = STATE_M;
          lru_touch         = 1'b1;
          pop               = 1'b1;
        end else begin
          accept     = !evict_hit;
          remiss     = !evict_hit;
          remiss_own = 1'b1;
        end
      end

      // fill of a pending entry, or its retirement when the host is lost
      if (op_fill) begin
        accept = 1'b1;
        if (valid[entry] && pending[entry]) begin
          fill_done = 1'b1;
          if (op_abort || op_grant == GRANT_ERROR || op_grant == 2'd3) begin
            // marked bytes on a line held without ownership must not survive
            fill_error = 1'b1;
            tag_write  = hit & (mask[entry] != '0);
          end else begin
            tag_write       = 1'b1;
            tag_write_way   = way[entry];
            tag_write_state = op_grant == GRANT_E ? ((mask[entry] != '0) ? STATE_M : STATE_E)
                                                  : STATE_S;
            clear_mask      = op_grant == GRANT_E;
            data_read       = 1'b1;
            data_write      = 1'b1;
            data_way        = way[entry];
            lru_touch       = 1'b1;
            lru_way         = way[entry];
          end
        end
      end

      // snoop from the host
      if (op_snoop) begin
        accept          = 1'b1;
        snoop_answer    = 1'b1;
        evict_kind      = WB_SNOOP;
        evict_addr      = op_line;
        tag_write_state = op_snoop_type == SNOOP_DOWNGRADE ? STATE_S : STATE_I;
        if (hit) begin
          answer_hit = 1'b1;
          tag_write  = !(hit_state == STATE_S && op_snoop_type == SNOOP_DOWNGRADE);
          if (hit_state == STATE_M) begin
            answer_dirty = 1'b1;
            data_read    = 1'b1;
            data_evict   = 1'b1;
            if (!evict_space) begin
              accept       = 1'b0;
              snoop_answer = 1'b0;
              tag_write    = 1'b0;
              data_read    = 1'b0;
              data_evict   = 1'b0;
            end
          end
        end else if (evict_held) begin
          answer_hit   = 1'b1;
          answer_dirty = 1'b1;
        end
      end

      if (!accept) begin
        tag_write  = 1'b0;
        lru_touch  = 1'b0;
        data_read  = 1'b0;
        data_write = 1'b0;
        data_evict = 1'b0;
      end
    end
  end

  assign verdict_accept     = accept;
  assign verdict_data_write = data_write;
  assign verdict_respond    = respond;
  assign evict_reserve      = data_evict;
  assign fill_keep_mask     = mask[entry];

  // ---------------------------------------------------------------------------
  // Target and entry payload loads
  // ---------------------------------------------------------------------------
  logic [INDEX-1:0] target_entry;
  logic [SLOT-1:0]  target_slot;
  logic             target_load;
  logic             payload_load;
  target_t          incoming;

  always_comb begin
    if (status_request) begin
      target_entry = youngest_index;
      target_slot  = tail_slot[youngest_index];
    end else if (match_any) begin
      target_entry = match_index;
      target_slot  = tail_slot[match_index];
    end else begin
      target_entry = free_index;
      target_slot  = '0;
    end
  end

  assign target_load  = op_valid & op_req & !full[target_entry]
                        & (status_request ? flow_live : (match_any | free_any));
  assign payload_load = op_valid & op_req & free_any;

  assign incoming.flow     = op_flow;
  assign incoming.opcode   = op_opcode;
  assign incoming.word     = op_word;
  assign incoming.operands = op_operands;
  assign incoming.status   = status_request ? request_status : STATUS_OKAY;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic entry_clk;

    rmc_icg u_entry_icg (
      .clk         (clk),
      .enable      (payload_load & (free_index == INDEX'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_ADDR_BITS-1:0] line_q;
    logic [1:0]                way_q;
    logic [INDEX-1:0]          wait_q;

    always_ff @(posedge entry_clk) begin
      line_q <= op_line;
      way_q  <= hit ? hit_way : victim_way;
      wait_q <= youngest_index;
    end

    assign line[e]     = line_q;
    assign way[e]      = way_q;
    assign wait_for[e] = wait_q;

    for (genvar t = 0; t < T; t++) begin : g_target
      logic target_clk;

      rmc_icg u_target_icg (
        .clk         (clk),
        .enable      (target_load & (target_entry == INDEX'(e)) & (target_slot == SLOT'(t))),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
      );

      target_t target_q;

      always_ff @(posedge target_clk) begin
        target_q <= incoming;
      end

      assign target[e][t] = target_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry control update
  // ---------------------------------------------------------------------------
  logic [N-1:0]     ready;
  logic [N-1:0]     lost;
  logic [N-1:0]     due;
  logic [INDEX-1:0] ready_index;
  logic [INDEX-1:0] lost_index;
  logic [INDEX-1:0] due_index;
  logic [N-1:0]     retire;
  logic [INDEX-1:0] new_entry;
  logic [INDEX-1:0] append_entry;
  logic             request_sent;

  assign new_entry    = free_index;
  assign append_entry = status_request ? youngest_index : match_index;
  assign request_sent = rd_valid & rd_ready;

  always_comb begin
    retire = '0;
    if (pop && live[entry] == (T'(1) << head[entry])) begin
      retire[entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      pending     <= '0;
      request_due <= '0;
      own         <= '0;
      waiting     <= '0;
      failed      <= '0;
      orphan      <= '0;
      live        <= '0;
      tail        <= '0;
      head        <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (retire[wait_for[e]] && valid[e]) begin
          waiting[e] <= 1'b0;
        end
      end

      if (request_sent) begin
        request_due[due_index] <= 1'b0;
      end

      // a request lost with the host side still retires after host_down falls
      if (host_down) begin
        orphan <= orphan | (valid & pending);
      end

      if (append || allocate) begin
        for (int e = 0; e < N; e++) begin
          tail[e] <= tail[e] & ~flow_match[e];
        end
      end

      if (allocate) begin
        valid[new_entry]       <= 1'b1;
        pending[new_entry]     <= allocate_pending;
        request_due[new_entry] <= allocate_pending;
        own[new_entry]         <= allocate_own;
        waiting[new_entry]     <= flow_live;
        failed[new_entry]      <= 1'b0;
        orphan[new_entry]      <= host_down & allocate_pending;
        live[new_entry]        <= T'(1);
        tail[new_entry]        <= T'(1);
        head[new_entry]        <= '0;
      end

      if (append) begin
        live[append_entry][tail_slot[append_entry]] <= 1'b1;
        tail[append_entry][tail_slot[append_entry]] <= 1'b1;
      end

      if (pop) begin
        live[entry][head[entry]] <= 1'b0;
        tail[entry][head[entry]] <= 1'b0;
        head[entry]              <= head[entry] + 1'b1;
        if (retire[entry]) begin
          valid[entry] <= 1'b0;
        end
      end

      if (remiss) begin
        pending[entry]     <= 1'b1;
        request_due[entry] <= 1'b1;
        own[entry]         <= remiss_own;
      end

      if (fill_done) begin
        pending[entry]     <= 1'b0;
        request_due[entry] <= 1'b0;
        failed[entry]      <= fill_error;
        orphan[entry]      <= 1'b0;
      end
    end
  end

  // written-byte masks carry no reset: an entry sets its mask when allocated
  always_ff @(posedge clk) begin
    if (allocate) begin
      mask[new_entry] <= allocate_mask ? op_mask : '0;
    end
    if (mark_mask) begin
      mask[match_index] <= mask[match_index] | op_mask;
    end
    if (clear_mask) begin
      mask[entry] <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay, abort and host request selection
  // ---------------------------------------------------------------------------
  target_t          head_target;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      ready[e] = valid[e] & !pending[e] & !waiting[e];
      lost[e]  = valid[e] & pending[e] & (host_down | orphan[e]);
      due[e]   = valid[e] & request_due[e] & !host_down & !orphan[e];
    end
  end

  assign ready_index = first_index(ready);
  assign lost_index  = first_index(lost);
  assign due_index   = first_index(due);
  assign head_target = target[ready_index][head[ready_index]];

  assign replay_valid    = ready != '0;
  assign replay_entry    = HOST_ID_BITS'(ready_index);
  assign replay_line     = line[ready_index];
  assign replay_flow     = head_target.flow;
  assign replay_opcode   = head_target.opcode;
  assign replay_word     = head_target.word;
  assign replay_operands = head_target.operands;
  assign replay_status   = head_target.status;

  assign abort_valid = lost != '0;
  assign abort_id    = HOST_ID_BITS'(lost_index);
  assign abort_line  = line[lost_index];
  assign fill_line   = line[INDEX'(fill_id)];

  assign rd_valid = due != '0;
  assign rd_type  = own[due_index] ? HREQ_READ_OWN : HREQ_READ_SHARED;
  assign rd_id    = HOST_ID_BITS'(due_index);
  assign rd_addr  = line[due_index];

  // ---------------------------------------------------------------------------
  // Snoop answer register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_rsp_valid <= 1'b0;
      snoop_rsp_hit   <= 1'b0;
      snoop_rsp_dirty <= 1'b0;
      snoop_rsp_err   <= 1'b0;
      snoop_rsp_slot  <= 1'b0;
    end else if (snoop_answer) begin
      snoop_rsp_valid <= 1'b1;
      snoop_rsp_hit   <= answer_hit;
      snoop_rsp_dirty <= answer_dirty;
      snoop_rsp_err   <= op_err_seen;
      snoop_rsp_slot  <= hit ? evict_slot : evict_hit_slot;
    end else if (snoop_rsp_ready) begin
      snoop_rsp_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_comb begin
    live_entries = '0;
    for (int e = 0; e < N; e++) begin
      live_entries = live_entries + 5'(valid[e]);
    end
  end

endmodule
