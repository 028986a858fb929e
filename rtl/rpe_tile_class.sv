// ============================================================================
// rpe_tile_class.sv : tile class and score from tensor and histogram
// ============================================================================

module rpe_tile_class
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // finished tiles
  input  logic        acc_tile_valid,
  input  logic        acc_sof,
  input  logic        acc_abort,
  input  logic [20:0] acc_sxx,
  input  logic [20:0] acc_syy,
  input  logic [20:0] acc_sxy,
  input  logic [27:0] acc_hist,
  input  logic [7:0]  acc_tile_row,
  input  logic [7:0]  acc_tile_col,
  input  logic        acc_row_end,
  input  logic        acc_frame_end,

  // frame settings
  input  logic [15:0] frame_energy_min,
  input  logic [6:0]  frame_edge_min,
  input  logic [3:0]  frame_coh_min,
  input  logic [3:0]  frame_par_min,
  input  logic [3:0]  frame_mat_min,

  // tiles to the region merger
  output logic        tile_valid,
  output logic [7:0]  tile_row,
  output logic [7:0]  tile_col,
  output logic [1:0]  tile_class,
  output logic [15:0] tile_score,
  output logic [3:0]  tile_sector,
  output logic        tile_row_end,
  output logic        tile_frame_end,
  output logic        frame_abort
);

  // A tile spends eight cycles here and the next one arrives four or more
  // cycles later. Each holding register below is read within four cycles of
  // its load, and the one squarer takes its operands in cycles 3 to 5.

  // ---------------------------------------------------------------- stage flags
  logic [7:1] stage_valid;
  logic [7:1] stage_sof;
  logic [7:1] stage_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sof   <= '0;
      stage_abort <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], acc_tile_valid};
      stage_sof   <= {stage_sof[6:1], acc_sof};
      stage_abort <= {stage_abort[6:1], acc_abort};
    end
  end

  always_ff @(posedge clk) begin
    assert (!(acc_tile_valid && (stage_valid[3:1] != 3'd0))) else $error("tiles closer than four cycles");
  end

  // ---------------------------------------------------------------- frame thresholds
  // Loaded when the start marker leaves, after the last tile of the frame
  // before has used the old values in cycles 4 and 5.
  logic        threshold_clk;
  logic [15:0] energy_min;
  logic [6:0]  edge_min;
  logic [3:0]  coh_min;
  logic [3:0]  par_min;
  logic [3:0]  mat_min;

  rpe_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (stage_sof[7]),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_min <= RESET_ENERGY_MIN;
      edge_min   <= RESET_EDGE_MIN;
      coh_min    <= RESET_COH_MIN;
      par_min    <= RESET_PAR_MIN;
      mat_min    <= RESET_MAT_MIN;
    end else begin
      energy_min <= frame_energy_min;
      edge_min   <= frame_edge_min;
      coh_min    <= frame_coh_min;
      par_min    <= frame_par_min;
      mat_min    <= frame_mat_min;
    end
  end

  // ==========================================================================
  // Cycle 0: energy, scale and histogram summary
  // ==========================================================================

  logic [20:0] sum;
  logic [3:0]  scale;
  logic [6:0]  h0;
  logic [6:0]  h1;
  logic [6:0]  h2;
  logic [6:0]  h3;
  logic [6:0]  pair02;
  logic [6:0]  pair13;
  logic [6:0]  max01;
  logic [6:0]  max23;
  logic [6:0]  hist_max;
  logic [6:0]  edges;
  logic [6:0]  par_sum;
  logic [6:0]  par_min_count;

  assign sum = acc_sxx + acc_syy;

  // scale = max(0, bitlen(sum) - 12)
  always_comb begin
    scale = 4'd0;
    for (int i = 12; i < 21; i++) begin
      if (sum[i]) begin
        scale = 4'(i - 11);
      end
    end
  end

  assign h0       = acc_hist[6:0];
  assign h1       = acc_hist[13:7];
  assign h2       = acc_hist[20:14];
  assign h3       = acc_hist[27:21];
  assign pair02   = h0 + h2;
  assign pair13   = h1 + h3;
  assign edges    = pair02 + pair13;
  assign max01    = (h0 >= h1) ? h0 : h1;
  assign max23    = (h2 >= h3) ? h2 : h3;
  assign hist_max = (max01 >= max23) ? max01 : max23;

  always_comb begin
    if (pair02 >= pair13) begin
      par_sum       = pair02;
      par_min_count = (h0 <= h2) ? h0 : h2;
    end else begin
      par_sum       = pair13;
      par_min_count = (h1 <= h3) ? h1 : h3;
    end
  end

  logic        first_clk;
  logic [20:0] first_sxx;
  logic [20:0] first_syy;
  logic [20:0] first_sxy;
  logic [3:0]  first_scale;
  logic [15:0] first_energy;
  logic [6:0]  first_edges;
  logic [6:0]  first_max;
  logic [6:0]  first_par_sum;
  logic [6:0]  first_par_min;
  logic [7:0]  first_row;
  logic [7:0]  first_col;
  logic        first_row_end;
  logic        first_frame_end;

  rpe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (acc_tile_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sxx       <= '0;
      first_syy       <= '0;
      first_sxy       <= '0;
      first_scale     <= '0;
      first_energy    <= '0;
      first_edges     <= '0;
      first_max       <= '0;
      first_par_sum   <= '0;
      first_par_min   <= '0;
      first_row       <= '0;
      first_col       <= '0;
      first_row_end   <= 1'b0;
      first_frame_end <= 1'b0;
    end else begin
      first_sxx       <= acc_sxx;
      first_syy       <= acc_syy;
      first_sxy       <= acc_sxy;
      first_scale     <= scale;
      first_energy    <= sum[20:5];
      first_edges     <= edges;
      first_max       <= hist_max;
      first_par_sum   <= par_sum;
      first_par_min   <= par_min_count;
      first_row       <= acc_tile_row;
      first_col       <= acc_tile_col;
      first_row_end   <= acc_row_end;
      first_frame_end <= acc_frame_end;
    end
  end

  // ==========================================================================
  // Cycle 1: scaled tensor
  // ==========================================================================

  logic        scaled_clk;
  logic [11:0] scaled_a;
  logic [11:0] scaled_b;
  logic [12:0] scaled_xy;

  // a, b, a + b and |xy| are below 2^12 because sum >> scale is.
  rpe_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_a  <= '0;
      scaled_b  <= '0;
      scaled_xy <= '0;
    end else begin
      scaled_a  <= 12'(first_sxx >> first_scale);
      scaled_b  <= 12'(first_syy >> first_scale);
      scaled_xy <= 13'($signed(first_sxy) >>> first_scale);
    end
  end

  // ==========================================================================
  // Cycle 2: squarer operands
  // ==========================================================================

  logic [11:0] total;
  logic [11:0] diff_mag;
  logic [11:0] xy_mag;

  assign total    = scaled_a + scaled_b;
  assign diff_mag = (scaled_a >= scaled_b) ? scaled_a - scaled_b : scaled_b - scaled_a;
  assign xy_mag   = scaled_xy[12] ? 12'(-scaled_xy) : scaled_xy[11:0];

  // (a + b) first, then xy and (a - b)
  logic        wait_clk;
  logic [11:0] xy_wait;
  logic [11:0] diff_wait;
  logic        operand_clk;
  logic [11:0] operand;

  rpe_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      xy_wait   <= '0;
      diff_wait <= '0;
    end else begin
      xy_wait   <= xy_mag;
      diff_wait <= diff_mag;
    end
  end

  rpe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|stage_valid[4:2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else if (stage_valid[2]) begin
      operand <= total;
    end else if (stage_valid[3]) begin
      operand <= xy_wait;
    end else begin
      operand <= diff_wait;
    end
  end

  // ==========================================================================
  // Cycles 3 to 6: shared squarer
  // ==========================================================================

  // squares ready in cycles 5, 6 and 7
  logic        half_clk;
  logic [17:0] half_low;
  logic [17:0] half_high;
  logic        square_clk;
  logic [23:0] square;

  rpe_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (|stage_valid[5:3]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_low  <= '0;
      half_high <= '0;
    end else begin
      half_low  <= 18'(operand) * 18'(operand[5:0]);
      half_high <= 18'(operand) * 18'(operand[11:6]);
    end
  end

  rpe_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (|stage_valid[6:4]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= {6'd0, half_low} + {half_high, 6'd0};
    end
  end

  // ---------------------------------------------------------------- coherence terms
  // coherent = 16 (a - b)^2 >= coh_min (a + b)^2 - 64 xy^2
  logic               coh_clk;
  logic [27:0]        coh_den;
  logic               excess_clk;
  logic signed [31:0] coh_excess;
  logic signed [31:0] coh_num;
  logic               coherent;

  rpe_clock_gate u_coh_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (coh_clk)
  );

  // sum of four shifted copies
  always_ff @(posedge coh_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_den <= '0;
    end else begin
      coh_den <= ({4'd0, square} & {28{coh_min[0]}})
               + ({3'd0, square, 1'b0} & {28{coh_min[1]}})
               + ({2'd0, square, 2'd0} & {28{coh_min[2]}})
               + ({1'd0, square, 3'd0} & {28{coh_min[3]}});
    end
  end

  rpe_clock_gate u_excess_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (excess_clk)
  );

  always_ff @(posedge excess_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_excess <= '0;
    end else begin
      coh_excess <= {4'd0, coh_den} - {2'd0, square, 6'd0};
    end
  end

  assign coh_num  = {4'd0, square, 4'd0};
  assign coherent = (coh_num >= coh_excess);

  // ==========================================================================
  // Cycle 4: threshold tests and scores
  // ==========================================================================

  logic [10:0] par_need;
  logic [10:0] mat_need;
  logic [12:0] bar_product;
  logic [12:0] mat_product;
  logic        below_min;
  logic        par_ok;
  logic        mat_ok;
  logic [15:0] bar_score;
  logic [15:0] mat_score;

  assign par_need    = 11'(par_min) * 11'(first_edges);
  assign mat_need    = 11'(mat_min) * 11'(first_edges);
  assign bar_product = 13'(first_edges) * 13'(first_max);
  assign mat_product = 13'(first_edges) * 13'(first_par_sum);
  assign below_min   = (first_energy < energy_min) | (first_edges < edge_min);
  assign par_ok      = {first_max, 4'd0} >= par_need;
  assign mat_ok      = ({first_par_sum, 4'd0} >= mat_need) & ({first_par_min, 3'd0} >= {3'd0, first_edges});
  assign bar_score   = bar_product[12] ? 16'hffff : {bar_product[11:0], 4'd0};
  assign mat_score   = mat_product[12] ? 16'hffff : {mat_product[11:0], 4'd0};

  logic        test_clk;
  logic        test_below_min;
  logic        test_par_ok;
  logic        test_mat_ok;
  logic [15:0] test_bar_score;
  logic [15:0] test_mat_score;
  logic [7:0]  test_row;
  logic [7:0]  test_col;
  logic        test_row_end;
  logic        test_frame_end;

  rpe_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_below_min <= 1'b0;
      test_par_ok    <= 1'b0;
      test_mat_ok    <= 1'b0;
      test_bar_score <= '0;
      test_mat_score <= '0;
      test_row       <= '0;
      test_col       <= '0;
      test_row_end   <= 1'b0;
      test_frame_end <= 1'b0;
    end else begin
      test_below_min <= below_min;
      test_par_ok    <= par_ok;
      test_mat_ok    <= mat_ok;
      test_bar_score <= bar_score;
      test_mat_score <= mat_score;
      test_row       <= first_row;
      test_col       <= first_col;
      test_row_end   <= first_row_end;
      test_frame_end <= first_frame_end;
    end
  end

  // ==========================================================================
  // Cycle 7: class and output
  // ==========================================================================

  logic [1:0]  class_next;
  logic [15:0] score_next;

  always_comb begin
    if (test_below_min) begin
      class_next = CLASS_NONE;
      score_next = '0;
    end else if (coherent & test_par_ok) begin
      class_next = CLASS_BAR;
      score_next = test_bar_score;
    end else if (test_mat_ok) begin
      class_next = CLASS_MATRIX;
      score_next = test_mat_score;
    end else begin
      class_next = CLASS_CLUTTER;
      score_next = '0;
    end
  end

  logic output_clk;

  rpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_row       <= '0;
      tile_col       <= '0;
      tile_class     <= CLASS_NONE;
      tile_score     <= '0;
      tile_row_end   <= 1'b0;
      tile_frame_end <= 1'b0;
    end else begin
      tile_row       <= test_row;
      tile_col       <= test_col;
      tile_class     <= class_next;
      tile_score     <= score_next;
      tile_row_end   <= test_row_end;
      tile_frame_end <= test_frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid  <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      tile_valid  <= stage_valid[7];
      frame_abort <= stage_abort[7];
    end
  end

  assign tile_sector = 4'd0;

endmodule
