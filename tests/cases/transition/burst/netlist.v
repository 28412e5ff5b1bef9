// Hand netlist for the burst reference: both reset synchronizers and root
// muxes, a clock gate, a two-word macro behind bist_en, a crossing from
// core_clk to sys_clk, and a mux whose select is the macro's unknown output
module burst (core_clk, sys_clk, scan_en, test_mode, core_rst_n, sys_rst_n, din, dout);
 input core_clk;
 input sys_clk;
 input scan_en;
 input test_mode;
 input core_rst_n;
 input sys_rst_n;
 input din;
 output dout;

 wire cclk, sclk, se, tm, crst, srst, di, hi, lo;
 wire core_root, sys_root, gclk;
 wire c1n, c2n, core_rst, s1n, s2n, sys_rst;
 wire qa, qb, qg, ng, qe, qh, qr, qt, nt, qx, m0, m1, ma, qm;

 sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(cclk));
 sg13g2_IOPadIn u_pad_sys_clk (.pad(sys_clk), .p2c(sclk));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(se));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(tm));
 sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(crst));
 sg13g2_IOPadIn u_pad_sys_rst_n (.pad(sys_rst_n), .p2c(srst));
 sg13g2_IOPadIn u_pad_din (.pad(din), .p2c(di));
 sg13g2_IOPadOut30mA u_pad_dout (.c2p(qr), .pad(dout));
 sg13g2_tiehi u_tiehi (.L_HI(hi));
 sg13g2_tielo u_tielo (.L_LO(lo));

 sg13g2_mux2_2 \u_core_clk_mux.u_cell  (.A0(cclk), .A1(cclk), .S(tm), .X(core_root));
 sg13g2_mux2_2 \u_sys_clk_mux.u_cell  (.A0(sclk), .A1(cclk), .S(tm), .X(sys_root));

 // chain 0
 sg13g2_sdfrbpq_1 \u_core_rst_sync.stage1_n$_DFF_P_  (.Q(c1n), .CLK(core_root), .RESET_B(hi), .SCD(di), .D(crst), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core_rst_sync.stage2_n$_DFF_P_  (.Q(c2n), .CLK(core_root), .RESET_B(hi), .SCD(c1n), .D(c1n), .SCE(se));
 sg13g2_mux2_1 \u_core_rst_sync.u_bypass.u_cell  (.A0(c2n), .A1(crst), .S(tm), .X(core_rst));
 sg13g2_sdfrbpq_1 fa (.Q(qa), .CLK(core_root), .RESET_B(core_rst), .SCD(c2n), .D(di), .SCE(se));
 sg13g2_sdfrbpq_1 fb (.Q(qb), .CLK(core_root), .RESET_B(core_rst), .SCD(qa), .D(qa), .SCE(se));
 sg13g2_slgcp_1 u_gate (.GCLK(gclk), .CLK(core_root), .GATE(qa), .SCE(se));
 sg13g2_inv_1 u_ng (.A(qg), .Y(ng));
 sg13g2_sdfrbpq_1 fg (.Q(qg), .CLK(gclk), .RESET_B(hi), .SCD(qb), .D(ng), .SCE(se));

 // chain 1
 sg13g2_sdfrbpq_1 \u_core.u_mbist.bist_en$_DFF_PN0_  (.Q(qe), .CLK(core_root), .RESET_B(core_rst), .SCD(di), .D(qe), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.u_mbist.hold_count$_DFF_PN0_  (.Q(qh), .CLK(core_root), .RESET_B(core_rst), .SCD(qe), .D(qh), .SCE(se));
 RM_IHPSG13_1P_2x2_c2_bm_bist u_mem (.A_CLK(core_root), .A_MEN(hi), .A_WEN(qg), .A_REN(ng), .A_ADDR({lo}),
   .A_DIN({qb, qa}), .A_BM({hi, hi}), .A_DOUT({m1, m0}), .A_BIST_EN(qe), .A_BIST_CLK(core_root),
   .A_BIST_MEN(lo), .A_BIST_WEN(lo), .A_BIST_REN(lo), .A_BIST_ADDR({lo}), .A_BIST_DIN({lo, lo}),
   .A_BIST_BM({lo, lo}));
 sg13g2_sdfrbpq_1 fr (.Q(qr), .CLK(core_root), .RESET_B(hi), .SCD(qh), .D(m0), .SCE(se));

 // chain 2
 sg13g2_sdfrbpq_1 \u_sys_rst_sync.stage1_n$_DFF_P_  (.Q(s1n), .CLK(sys_root), .RESET_B(hi), .SCD(di), .D(srst), .SCE(se));
 sg13g2_sdfrbpq_1 \u_sys_rst_sync.stage2_n$_DFF_P_  (.Q(s2n), .CLK(sys_root), .RESET_B(hi), .SCD(s1n), .D(s1n), .SCE(se));
 sg13g2_mux2_1 \u_sys_rst_sync.u_bypass.u_cell  (.A0(s2n), .A1(srst), .S(tm), .X(sys_rst));
 sg13g2_inv_1 u_nt (.A(qt), .Y(nt));
 sg13g2_sdfrbpq_1 ft (.Q(qt), .CLK(sys_root), .RESET_B(sys_rst), .SCD(s2n), .D(nt), .SCE(se));

 // chain 3
 sg13g2_sdfrbpq_1 fx (.Q(qx), .CLK(sys_root), .RESET_B(hi), .SCD(di), .D(qb), .SCE(se));
 sg13g2_mux2_1 u_ma (.A0(qa), .A1(qa), .S(m0), .X(ma));
 sg13g2_sdfrbpq_1 fm (.Q(qm), .CLK(core_root), .RESET_B(hi), .SCD(qx), .D(ma), .SCE(se));
endmodule
