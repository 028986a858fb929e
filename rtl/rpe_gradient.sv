// ============================================================================
// rpe_gradient.sv : Sobel gradient, edge test and orientation bin
// ============================================================================

module rpe_gradient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // accepted pixel pairs
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_abort,
  input  logic [15:0] pix_data,
  input  logic [9:0]  pix_x,
  input  logic [10:0] pix_y,
  input  logic        pix_line_end,
  input  logic        pix_last_word,
  input  logic        pix_last_line,

  // frame settings
  input  logic [10:0] frame_edge_thr,

  // gradient pairs
  output logic        grad_valid,
  output logic        grad_sof,
  output logic        grad_abort,
  output logic [19:0] grad_mag_x,
  output logic [19:0] grad_mag_y,
  output logic [1:0]  grad_neg,
  output logic [1:0]  grad_edge,
  output logic [3:0]  grad_bin,
  output logic        grad_extra,
  output logic [9:0]  grad_pair,
  output logic [7:0]  grad_tile_row,
  output logic        grad_row_first,
  output logic        grad_row_last,
  output logic        grad_last_col,
  output logic        grad_row_end,
  output logic        grad_frame_end
);

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [1:0] pair_phase;
  logic [7:0] pair_word;
  logic [7:0] next_word;
  logic       word_start;
  logic       word_end;
  logic       fetch;

  assign pair_phase = pix_x[1:0];
  assign pair_word  = pix_x[9:2];
  assign next_word  = pix_last_word ? 8'd0 : pair_word + 8'd1;
  assign word_start = pix_valid & (pair_phase == 2'd0);
  assign word_end   = pix_valid & (pair_phase == 2'd3);
  assign fetch      = word_start & (pix_last_word ? (~pix_last_line & (pix_y != 11'd0)) : (pix_y > 11'd1));

  // ---------------------------------------------------------------- access control
  // Line y is written over line y-2, into LB0 for even y and LB1 for odd y.
  // Both buffers are read one word ahead, and the last word of a line fetches
  // word 0 of the next. Fetching starts at the end of line 1, because row 0 is
  // the frame border, so a restart after an abort never crowds the reads.
  logic       lb0_enable;
  logic       lb0_write;
  logic [7:0] lb0_address;
  logic       lb1_enable;
  logic       lb1_write;
  logic [7:0] lb1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb0_enable  <= 1'b0;
      lb0_write   <= 1'b0;
      lb0_address <= '0;
      lb1_enable  <= 1'b0;
      lb1_write   <= 1'b0;
      lb1_address <= '0;
    end else begin
      lb0_enable  <= fetch | (word_end & ~pix_y[0]);
      lb0_write   <= word_end & ~pix_y[0];
      lb0_address <= word_end ? pair_word : next_word;
      lb1_enable  <= fetch | (word_end & pix_y[0]);
      lb1_write   <= word_end & pix_y[0];
      lb1_address <= word_end ? pair_word : next_word;
    end
  end

  // ---------------------------------------------------------------- line word assembly
  logic        line_word_clk;
  logic [63:0] line_word;

  rpe_clock_gate u_line_word_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (line_word_clk)
  );

  always_ff @(posedge line_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_word <= '0;
    end else begin
      line_word <= {pix_data, line_word[63:16]};
    end
  end

  // ---------------------------------------------------------------- memories
  logic [63:0] lb0_read_data;
  logic [63:0] lb1_read_data;

  rpe_sram_256x64 u_lb0 (
    .clk        (clk),
    .enable     (lb0_enable),
    .write      (lb0_write),
    .address    (lb0_address),
    .write_data (line_word),
    .read_data  (lb0_read_data)
  );

  rpe_sram_256x64 u_lb1 (
    .clk        (clk),
    .enable     (lb1_enable),
    .write      (lb1_write),
    .address    (lb1_address),
    .write_data (line_word),
    .read_data  (lb1_read_data)
  );

  // ---------------------------------------------------------------- read capture
  logic [63:0] lb0_capture;
  logic [63:0] lb1_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb0_capture <= '0;
      lb1_capture <= '0;
    end else begin
      lb0_capture <= lb0_read_data;
      lb1_capture <= lb1_read_data;
    end
  end

  // The prefetch of the next word lands two cycles after the first pair of a
  // word, so the current word is held for the remaining three pairs.
  logic        hold_clk;
  logic [63:0] lb0_hold;
  logic [63:0] lb1_hold;

  rpe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (word_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      lb0_hold <= '0;
      lb1_hold <= '0;
    end else begin
      lb0_hold <= lb0_capture;
      lb1_hold <= lb1_capture;
    end
  end

  // ==========================================================================
  // Column terms
  // ==========================================================================

  logic [63:0] lb0_word;
  logic [63:0] lb1_word;
  logic [63:0] upper_word;
  logic [63:0] middle_word;
  logic [15:0] upper_pair;
  logic [15:0] middle_pair;
  logic [9:0]  smooth_even;
  logic [9:0]  smooth_odd;
  logic [8:0]  diff_even;
  logic [8:0]  diff_odd;

  assign lb0_word    = (pair_phase == 2'd0) ? lb0_capture : lb0_hold;
  assign lb1_word    = (pair_phase == 2'd0) ? lb1_capture : lb1_hold;
  assign upper_word  = pix_y[0] ? lb1_word : lb0_word;
  assign middle_word = pix_y[0] ? lb0_word : lb1_word;
  assign upper_pair  = upper_word[{pair_phase, 4'd0} +: 16];
  assign middle_pair = middle_word[{pair_phase, 4'd0} +: 16];

  // vertical [1 2 1] and [-1 0 1]
  assign smooth_even = {2'b00, upper_pair[7:0]} + {1'b0, middle_pair[7:0], 1'b0} + {2'b00, pix_data[7:0]};
  assign smooth_odd  = {2'b00, upper_pair[15:8]} + {1'b0, middle_pair[15:8], 1'b0} + {2'b00, pix_data[15:8]};
  assign diff_even   = {1'b0, pix_data[7:0]} - {1'b0, upper_pair[7:0]};
  assign diff_odd    = {1'b0, pix_data[15:8]} - {1'b0, upper_pair[15:8]};

  // ---------------------------------------------------------------- row position
  logic [10:0] row;
  logic [7:0]  tile_row;
  logic        row_valid;
  logic        row_zero;
  logic        row_first;
  logic        row_last;

  assign row       = pix_y - 11'd1;
  assign tile_row  = row[10:3];
  assign row_valid = (pix_y != 11'd0);
  assign row_zero  = (pix_y == 11'd1);
  assign row_first = (row[2:0] == 3'd0);
  assign row_last  = (row[2:0] == 3'd7) | pix_last_line;

  // ==========================================================================
  // Window
  // ==========================================================================

  // Five columns of terms, newest at index 0. Pair k in the window gives the
  // gradient of columns 2k-2 and 2k-1. The window also shifts in the cycle
  // after the last pair of a line, so the flush slot sees columns W-3..W-1.
  logic                window_valid;
  logic                window_sof;
  logic                window_abort;
  logic                window_clk;
  logic                window_shift;
  logic [4:0][9:0]     window_smooth;
  logic [4:0][8:0]     window_diff;
  logic [9:0]          window_x;
  logic                window_line_end;
  logic                window_last_word;
  logic                window_row_valid;
  logic                window_row_zero;
  logic [7:0]          window_tile_row;
  logic                window_row_first;
  logic                window_row_last;
  logic                window_last_line;

  assign window_shift = pix_valid | (window_valid & window_line_end);

  rpe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_smooth    <= '0;
      window_diff      <= '0;
      window_x         <= '0;
      window_line_end  <= 1'b0;
      window_last_word <= 1'b0;
      window_row_valid <= 1'b0;
      window_row_zero  <= 1'b0;
      window_tile_row  <= '0;
      window_row_first <= 1'b0;
      window_row_last  <= 1'b0;
      window_last_line <= 1'b0;
    end else begin
      window_smooth    <= {window_smooth[2:0], smooth_even, smooth_odd};
      window_diff      <= {window_diff[2:0], diff_even, diff_odd};
      window_x         <= pix_x;
      window_line_end  <= pix_line_end;
      window_last_word <= pix_last_word;
      window_row_valid <= row_valid;
      window_row_zero  <= row_zero;
      window_tile_row  <= tile_row;
      window_row_first <= row_first;
      window_row_last  <= row_last;
      window_last_line <= pix_last_line;
    end
  end

  // ---------------------------------------------------------------- slot control
  // The flush slot and the start and abort markers take the slot after their
  // own pair, which never carries a gradient pair of its own.
  logic flush_pending;
  logic sof_pending;
  logic abort_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid  <= 1'b0;
      window_sof    <= 1'b0;
      window_abort  <= 1'b0;
      flush_pending <= 1'b0;
      sof_pending   <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      window_valid  <= pix_valid;
      window_sof    <= pix_sof;
      window_abort  <= pix_abort;
      flush_pending <= window_valid & window_line_end & window_row_valid;
      sof_pending   <= window_sof;
      abort_pending <= window_abort;
    end
  end

  // ==========================================================================
  // Sobel
  // ==========================================================================

  // {negative, magnitude} of the horizontal difference of two smoothed columns
  function automatic logic [10:0] delta_x(input logic [9:0] right, input logic [9:0] left);
    if (right >= left) begin
      return {1'b0, right - left};
    end
    return {1'b1, left - right};
  endfunction

  // {negative, magnitude} of the horizontal [1 2 1] sum of three differences
  function automatic logic [10:0] delta_y(input logic [8:0] left, input logic [8:0] centre,
                                          input logic [8:0] right);
    logic [10:0] total;
    total = {{2{left[8]}}, left} + {centre[8], centre, 1'b0} + {{2{right[8]}}, right};
    if (total[10]) begin
      return {1'b1, 10'(-total)};
    end
    return {1'b0, total[9:0]};
  endfunction

  logic        regular;
  logic        slot_valid;
  logic        row_zero_now;
  logic        zero_even;
  logic        zero_odd;
  logic [10:0] delta_x_even;
  logic [10:0] delta_x_odd;
  logic [10:0] delta_y_even;
  logic [10:0] delta_y_odd;

  assign regular      = window_valid & window_row_valid & (window_x != 10'd0);
  assign slot_valid   = regular | flush_pending;
  assign delta_x_even = delta_x(window_smooth[2], window_smooth[4]);
  assign delta_x_odd  = delta_x(window_smooth[1], window_smooth[3]);
  assign delta_y_even = delta_y(window_diff[4], window_diff[3], window_diff[2]);
  assign delta_y_odd  = delta_y(window_diff[3], window_diff[2], window_diff[1]);

  // ---------------------------------------------------------------- frame border
  logic       sobel_clk;
  logic       sobel_valid;
  logic       sobel_sof;
  logic       sobel_abort;
  logic [9:0] sobel_mag_x_even;
  logic [9:0] sobel_mag_x_odd;
  logic [9:0] sobel_mag_y_even;
  logic [9:0] sobel_mag_y_odd;
  logic [1:0] sobel_neg_x;
  logic [1:0] sobel_neg_y;
  logic [9:0] sobel_pair;
  logic       sobel_row_zero;
  logic [7:0] sobel_tile_row;
  logic       sobel_row_first;
  logic       sobel_row_last;
  logic       sobel_last_line;
  logic       sobel_last_col;
  logic       sobel_row_end;

  // flush slot keeps the row fields of the pair before it
  assign row_zero_now = flush_pending ? sobel_row_zero : window_row_zero;
  assign zero_even    = row_zero_now | (~flush_pending & (window_x == 10'd1));
  assign zero_odd     = row_zero_now | flush_pending;

  rpe_clock_gate u_sobel_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (sobel_clk)
  );

  always_ff @(posedge sobel_clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel_mag_x_even <= '0;
      sobel_mag_x_odd  <= '0;
      sobel_mag_y_even <= '0;
      sobel_mag_y_odd  <= '0;
      sobel_neg_x      <= '0;
      sobel_neg_y      <= '0;
      sobel_pair       <= '0;
      sobel_row_zero   <= 1'b0;
      sobel_tile_row   <= '0;
      sobel_row_first  <= 1'b0;
      sobel_row_last   <= 1'b0;
      sobel_last_line  <= 1'b0;
      sobel_last_col   <= 1'b0;
      sobel_row_end    <= 1'b0;
    end else begin
      sobel_mag_x_even <= zero_even ? 10'd0 : delta_x_even[9:0];
      sobel_mag_x_odd  <= zero_odd ? 10'd0 : delta_x_odd[9:0];
      sobel_mag_y_even <= zero_even ? 10'd0 : delta_y_even[9:0];
      sobel_mag_y_odd  <= zero_odd ? 10'd0 : delta_y_odd[9:0];
      sobel_neg_x      <= {~zero_odd & delta_x_odd[10], ~zero_even & delta_x_even[10]};
      sobel_neg_y      <= {~zero_odd & delta_y_odd[10], ~zero_even & delta_y_even[10]};
      sobel_pair       <= flush_pending ? sobel_pair + 10'd1 : window_x - 10'd1;
      sobel_row_zero   <= row_zero_now;
      sobel_tile_row   <= flush_pending ? sobel_tile_row : window_tile_row;
      sobel_row_first  <= flush_pending ? sobel_row_first : window_row_first;
      sobel_row_last   <= flush_pending ? sobel_row_last : window_row_last;
      sobel_last_line  <= flush_pending ? sobel_last_line : window_last_line;
      sobel_last_col   <= flush_pending | (window_last_word & (window_x[1:0] != 2'd0));
      sobel_row_end    <= flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(flush_pending && regular)) else $error("flush slot meets a gradient pair");
    assert (!(slot_valid && (sof_pending || abort_pending))) else $error("marker slot meets a gradient pair");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel_valid <= 1'b0;
      sobel_sof   <= 1'b0;
      sobel_abort <= 1'b0;
    end else begin
      sobel_valid <= slot_valid;
      sobel_sof   <= sof_pending;
      sobel_abort <= abort_pending;
    end
  end

  // ==========================================================================
  // Edge test and orientation
  // ==========================================================================

  // The threshold is taken from the frame settings when the start marker
  // passes. A newer start can only have reached the pixel input if this frame
  // ended within three pairs, before any gradient of it exists.
  logic [10:0] edge_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_threshold <= '0;
    end else if (sobel_sof) begin
      edge_threshold <= frame_edge_thr;
    end
  end

  function automatic logic edge_test(input logic [9:0] mag_x, input logic [9:0] mag_y,
                                     input logic [10:0] threshold);
    return ({1'b0, mag_x} + {1'b0, mag_y}) >= threshold;
  endfunction

  function automatic logic [1:0] orientation(input logic [9:0] mag_x, input logic [9:0] mag_y,
                                             input logic neg_x, input logic neg_y);
    logic [12:0] five_x;
    logic [12:0] five_y;
    five_x = {1'b0, mag_x, 2'b00} + {3'b000, mag_x};
    five_y = {1'b0, mag_y, 2'b00} + {3'b000, mag_y};
    if (five_y <= {2'b00, mag_x, 1'b0}) begin
      return 2'd0;
    end
    if (five_x <= {2'b00, mag_y, 1'b0}) begin
      return 2'd2;
    end
    if (neg_x == neg_y) begin
      return 2'd1;
    end
    return 2'd3;
  endfunction

  // ---------------------------------------------------------------- output
  logic output_clk;

  rpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sobel_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The frame's last row H-1 has zero gradient, so when every pixel is an
  // edge its pixels are counted with row H-2 through grad_extra.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_mag_x     <= '0;
      grad_mag_y     <= '0;
      grad_neg       <= '0;
      grad_edge      <= '0;
      grad_bin       <= '0;
      grad_extra     <= 1'b0;
      grad_pair      <= '0;
      grad_tile_row  <= '0;
      grad_row_first <= 1'b0;
      grad_row_last  <= 1'b0;
      grad_last_col  <= 1'b0;
      grad_row_end   <= 1'b0;
      grad_frame_end <= 1'b0;
    end else begin
      grad_mag_x     <= {sobel_mag_x_odd, sobel_mag_x_even};
      grad_mag_y     <= {sobel_mag_y_odd, sobel_mag_y_even};
      grad_neg       <= sobel_neg_x ^ sobel_neg_y;
      grad_edge      <= {edge_test(sobel_mag_x_odd, sobel_mag_y_odd, edge_threshold),
                         edge_test(sobel_mag_x_even, sobel_mag_y_even, edge_threshold)};
      grad_bin       <= {orientation(sobel_mag_x_odd, sobel_mag_y_odd, sobel_neg_x[1], sobel_neg_y[1]),
                         orientation(sobel_mag_x_even, sobel_mag_y_even, sobel_neg_x[0], sobel_neg_y[0])};
      grad_extra     <= sobel_last_line & (edge_threshold == 11'd0);
      grad_pair      <= sobel_pair;
      grad_tile_row  <= sobel_tile_row;
      grad_row_first <= sobel_row_first;
      grad_row_last  <= sobel_row_last;
      grad_last_col  <= sobel_last_col;
      grad_row_end   <= sobel_row_end;
      grad_frame_end <= sobel_row_end & sobel_last_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
      grad_sof   <= 1'b0;
      grad_abort <= 1'b0;
    end else begin
      grad_valid <= sobel_valid;
      grad_sof   <= sobel_sof;
      grad_abort <= sobel_abort;
    end
  end

endmodule
