// ============================================================================
// rpe_apb_regs.sv : APB3 register block
// ============================================================================

module rpe_apb_regs
  import rpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 scan_en,

  // APB3 slave. A transfer is taken on the first cycle psel is seen, so
  // penable is not needed. paddr[1:0] and pwdata[31:28] are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Settings crossing
  output logic [SET_WIDTH-1:0] staged_set,
  output logic                 commit,
  input  logic                 commit_ready,

  // List ack and clear crossing
  output logic [7:0]           list_ack,
  output logic                 ack_write,
  output logic [3:0]           ack_clear,

  // Status read crossing
  output logic                 status_wait,
  output logic [3:0]           status_index,
  input  logic                 status_done,
  input  logic                 status_valid,
  input  logic [31:0]          status_data,

  // Crossing state
  input  logic                 core_up,
  input  logic                 set_busy,
  input  logic                 ack_busy
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_FRAME_SIZE   = 10'h004;
  localparam logic [9:0] WORD_EDGE_THR     = 10'h005;
  localparam logic [9:0] WORD_TILE_THR     = 10'h006;
  localparam logic [9:0] WORD_SHAPE_THR    = 10'h007;
  localparam logic [9:0] WORD_COMMIT       = 10'h008;
  localparam logic [9:0] WORD_XFER_STATUS  = 10'h009;
  localparam logic [9:0] WORD_STATUS       = 10'h010;
  localparam logic [9:0] WORD_FRAME_COUNT  = 10'h011;
  localparam logic [9:0] WORD_DROP_COUNT   = 10'h012;
  localparam logic [9:0] WORD_LOST_COUNT   = 10'h013;
  localparam logic [9:0] WORD_LIST_ACK     = 10'h018;
  localparam logic [9:0] WORD_STATUS_CLEAR = 10'h019;

  localparam logic [31:0] ID_VALUE = 32'h5250_4541;

  // ---------------------------------------------------------------- decode
  logic [9:0] word;
  logic       sel_id;
  logic       sel_frame_size;
  logic       sel_edge_thr;
  logic       sel_tile_thr;
  logic       sel_shape_thr;
  logic       sel_commit;
  logic       sel_xfer_status;
  logic       sel_core;
  logic       sel_list_ack;
  logic       sel_status_clear;
  logic       mapped;
  logic       read_only;

  assign word             = apb_paddr[11:2];
  assign sel_id           = word == WORD_ID;
  assign sel_frame_size   = word == WORD_FRAME_SIZE;
  assign sel_edge_thr     = word == WORD_EDGE_THR;
  assign sel_tile_thr     = word == WORD_TILE_THR;
  assign sel_shape_thr    = word == WORD_SHAPE_THR;
  assign sel_commit       = word == WORD_COMMIT;
  assign sel_xfer_status  = word == WORD_XFER_STATUS;
  assign sel_core         = (word == WORD_STATUS) | (word == WORD_FRAME_COUNT) | (word == WORD_DROP_COUNT) | (word == WORD_LOST_COUNT);
  assign sel_list_ack     = word == WORD_LIST_ACK;
  assign sel_status_clear = word == WORD_STATUS_CLEAR;

  assign mapped    = sel_id | sel_frame_size | sel_edge_thr | sel_tile_thr | sel_shape_thr | sel_commit | sel_xfer_status | sel_core | sel_list_ack | sel_status_clear;
  assign read_only = sel_id | sel_xfer_status | sel_core;

  // ---------------------------------------------------------------- access control
  logic regs_up_q;
  logic status_wait_q;
  logic commit_wait_q;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;

  logic frame_size_ok;
  logic start;
  logic commit_write;
  logic error;
  logic status_read;
  logic hold;
  logic write_ok;
  logic status_finish;
  logic status_ok;
  logic commit_finish;

  logic [8:0]  width_q;
  logic [7:0]  height_q;
  logic [10:0] edge_thr_q;
  logic [15:0] energy_min_q;
  logic [6:0]  edge_min_q;
  logic [3:0]  coh_min_q;
  logic [3:0]  par_min_q;
  logic [3:0]  mat_min_q;
  logic [7:0]  list_ack_q;

  assign frame_size_ok = (width_q >= 9'd16) & (width_q <= 9'd256) & (height_q >= 8'd1) & (height_q <= 8'd192);

  // A transfer is taken once, on the first cycle that psel is seen while no
  // response is out. The block answers nothing until its own logic has left
  // reset, so an access that arrives early waits.
  assign start        = regs_up_q & apb_psel & ~pready_q & ~status_wait_q & ~commit_wait_q;
  assign commit_write = apb_pwrite & sel_commit & apb_pwdata[0];

  assign error = ~mapped
               | (apb_pwrite & read_only)
               | (~apb_pwrite & sel_core & ~core_up)
               | (apb_pwrite & (sel_list_ack | sel_status_clear) & ~core_up)
               | (commit_write & ~frame_size_ok);

  assign status_read = ~apb_pwrite & sel_core & ~error;
  assign hold        = status_read | (commit_write & ~error & ~commit_ready);
  assign write_ok    = start & apb_pwrite & ~error;

  assign status_finish = status_wait_q & (status_done | ~core_up);
  assign status_ok     = status_done & status_valid & core_up;
  assign commit_finish = commit_wait_q & commit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs_up_q     <= 1'b0;
      status_wait_q <= 1'b0;
      commit_wait_q <= 1'b0;
    end else begin
      regs_up_q <= 1'b1;
      if (start & status_read) begin
        status_wait_q <= 1'b1;
      end else if (status_finish) begin
        status_wait_q <= 1'b0;
      end
      if (start & commit_write & ~error & ~commit_ready) begin
        commit_wait_q <= 1'b1;
      end else if (commit_finish) begin
        commit_wait_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- staged settings
  logic frame_size_clk;
  logic tile_thr_clk;

  rpe_clock_gate u_frame_size_gate (
    .clk         (clk),
    .enable      (write_ok & sel_frame_size),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q  <= RESET_WIDTH_TILES;
      height_q <= RESET_HEIGHT_TILES;
    end else begin
      width_q  <= apb_pwdata[8:0];
      height_q <= apb_pwdata[23:16];
    end
  end

  rpe_clock_gate u_tile_thr_gate (
    .clk         (clk),
    .enable      (write_ok & sel_tile_thr),
    .test_enable (scan_en),
    .gated_clk   (tile_thr_clk)
  );

  always_ff @(posedge tile_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_min_q <= RESET_ENERGY_MIN;
      edge_min_q   <= RESET_EDGE_MIN;
      coh_min_q    <= RESET_COH_MIN;
    end else begin
      energy_min_q <= apb_pwdata[15:0];
      edge_min_q   <= apb_pwdata[22:16];
      coh_min_q    <= apb_pwdata[27:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_thr_q <= RESET_EDGE_THR;
      par_min_q  <= RESET_PAR_MIN;
      mat_min_q  <= RESET_MAT_MIN;
      list_ack_q <= 8'd0;
    end else begin
      if (write_ok & sel_edge_thr) begin
        edge_thr_q <= apb_pwdata[10:0];
      end
      if (write_ok & sel_shape_thr) begin
        par_min_q <= apb_pwdata[3:0];
        mat_min_q <= apb_pwdata[11:8];
      end
      if (write_ok & sel_list_ack) begin
        list_ack_q <= apb_pwdata[7:0];
      end
    end
  end

  assign staged_set = {mat_min_q, par_min_q, coh_min_q, edge_min_q, energy_min_q, edge_thr_q, height_q, width_q};

  // ---------------------------------------------------------------- crossing requests
  assign commit       = (write_ok & commit_write & commit_ready) | commit_finish;
  assign list_ack     = list_ack_q;
  assign ack_write    = write_ok & (sel_list_ack | sel_status_clear);
  assign ack_clear    = sel_status_clear ? apb_pwdata[4:1] : 4'd0;
  assign status_wait  = status_wait_q;
  assign status_index = apb_paddr[5:2];

  // ---------------------------------------------------------------- read data
  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:          local_data = ID_VALUE;
      WORD_FRAME_SIZE:  local_data = {8'd0, height_q, 7'd0, width_q};
      WORD_EDGE_THR:    local_data = {21'd0, edge_thr_q};
      WORD_TILE_THR:    local_data = {4'd0, coh_min_q, 1'b0, edge_min_q, energy_min_q};
      WORD_SHAPE_THR:   local_data = {20'd0, mat_min_q, 4'd0, par_min_q};
      WORD_XFER_STATUS: local_data = {29'd0, core_up, ack_busy, set_busy};
      WORD_LIST_ACK:    local_data = {24'd0, list_ack_q};
      default:          local_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------- response
  // Port flops take the synchronous port reset, one clock ahead of the rest
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q  <= (start & (error | ~hold)) | status_finish | commit_finish;
      pslverr_q <= (start & error) | (status_finish & ~status_ok);
      if (start & ~error & ~apb_pwrite & ~sel_core) begin
        prdata_q <= local_data;
      end else if (status_finish & status_ok) begin
        prdata_q <= status_data;
      end else begin
        prdata_q <= 32'd0;
      end
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
