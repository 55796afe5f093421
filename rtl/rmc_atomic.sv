// -----------------------------------------------------------------------------
// rmc_atomic.sv : 64-bit add, swap and compare-swap
// -----------------------------------------------------------------------------
module rmc_atomic
  import rmc_pkg::*;
(
  input  logic [2:0]  opcode,
  input  logic [63:0] old_word,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] result
);

  always_comb begin
    if (opcode == OP_ADD) begin
      result = old_word + operand;
    end else if (opcode == OP_SWAP) begin
      result = operand;
    end else begin
      result = (old_word == compare) ? operand : old_word;
    end
  end

endmodule
