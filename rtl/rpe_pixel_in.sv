// ============================================================================
// rpe_pixel_in.sv : pixel stream handshake and framing checks
// ============================================================================

module rpe_pixel_in
  import rpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 scan_en,

  // pixel stream
  input  logic [15:0]          s_axis_pix_tdata,
  input  logic                 s_axis_pix_tvalid,
  output logic                 s_axis_pix_tready,
  input  logic                 s_axis_pix_tuser,
  input  logic                 s_axis_pix_tlast,

  // settings
  input  logic [SET_WIDTH-1:0] set_pending,
  input  logic                 set_valid,
  output logic [SET_WIDTH-1:0] frame_set,

  // status events
  output logic                 ev_frame_start,
  output logic                 ev_frame_abort,

  // accepted pixel pairs
  output logic                 pix_valid,
  output logic                 pix_sof,
  output logic                 pix_abort,
  output logic [15:0]          pix_data,
  output logic [9:0]           pix_x,
  output logic [10:0]          pix_y,
  output logic                 pix_line_end,
  output logic                 pix_last_word,
  output logic                 pix_last_line
);

  // ---------------------------------------------------------------- port ready
  // The ready flop is a port flop, so it takes the synchronous port reset only.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      s_axis_pix_tready <= 1'b0;
    end else begin
      s_axis_pix_tready <= set_valid;
    end
  end

  // ---------------------------------------------------------------- framing
  logic        in_frame;
  logic [9:0]  x_count;
  logic [10:0] y_count;
  logic [7:0]  last_word;
  logic [9:0]  last_x;
  logic [10:0] last_y;
  logic        transfer;
  logic        start;
  logic        at_line_end;
  logic        at_last_line;
  logic        continue_pair;
  logic        frame_error;
  logic        accept;

  assign last_word = 8'(frame_set[SET_WIDTH_TILES_LSB +: 9] - 9'd1);
  assign last_x    = {last_word, 2'b11};
  assign last_y    = {8'(frame_set[SET_HEIGHT_TILES_LSB +: 8] - 8'd1), 3'b111};

  // The tlast of a start transfer is not checked, because the start pair is
  // always the first of its frame.
  assign transfer      = s_axis_pix_tvalid & s_axis_pix_tready;
  assign start         = transfer & s_axis_pix_tuser;
  assign at_line_end   = (x_count == last_x);
  assign at_last_line  = (y_count == last_y);
  assign continue_pair = transfer & in_frame & ~s_axis_pix_tuser & (s_axis_pix_tlast == at_line_end);
  assign frame_error   = transfer & in_frame & (s_axis_pix_tuser | (s_axis_pix_tlast != at_line_end));
  assign accept        = start | continue_pair;

  // position of the next transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      x_count  <= '0;
      y_count  <= '0;
    end else if (start) begin
      in_frame <= 1'b1;
      x_count  <= 10'd1;
      y_count  <= '0;
    end else if (continue_pair) begin
      if (at_line_end) begin
        x_count <= '0;
        y_count <= y_count + 11'd1;
        if (at_last_line) begin
          in_frame <= 1'b0;
        end
      end else begin
        x_count <= x_count + 10'd1;
      end
    end else if (frame_error) begin
      in_frame <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- frame settings
  logic set_clk;

  rpe_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_set <= RESET_SET;
    end else begin
      frame_set <= set_pending;
    end
  end

  // ---------------------------------------------------------------- pair output
  logic pair_clk;

  rpe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Flags of the start pair are forced low, because the counters and the
  // frame size still belong to the frame before.
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data      <= '0;
      pix_x         <= '0;
      pix_y         <= '0;
      pix_line_end  <= 1'b0;
      pix_last_word <= 1'b0;
      pix_last_line <= 1'b0;
    end else begin
      pix_data      <= s_axis_pix_tdata;
      pix_x         <= start ? 10'd0 : x_count;
      pix_y         <= start ? 11'd0 : y_count;
      pix_line_end  <= ~start & at_line_end;
      pix_last_word <= ~start & (x_count[9:2] == last_word);
      pix_last_line <= ~start & at_last_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sof   <= 1'b0;
      pix_abort <= 1'b0;
    end else begin
      pix_valid <= accept;
      pix_sof   <= start;
      pix_abort <= frame_error;
    end
  end

  // ---------------------------------------------------------------- status events
  assign ev_frame_start = pix_sof;
  assign ev_frame_abort = pix_abort;

endmodule
