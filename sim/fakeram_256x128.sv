// -----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the 256x128 data macro
// -----------------------------------------------------------------------------
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int ROWS = 256;

  logic [127:0] mem [ROWS];

  // read or write one row
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      // An unknown enable with a possible write, or an unknown write enable or
      // address, may have written any row, so every row turns unknown.
      if (ce_in === 1'b1 || we_in !== 1'b0) begin
        for (int row = 0; row < ROWS; row++) begin
          mem[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
