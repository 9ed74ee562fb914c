// Scan flops with an output delay

`timescale 1ns/10ps

// Delay each scan flop's output by 0.1 ns behind the kit's model
// The kit's models have no delay, and Icarus passes the clock through the tree's buffers and clock gates one
// event after another at the same time. Without the delay a flop on a short branch can change its output before
// a flop on a longer branch has sampled it. The script renames the kit's modules to *_zero_delay in its own copy.

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_zero;

  sg13g2_sdfrbpq_1_zero_delay flop (
    .Q       (q_zero),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_zero;

endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_zero;

  sg13g2_sdfrbpq_2_zero_delay flop (
    .Q       (q_zero),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_zero;

endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_zero, q_n_zero;

  sg13g2_sdfrbp_1_zero_delay flop (
    .Q       (q_zero),
    .Q_N     (q_n_zero),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_zero;
  assign #0.1 Q_N = q_n_zero;

endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_zero, q_n_zero;

  sg13g2_sdfrbp_2_zero_delay flop (
    .Q       (q_zero),
    .Q_N     (q_n_zero),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_zero;
  assign #0.1 Q_N = q_n_zero;

endmodule
