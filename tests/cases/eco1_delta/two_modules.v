/* a netlist in the form that Yosys writes */
module eco1_delta(a, y);
  wire _1_;
  input [1:0] a;
  wire [1:0] a;
  output y;
  wire y;
  AND2x2_ASAP7_75t_R u1 (
    .A(a[0]),
    .B(a[1]),
    .Y(_1_)
  );
  INVx1_ASAP7_75t_R u2 (
    .A(_1_),
    .Y(y)
  );
endmodule
module other(x);
  input x;
endmodule
