// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS  = 8;
  localparam real HALF_NS = 20.0;
  localparam int  EXTRA   = 64;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk                = 1'b0;
  logic        apb_pclk           = 1'b0;
  logic [7:0]  scan_in            = '0;
  logic [7:0]  scan_out;
  logic [63:0] m_axis_cand_tdata;
  logic [31:0] apb_prdata;
  logic        s_axis_pix_tready;
  logic        m_axis_cand_tvalid;
  logic        m_axis_cand_tlast;
  logic        irq_frame_done;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode: resets held off through the test-mode bypass
  sifaka_rpe dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (1'b1),
    .s_axis_pix_tdata   (16'd0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .s_axis_pix_tuser   (1'b0),
    .s_axis_pix_tlast   (1'b0),
    .m_axis_cand_tdata  (m_axis_cand_tdata),
    .m_axis_cand_tvalid (m_axis_cand_tvalid),
    .m_axis_cand_tready (1'b0),
    .m_axis_cand_tlast  (m_axis_cand_tlast),
    .irq_frame_done     (irq_frame_done),
    .apb_paddr          (12'd0),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(HALF_NS) begin
    clk      = ~clk;
    apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  int          length  [CHAINS];
  logic [31:0] state   [CHAINS];
  logic        applied [CHAINS][$];
  logic        seen    [CHAINS][$];
  int          longest;
  int          cycles;
  int          failures;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // After t rising edges, scan_out[k] holds the bit applied ahead of edge
  // t - length + 1, which is applied[k][t - length].
  function automatic int matching_delay(int k);
    for (int delay = 0; delay + EXTRA <= cycles; delay++) begin
      bit same = 1;
      for (int t = delay; t <= cycles && same; t++) begin
        same = (seen[k][t] === applied[k][t - delay]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("FAIL no length for chain %0d (+length%0d=N)", k, k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      longest  = (length[k] > longest) ? length[k] : longest;
      state[k] = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0101_0101);
    end
    cycles = 2 * longest + EXTRA;

    // Bits go in on the falling edge and come out before the next rising one
    for (int t = 0; t <= cycles; t++) begin
      if (t > 0) begin
        @(negedge clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
        state[k] = next_state(state[k]);
        applied[k].push_back(state[k][0]);
        scan_in[k] = state[k][0];
      end
    end

    // Verdict
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first;
      int delay;
      wrong = 0;
      first = -1;
      for (int t = length[k]; t <= cycles; t++) begin
        if (seen[k][t] !== applied[k][t - length[k]]) begin
          wrong++;
          first = (first < 0) ? t : first;
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d bits out unchanged after %0d cycles", k,
                 cycles - length[k] + 1, length[k]);
      end else begin
        delay = matching_delay(k);
        failures++;
        if (delay >= 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong from cycle %0d; the pattern comes out after %0d cycles, not %0d",
                   k, wrong, cycles - length[k] + 1, first, delay, length[k]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong from cycle %0d; the pattern comes out after no delay",
                   k, wrong, cycles - length[k] + 1, first);
        end
      end
    end
    $display("%s", failures ? "SCAN SHIFT FAIL" : "SCAN SHIFT PASS");
    $finish;
  end

endmodule
