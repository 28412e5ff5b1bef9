// Hand netlist for two-port collisions: each port of a two-word macro takes its controls
// at edges 0 and 1 from two-flop shift registers and its data from a toggling flop
module collision (core_clk, sys_clk, scan_en, test_mode, core_rst_n, sys_rst_n, din, dout);
 input core_clk;
 input sys_clk;
 input scan_en;
 input test_mode;
 input core_rst_n;
 input sys_rst_n;
 input din;
 output dout;

 wire cclk, sclk, se, tm, crst, srst, di, hi, lo, core_root, sys_root, c1n, c2n, core_rst, s1n, s2n, sys_rst, qe, qh;
 wire a_write0, a_write1, a_read0, a_read1, a_addr0, a_addr1, a_data, a_data_n, a_dout0, a_dout1, a_out0, a_out1;
 wire b_write0, b_write1, b_read0, b_read1, b_addr0, b_addr1, b_data, b_data_n, b_dout0, b_dout1, b_out0, b_out1;

 sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(cclk));
 sg13g2_IOPadIn u_pad_sys_clk (.pad(sys_clk), .p2c(sclk));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(se));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(tm));
 sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(crst));
 sg13g2_IOPadIn u_pad_sys_rst_n (.pad(sys_rst_n), .p2c(srst));
 sg13g2_IOPadIn u_pad_din (.pad(din), .p2c(di));
 sg13g2_IOPadOut30mA u_pad_dout (.c2p(a_out0), .pad(dout));
 sg13g2_tiehi u_tiehi (.L_HI(hi));
 sg13g2_tielo u_tielo (.L_LO(lo));

 sg13g2_mux2_2 \u_core_clk_mux.u_cell  (.A0(cclk), .A1(cclk), .S(tm), .X(core_root));
 sg13g2_mux2_2 \u_sys_clk_mux.u_cell  (.A0(sclk), .A1(cclk), .S(tm), .X(sys_root));

 // chain 0, port A
 sg13g2_sdfrbpq_1 \u_core_rst_sync.stage1_n$_DFF_P_  (.Q(c1n), .CLK(core_root), .RESET_B(hi), .SCD(di), .D(crst), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core_rst_sync.stage2_n$_DFF_P_  (.Q(c2n), .CLK(core_root), .RESET_B(hi), .SCD(c1n), .D(c1n), .SCE(se));
 sg13g2_mux2_1 \u_core_rst_sync.u_bypass.u_cell  (.A0(c2n), .A1(crst), .S(tm), .X(core_rst));
 sg13g2_sdfrbpq_1 a_write0 (.Q(a_write0), .CLK(core_root), .RESET_B(hi), .SCD(c2n), .D(a_write1), .SCE(se));
 sg13g2_sdfrbpq_1 a_write1 (.Q(a_write1), .CLK(core_root), .RESET_B(hi), .SCD(a_write0), .D(lo), .SCE(se));
 sg13g2_sdfrbpq_1 a_read0 (.Q(a_read0), .CLK(core_root), .RESET_B(hi), .SCD(a_write1), .D(a_read1), .SCE(se));
 sg13g2_sdfrbpq_1 a_read1 (.Q(a_read1), .CLK(core_root), .RESET_B(hi), .SCD(a_read0), .D(lo), .SCE(se));
 sg13g2_sdfrbpq_1 a_addr0 (.Q(a_addr0), .CLK(core_root), .RESET_B(hi), .SCD(a_read1), .D(a_addr1), .SCE(se));
 sg13g2_sdfrbpq_1 a_addr1 (.Q(a_addr1), .CLK(core_root), .RESET_B(hi), .SCD(a_addr0), .D(lo), .SCE(se));
 sg13g2_inv_1 u_a_data_n (.A(a_data), .Y(a_data_n));
 sg13g2_sdfrbpq_1 a_data (.Q(a_data), .CLK(core_root), .RESET_B(hi), .SCD(a_addr1), .D(a_data_n), .SCE(se));
 sg13g2_sdfrbpq_1 a_out0 (.Q(a_out0), .CLK(core_root), .RESET_B(hi), .SCD(a_data), .D(a_dout0), .SCE(se));
 sg13g2_sdfrbpq_1 a_out1 (.Q(a_out1), .CLK(core_root), .RESET_B(hi), .SCD(a_out0), .D(a_dout1), .SCE(se));

 // chain 1, port B
 sg13g2_sdfrbpq_1 \u_core.u_mbist.bist_en$_DFF_PN0_  (.Q(qe), .CLK(core_root), .RESET_B(core_rst), .SCD(di), .D(qe), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.u_mbist.hold_count$_DFF_PN0_  (.Q(qh), .CLK(core_root), .RESET_B(core_rst), .SCD(qe), .D(qh), .SCE(se));
 sg13g2_sdfrbpq_1 b_write0 (.Q(b_write0), .CLK(core_root), .RESET_B(hi), .SCD(qh), .D(b_write1), .SCE(se));
 sg13g2_sdfrbpq_1 b_write1 (.Q(b_write1), .CLK(core_root), .RESET_B(hi), .SCD(b_write0), .D(lo), .SCE(se));
 sg13g2_sdfrbpq_1 b_read0 (.Q(b_read0), .CLK(core_root), .RESET_B(hi), .SCD(b_write1), .D(b_read1), .SCE(se));
 sg13g2_sdfrbpq_1 b_read1 (.Q(b_read1), .CLK(core_root), .RESET_B(hi), .SCD(b_read0), .D(lo), .SCE(se));
 sg13g2_sdfrbpq_1 b_addr0 (.Q(b_addr0), .CLK(core_root), .RESET_B(hi), .SCD(b_read1), .D(b_addr1), .SCE(se));
 sg13g2_sdfrbpq_1 b_addr1 (.Q(b_addr1), .CLK(core_root), .RESET_B(hi), .SCD(b_addr0), .D(lo), .SCE(se));
 sg13g2_inv_1 u_b_data_n (.A(b_data), .Y(b_data_n));
 sg13g2_sdfrbpq_1 b_data (.Q(b_data), .CLK(core_root), .RESET_B(hi), .SCD(b_addr1), .D(b_data_n), .SCE(se));
 sg13g2_sdfrbpq_1 b_out0 (.Q(b_out0), .CLK(core_root), .RESET_B(hi), .SCD(b_data), .D(b_dout0), .SCE(se));
 sg13g2_sdfrbpq_1 b_out1 (.Q(b_out1), .CLK(core_root), .RESET_B(hi), .SCD(b_out0), .D(b_dout1), .SCE(se));

 // chain 2
 sg13g2_sdfrbpq_1 \u_sys_rst_sync.stage1_n$_DFF_P_  (.Q(s1n), .CLK(sys_root), .RESET_B(hi), .SCD(di), .D(srst), .SCE(se));
 sg13g2_sdfrbpq_1 \u_sys_rst_sync.stage2_n$_DFF_P_  (.Q(s2n), .CLK(sys_root), .RESET_B(hi), .SCD(s1n), .D(s1n), .SCE(se));
 sg13g2_mux2_1 \u_sys_rst_sync.u_bypass.u_cell  (.A0(s2n), .A1(srst), .S(tm), .X(sys_rst));

 RM_IHPSG13_2P_2x2_c2_bm_bist u_table (
   .A_CLK(core_root), .A_MEN(hi), .A_WEN(a_write0), .A_REN(a_read0), .A_ADDR({a_addr0}),
   .A_DIN({a_data, a_data_n}), .A_BM({hi, hi}), .A_DOUT({a_dout1, a_dout0}), .A_BIST_EN(qe),
   .A_BIST_CLK(core_root), .A_BIST_MEN(lo), .A_BIST_WEN(lo), .A_BIST_REN(lo), .A_BIST_ADDR({lo}),
   .A_BIST_DIN({lo, lo}), .A_BIST_BM({lo, lo}),
   .B_CLK(core_root), .B_MEN(hi), .B_WEN(b_write0), .B_REN(b_read0), .B_ADDR({b_addr0}),
   .B_DIN({b_data, b_data_n}), .B_BM({hi, hi}), .B_DOUT({b_dout1, b_dout0}), .B_BIST_EN(qe),
   .B_BIST_CLK(core_root), .B_BIST_MEN(lo), .B_BIST_WEN(lo), .B_BIST_REN(lo), .B_BIST_ADDR({lo}),
   .B_BIST_DIN({lo, lo}), .B_BIST_BM({lo, lo}));
endmodule
