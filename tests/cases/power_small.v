// ----------------------------------------------------------------
// power_small.v
// Four kit cells for the power script's refusal test
// ----------------------------------------------------------------

module power_small (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire q;

 sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
 sg13g2_inv_1 u_inv (.A(n1), .Y(n2));
 sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(n2), .RESET_B(b), .Q(q));
 sg13g2_buf_1 u_buf (.A(q), .X(y));
endmodule
