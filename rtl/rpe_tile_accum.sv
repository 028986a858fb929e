// ============================================================================
// rpe_tile_accum.sv : tile structure tensor and orientation histogram
// ============================================================================

module rpe_tile_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // gradient pairs
  input  logic        grad_valid,
  input  logic        grad_sof,
  input  logic        grad_abort,
  input  logic [19:0] grad_mag_x,
  input  logic [19:0] grad_mag_y,
  input  logic [1:0]  grad_neg,
  input  logic [1:0]  grad_edge,
  input  logic [3:0]  grad_bin,
  input  logic        grad_extra,
  input  logic [9:0]  grad_pair,
  input  logic [7:0]  grad_tile_row,
  input  logic        grad_row_first,
  input  logic        grad_row_last,
  input  logic        grad_last_col,
  input  logic        grad_row_end,
  input  logic        grad_frame_end,

  // finished tiles
  output logic        acc_tile_valid,
  output logic        acc_sof,
  output logic        acc_abort,
  output logic [20:0] acc_sxx,
  output logic [20:0] acc_syy,
  output logic [20:0] acc_sxy,
  output logic [27:0] acc_hist,
  output logic [7:0]  acc_tile_row,
  output logic [7:0]  acc_tile_col,
  output logic        acc_row_end,
  output logic        acc_frame_end
);

  // ==========================================================================
  // Products, first half
  // ==========================================================================

  function automatic logic [14:0] multiply_10x5(input logic [9:0] a, input logic [4:0] b);
    return 15'(a) * 15'(b);
  endfunction

  logic [1:0][9:0] mag_x;
  logic [1:0][9:0] mag_y;
  logic [2:0]      count0;
  logic [1:0]      count1;
  logic [1:0]      count2;
  logic [1:0]      count3;

  assign mag_x = grad_mag_x;
  assign mag_y = grad_mag_y;

  // edge counts of the pair by bin
  always_comb begin
    count0 = {1'b0, grad_extra, 1'b0};
    count1 = '0;
    count2 = '0;
    count3 = '0;
    for (int p = 0; p < 2; p++) begin
      if (grad_edge[p]) begin
        case (grad_bin[2*p +: 2])
          2'd0:    count0 = count0 + 3'd1;
          2'd1:    count1 = count1 + 2'd1;
          2'd2:    count2 = count2 + 2'd1;
          default: count3 = count3 + 2'd1;
        endcase
      end
    end
  end

  logic             product_clk;
  logic             product_valid;
  logic             product_sof;
  logic             product_abort;
  logic [1:0][14:0] xx_low;
  logic [1:0][14:0] xx_high;
  logic [1:0][14:0] yy_low;
  logic [1:0][14:0] yy_high;
  logic [1:0][14:0] xy_low;
  logic [1:0][14:0] xy_high;
  logic [1:0]       product_neg;
  logic [2:0]       product_count0;
  logic [1:0]       product_count1;
  logic [1:0]       product_count2;
  logic [1:0]       product_count3;
  logic [9:0]       product_pair;
  logic [7:0]       product_tile_row;
  logic             product_row_first;
  logic             product_row_last;
  logic             product_row_end;
  logic             product_frame_end;

  rpe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (grad_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      xx_low            <= '0;
      xx_high           <= '0;
      yy_low            <= '0;
      yy_high           <= '0;
      xy_low            <= '0;
      xy_high           <= '0;
      product_neg       <= '0;
      product_count0    <= '0;
      product_count1    <= '0;
      product_count2    <= '0;
      product_count3    <= '0;
      product_pair      <= '0;
      product_tile_row  <= '0;
      product_row_first <= 1'b0;
      product_row_last  <= 1'b0;
      product_row_end   <= 1'b0;
      product_frame_end <= 1'b0;
    end else begin
      xx_low[0]  <= multiply_10x5(mag_x[0], mag_x[0][4:0]);
      xx_high[0] <= multiply_10x5(mag_x[0], mag_x[0][9:5]);
      yy_low[0]  <= multiply_10x5(mag_y[0], mag_y[0][4:0]);
      yy_high[0] <= multiply_10x5(mag_y[0], mag_y[0][9:5]);
      xy_low[0]  <= multiply_10x5(mag_x[0], mag_y[0][4:0]);
      xy_high[0] <= multiply_10x5(mag_x[0], mag_y[0][9:5]);

      xx_low[1]  <= multiply_10x5(mag_x[1], mag_x[1][4:0]);
      xx_high[1] <= multiply_10x5(mag_x[1], mag_x[1][9:5]);
      yy_low[1]  <= multiply_10x5(mag_y[1], mag_y[1][4:0]);
      yy_high[1] <= multiply_10x5(mag_y[1], mag_y[1][9:5]);
      xy_low[1]  <= multiply_10x5(mag_x[1], mag_y[1][4:0]);
      xy_high[1] <= multiply_10x5(mag_x[1], mag_y[1][9:5]);
      product_neg       <= grad_neg;
      product_count0    <= count0;
      product_count1    <= count1;
      product_count2    <= count2;
      product_count3    <= count3;
      product_pair      <= grad_pair;
      product_tile_row  <= grad_tile_row;
      product_row_first <= grad_row_first;
      product_row_last  <= grad_row_last;
      product_row_end   <= grad_row_end;
      product_frame_end <= grad_frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_sof   <= 1'b0;
      product_abort <= 1'b0;
    end else begin
      product_valid <= grad_valid;
      product_sof   <= grad_sof;
      product_abort <= grad_abort;
    end
  end

  // ==========================================================================
  // Products, second half and scaling
  // ==========================================================================

  // Each product is divided by 64 and rounded toward minus infinity. A
  // negative cross term is formed as ~m plus a carry of 1 when the discarded
  // bits are zero, and the carry is added with the pair sum.
  function automatic logic [19:0] join_halves(input logic [14:0] low, input logic [14:0] high);
    return {5'b00000, low} + {high, 5'b00000};
  endfunction

  logic [1:0][19:0] xx_full;
  logic [1:0][19:0] yy_full;
  logic [1:0][19:0] xy_full;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      xx_full[p] = join_halves(xx_low[p], xx_high[p]);
      yy_full[p] = join_halves(yy_low[p], yy_high[p]);
      xy_full[p] = join_halves(xy_low[p], xy_high[p]);
    end
  end

  logic             term_clk;
  logic             term_valid;
  logic             term_sof;
  logic             term_abort;
  logic [1:0][13:0] term_xx;
  logic [1:0][13:0] term_yy;
  logic [1:0][14:0] term_xy;
  logic [1:0]       term_carry;
  logic [2:0]       term_count0;
  logic [1:0]       term_count1;
  logic [1:0]       term_count2;
  logic [1:0]       term_count3;
  logic [9:0]       term_pair;
  logic [7:0]       term_tile_row;
  logic             term_row_first;
  logic             term_row_last;
  logic             term_row_end;
  logic             term_frame_end;

  rpe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_xx        <= '0;
      term_yy        <= '0;
      term_xy        <= '0;
      term_carry     <= '0;
      term_count0    <= '0;
      term_count1    <= '0;
      term_count2    <= '0;
      term_count3    <= '0;
      term_pair      <= '0;
      term_tile_row  <= '0;
      term_row_first <= 1'b0;
      term_row_last  <= 1'b0;
      term_row_end   <= 1'b0;
      term_frame_end <= 1'b0;
    end else begin
      term_xx[0]    <= xx_full[0][19:6];
      term_yy[0]    <= yy_full[0][19:6];
      term_xy[0]    <= {1'b0, xy_full[0][19:6]} ^ {15{product_neg[0]}};
      term_carry[0] <= product_neg[0] & (xy_full[0][5:0] == 6'd0);

      term_xx[1]    <= xx_full[1][19:6];
      term_yy[1]    <= yy_full[1][19:6];
      term_xy[1]    <= {1'b0, xy_full[1][19:6]} ^ {15{product_neg[1]}};
      term_carry[1] <= product_neg[1] & (xy_full[1][5:0] == 6'd0);
      term_count0    <= product_count0;
      term_count1    <= product_count1;
      term_count2    <= product_count2;
      term_count3    <= product_count3;
      term_pair      <= product_pair;
      term_tile_row  <= product_tile_row;
      term_row_first <= product_row_first;
      term_row_last  <= product_row_last;
      term_row_end   <= product_row_end;
      term_frame_end <= product_frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_sof   <= 1'b0;
      term_abort <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_sof   <= product_sof;
      term_abort <= product_abort;
    end
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================

  logic        pair_clk;
  logic        pair_valid;
  logic        pair_sof;
  logic        pair_abort;
  logic [14:0] pair_xx;
  logic [14:0] pair_yy;
  logic [15:0] pair_xy;
  logic [2:0]  pair_count0;
  logic [1:0]  pair_count1;
  logic [1:0]  pair_count2;
  logic [1:0]  pair_count3;
  logic [9:0]  pair_index;
  logic [7:0]  pair_tile_row;
  logic        pair_row_first;
  logic        pair_row_last;
  logic        pair_row_end;
  logic        pair_frame_end;

  rpe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_xx        <= '0;
      pair_yy        <= '0;
      pair_xy        <= '0;
      pair_count0    <= '0;
      pair_count1    <= '0;
      pair_count2    <= '0;
      pair_count3    <= '0;
      pair_index     <= '0;
      pair_tile_row  <= '0;
      pair_row_first <= 1'b0;
      pair_row_last  <= 1'b0;
      pair_row_end   <= 1'b0;
      pair_frame_end <= 1'b0;
    end else begin
      pair_xx        <= {1'b0, term_xx[0]} + {1'b0, term_xx[1]};
      pair_yy        <= {1'b0, term_yy[0]} + {1'b0, term_yy[1]};
      pair_xy        <= {term_xy[0][14], term_xy[0]} + {term_xy[1][14], term_xy[1]}
                      + {15'd0, term_carry[0]} + {15'd0, term_carry[1]};
      pair_count0    <= term_count0;
      pair_count1    <= term_count1;
      pair_count2    <= term_count2;
      pair_count3    <= term_count3;
      pair_index     <= term_pair;
      pair_tile_row  <= term_tile_row;
      pair_row_first <= term_row_first;
      pair_row_last  <= term_row_last;
      pair_row_end   <= term_row_end;
      pair_frame_end <= term_frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_sof   <= 1'b0;
      pair_abort <= 1'b0;
    end else begin
      pair_valid <= term_valid;
      pair_sof   <= term_sof;
      pair_abort <= term_abort;
    end
  end

  // ==========================================================================
  // Tile memories
  // ==========================================================================

  // The word of the next tile column is fetched at the fourth pair of a column
  // as it enters, and the column is written back four cycles later, after the
  // pair has been accumulated. Fetches and stores are each at least four
  // cycles apart and never meet.
  logic [1:0] grad_phase;
  logic [7:0] grad_column;
  logic       fetch;
  logic [7:0] fetch_column;
  logic [1:0] pair_phase;
  logic [7:0] pair_column;
  logic       store;
  logic       tile_done;

  assign grad_phase   = grad_pair[1:0];
  assign grad_column  = grad_pair[9:2];
  assign fetch        = grad_valid & (grad_phase == 2'd3) & (grad_last_col ? ~grad_row_last : ~grad_row_first);
  assign fetch_column = grad_last_col ? 8'd0 : grad_column + 8'd1;
  assign pair_phase   = pair_index[1:0];
  assign pair_column  = pair_index[9:2];
  assign store        = pair_valid & (pair_phase == 2'd3) & ~pair_row_last;
  assign tile_done    = pair_valid & (pair_phase == 2'd3) & pair_row_last;

  logic       tensor_enable;
  logic       tensor_write;
  logic [7:0] tensor_address;
  logic       hist_enable;
  logic       hist_write;
  logic [7:0] hist_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tensor_enable  <= 1'b0;
      tensor_write   <= 1'b0;
      tensor_address <= '0;
      hist_enable    <= 1'b0;
      hist_write     <= 1'b0;
      hist_address   <= '0;
    end else begin
      tensor_enable  <= fetch | store;
      tensor_write   <= store;
      tensor_address <= store ? pair_column : fetch_column;
      hist_enable    <= fetch | store;
      hist_write     <= store;
      hist_address   <= store ? pair_column : fetch_column;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(fetch && store)) else $error("tile memory fetch and store in one cycle");
  end

  logic [63:0] tensor_read_data;
  logic [31:0] hist_read_data;
  logic [63:0] tensor_write_data;
  logic [31:0] hist_write_data;

  assign tensor_write_data = {1'b0, acc_sxy, acc_syy, acc_sxx};
  assign hist_write_data   = {4'b0000, acc_hist};

  rpe_sram_256x64 u_tensor (
    .clk        (clk),
    .enable     (tensor_enable),
    .write      (tensor_write),
    .address    (tensor_address),
    .write_data (tensor_write_data),
    .read_data  (tensor_read_data)
  );

  rpe_sram_256x32 u_hist (
    .clk        (clk),
    .enable     (hist_enable),
    .write      (hist_write),
    .address    (hist_address),
    .write_data (hist_write_data),
    .read_data  (hist_read_data)
  );

  logic [63:0] tensor_capture;
  logic [31:0] hist_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tensor_capture <= '0;
      hist_capture   <= '0;
    end else begin
      tensor_capture <= tensor_read_data;
      hist_capture   <= hist_read_data;
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic        column_start;
  logic        fetched;
  logic [20:0] base_xx;
  logic [20:0] base_yy;
  logic [20:0] base_xy;
  logic [27:0] base_hist;
  logic [20:0] next_xx;
  logic [20:0] next_yy;
  logic [20:0] next_xy;
  logic [27:0] next_hist;

  // first row of a tile row starts from zero
  assign column_start = (pair_phase == 2'd0);
  assign fetched      = column_start & ~pair_row_first;
  assign base_xx      = column_start ? (fetched ? tensor_capture[20:0] : 21'd0) : acc_sxx;
  assign base_yy      = column_start ? (fetched ? tensor_capture[41:21] : 21'd0) : acc_syy;
  assign base_xy      = column_start ? (fetched ? tensor_capture[62:42] : 21'd0) : acc_sxy;
  assign base_hist    = column_start ? (fetched ? hist_capture[27:0] : 28'd0) : acc_hist;

  assign next_xx = base_xx + {6'd0, pair_xx};
  assign next_yy = base_yy + {6'd0, pair_yy};
  assign next_xy = base_xy + {{5{pair_xy[15]}}, pair_xy};

  assign next_hist[6:0]   = base_hist[6:0] + {4'd0, pair_count0};
  assign next_hist[13:7]  = base_hist[13:7] + {5'd0, pair_count1};
  assign next_hist[20:14] = base_hist[20:14] + {5'd0, pair_count2};
  assign next_hist[27:21] = base_hist[27:21] + {5'd0, pair_count3};

  logic acc_clk;

  rpe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sxx       <= '0;
      acc_syy       <= '0;
      acc_sxy       <= '0;
      acc_hist      <= '0;
      acc_tile_row  <= '0;
      acc_tile_col  <= '0;
      acc_row_end   <= 1'b0;
      acc_frame_end <= 1'b0;
    end else begin
      acc_sxx       <= next_xx;
      acc_syy       <= next_yy;
      acc_sxy       <= next_xy;
      acc_hist      <= next_hist;
      acc_tile_row  <= pair_tile_row;
      acc_tile_col  <= pair_column;
      acc_row_end   <= pair_row_end;
      acc_frame_end <= pair_frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_tile_valid <= 1'b0;
      acc_sof        <= 1'b0;
      acc_abort      <= 1'b0;
    end else begin
      acc_tile_valid <= tile_done;
      acc_sof        <= pair_sof;
      acc_abort      <= pair_abort;
    end
  end

  // spare bits of a fetched word
  always_ff @(posedge clk) begin
    assert (!(pair_valid && fetched) || (tensor_capture[63] == 1'b0 && hist_capture[31:28] == 4'd0))
      else $error("tile memory word with spare bits set");
  end

endmodule
