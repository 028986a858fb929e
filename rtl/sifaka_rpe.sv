// ============================================================================
// sifaka_rpe.sv : code region proposal engine, top level
// ============================================================================

module sifaka_rpe
  import rpe_pkg::*;
#(
  parameter int RANK_DEPTH = 16
)(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  // pixel input
  input  logic [15:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,

  // candidates
  output logic [63:0] m_axis_cand_tdata,
  output logic        m_axis_cand_tvalid,
  input  logic        m_axis_cand_tready,
  output logic        m_axis_cand_tlast,
  output logic        irq_frame_done,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------- resets
  logic core_rst_port_n;
  logic core_rst_n;
  logic apb_rst_port_n;
  logic apb_rst_n;

  rpe_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_port_n (core_rst_port_n),
    .rst_core_n (core_rst_n)
  );

  rpe_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n_in   (apb_presetn),
    .test_mode  (test_mode),
    .rst_port_n (apb_rst_port_n),
    .rst_core_n (apb_rst_n)
  );

  // ---------------------------------------------------------------- register block
  logic [SET_WIDTH-1:0] staged_set;
  logic                 commit;
  logic                 commit_ready;
  logic [7:0]           list_ack;
  logic                 ack_write;
  logic [3:0]           ack_clear;
  logic                 status_wait;
  logic [3:0]           status_index;
  logic                 status_done;
  logic                 status_valid;
  logic [31:0]          status_data;
  logic                 core_up_sync;
  logic                 set_busy;
  logic                 ack_busy;

  rpe_apb_regs u_apb_regs (
    .clk          (apb_pclk),
    .rst_n        (apb_rst_n),
    .rst_port_n   (apb_rst_port_n),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .staged_set   (staged_set),
    .commit       (commit),
    .commit_ready (commit_ready),
    .list_ack     (list_ack),
    .ack_write    (ack_write),
    .ack_clear    (ack_clear),
    .status_wait  (status_wait),
    .status_index (status_index),
    .status_done  (status_done),
    .status_valid (status_valid),
    .status_data  (status_data),
    .core_up      (core_up_sync),
    .set_busy     (set_busy),
    .ack_busy     (ack_busy)
  );

  // ---------------------------------------------------------------- crossings
  logic                 ev_frame_start;
  logic                 ev_frame_abort;
  logic                 ev_tile_dropped;
  logic                 ev_region_dropped;
  logic                 ev_frame_lost;
  logic                 list_busy;
  logic [7:0]           lists_done;
  logic [SET_WIDTH-1:0] set_pending;
  logic                 set_valid;
  logic [7:0]           lists_acked;

  rpe_cdc u_cdc (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_rst_port_n    (apb_rst_port_n),
    .staged_set        (staged_set),
    .commit            (commit),
    .commit_ready      (commit_ready),
    .list_ack          (list_ack),
    .ack_write         (ack_write),
    .ack_clear         (ack_clear),
    .status_wait       (status_wait),
    .status_index      (status_index),
    .status_done       (status_done),
    .status_valid      (status_valid),
    .status_data       (status_data),
    .core_up_sync      (core_up_sync),
    .set_busy          (set_busy),
    .ack_busy          (ack_busy),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ev_frame_start    (ev_frame_start),
    .ev_frame_abort    (ev_frame_abort),
    .ev_tile_dropped   (ev_tile_dropped),
    .ev_region_dropped (ev_region_dropped),
    .ev_frame_lost     (ev_frame_lost),
    .list_busy         (list_busy),
    .lists_done        (lists_done),
    .set_pending       (set_pending),
    .set_valid         (set_valid),
    .lists_acked       (lists_acked)
  );

  // ---------------------------------------------------------------- pixel input
  logic [SET_WIDTH-1:0] frame_set;
  logic                 pix_valid;
  logic                 pix_sof;
  logic                 pix_abort;
  logic [15:0]          pix_data;
  logic [9:0]           pix_x;
  logic [10:0]          pix_y;
  logic                 pix_line_end;
  logic                 pix_last_word;
  logic                 pix_last_line;

  rpe_pixel_in u_pixel_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_port_n        (core_rst_port_n),
    .scan_en           (scan_en),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .set_pending       (set_pending),
    .set_valid         (set_valid),
    .frame_set         (frame_set),
    .ev_frame_start    (ev_frame_start),
    .ev_frame_abort    (ev_frame_abort),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_abort         (pix_abort),
    .pix_data          (pix_data),
    .pix_x             (pix_x),
    .pix_y             (pix_y),
    .pix_line_end      (pix_line_end),
    .pix_last_word     (pix_last_word),
    .pix_last_line     (pix_last_line)
  );

  // ---------------------------------------------------------------- gradient
  logic        grad_valid;
  logic        grad_sof;
  logic        grad_abort;
  logic [19:0] grad_mag_x;
  logic [19:0] grad_mag_y;
  logic [1:0]  grad_neg;
  logic [1:0]  grad_edge;
  logic [3:0]  grad_bin;
  logic        grad_extra;
  logic [9:0]  grad_pair;
  logic [7:0]  grad_tile_row;
  logic        grad_row_first;
  logic        grad_row_last;
  logic        grad_last_col;
  logic        grad_row_end;
  logic        grad_frame_end;

  rpe_gradient u_gradient (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_abort      (pix_abort),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_line_end   (pix_line_end),
    .pix_last_word  (pix_last_word),
    .pix_last_line  (pix_last_line),
    .frame_edge_thr (frame_set[SET_EDGE_THR_LSB +: 11]),
    .grad_valid     (grad_valid),
    .grad_sof       (grad_sof),
    .grad_abort     (grad_abort),
    .grad_mag_x     (grad_mag_x),
    .grad_mag_y     (grad_mag_y),
    .grad_neg       (grad_neg),
    .grad_edge      (grad_edge),
    .grad_bin       (grad_bin),
    .grad_extra     (grad_extra),
    .grad_pair      (grad_pair),
    .grad_tile_row  (grad_tile_row),
    .grad_row_first (grad_row_first),
    .grad_row_last  (grad_row_last),
    .grad_last_col  (grad_last_col),
    .grad_row_end   (grad_row_end),
    .grad_frame_end (grad_frame_end)
  );

  // ---------------------------------------------------------------- tile accumulator
  logic        acc_tile_valid;
  logic        acc_sof;
  logic        acc_abort;
  logic [20:0] acc_sxx;
  logic [20:0] acc_syy;
  logic [20:0] acc_sxy;
  logic [27:0] acc_hist;
  logic [7:0]  acc_tile_row;
  logic [7:0]  acc_tile_col;
  logic        acc_row_end;
  logic        acc_frame_end;

  rpe_tile_accum u_tile_accum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .grad_valid     (grad_valid),
    .grad_sof       (grad_sof),
    .grad_abort     (grad_abort),
    .grad_mag_x     (grad_mag_x),
    .grad_mag_y     (grad_mag_y),
    .grad_neg       (grad_neg),
    .grad_edge      (grad_edge),
    .grad_bin       (grad_bin),
    .grad_extra     (grad_extra),
    .grad_pair      (grad_pair),
    .grad_tile_row  (grad_tile_row),
    .grad_row_first (grad_row_first),
    .grad_row_last  (grad_row_last),
    .grad_last_col  (grad_last_col),
    .grad_row_end   (grad_row_end),
    .grad_frame_end (grad_frame_end),
    .acc_tile_valid (acc_tile_valid),
    .acc_sof        (acc_sof),
    .acc_abort      (acc_abort),
    .acc_sxx        (acc_sxx),
    .acc_syy        (acc_syy),
    .acc_sxy        (acc_sxy),
    .acc_hist       (acc_hist),
    .acc_tile_row   (acc_tile_row),
    .acc_tile_col   (acc_tile_col),
    .acc_row_end    (acc_row_end),
    .acc_frame_end  (acc_frame_end)
  );

  // ---------------------------------------------------------------- tile classifier
  logic        tile_valid;
  logic [7:0]  tile_row;
  logic [7:0]  tile_col;
  logic [1:0]  tile_class;
  logic [15:0] tile_score;
  logic [3:0]  tile_sector;
  logic        tile_row_end;
  logic        tile_frame_end;
  logic        frame_abort;

  rpe_tile_class u_tile_class (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .acc_tile_valid   (acc_tile_valid),
    .acc_sof          (acc_sof),
    .acc_abort        (acc_abort),
    .acc_sxx          (acc_sxx),
    .acc_syy          (acc_syy),
    .acc_sxy          (acc_sxy),
    .acc_hist         (acc_hist),
    .acc_tile_row     (acc_tile_row),
    .acc_tile_col     (acc_tile_col),
    .acc_row_end      (acc_row_end),
    .acc_frame_end    (acc_frame_end),
    .frame_energy_min (frame_set[SET_ENERGY_MIN_LSB +: 16]),
    .frame_edge_min   (frame_set[SET_EDGE_MIN_LSB +: 7]),
    .frame_coh_min    (frame_set[SET_COH_MIN_LSB +: 4]),
    .frame_par_min    (frame_set[SET_PAR_MIN_LSB +: 4]),
    .frame_mat_min    (frame_set[SET_MAT_MIN_LSB +: 4]),
    .tile_valid       (tile_valid),
    .tile_row         (tile_row),
    .tile_col         (tile_col),
    .tile_class       (tile_class),
    .tile_score       (tile_score),
    .tile_sector      (tile_sector),
    .tile_row_end     (tile_row_end),
    .tile_frame_end   (tile_frame_end),
    .frame_abort      (frame_abort)
  );

  // ---------------------------------------------------------------- region merger
  logic        region_valid;
  logic [63:0] region_descriptor;
  logic [7:0]  region_first_col;
  logic        frame_done;
  logic        frame_incomplete;
  logic        frame_aborted;

  rpe_region_merge u_region_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_valid        (tile_valid),
    .tile_row          (tile_row),
    .tile_col          (tile_col),
    .tile_class        (tile_class),
    .tile_score        (tile_score),
    .tile_sector       (tile_sector),
    .tile_row_end      (tile_row_end),
    .tile_frame_end    (tile_frame_end),
    .frame_abort       (frame_abort),
    .region_valid      (region_valid),
    .region_descriptor (region_descriptor),
    .region_first_col  (region_first_col),
    .frame_done        (frame_done),
    .frame_incomplete  (frame_incomplete),
    .frame_aborted     (frame_aborted),
    .ev_tile_dropped   (ev_tile_dropped)
  );

  // ---------------------------------------------------------------- ranker
  logic        list_valid;
  logic [63:0] list_data;
  logic        list_last;
  logic        list_take;
  logic        list_accepted;

  rpe_ranker #(
    .RANK_DEPTH (RANK_DEPTH)
  ) u_ranker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .region_valid      (region_valid),
    .region_descriptor (region_descriptor),
    .region_first_col  (region_first_col),
    .frame_done        (frame_done),
    .frame_incomplete  (frame_incomplete),
    .frame_aborted     (frame_aborted),
    .list_valid        (list_valid),
    .list_data         (list_data),
    .list_last         (list_last),
    .list_take         (list_take),
    .list_accepted     (list_accepted),
    .ev_region_dropped (ev_region_dropped),
    .ev_frame_lost     (ev_frame_lost),
    .list_busy         (list_busy)
  );

  // ---------------------------------------------------------------- candidate output
  rpe_cand_out u_cand_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_port_n         (core_rst_port_n),
    .scan_en            (scan_en),
    .list_valid         (list_valid),
    .list_data          (list_data),
    .list_last          (list_last),
    .list_take          (list_take),
    .list_accepted      (list_accepted),
    .m_axis_cand_tdata  (m_axis_cand_tdata),
    .m_axis_cand_tvalid (m_axis_cand_tvalid),
    .m_axis_cand_tready (m_axis_cand_tready),
    .m_axis_cand_tlast  (m_axis_cand_tlast),
    .irq_frame_done     (irq_frame_done),
    .lists_done         (lists_done),
    .lists_acked        (lists_acked)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement, which drives these outputs.
  assign scan_out = 8'h00;

endmodule
