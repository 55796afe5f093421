// -----------------------------------------------------------------------------
// rmc_ref_pkg.sv : reference model of the slice at its ports
// -----------------------------------------------------------------------------
`ifndef RMC_REF_PKG_SV
`define RMC_REF_PKG_SV

`timescale 1ns / 1ps

package rmc_ref_pkg;

  import rmc_pkg::*;

  // ===========================================================================
  // Request record
  // ===========================================================================
  class rmc_op;
    int unsigned           serial;
    bit                    host_write;
    logic [2:0]            opcode;
    logic [FLOW_BITS-1:0]  flow;
    logic [ADDR_BITS-1:0]  addr;
    logic [LINE_BYTES-1:0] mask;
    logic [LINE_BITS-1:0]  data;
    longint                accept_ps;
    longint                accept_cycle;
    longint                response_ps;
    longint                response_cycle;
    bit                    responded;
    bit                    dropped;
    bit                    optional;
    bit                    meets_error;
    logic [1:0]            status;
    logic [LINE_BITS-1:0]  rsp_data;

    function new();
      serial         = 0;
      host_write     = 0;
      opcode         = '0;
      flow           = '0;
      addr           = '0;
      mask           = '0;
      data           = '0;
      accept_ps      = 0;
      accept_cycle   = 0;
      response_ps    = 0;
      response_cycle = 0;
      responded      = 0;
      dropped        = 0;
      optional       = 0;
      meets_error    = 0;
      status         = '0;
      rsp_data       = '0;
    endfunction

    function logic [LINE_ADDR_BITS-1:0] line();
      return addr[ADDR_BITS-1:6];
    endfunction

    function bit is_atomic();
      return opcode == OP_ADD || opcode == OP_SWAP || opcode == OP_CAS;
    endfunction

    function bit is_reserved();
      return opcode > OP_CAS;
    endfunction

    function string describe();
      string kind;
      if (host_write) begin
        return $sformatf("host write line %h at %0d ps mask %h", line(), accept_ps, mask);
      end
      case (opcode)
        OP_GET:  kind = "GET";
        OP_PUT:  kind = "PUT";
        OP_ADD:  kind = "ADD";
        OP_SWAP: kind = "SWAP";
        OP_CAS:  kind = "CAS";
        default: kind = "RSVD";
      endcase
      return $sformatf("#%0d %s flow %02h addr %h accepted cycle %0d, response cycle %0d status %0d",
                       serial, kind, flow, addr, accept_cycle, response_cycle, status);
    endfunction
  endclass

  // ===========================================================================
  // Line content with a known-byte mask
  // ===========================================================================
  function automatic logic [63:0] atomic_result(input logic [2:0] opcode, input logic [63:0] old,
                                                input logic [63:0] operand, input logic [63:0] compare);
    case (opcode)
      OP_ADD:  return old + operand;
      OP_SWAP: return operand;
      default: return (old == compare) ? operand : old;
    endcase
  endfunction

  function automatic logic [LINE_BITS-1:0] expand_mask(input logic [LINE_BYTES-1:0] mask);
    logic [LINE_BITS-1:0] bits;
    for (int i = 0; i < LINE_BYTES; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // ===========================================================================
  // Per-line history and order search
  // ===========================================================================
  // Requests to one line take effect in acceptance order, each between its
  // acceptance and its first appearance on the east pins. Host writes enter at
  // one instant, so the search only looks for their places in that order.
  class rmc_line_history;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [LINE_BITS-1:0]      base_value;
    logic [LINE_BYTES-1:0]     base_known;
    rmc_op                     ops[$];
    int unsigned               epoch;
    string                     failure;

    function new(logic [LINE_ADDR_BITS-1:0] line_address);
      line       = line_address;
      base_value = '0;
      base_known = '0;
      epoch      = 0;
      failure    = "";
    endfunction

    function void add(rmc_op op);
      ops.push_back(op);
    endfunction

    // step of one operation on a state; returns 0 when the observation disagrees
    static function bit apply(rmc_op op, bit skip, ref logic [LINE_BITS-1:0] value,
                              ref logic [LINE_BYTES-1:0] known);
      logic [LINE_BITS-1:0] known_bits;
      logic [63:0]          old_word;
      logic [63:0]          new_word;
      logic [7:0]           word_known;
      int                   word;

      // a request lost to a reset may or may not have taken effect
      if (skip) begin
        return 1;
      end

      if (op.host_write || op.opcode == OP_PUT) begin
        known_bits = expand_mask(op.mask);
        value      = (value & ~known_bits) | (op.data & known_bits);
        known      = known | op.mask;
        return 1;
      end

      if (op.optional && op.opcode == OP_GET) begin
        return 1;
      end

      if (op.opcode == OP_GET) begin
        known_bits = expand_mask(known);
        if ((value & known_bits) != (op.rsp_data & known_bits)) begin
          return 0;
        end
        value = op.rsp_data;
        known = '1;
        return 1;
      end

      word       = int'(op.addr[5:3]);
      old_word   = value[64*word +: 64];
      word_known = known[8*word +: 8];
      if (op.optional) begin
        value[64*word +: 64] = atomic_result(op.opcode, old_word, op.data[63:0], op.data[127:64]);
        return 1;
      end
      for (int b = 0; b < 8; b++) begin
        if (word_known[b] && old_word[8*b +: 8] != op.rsp_data[8*b +: 8]) begin
          return 0;
        end
      end
      new_word                 = atomic_result(op.opcode, op.rsp_data[63:0], op.data[63:0], op.data[127:64]);
      value[64*word +: 64]     = new_word;
      known[8*word +: 8]       = 8'hFF;
      return 1;
    endfunction

    static function longint unsigned mix(longint unsigned hash, longint unsigned word);
      hash = hash ^ word;
      hash = hash * 64'h100000001B3;
      hash = hash ^ (hash >> 29);
      return hash;
    endfunction

    // search over the current epoch; returns 1 when an order exists
    function bit check(int unsigned budget, longint cut_ps, output logic [LINE_BITS-1:0] end_value,
                       output logic [LINE_BYTES-1:0] end_known);
      rmc_op                  live[$];
      int                     count;
      int                     required;
      bit                     done[];
      int                     pick[];
      int                     next_try[];
      int                     high_at[];
      int                     placed_at[];
      logic [LINE_BITS-1:0]   value_at[];
      logic [LINE_BYTES-1:0]  known_at[];
      int                     prefix_at[];
      bit                     seen[longint unsigned];
      int                     depth;
      int unsigned            steps;
      int                     best_placed;
      int                     best_prefix;
      logic [LINE_BITS-1:0]   best_value;
      logic [LINE_BYTES-1:0]  best_known;

      failure   = "";
      end_value = base_value;
      end_known = base_known;
      required  = 0;
      foreach (ops[i]) begin
        if (!ops[i].dropped && ops[i].accept_ps <= cut_ps) begin
          live.push_back(ops[i]);
          if (!ops[i].optional) begin
            required++;
          end
        end
      end
      live.sort(x) with (x.accept_ps);
      count = live.size();
      if (required == 0) begin
        return 1;
      end

      done      = new[count];
      pick      = new[count + 1];
      next_try  = new[count + 1];
      high_at   = new[count + 1];
      placed_at = new[count + 1];
      value_at  = new[count + 1];
      known_at  = new[count + 1];
      prefix_at = new[count + 1];
      foreach (done[i]) begin
        done[i] = 0;
      end

      depth        = 0;
      value_at[0]  = base_value;
      known_at[0]  = base_known;
      prefix_at[0] = 0;
      next_try[0]  = 0;
      high_at[0]   = 0;
      placed_at[0] = 0;
      steps        = 0;
      best_placed  = 0;
      best_prefix  = 0;
      best_value   = base_value;
      best_known   = base_known;

      while (placed_at[depth] < required) begin
        longint  first_limit;
        longint  second_limit;
        int      first_index;
        int      chosen;
        int      choice;
        int      prefix;
        bit      blocked;

        steps++;
        if (steps > budget) begin
          failure = $sformatf("line %h: order search undecided after %0d steps", line, budget);
          return 0;
        end
        prefix = prefix_at[depth];

        // earliest first appearance among operations not yet placed
        first_limit  = 64'h7FFF_FFFF_FFFF_FFFF;
        second_limit = 64'h7FFF_FFFF_FFFF_FFFF;
        first_index  = -1;
        for (int i = prefix; i < count; i++) begin
          if (live[i].accept_ps > second_limit) begin
            break;
          end
          if (done[i]) begin
            continue;
          end
          if (live[i].response_ps < first_limit) begin
            second_limit = first_limit;
            first_limit  = live[i].response_ps;
            first_index  = i;
          end else if (live[i].response_ps < second_limit) begin
            second_limit = live[i].response_ps;
          end
        end

        // next candidate at this depth; a lost request is tried with and without effect
        chosen = -1;
        choice = -1;
        for (int c = next_try[depth]; c < 2 * count; c++) begin
          longint limit;
          int     i;
          i     = c >> 1;
          limit = (i == first_index) ? second_limit : first_limit;
          if (live[i].accept_ps >= first_limit && live[i].accept_ps >= second_limit) begin
            break;
          end
          if (done[i] || live[i].accept_ps >= limit || ((c & 1) != 0 && !live[i].optional)) begin
            continue;
          end
          // requests to one line take effect in the order of their acceptance
          blocked = 0;
          if (!live[i].host_write) begin
            for (int j = prefix; j < i; j++) begin
              if (!done[j] && !live[j].host_write) begin
                blocked = 1;
                break;
              end
            end
          end
          if (!blocked) begin
            chosen = i;
            choice = c;
            break;
          end
        end

        if (chosen < 0) begin
          // back up one level
          if (depth == 0) begin
            rmc_op stuck;
            stuck = live[best_prefix < count ? best_prefix : count - 1];
            failure = $sformatf("line %h: no order explains the responses; first unplaced %s\n    data seen %h\n    line then (known bytes %h) %h",
                                line, stuck.describe(), stuck.rsp_data, best_known, best_value);
            return 0;
          end
          depth--;
          done[pick[depth] >> 1] = 0;
          next_try[depth]        = pick[depth] + 1;
          continue;
        end

        begin
          logic [LINE_BITS-1:0]  value;
          logic [LINE_BYTES-1:0] known;
          longint unsigned       key;
          int                    new_prefix;
          int                    high;

          next_try[depth] = choice + 1;
          value = value_at[depth];
          known = known_at[depth];
          if (!apply(live[chosen], (choice & 1) != 0, value, known)) begin
            continue;
          end

          done[chosen] = 1;
          new_prefix   = prefix;
          while (new_prefix < count && done[new_prefix]) begin
            new_prefix++;
          end
          high = (chosen + 1 > high_at[depth]) ? chosen + 1 : high_at[depth];

          key = 64'hCBF29CE484222325;
          key = mix(key, longint'(new_prefix));
          for (int i = new_prefix; i < high; i++) begin
            if (done[i]) begin
              key = mix(key, longint'(i) + 64'h5555);
            end
          end
          for (int w = 0; w < LINE_BITS / 64; w++) begin
            key = mix(key, value[64*w +: 64]);
          end
          key = mix(key, known);
          if (seen.exists(key)) begin
            done[chosen] = 0;
            continue;
          end
          seen[key] = 1;

          pick[depth]          = choice;
          depth++;
          prefix_at[depth]     = new_prefix;
          value_at[depth]      = value;
          known_at[depth]      = known;
          next_try[depth]      = 2 * new_prefix;
          high_at[depth]       = high;
          placed_at[depth]     = placed_at[depth - 1] + (live[chosen].optional ? 0 : 1);
          if (new_prefix > best_prefix || (new_prefix == best_prefix && placed_at[depth] > best_placed)) begin
            best_placed = placed_at[depth];
            best_prefix = new_prefix;
            best_value  = value;
            best_known  = known;
          end
        end
      end

      end_value = value_at[depth];
      end_known = known_at[depth];
      return 1;
    endfunction

    // close the epoch and continue from a new base; later requests stay
    function void rebase(logic [LINE_BITS-1:0] value, logic [LINE_BYTES-1:0] known, longint cut_ps);
      rmc_op later[$];
      foreach (ops[i]) begin
        if (ops[i].accept_ps > cut_ps) begin
          later.push_back(ops[i]);
        end
      end
      ops = later;
      base_value = value;
      base_known = known;
      epoch++;
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard: order, one response per request, status and data
  // ===========================================================================
  class rmc_scoreboard;
    rmc_op            pending[int][$];
    rmc_line_history  lines[logic [LINE_ADDR_BITS-1:0]];
    int unsigned      next_serial;
    int unsigned      errors;
    int unsigned      accepted;
    int unsigned      answered;
    int unsigned      budget;
    bit               allow_host_error;
    bit               allow_tag_error;
    bit               quiet;
    bit               row_errors_only;
    bit               request_error_row[logic [6:0]];
    bit               snoop_error_row[logic [6:0]];

    function new();
      next_serial      = 1;
      errors           = 0;
      accepted         = 0;
      answered         = 0;
      budget           = 4000000;
      allow_host_error = 0;
      allow_tag_error  = 0;
      row_errors_only  = 0;
      quiet            = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH ERROR: %s", text);
      end
    endfunction

    function rmc_line_history history(logic [LINE_ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] memory);
      if (!lines.exists(line)) begin
        lines[line] = new(line);
        lines[line].base_value = memory;
        lines[line].base_known = '1;
      end
      return lines[line];
    endfunction

    // An uncorrectable tag error placed in the row {bank, set} of a line is met
    // by the next request accepted to that row, or by the next snoop of it.
    // The request is answered TAG_ERROR in flow order and the snoop err=1,
    // also when either is turned away and issued again before its answer.
    // With row_errors_only set, no other request may be answered TAG_ERROR.
    function void row_error(logic [LINE_ADDR_BITS-1:0] line, bit by_snoop = 0);
      if (by_snoop) begin
        snoop_error_row[line[8:2]] = 1;
      end else begin
        request_error_row[line[8:2]] = 1;
      end
    endfunction

    function void snoop_answered(logic [LINE_ADDR_BITS-1:0] line, logic err);
      if (snoop_error_row.exists(line[8:2])) begin
        if (err !== 1'b1) begin
          fail($sformatf("snoop of line %h met an uncorrectable tag error and was answered err=0", line));
        end
        snoop_error_row.delete(line[8:2]);
      end
    endfunction

    // a host write while the slice holds no copy
    function void host_write(logic [LINE_ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] old_memory,
                             logic [LINE_BYTES-1:0] mask, logic [LINE_BITS-1:0] data, longint now_ps);
      rmc_op           op;
      rmc_line_history h;
      h = history(line, old_memory);
      op             = new();
      op.serial      = next_serial++;
      op.host_write  = 1;
      op.addr        = {line, 6'b0};
      op.mask        = mask;
      op.data        = data;
      op.accept_ps   = now_ps;
      op.response_ps = now_ps;
      op.responded   = 1;
      h.add(op);
    endfunction

    function rmc_op accept(logic [2:0] opcode, logic [FLOW_BITS-1:0] flow, logic [ADDR_BITS-1:0] addr,
                           logic [LINE_BYTES-1:0] mask, logic [LINE_BITS-1:0] data,
                           longint now_ps, longint cycle, logic [LINE_BITS-1:0] memory);
      rmc_op op;
      op              = new();
      op.serial       = next_serial++;
      op.opcode       = opcode;
      op.flow         = flow;
      op.addr         = addr;
      op.mask         = mask;
      op.data         = data;
      op.accept_ps    = now_ps;
      op.accept_cycle = cycle;
      op.response_ps  = 64'h7FFF_FFFF_FFFF_FFFF;
      if (request_error_row.exists(op.line()[8:2])) begin
        op.meets_error = !op.is_reserved();
        request_error_row.delete(op.line()[8:2]);
      end
      pending[int'(flow)].push_back(op);
      if (!op.is_reserved()) begin
        void'(history(op.line(), memory));
        lines[op.line()].add(op);
      end
      accepted++;
      return op;
    endfunction

    // a response first seen on the east pins
    function rmc_op respond(logic [2:0] opcode, logic [FLOW_BITS-1:0] flow, logic [1:0] status,
                            logic [LINE_BITS-1:0] data, longint now_ps, longint cycle);
      rmc_op op;
      if (!pending.exists(int'(flow)) || pending[int'(flow)].size() == 0) begin
        fail($sformatf("response for flow %02h opcode %0d with no request outstanding (cycle %0d)",
                       flow, opcode, cycle));
        return null;
      end
      op = pending[int'(flow)].pop_front();
      answered++;
      op.responded      = 1;
      op.response_ps    = now_ps;
      op.response_cycle = cycle;
      op.status         = status;
      op.rsp_data       = data;

      if (opcode != op.opcode) begin
        fail($sformatf("flow %02h: response opcode %0d, oldest request is %s", flow, opcode, op.describe()));
      end
      if (op.meets_error && status != STATUS_TAG_ERROR) begin
        fail($sformatf("request that met an uncorrectable tag error answered status %0d: %s", status, op.describe()));
      end
      if (op.is_reserved()) begin
        if (status != STATUS_BAD_OPCODE || data != '0) begin
          fail($sformatf("reserved opcode answered status %0d data %h: %s", status, data, op.describe()));
        end
        return op;
      end
      case (status)
        STATUS_OKAY: begin
          if (op.opcode == OP_PUT && data != '0) begin
            fail($sformatf("put response carries data %h: %s", data, op.describe()));
          end
          if (op.is_atomic() && data[LINE_BITS-1:64] != '0) begin
            fail($sformatf("atomic response has data above bit 63: %s", op.describe()));
          end
        end
        STATUS_HOST_ERROR: begin
          if (!allow_host_error) begin
            fail($sformatf("HOST_ERROR without a host error: %s", op.describe()));
          end
        end
        STATUS_TAG_ERROR: begin
          if (!allow_tag_error || (row_errors_only && !op.meets_error)) begin
            fail($sformatf("TAG_ERROR without an injected error: %s", op.describe()));
          end
        end
        default: begin
          fail($sformatf("BAD_OPCODE for a valid opcode: %s", op.describe()));
        end
      endcase
      if (status != STATUS_OKAY) begin
        op.dropped = 1;
        if (data != '0) begin
          fail($sformatf("error response carries data %h: %s", data, op.describe()));
        end
      end
      return op;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (pending[f]) begin
        total += pending[f].size();
      end
      return total;
    endfunction

    // requests lost by a core reset may or may not have taken effect
    function void drop_outstanding();
      foreach (pending[f]) begin
        rmc_op queue[$];
        queue = pending[f];
        foreach (queue[i]) begin
          queue[i].optional = 1;
        end
        pending[f].delete();
      end
    endfunction

    function void missing_responses(string where);
      foreach (pending[f]) begin
        rmc_op queue[$];
        queue = pending[f];
        foreach (queue[i]) begin
          fail($sformatf("%s: no response for %s", where, queue[i].describe()));
        end
      end
    endfunction

    // check one line's epoch and start another from the given base
    function bit settle_line(logic [LINE_ADDR_BITS-1:0] line, bit use_base,
                             logic [LINE_BITS-1:0] value, logic [LINE_BYTES-1:0] known,
                             longint cut_ps = 64'h7FFF_FFFF_FFFF_FFFF);
      logic [LINE_BITS-1:0]  end_value;
      logic [LINE_BYTES-1:0] end_known;
      bit                    ok;
      if (!lines.exists(line)) begin
        if (use_base) begin
          lines[line] = new(line);
          lines[line].base_value = value;
          lines[line].base_known = known;
        end
        return 1;
      end
      ok = lines[line].check(budget, cut_ps, end_value, end_known);
      if (!ok) begin
        fail(lines[line].failure);
        end_known = '0;
      end
      if (use_base) begin
        lines[line].rebase(value, known, cut_ps);
      end else begin
        lines[line].rebase(end_value, end_known, cut_ps);
      end
      return ok;
    endfunction

    function void settle_all();
      logic [LINE_ADDR_BITS-1:0] keys[$];
      foreach (lines[l]) begin
        keys.push_back(l);
      end
      foreach (keys[i]) begin
        void'(settle_line(keys[i], 0, '0, '0));
      end
    endfunction
  endclass

  // ===========================================================================
  // Control registers
  // ===========================================================================
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CONFIG            = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE        = 12'h00C;
  localparam logic [11:0] REG_CORRECTED_COUNT   = 12'h010;
  localparam logic [11:0] REG_UNCORRECTED_COUNT = 12'h014;
  localparam logic [11:0] REG_COUNT_CLEAR       = 12'h018;
  localparam logic [11:0] REG_INJECT            = 12'h01C;
  localparam logic [11:0] REG_STATUS            = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h524D_4301;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  class rmc_reg_model;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [15:0] corrected;
    logic [15:0] uncorrected;
    logic [31:0] inject;
    bit          link_down;
    bit          cfg_held;

    // power-up: every reset pin asserted
    function new();
      link_down = 1;
      cfg_held  = 1;
      reset_cfg();
      reset_core();
    endfunction

    function void reset_cfg();
      irq_status = '0;
      irq_enable = 3'b001;
      inject     = '0;
    endfunction

    // host_down as the caller knows it. Bit 2 is set at every clk_cfg edge of
    // an outage while the cfg domain is out of reset.
    function void host_link(bit down);
      link_down = down;
      if (down && !cfg_held) irq_status[2] = 1'b1;
    endfunction

    // rst_cfg_n asserted or released
    function void cfg_reset(bit asserted);
      cfg_held = asserted;
      if (asserted) begin
        reset_cfg();
      end else if (link_down) begin
        irq_status[2] = 1'b1;
      end
    endfunction

    function void reset_core();
      corrected   = '0;
      uncorrected = '0;
      inject[31]  = 1'b0;
    endfunction

    static function logic [31:0] config_value();
      logic [31:0] value;
      value        = '0;
      value[4:0]   = 5'(MISS_ENTRIES);
      value[11:8]  = 4'(RSP_ENTRIES);
      value[17:16] = 2'(EVICT_SLOTS);
      return value;
    endfunction

    static function bit mapped(logic [11:0] offset);
      return offset[1:0] == 2'b00 && offset <= REG_STATUS;
    endfunction

    static function logic [31:0] strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value;
      value = old;
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          value[8*b +: 8] = data[8*b +: 8];
        end
      end
      return value;
    endfunction

    // one tag error counted by the core
    function void count(bit uncorrectable);
      if (uncorrectable) begin
        if (uncorrected != 16'hFFFF) uncorrected++;
        irq_status[0] = 1'b1;
      end else begin
        if (corrected != 16'hFFFF) corrected++;
        irq_status[1] = 1'b1;
      end
    endfunction

    function void write(logic [11:0] offset, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value;
      case (offset)
        REG_IRQ_STATUS: begin
          value      = strobe(32'h0, data, strb);
          irq_status = irq_status & ~value[2:0];
          if (link_down) irq_status[2] = 1'b1;
        end
        REG_IRQ_ENABLE: begin
          value      = strobe({29'b0, irq_enable}, data, strb);
          irq_enable = value[2:0];
        end
        REG_COUNT_CLEAR: begin
          value = strobe(32'h0, data, strb);
          if (value[0]) corrected = '0;
          if (value[1]) uncorrected = '0;
        end
        REG_INJECT: begin
          if (!inject[31]) begin
            inject = strobe(inject, data, strb) & 32'h8000_007F;
          end
        end
        default: ;
      endcase
    endfunction

    // expected read value; STATUS is checked by the caller
    function logic [31:0] read(logic [11:0] offset);
      case (offset)
        REG_ID:                return ID_VALUE;
        REG_CONFIG:            return config_value();
        REG_IRQ_STATUS:        return {29'b0, irq_status};
        REG_IRQ_ENABLE:        return {29'b0, irq_enable};
        REG_CORRECTED_COUNT:   return {16'b0, corrected};
        REG_UNCORRECTED_COUNT: return {16'b0, uncorrected};
        REG_INJECT:            return inject;
        default:               return 32'h0;
      endcase
    endfunction

    function bit irq();
      return |(irq_status & irq_enable);
    endfunction
  endclass

endpackage

`endif
