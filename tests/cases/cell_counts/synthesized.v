// Synthesized netlist of unclassified.def, before the flow's buffer removal,
// tie repair and scan replacement

module tep_lane(clk, a, q);
  input clk;
  input a;
  output q;
  wire _4_;
  wire b_low;
  wire d;
  wire one;
  sg13g2_nand2_1 _1_ (
    .A(_4_),
    .B(b_low),
    .Y(d)
  );
  sg13g2_dfrbpq_1 _2_ (
    .CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(one)
  );
  sg13g2_tiehi _3_ (
    .L_HI(one)
  );
  sg13g2_buf_1 _5_ (
    .A(a),
    .X(_4_)
  );
  sg13g2_tielo _6_ (
    .L_LO(b_low)
  );
endmodule
