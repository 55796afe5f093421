// -----------------------------------------------------------------------------
// rmc_lookup.sv : tag macros, tag compare, SEC-DED and replacement
// -----------------------------------------------------------------------------
module rmc_lookup
  import rmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // cycle 1 tag read
  input  logic                      read_valid,
  input  logic                      read_bank,
  input  logic [SET_BITS-1:0]       read_set,

  // cycle 2 operation
  input  logic                      op_valid,
  input  logic                      op_held,
  input  logic [LINE_ADDR_BITS-1:0] op_line,
  input  logic [WAYS-1:0]           reserved_ways,

  output logic                      hit,
  output logic [1:0]                hit_way,
  output logic [1:0]                hit_state,
  output logic                      victim_found,
  output logic [1:0]                victim_way,
  output logic [1:0]                victim_state,
  output logic [LINE_ADDR_BITS-1:0] victim_line,
  output logic                      row_fix,
  output logic                      row_uncorrectable,

  // cycle 2 decision
  input  logic                      tag_write,
  input  logic [1:0]                tag_write_way,
  input  logic [1:0]                tag_write_state,
  input  logic                      lru_touch,
  input  logic [1:0]                lru_way,

  // status and error registers
  output logic                      walk_busy,
  input  logic [CHECK_BITS-1:0]     inject_mask,
  input  logic                      inject_armed,
  output logic                      inject_applied,
  input  logic [1:0]                count_clear,
  output logic [15:0]               corrected_count,
  output logic [15:0]               uncorrected_count
);

  localparam int FIELD_BITS    = TAG_BITS + 2;
  localparam int HAMMING_CHECK = CHECK_BITS - 1;

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------
  // Extended Hamming code: data bits take the positions 3, 5, 6, 7, 9 ... 41
  // that are not powers of two, check bit k covers positions with bit k set,
  // and the top check bit makes the parity of all 42 bits even.
  function automatic logic [FIELD_BITS-1:0][HAMMING_CHECK-1:0] data_positions();
    logic [FIELD_BITS-1:0][HAMMING_CHECK-1:0] positions;
    int index;
    index = 0;
    positions = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0 && index < FIELD_BITS) begin
        positions[index] = HAMMING_CHECK'(position);
        index++;
      end
    end
    return positions;
  endfunction

  function automatic logic [HAMMING_CHECK-1:0][FIELD_BITS-1:0] cover_masks();
    logic [FIELD_BITS-1:0][HAMMING_CHECK-1:0] positions;
    logic [HAMMING_CHECK-1:0][FIELD_BITS-1:0] masks;
    positions = data_positions();
    masks = '0;
    for (int check = 0; check < HAMMING_CHECK; check++) begin
      for (int index = 0; index < FIELD_BITS; index++) begin
        masks[check][index] = positions[index][check];
      end
    end
    return masks;
  endfunction

  localparam logic [FIELD_BITS-1:0][HAMMING_CHECK-1:0] POSITION = data_positions();
  localparam logic [HAMMING_CHECK-1:0][FIELD_BITS-1:0] COVER    = cover_masks();
  localparam int                                       LAST_POSITION = FIELD_BITS + HAMMING_CHECK;

  function automatic logic [CHECK_BITS-1:0] encode(input logic [FIELD_BITS-1:0] field);
    logic [CHECK_BITS-1:0] check;
    for (int k = 0; k < HAMMING_CHECK; k++) begin
      check[k] = ^(field & COVER[k]);
    end
    check[CHECK_BITS-1] = ^{field, check[HAMMING_CHECK-1:0]};
    return check;
  endfunction

  // ---------------------------------------------------------------------------
  // Tag walk
  // ---------------------------------------------------------------------------
  logic [SET_BITS-1:0] walk_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b1;
      walk_row  <= '0;
    end else if (walk_busy) begin
      walk_row <= walk_row + 1'b1;
      if (walk_row == SET_BITS'(SETS - 1)) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup register (row to write in cycle 3)
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0][FIELD_BITS-1:0] held_fields;
  logic [WAYS-1:0][FIELD_BITS-1:0] next_fields;
  logic                            write_valid;
  logic                            write_bank;
  logic [SET_BITS-1:0]             write_set;
  logic [1:0]                      write_way;
  logic                            write_inject;
  logic [CHECK_BITS-1:0]           write_inject_mask;
  logic                            held_clk;

  // ---------------------------------------------------------------------------
  // Tag macros
  // ---------------------------------------------------------------------------
  logic [WAYS*WAY_FIELD_BITS-1:0] write_row;
  logic [WAYS*WAY_FIELD_BITS-1:0] read_row [2];
  logic [1:0]                     macro_ce;
  logic [1:0]                     macro_we;
  logic [SET_BITS-1:0]            macro_addr [2];
  logic [WAYS*WAY_FIELD_BITS-1:0] macro_wdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [CHECK_BITS-1:0] check;
      check = encode(held_fields[w]);
      if (write_inject && write_way == 2'(w)) begin
        check = check ^ write_inject_mask;
      end
      write_row[w*WAY_FIELD_BITS +: WAY_FIELD_BITS] = {22'b0, check, held_fields[w]};
    end
  end

  assign macro_wdata = walk_busy ? '0 : write_row;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic writing;
    logic reading;

    assign writing       = write_valid & (write_bank == b[0]);
    assign reading       = read_valid & (read_bank == b[0]);
    assign macro_ce[b]   = walk_busy | writing | reading;
    assign macro_we[b]   = walk_busy | writing;
    assign macro_addr[b] = walk_busy ? walk_row : (writing ? write_set : read_set);
  end

  rmc_sram_tag u_tag_bank0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (read_row[0])
  );

  rmc_sram_tag u_tag_bank1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (read_row[1])
  );

  // ---------------------------------------------------------------------------
  // Row check and raw compare
  // ---------------------------------------------------------------------------
  logic                            op_bank;
  logic [SET_BITS-1:0]             op_set;
  logic [TAG_BITS-1:0]             op_tag;
  logic [WAYS*WAY_FIELD_BITS-1:0]  macro_row;
  logic [WAYS-1:0][FIELD_BITS-1:0] raw_fields;
  logic [WAYS-1:0][FIELD_BITS-1:0] good_fields;
  logic [WAYS-1:0]                 way_single;
  logic [WAYS-1:0]                 way_double;
  logic [WAYS-1:0]                 way_match;
  logic [WAYS-1:0]                 way_valid;

  assign op_bank   = op_line[2];
  assign op_set    = op_line[8:3];
  assign op_tag    = {op_line[LINE_ADDR_BITS-1:9], op_line[1:0]};
  assign macro_row = op_bank ? read_row[1] : read_row[0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [FIELD_BITS-1:0]    field;
      logic [CHECK_BITS-1:0]    check;
      logic [HAMMING_CHECK-1:0] syndrome;
      logic                     parity;
      logic                     single;

      field    = macro_row[w*WAY_FIELD_BITS +: FIELD_BITS];
      check    = macro_row[w*WAY_FIELD_BITS + FIELD_BITS +: CHECK_BITS];
      for (int k = 0; k < HAMMING_CHECK; k++) begin
        syndrome[k] = check[k] ^ (^(field & COVER[k]));
      end
      parity = ^{field, check};
      single = parity & (int'(syndrome) <= LAST_POSITION);

      raw_fields[w]  = op_held ? held_fields[w] : field;
      way_single[w]  = !op_held & single;
      way_double[w]  = !op_held & ((syndrome != '0) | parity) & !single;

      good_fields[w] = field;
      for (int index = 0; index < FIELD_BITS; index++) begin
        if (single && syndrome == POSITION[index]) begin
          good_fields[w][index] = !field[index];
        end
      end
      if (way_double[w]) begin
        good_fields[w] = '0;
      end
      if (op_held) begin
        good_fields[w] = held_fields[w];
      end

      way_valid[w] = raw_fields[w][FIELD_BITS-1 -: 2] != STATE_I;
      way_match[w] = way_valid[w] & (raw_fields[w][TAG_BITS-1:0] == op_tag);
    end
  end

  assign row_fix           = op_valid & ((way_single | way_double) != '0);
  assign row_uncorrectable = way_double != '0;

  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign hit       = way_match != '0;
  assign hit_state = raw_fields[hit_way][FIELD_BITS-1 -: 2];

  // ---------------------------------------------------------------------------
  // Replacement
  // ---------------------------------------------------------------------------
  // Pseudo-LRU tree per set: bit 0 picks the pair, bits 1 and 2 the way in it.
  logic [2:0] lru_bits [2][SETS];
  logic [2:0] lru_row;
  logic [1:0] lru_victim;
  logic [WAYS-1:0] open_ways;
  logic [WAYS-1:0] empty_ways;

  assign lru_row    = lru_bits[op_bank][op_set];
  assign lru_victim = lru_row[0] ? {1'b1, lru_row[2]} : {1'b0, lru_row[1]};
  assign open_ways  = ~reserved_ways;
  assign empty_ways = open_ways & ~way_valid;

  always_comb begin
    victim_way = lru_victim;
    if (!open_ways[lru_victim]) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (open_ways[w]) begin
          victim_way = 2'(w);
        end
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty_ways[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign victim_found = open_ways != '0;
  assign victim_state = raw_fields[victim_way][FIELD_BITS-1 -: 2];
  assign victim_line  = {raw_fields[victim_way][TAG_BITS-1:2], op_set, op_bank,
                         raw_fields[victim_way][1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SETS; s++) begin
          lru_bits[b][s] <= '0;
        end
      end
    end else if (op_valid && lru_touch) begin
      if (lru_way[1]) begin
        lru_bits[op_bank][op_set][0] <= 1'b0;
        lru_bits[op_bank][op_set][2] <= !lru_way[0];
      end else begin
        lru_bits[op_bank][op_set][0] <= 1'b1;
        lru_bits[op_bank][op_set][1] <= !lru_way[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup register load
  // ---------------------------------------------------------------------------
  logic inject_now;

  // the applied flag stays up until the register drops its arm
  assign inject_now = op_valid & tag_write & !row_fix & inject_armed & !inject_applied;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next_fields[w] = good_fields[w];
      if (tag_write && tag_write_way == 2'(w) && !row_fix) begin
        next_fields[w] = {tag_write_state, op_tag};
      end
    end
  end

  rmc_icg u_held_icg (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_fields       <= next_fields;
    write_bank        <= op_bank;
    write_set         <= op_set;
    write_way         <= tag_write_way;
    write_inject_mask <= inject_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_inject   <= 1'b0;
      inject_applied <= 1'b0;
    end else begin
      write_valid    <= op_valid & (tag_write | row_fix);
      write_inject   <= inject_now;
      inject_applied <= inject_now | (inject_applied & inject_armed);
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  logic corrected_event;
  logic uncorrected_event;

  assign corrected_event   = row_fix & (way_single != '0);
  assign uncorrected_event = row_fix & (way_double != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count   <= '0;
      uncorrected_count <= '0;
    end else begin
      if (count_clear[0]) begin
        corrected_count <= '0;
      end else if (corrected_event && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 1'b1;
      end

      if (count_clear[1]) begin
        uncorrected_count <= '0;
      end else if (uncorrected_event && uncorrected_count != 16'hFFFF) begin
        uncorrected_count <= uncorrected_count + 1'b1;
      end
    end
  end

endmodule
