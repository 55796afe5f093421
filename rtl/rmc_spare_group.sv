// -----------------------------------------------------------------------------
// rmc_spare_group.sv : tied spare cells of one unit
// -----------------------------------------------------------------------------
module rmc_spare_group #(
  parameter int NAND2_CELLS = 4,
  parameter int NOR2_CELLS  = 4,
  parameter int AO22_CELLS  = 2,
  parameter int OA22_CELLS  = 2,
  parameter int INV_CELLS   = 4,
  parameter int BUF_CELLS   = 4
) (
  input  logic clk_first,
  input  logic clk_second,
  input  logic scan_en
);

  // Every cell is kept with its inputs on a tie of its kind, so that a later
  // change in metal alone can take it off the tie. A tie serves one kind of
  // cell, at most 28 pins in the cfg group, inside the fanout limit of 46.
  // The layout stitches the two flip-flops into the nearest chain through SI.

  // flip-flops
  logic flop_low;

  (* keep *) TIELOx1_ASAP7_75t_R u_flop_tie (
    .L (flop_low)
  );

  (* keep *) SDFHx1_ASAP7_75t_R u_flop_0 (
    .CLK (clk_first),
    .D   (flop_low),
    .SE  (scan_en),
    .SI  (flop_low),
    .QN  ()
  );

  (* keep *) SDFHx1_ASAP7_75t_R u_flop_1 (
    .CLK (clk_second),
    .D   (flop_low),
    .SE  (scan_en),
    .SI  (flop_low),
    .QN  ()
  );

  // two-input gates
  logic nand2_low;
  logic nor2_low;

  (* keep *) TIELOx1_ASAP7_75t_R u_nand2_tie (
    .L (nand2_low)
  );

  for (genvar index = 0; index < NAND2_CELLS; index++) begin : g_nand2
    (* keep *) NAND2x1_ASAP7_75t_R u_cell (
      .A (nand2_low),
      .B (nand2_low),
      .Y ()
    );
  end

  (* keep *) TIELOx1_ASAP7_75t_R u_nor2_tie (
    .L (nor2_low)
  );

  for (genvar index = 0; index < NOR2_CELLS; index++) begin : g_nor2
    (* keep *) NOR2x1_ASAP7_75t_R u_cell (
      .A (nor2_low),
      .B (nor2_low),
      .Y ()
    );
  end

  // and-or and or-and gates
  logic ao22_low;
  logic oa22_low;

  (* keep *) TIELOx1_ASAP7_75t_R u_ao22_tie (
    .L (ao22_low)
  );

  for (genvar index = 0; index < AO22_CELLS; index++) begin : g_ao22
    (* keep *) AO22x1_ASAP7_75t_R u_cell (
      .A1 (ao22_low),
      .A2 (ao22_low),
      .B1 (ao22_low),
      .B2 (ao22_low),
      .Y  ()
    );
  end

  (* keep *) TIELOx1_ASAP7_75t_R u_oa22_tie (
    .L (oa22_low)
  );

  for (genvar index = 0; index < OA22_CELLS; index++) begin : g_oa22
    (* keep *) OA22x2_ASAP7_75t_R u_cell (
      .A1 (oa22_low),
      .A2 (oa22_low),
      .B1 (oa22_low),
      .B2 (oa22_low),
      .Y  ()
    );
  end

  // inverters and buffers
  logic inv_low;
  logic buf_low;

  (* keep *) TIELOx1_ASAP7_75t_R u_inv_tie (
    .L (inv_low)
  );

  for (genvar index = 0; index < INV_CELLS; index++) begin : g_inv
    (* keep *) INVx2_ASAP7_75t_R u_cell (
      .A (inv_low),
      .Y ()
    );
  end

  (* keep *) TIELOx1_ASAP7_75t_R u_buf_tie (
    .L (buf_low)
  );

  for (genvar index = 0; index < BUF_CELLS; index++) begin : g_buf
    (* keep *) BUFx2_ASAP7_75t_R u_cell (
      .A (buf_low),
      .Y ()
    );
  end

endmodule
