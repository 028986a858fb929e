// ============================================================================
// sg13g2_slgcp_1.v : kit clock gate model for netlist simulation
// ============================================================================

// Liberty gives this cell only as latch_posedge_precontrol, so Yosys writes
// no model of it. The enable is held by a latch that is open while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
