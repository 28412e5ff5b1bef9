// Bad input: u_bc reads !a instead of c, so its faults are no longer redundant
module hand (core_clk, sys_clk, scan_en, test_mode, din, dout);
 input core_clk;
 input sys_clk;
 input scan_en;
 input test_mode;
 input din;
 output dout;

 wire clk, sclk, se, tm, si, hi, qa, qb, qc, qf, na, t1, t2, t3, f;

 sg13g2_IOPadIn u_pad_clk (.pad(core_clk), .p2c(clk));
 sg13g2_IOPadIn u_pad_sclk (.pad(sys_clk), .p2c(sclk));
 sg13g2_IOPadIn u_pad_se (.pad(scan_en), .p2c(se));
 sg13g2_IOPadIn u_pad_tm (.pad(test_mode), .p2c(tm));
 sg13g2_IOPadIn u_pad_din (.pad(din), .p2c(si));
 sg13g2_IOPadOut30mA u_pad_dout (.c2p(qf), .pad(dout));
 sg13g2_tiehi u_tie (.L_HI(hi));
 sg13g2_sdfrbpq_1 fa (.Q(qa), .CLK(clk), .RESET_B(hi), .SCD(si), .D(qa), .SCE(se));
 sg13g2_sdfrbpq_1 fb (.Q(qb), .CLK(clk), .RESET_B(hi), .SCD(qa), .D(qb), .SCE(se));
 sg13g2_sdfrbpq_1 fc (.Q(qc), .CLK(clk), .RESET_B(hi), .SCD(qb), .D(qc), .SCE(se));
 sg13g2_sdfrbpq_1 ff (.Q(qf), .CLK(clk), .RESET_B(hi), .SCD(qc), .D(f), .SCE(se));
 sg13g2_inv_1 u_na (.A(qa), .Y(na));
 sg13g2_and2_1 u_ab (.A(qa), .B(qb), .X(t1));
 sg13g2_and2_1 u_nac (.A(na), .B(qc), .X(t2));
 sg13g2_and2_1 u_bc (.A(qb), .B(na), .X(t3));
 sg13g2_or3_1 u_f (.A(t1), .B(t2), .C(t3), .X(f));
endmodule
