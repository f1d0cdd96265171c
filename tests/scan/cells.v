`timescale 1ns/10ps

// the kit's clock buffers have no delay in icarus, so a flop behind a deeper branch can take its neighbour's new q.
// every flop therefore drives q 100 ps after the kit's model, far less than any clock period.

module sg13g2_sdfrbpq_1_delayed (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
endmodule

module sg13g2_sdfrbpq_2_delayed (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
endmodule
