// ============================================================================
// scan_tiny.v : small stitched netlist for the shift simulation
// ============================================================================

// Eight chains of kit scan flops, with the port list of sifaka_rpe. Chain 1
// runs behind a clock gate that only its test enable opens, chain 2 behind
// two clock buffers, chain 7 on apb_pclk. The flops leave reset only in test
// mode, where rst_n reaches them.
module sifaka_rpe (clk, rst_n, apb_pclk, apb_presetn, s_axis_pix_tdata, s_axis_pix_tvalid,
    s_axis_pix_tready, s_axis_pix_tuser, s_axis_pix_tlast, m_axis_cand_tdata, m_axis_cand_tvalid,
    m_axis_cand_tready, m_axis_cand_tlast, irq_frame_done, apb_paddr, apb_psel, apb_penable,
    apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, test_mode, scan_in,
    scan_out);
 input clk;
 input rst_n;
 input apb_pclk;
 input apb_presetn;
 input [15:0] s_axis_pix_tdata;
 input s_axis_pix_tvalid;
 output s_axis_pix_tready;
 input s_axis_pix_tuser;
 input s_axis_pix_tlast;
 output [63:0] m_axis_cand_tdata;
 output m_axis_cand_tvalid;
 input m_axis_cand_tready;
 output m_axis_cand_tlast;
 output irq_frame_done;
 input [11:0] apb_paddr;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_low;
 wire core_reset_n;
 wire apb_reset_n;
 wire enable;
 wire gated_clk;
 wire clk_branch;
 wire clk_leaf;
 wire head0;
 wire [31:0] q;

 // Ties, resets and clocks
 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_mux2_1 core_reset_mux (.A0(tie_low), .A1(rst_n), .S(test_mode), .X(core_reset_n));
 sg13g2_mux2_1 apb_reset_mux (.A0(tie_low), .A1(apb_presetn), .S(test_mode), .X(apb_reset_n));
 sg13g2_buf_1 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_slgcp_1 \u_unit.gate  (.GATE(tie_low), .CLK(clk), .SCE(enable), .GCLK(gated_clk));
 sg13g2_buf_4 clock_buffer0 (.A(clk), .X(clk_branch));
 sg13g2_buf_2 clock_buffer1 (.A(clk_branch), .X(clk_leaf));

 // Chain 0: buffers at both ports
 sg13g2_buf_2 scan_in_buffer0 (.A(scan_in[0]), .X(head0));
 sg13g2_sdfrbpq_1 \u_a.count_q[0]$_DFF_PN0_  (.CLK(clk), .D(q[2]), .Q(q[0]), .RESET_B(core_reset_n), .SCD(head0), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_a.count_q[1]$_DFF_PN0_  (.CLK(clk), .D(q[0]), .Q(q[1]), .RESET_B(core_reset_n), .SCD(q[0]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_a.count_q[2]$_DFF_PN0_  (.CLK(clk), .D(q[1]), .Q(q[2]), .RESET_B(core_reset_n), .SCD(q[1]), .SCE(enable));
 sg13g2_buf_2 scan_out_buffer0 (.A(q[2]), .X(scan_out[0]));

 // Chain 1: behind the clock gate
 sg13g2_sdfrbpq_1 \u_b.data_q[0]$_DFF_PN0_  (.CLK(gated_clk), .D(tie_low), .Q(q[3]), .RESET_B(core_reset_n), .SCD(scan_in[1]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_b.data_q[1]$_DFF_PN0_  (.CLK(gated_clk), .D(tie_low), .Q(q[4]), .RESET_B(core_reset_n), .SCD(q[3]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_b.data_q[2]$_DFF_PN0_  (.CLK(gated_clk), .D(tie_low), .Q(q[5]), .RESET_B(core_reset_n), .SCD(q[4]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_b.data_q[3]$_DFF_PN0_  (.CLK(gated_clk), .D(tie_low), .Q(q[6]), .RESET_B(core_reset_n), .SCD(q[5]), .SCE(enable));
 assign scan_out[1] = q[6];

 // Chain 2: behind two clock buffers
 sg13g2_sdfrbpq_1 \u_c.valid_q$_DFF_PN0_  (.CLK(clk_leaf), .D(q[8]), .Q(q[7]), .RESET_B(core_reset_n), .SCD(scan_in[2]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_c.ready_q$_DFF_PN0_  (.CLK(clk_leaf), .D(q[7]), .Q(q[8]), .RESET_B(core_reset_n), .SCD(q[7]), .SCE(enable));
 assign scan_out[2] = q[8];

 // Chain 3: mixed leaves of clk
 sg13g2_sdfrbpq_1 \u_d.state_q[0]$_DFF_PN0_  (.CLK(clk), .D(q[13]), .Q(q[9]), .RESET_B(core_reset_n), .SCD(scan_in[3]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_d.state_q[1]$_DFF_PN0_  (.CLK(clk_leaf), .D(q[9]), .Q(q[10]), .RESET_B(core_reset_n), .SCD(q[9]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_d.state_q[2]$_DFF_PN0_  (.CLK(gated_clk), .D(q[10]), .Q(q[11]), .RESET_B(core_reset_n), .SCD(q[10]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_d.state_q[3]$_DFF_PN0_  (.CLK(clk_branch), .D(q[11]), .Q(q[12]), .RESET_B(core_reset_n), .SCD(q[11]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_d.state_q[4]$_DFF_PN0_  (.CLK(clk), .D(q[12]), .Q(q[13]), .RESET_B(core_reset_n), .SCD(q[12]), .SCE(enable));
 assign scan_out[3] = q[13];

 // Chains 4 to 6
 sg13g2_sdfrbpq_1 \u_e.flag_q[0]$_DFF_PN0_  (.CLK(clk), .D(tie_low), .Q(q[14]), .RESET_B(core_reset_n), .SCD(scan_in[4]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_e.flag_q[1]$_DFF_PN0_  (.CLK(clk), .D(tie_low), .Q(q[15]), .RESET_B(core_reset_n), .SCD(q[14]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_e.flag_q[2]$_DFF_PN0_  (.CLK(clk), .D(tie_low), .Q(q[16]), .RESET_B(core_reset_n), .SCD(q[15]), .SCE(enable));
 assign scan_out[4] = q[16];
 sg13g2_sdfrbpq_1 \u_f.done_q$_DFF_PN0_  (.CLK(clk), .D(tie_low), .Q(q[17]), .RESET_B(core_reset_n), .SCD(scan_in[5]), .SCE(enable));
 assign scan_out[5] = q[17];
 sg13g2_sdfrbpq_1 \u_g.sum_q[0]$_DFF_PN0_  (.CLK(clk), .D(q[19]), .Q(q[18]), .RESET_B(core_reset_n), .SCD(scan_in[6]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_g.sum_q[1]$_DFF_PN0_  (.CLK(clk), .D(q[18]), .Q(q[19]), .RESET_B(core_reset_n), .SCD(q[18]), .SCE(enable));
 assign scan_out[6] = q[19];

 // Chain 7: apb_pclk
 sg13g2_sdfrbpq_1 \u_h.prdata_q[0]$_DFF_PN0_  (.CLK(apb_pclk), .D(tie_low), .Q(q[20]), .RESET_B(apb_reset_n), .SCD(scan_in[7]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_h.prdata_q[1]$_DFF_PN0_  (.CLK(apb_pclk), .D(tie_low), .Q(q[21]), .RESET_B(apb_reset_n), .SCD(q[20]), .SCE(enable));
 sg13g2_sdfrbpq_1 \u_h.prdata_q[2]$_DFF_PN0_  (.CLK(apb_pclk), .D(tie_low), .Q(q[22]), .RESET_B(apb_reset_n), .SCD(q[21]), .SCE(enable));
 assign scan_out[7] = q[22];

 // Functional outputs
 assign s_axis_pix_tready  = tie_low;
 assign m_axis_cand_tdata  = {64{tie_low}};
 assign m_axis_cand_tvalid = tie_low;
 assign m_axis_cand_tlast  = tie_low;
 assign irq_frame_done     = tie_low;
 assign apb_prdata         = {32{tie_low}};
 assign apb_pready         = tie_low;
 assign apb_pslverr        = tie_low;
 assign q[31:23]           = {9{tie_low}};

endmodule
