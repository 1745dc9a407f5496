// Database netlist of the ECO patch test with an input buffer on a that only
// the changed cone reads: the new gate must read it, so it must stay
module kerkrade_cmp (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_buffered;
  wire d1;
  wire d2;
  wire q1;
  wire q2;
  wire scan_en;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_buffered));
  AND2x2_ASAP7_75t_R \u_unit/_0_ (.A(a_buffered), .B(b), .Y(d1));
  OR2x2_ASAP7_75t_R \u_unit/_1_ (.A(a), .B(b), .Y(d2));
  SDFHx2_ASAP7_75t_R \u_unit/r1$_DFF_P_ (.CLK(clk), .D(d1), .QN(q1), .SE(scan_en), .SI(q2));
  SDFHx2_ASAP7_75t_R \u_unit/r2$_DFF_P_ (.CLK(clk), .D(d2), .QN(q2), .SE(scan_en), .SI(q1));
  BUFx2_ASAP7_75t_R output1 (.A(q2), .Y(y));
  TIELOx1_ASAP7_75t_R tie (.L(scan_en));
endmodule
