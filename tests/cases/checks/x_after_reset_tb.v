// ============================================================================
// x_after_reset_tb.v : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam real    CLK_HALF_NS    = 3.57;
  localparam real    APB_HALF_NS    = 10.0;
  localparam real    APB_PHASE_NS   = 3.313;
  localparam integer SETTLE_CYCLES  = 5;
  localparam integer RESET_CYCLES   = 10;
  localparam integer IDLE_CYCLES    = 200;
  localparam integer APB_WAIT_LIMIT = 200;

  localparam [11:0] REG_ID       = 12'h000;
  localparam [11:0] REG_EDGE_THR = 12'h014;
  localparam [11:0] REG_STATUS   = 12'h040;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg         clk                = 1'b0;
  reg         apb_pclk           = 1'b0;
  reg         rst_n              = 1'b1;
  reg         apb_presetn        = 1'b1;
  reg  [15:0] s_axis_pix_tdata   = 16'd0;
  reg         s_axis_pix_tvalid  = 1'b0;
  reg         s_axis_pix_tuser   = 1'b0;
  reg         s_axis_pix_tlast   = 1'b0;
  reg         m_axis_cand_tready = 1'b1;
  reg  [11:0] apb_paddr          = 12'd0;
  reg         apb_psel           = 1'b0;
  reg         apb_penable        = 1'b0;
  reg         apb_pwrite         = 1'b0;
  reg  [31:0] apb_pwdata         = 32'd0;
  reg         scan_en            = 1'b0;
  reg         test_mode          = 1'b0;
  reg  [7:0]  scan_in            = 8'd0;

  wire        s_axis_pix_tready;
  wire [63:0] m_axis_cand_tdata;
  wire        m_axis_cand_tvalid;
  wire        m_axis_cand_tlast;
  wire        irq_frame_done;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  sifaka_rpe dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .s_axis_pix_tdata   (s_axis_pix_tdata),
    .s_axis_pix_tvalid  (s_axis_pix_tvalid),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .s_axis_pix_tuser   (s_axis_pix_tuser),
    .s_axis_pix_tlast   (s_axis_pix_tlast),
    .m_axis_cand_tdata  (m_axis_cand_tdata),
    .m_axis_cand_tvalid (m_axis_cand_tvalid),
    .m_axis_cand_tready (m_axis_cand_tready),
    .m_axis_cand_tlast  (m_axis_cand_tlast),
    .irq_frame_done     (irq_frame_done),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Outputs are sampled on the falling edge of their own clock, half a cycle
  // after the flops that drive them have switched.
  reg     [8*16-1:0] phase    = "reset";
  reg                checking = 1'b0;
  integer            failures = 0;
  integer            unknown_core [0:3];
  integer            unknown_apb  [0:1];
  integer            i;

  initial begin
    for (i = 0; i < 4; i = i + 1) unknown_core[i] = 0;
    for (i = 0; i < 2; i = i + 1) unknown_apb[i] = 0;
  end

  task note_unknown;
    input [8*24-1:0] name;
    input            value;
    inout integer    count;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (count == 0)
          $display("FAIL %0s is %b at %0.2f ns (%0s)", name, value, $realtime, phase);
        count = count + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      note_unknown("s_axis_pix_tready", s_axis_pix_tready, unknown_core[0]);
      note_unknown("m_axis_cand_tvalid", m_axis_cand_tvalid, unknown_core[1]);
      note_unknown("m_axis_cand_tlast", m_axis_cand_tlast, unknown_core[2]);
      note_unknown("irq_frame_done", irq_frame_done, unknown_core[3]);
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      note_unknown("apb_pready", apb_pready, unknown_apb[0]);
      note_unknown("apb_pslverr", apb_pslverr, unknown_apb[1]);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task apb_access;
    input  [11:0] address;
    input         write;
    input  [31:0] data;
    output [31:0] read_data;
    output        error;
    integer       waits;
    begin
      @(posedge apb_pclk);
      apb_paddr   <= address;
      apb_pwrite  <= write;
      apb_pwdata  <= data;
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
        waits = waits + 1;
        @(posedge apb_pclk);
      end
      read_data = apb_prdata;
      error     = apb_pslverr;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
      if (waits >= APB_WAIT_LIMIT) begin
        $display("FAIL APB access to 0x%03h has no pready after %0d cycles", address, waits);
        failures = failures + 1;
      end
    end
  endtask

  task expect_read;
    input [11:0] address;
    input [31:0] expected;
    reg   [31:0] value;
    reg          error;
    begin
      apb_access(address, 1'b0, 32'd0, value, error);
      if (value === expected && error === 1'b0) begin
        $display("PASS read 0x%03h gives %h", address, value);
      end else begin
        $display("FAIL read 0x%03h gives %h, error %b, expected %h", address, value, error, expected);
        failures = failures + 1;
      end
    end
  endtask

  // A reset named by +skip_reset=core or +skip_reset=apb is never asserted
  reg [8*8-1:0] skip_reset;

  task pulse_reset;
    input [8*8-1:0] domain;
    begin
      if (domain == "core" && skip_reset != "core") begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      if (domain == "apb" && skip_reset != "apb") begin
        repeat (SETTLE_CYCLES) @(posedge apb_pclk);
        apb_presetn <= 1'b0;
        repeat (RESET_CYCLES) @(posedge apb_pclk);
        apb_presetn <= 1'b1;
      end
    end
  endtask

  reg [31:0] ignored_data;
  reg        ignored_error;
  reg [31:0] id_value;

  // +id=HEX gives the revision's ID, RPEA unless named
  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "none";
    if (!$value$plusargs("id=%h", id_value))
      id_value = 32'h5250_4541;

    // Both resets
    fork
      pulse_reset("core");
      pulse_reset("apb");
    join
    $display("checks start at %0.0f ps", $realtime * 1000.0);
    phase    = "idle";
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge apb_pclk);

    // A small APB access
    phase = "APB access";
    expect_read(REG_ID, id_value);
    apb_access(REG_EDGE_THR, 1'b1, 32'd100, ignored_data, ignored_error);
    expect_read(REG_EDGE_THR, 32'd100);
    apb_access(REG_STATUS, 1'b0, 32'd0, ignored_data, ignored_error);
    phase = "after APB access";
    repeat (IDLE_CYCLES) @(posedge apb_pclk);

    // Verdict
    for (i = 0; i < 4; i = i + 1) failures = failures + (unknown_core[i] != 0);
    for (i = 0; i < 2; i = i + 1) failures = failures + (unknown_apb[i] != 0);
    if (unknown_core[0] == 0 && unknown_core[1] == 0 && unknown_core[2] == 0 && unknown_core[3] == 0)
      $display("PASS core control outputs known after reset");
    if (unknown_apb[0] == 0 && unknown_apb[1] == 0)
      $display("PASS APB control outputs known after reset");
    if (failures == 0)
      $display("X AFTER RESET PASS");
    else
      $display("X AFTER RESET FAIL (%0d)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("FAIL watchdog at %0.2f ns", $realtime);
    $display("X AFTER RESET FAIL (watchdog)");
    $finish;
  end

endmodule
