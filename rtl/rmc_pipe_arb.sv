// -----------------------------------------------------------------------------
// rmc_pipe_arb.sv : cycle-1 arbitration, holds, squash and credits
// -----------------------------------------------------------------------------
module rmc_pipe_arb
  import rmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      walk_busy,
  output logic                      queue_enable,

  // request queue
  input  logic                      issue_valid,
  input  logic [2:0]                issue_opcode,
  input  logic [FLOW_BITS-1:0]      issue_flow,
  input  logic [ADDR_BITS-1:0]      issue_addr,
  input  logic [LINE_BYTES-1:0]     issue_mask,
  input  logic [LINE_BITS-1:0]      issue_data,
  output logic                      issue_take,
  output logic                      retire,
  output logic                      rewind,

  // fills and host-loss retirement
  input  logic                      fill_valid,
  input  logic [HOST_ID_BITS-1:0]   fill_id,
  input  logic [1:0]                fill_grant,
  input  logic [LINE_BITS-1:0]      fill_data,
  input  logic [LINE_ADDR_BITS-1:0] fill_line,
  output logic                      fill_ready,
  input  logic                      host_down,
  input  logic                      abort_valid,
  input  logic [HOST_ID_BITS-1:0]   abort_id,
  input  logic [LINE_ADDR_BITS-1:0] abort_line,

  // snoops
  input  logic                      snoop_valid,
  input  logic                      snoop_type,
  input  logic [LINE_ADDR_BITS-1:0] snoop_addr,
  output logic                      snoop_ready,
  input  logic                      snoop_busy,

  // replays
  input  logic                      replay_valid,
  input  logic [HOST_ID_BITS-1:0]   replay_entry,
  input  logic [LINE_ADDR_BITS-1:0] replay_line,
  input  logic [FLOW_BITS-1:0]      replay_flow,
  input  logic [2:0]                replay_opcode,
  input  logic [2:0]                replay_word,
  input  logic [127:0]              replay_operands,
  input  logic [1:0]                replay_status,

  // response credits
  input  logic                      credit_return,

  // cycle 1 tag read
  output logic                      read_valid,
  output logic                      read_bank,
  output logic [SET_BITS-1:0]       read_set,

  // cycle 2 operation
  output logic                      op_valid,
  output logic                      op_req,
  output logic                      op_replay,
  output logic                      op_fill,
  output logic                      op_snoop,
  output logic                      op_abort,
  output logic [2:0]                op_opcode,
  output logic [FLOW_BITS-1:0]      op_flow,
  output logic [LINE_ADDR_BITS-1:0] op_line,
  output logic [2:0]                op_word,
  output logic [LINE_BYTES-1:0]     op_mask,
  output logic [LINE_BITS-1:0]      op_data,
  output logic [HOST_ID_BITS-1:0]   op_entry,
  output logic [1:0]                op_status,
  output logic [1:0]                op_grant,
  output logic                      op_snoop_type,
  output logic                      op_held,
  output logic                      op_err_seen,

  // cycle 2 verdict
  input  logic                      row_fix,
  input  logic                      row_uncorrectable,
  input  logic                      verdict_accept,
  input  logic                      verdict_tag_write,
  input  logic                      verdict_data_write,
  input  logic                      verdict_respond
);

  // ---------------------------------------------------------------------------
  // Row-write holds
  // ---------------------------------------------------------------------------
  // A tag row is written in cycle 3 and a data row at the end of cycle 6, so an
  // operation waits while its bank's tag port or data write slot is taken, or
  // while its set still has a data write on the way.
  logic                s3_tag;
  logic                s3_data;
  logic                s3_bank;
  logic [SET_BITS-1:0] s3_set;
  logic                s4_data;
  logic                s4_bank;

  // The row-write state comes in as arguments, not as module signals read in
  // the body, because a continuous assignment is evaluated again only when one
  // of its operands changes. A simulator that follows that rule would keep a
  // stale hold after a change of the row-write state alone.
  function automatic logic blocked(
    input logic [LINE_ADDR_BITS-1:0] line,
    input logic                      held,
    input logic                      tag_write,
    input logic                      data_write,
    input logic                      write_bank,
    input logic [SET_BITS-1:0]       write_set,
    input logic                      slot_write,
    input logic                      slot_bank
  );
    logic bank;
    logic tag_busy;
    logic slot_busy;
    logic set_busy;
    bank      = line[2];
    tag_busy  = !held & tag_write & (write_bank == bank);
    slot_busy = slot_write & (slot_bank == bank);
    set_busy  = data_write & (write_bank == bank) & (write_set == line[8:3]);
    return tag_busy | slot_busy | set_busy;
  endfunction

  // ---------------------------------------------------------------------------
  // Request port enable
  // ---------------------------------------------------------------------------
  // After a core reset the queue opens once the walk is done and the host side
  // has come up. A later host reset alone leaves the west port open.
  logic link_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
    end else if (!host_down) begin
      link_seen <= 1'b1;
    end
  end

  assign queue_enable = !walk_busy & link_seen;

  // ---------------------------------------------------------------------------
  // Source selection
  // ---------------------------------------------------------------------------
  logic [3:0] credits;
  logic       credit_ok;
  logic       recirculate;
  logic       recirculate_err;
  logic [3:0] recirculate_kind;
  logic       recirculate_abort;
  logic [HOST_ID_BITS-1:0] recirculate_entry;
  logic       same_fill;
  logic       same_replay;
  logic       same_source;

  logic                      fill_source;
  logic                      fill_is_abort;
  logic [LINE_ADDR_BITS-1:0] fill_source_line;
  logic [LINE_ADDR_BITS-1:0] request_line;

  logic pick_fill;
  logic pick_snoop;
  logic pick_replay;
  logic pick_req;
  logic take_fill;
  logic take_snoop;
  logic take_replay;
  logic take_req;
  logic issue;
  logic squash;

  logic [LINE_ADDR_BITS-1:0] issue_line;

  assign credit_ok        = (credits != '0) | credit_return;
  assign fill_is_abort    = !fill_valid & abort_valid;
  assign fill_source      = fill_valid | fill_is_abort;
  assign fill_source_line = fill_is_abort ? abort_line : fill_line;
  assign request_line     = issue_addr[ADDR_BITS-1:6];

  assign pick_fill   = !walk_busy & fill_source & !(op_valid & op_fill)
                       & !blocked(fill_source_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
                                  s4_data, s4_bank);
  assign pick_snoop  = !walk_busy & snoop_valid & !(op_valid & op_snoop) & !snoop_busy
                       & !blocked(snoop_addr, recirculate, s3_tag, s3_data, s3_bank, s3_set,
                                  s4_data, s4_bank);
  assign pick_replay = !walk_busy & replay_valid & !(op_valid & op_replay) & credit_ok
                       & !blocked(replay_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
                                  s4_data, s4_bank);
  assign pick_req    = !walk_busy & issue_valid & credit_ok
                       & !blocked(request_line, recirculate, s3_tag, s3_data, s3_bank, s3_set,
                                  s4_data, s4_bank);

  // The held row belongs to the operation that met the error. A fill reaching
  // the head of the FIFO, another marked entry or another ready entry would
  // otherwise take it, so the issue again waits for the same operation and is
  // ended when its source presents another one.
  assign same_fill   = recirculate_abort ? (fill_is_abort & (abort_id == recirculate_entry)) : fill_valid;
  assign same_replay = replay_valid & (replay_entry == recirculate_entry);
  assign same_source = !(recirculate_kind[1] & !same_fill) & !(recirculate_kind[2] & !same_replay);

  // after a tag error the same source issues again, alone, with the held row
  always_comb begin
    take_fill   = 1'b0;
    take_snoop  = 1'b0;
    take_replay = 1'b0;
    take_req    = 1'b0;
    if (recirculate) begin
      take_req    = recirculate_kind[3] & pick_req;
      take_replay = recirculate_kind[2] & pick_replay & same_replay;
      take_fill   = recirculate_kind[1] & pick_fill & same_fill;
      take_snoop  = recirculate_kind[0] & pick_snoop;
    end else if (pick_fill) begin
      take_fill = 1'b1;
    end else if (pick_snoop) begin
      take_snoop = 1'b1;
    end else if (pick_replay) begin
      take_replay = 1'b1;
    end else begin
      take_req = pick_req;
    end
  end

  assign issue      = take_fill | take_snoop | take_replay | take_req;
  assign issue_take = take_req;

  always_comb begin
    issue_line = request_line;
    if (take_fill) begin
      issue_line = fill_source_line;
    end else if (take_snoop) begin
      issue_line = snoop_addr;
    end else if (take_replay) begin
      issue_line = replay_line;
    end
  end

  assign read_valid = issue & !recirculate;
  assign read_bank  = issue_line[2];
  assign read_set   = issue_line[8:3];

  // ---------------------------------------------------------------------------
  // Squash and verdict
  // ---------------------------------------------------------------------------
  logic row_write_same_set;
  logic request_refused;

  assign row_write_same_set = op_valid & (verdict_tag_write | verdict_data_write)
                              & (op_line[8:2] == issue_line[8:2]);
  assign request_refused    = op_valid & op_req & !verdict_accept;
  assign squash             = row_fix | row_write_same_set | (take_req & request_refused);

  assign retire      = op_valid & op_req & verdict_accept;
  assign rewind      = request_refused | (take_req & squash);
  assign fill_ready  = op_valid & op_fill & !op_abort & verdict_accept;
  assign snoop_ready = op_valid & op_snoop & verdict_accept;

  // ---------------------------------------------------------------------------
  // Response credits
  // ---------------------------------------------------------------------------
  logic credit_take;
  logic credit_squashed;
  logic credit_unused;

  assign credit_take     = take_req | take_replay;
  assign credit_squashed = credit_take & squash;
  assign credit_unused   = op_valid & (op_req | op_replay) & !verdict_respond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(RSP_ENTRIES);
    end else begin
      credits <= credits - 4'(credit_take) + 4'(credit_return) + 4'(credit_squashed)
                 + 4'(credit_unused);
    end
  end

  // ---------------------------------------------------------------------------
  // Error status of a turned-away request or snoop
  // ---------------------------------------------------------------------------
  // A request or snoop that met an uncorrectable tag error and was then turned
  // away keeps its error status here until it is accepted. Only the head of
  // the input queue, and only the snoop at the head of the host link's FIFO,
  // can be turned away, so one flag for each is enough. The request behind
  // the head may issue in the cycle in which the head is accepted, so the
  // flag goes only to a request that issues with no request in cycle 2. A
  // host reset drops the waiting snoop with the FIFO, and its flag with it.
  logic req_err_held;
  logic snoop_err_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_err_held <= 1'b0;
    end else if (op_valid & op_req) begin
      req_err_held <= op_err_seen & !verdict_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_down) begin
      snoop_err_held <= 1'b0;
    end else if (op_valid & op_snoop) begin
      snoop_err_held <= op_err_seen & !verdict_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle-1 register
  // ---------------------------------------------------------------------------
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid        <= 1'b0;
      op_req          <= 1'b0;
      op_replay       <= 1'b0;
      op_fill         <= 1'b0;
      op_snoop        <= 1'b0;
      recirculate      <= 1'b0;
      recirculate_err  <= 1'b0;
      recirculate_kind <= '0;
      recirculate_abort <= 1'b0;
      s3_tag           <= 1'b0;
      s3_data          <= 1'b0;
      s4_data          <= 1'b0;
    end else begin
      op_valid  <= issue & !squash;
      op_req    <= take_req;
      op_replay <= take_replay;
      op_fill   <= take_fill;
      op_snoop  <= take_snoop;

      // A snoop or fill from the host link is dropped with the link's FIFO
      // at a host reset, so its issue again would never come and would hold
      // every other source. The repair write has been made, and the next
      // operation reads the row again. The same holds when the source now
      // presents another operation.
      if (row_fix) begin
        recirculate       <= 1'b1;
        recirculate_err   <= row_uncorrectable;
        recirculate_kind  <= {op_req, op_replay, op_fill, op_snoop};
        recirculate_abort <= op_abort;
      end else if (issue) begin
        recirculate <= 1'b0;
      end else if (host_down & (recirculate_kind[0] | (recirculate_kind[1] & !recirculate_abort))) begin
        recirculate <= 1'b0;
      end else if (!same_source) begin
        recirculate <= 1'b0;
      end

      s3_tag  <= op_valid & (verdict_tag_write | row_fix);
      s3_data <= op_valid & verdict_data_write;
      s4_data <= s3_data;
    end
  end

  always_ff @(posedge clk) begin
    if (row_fix) begin
      recirculate_entry <= op_entry;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= op_line[2];
    s3_set  <= op_line[8:3];
    s4_bank <= s3_bank;
  end

  rmc_icg u_s2_icg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    op_line       <= issue_line;
    op_held       <= recirculate;
    op_err_seen   <= (recirculate & recirculate_err) | (take_req & req_err_held & !(op_valid & op_req))
                     | (take_snoop & snoop_err_held);
    op_abort      <= take_fill & fill_is_abort;
    op_snoop_type <= snoop_type;
    op_grant      <= fill_is_abort ? GRANT_ERROR : fill_grant;
    op_entry      <= take_fill ? (fill_is_abort ? abort_id : fill_id) : replay_entry;
    op_status     <= take_replay ? replay_status : STATUS_OKAY;
    if (take_replay) begin
      op_opcode <= replay_opcode;
      op_flow   <= replay_flow;
      op_word   <= replay_word;
      op_mask   <= '0;
      op_data   <= {{(LINE_BITS - 128){1'b0}}, replay_operands};
    end else if (take_fill) begin
      op_opcode <= OP_GET;
      op_flow   <= '0;
      op_word   <= '0;
      op_mask   <= '0;
      op_data   <= fill_data;
    end else if (take_snoop) begin
      op_opcode <= OP_GET;
      op_flow   <= '0;
      op_word   <= '0;
      op_mask   <= '0;
      op_data   <= '0;
    end else begin
      op_opcode <= issue_opcode;
      op_flow   <= issue_flow;
      op_word   <= issue_addr[5:3];
      op_mask   <= issue_mask;
      op_data   <= issue_data;
    end
  end

endmodule
