// ============================================================================
// rpe_cand_out.sv : candidate stream port and frame-done interrupt
// ============================================================================

module rpe_cand_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  input  logic        list_valid,
  input  logic [63:0] list_data,
  input  logic        list_last,
  output logic        list_take,
  output logic        list_accepted,

  output logic [63:0] m_axis_cand_tdata,
  output logic        m_axis_cand_tvalid,
  input  logic        m_axis_cand_tready,
  output logic        m_axis_cand_tlast,
  output logic        irq_frame_done,

  output logic [7:0]  lists_done,
  input  logic [7:0]  lists_acked
);

  logic data_clock;

  // Load whenever the output register is empty or being emptied
  assign list_take     = list_valid && rst_port_n && (!m_axis_cand_tvalid || m_axis_cand_tready);
  assign list_accepted = m_axis_cand_tvalid && m_axis_cand_tready;

  rpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (list_take),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_cand_tdata <= '0;
      m_axis_cand_tlast <= 1'b0;
    end
    else begin
      m_axis_cand_tdata <= list_data;
      m_axis_cand_tlast <= list_last;
    end
  end

  // Port flops, synchronous port reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_cand_tvalid <= 1'b0;
      irq_frame_done     <= 1'b0;
    end
    else if (!rst_port_n) begin
      m_axis_cand_tvalid <= 1'b0;
      irq_frame_done     <= 1'b0;
    end
    else begin
      m_axis_cand_tvalid <= list_take || (m_axis_cand_tvalid && !m_axis_cand_tready);
      irq_frame_done     <= lists_done != lists_acked;
    end
  end

  // Lists handed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lists_done <= '0;
    end
    else if (list_accepted && m_axis_cand_tlast) begin
      lists_done <= lists_done + 8'd1;
    end
  end

endmodule
