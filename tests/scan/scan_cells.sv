// ============================================================================
// scan_cells.sv : scan flops with a delay on their outputs
// ============================================================================

`timescale 1ns/1ps

// The kit's flop models switch in zero time. A flop behind a clock gate or a
// tree buffer sees its edge some delta cycles late and can then take its
// neighbour's new bit, so each output is delayed by 100 ps.

module scan_sim_sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;

endmodule

module scan_sim_sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;

endmodule

module scan_sim_sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire q_cell, q_n_cell;

  sg13g2_sdfrbp_1 u_cell (
    .Q       (q_cell),
    .Q_N     (q_n_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule

module scan_sim_sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire q_cell, q_n_cell;

  sg13g2_sdfrbp_2 u_cell (
    .Q       (q_cell),
    .Q_N     (q_n_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule

module scan_sim_sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;

  wire q_cell, q_n_cell;

  sg13g2_sdfbbp_1 u_cell (
    .Q       (q_cell),
    .Q_N     (q_n_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE),
    .SET_B   (SET_B)
  );

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule
