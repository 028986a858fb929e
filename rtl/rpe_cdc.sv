// ============================================================================
// rpe_cdc.sv : APB to core crossings and status counters
// ============================================================================

module rpe_cdc
  import rpe_pkg::*;
(
  // APB domain
  input  logic                 apb_pclk,
  input  logic                 apb_rst_n,
  input  logic                 apb_rst_port_n,
  input  logic [SET_WIDTH-1:0] staged_set,
  input  logic                 commit,
  output logic                 commit_ready,
  input  logic [7:0]           list_ack,
  input  logic                 ack_write,
  input  logic [3:0]           ack_clear,
  input  logic                 status_wait,
  input  logic [3:0]           status_index,
  output logic                 status_done,
  output logic                 status_valid,
  output logic [31:0]          status_data,
  output logic                 core_up_sync,
  output logic                 set_busy,
  output logic                 ack_busy,

  // Core domain
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ev_frame_start,
  input  logic                 ev_frame_abort,
  input  logic                 ev_tile_dropped,
  input  logic                 ev_region_dropped,
  input  logic                 ev_frame_lost,
  input  logic                 list_busy,
  input  logic [7:0]           lists_done,
  output logic [SET_WIDTH-1:0] set_pending,
  output logic                 set_valid,
  output logic [7:0]           lists_acked
);

  // Flops read across the boundary
  logic                 set_req_q;
  logic [SET_WIDTH-1:0] set_data_q;
  logic                 ack_req_q;
  logic [11:0]          ack_data_q;
  logic                 st_req_q;
  logic [3:0]           st_addr_q;
  logic                 set_ack_n_q;
  logic                 ack_ack_n_q;
  logic                 st_ack_n_q;
  logic                 st_valid_q;
  logic [31:0]          st_data_q;
  logic                 want_q;
  logic                 core_up_q;

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic set_ack_n_sync;
  logic ack_ack_n_sync;
  logic st_ack_n_sync;
  logic want_sync;
  logic set_ack_sync;
  logic ack_ack_sync;
  logic st_ack_sync;

  // Acks cross active low, so every flop on a crossing resets to 0. An ack
  // therefore reads as asserted while either domain is in reset.
  rpe_sync u_set_ack_n_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (set_ack_n_q),
    .q     (set_ack_n_sync)
  );

  rpe_sync u_ack_ack_n_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack_ack_n_q),
    .q     (ack_ack_n_sync)
  );

  rpe_sync u_st_ack_n_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (st_ack_n_q),
    .q     (st_ack_n_sync)
  );

  assign set_ack_sync = ~set_ack_n_sync;
  assign ack_ack_sync = ~ack_ack_n_sync;
  assign st_ack_sync  = ~st_ack_n_sync;

  rpe_sync u_want_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (want_q),
    .q     (want_sync)
  );

  rpe_sync u_core_up_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_up_q),
    .q     (core_up_sync)
  );

  // ---------------------------------------------------------------- settings
  logic set_owed_q;
  logic set_idle;
  logic set_start;
  logic set_data_clk;

  // A commit and a new request never share an edge, so the data is settled
  // one APB clock before the request rises.
  assign set_idle     = ~set_req_q & ~set_ack_sync;
  assign commit_ready = ~core_up_sync | set_idle;
  assign set_start    = set_idle & core_up_sync & (set_owed_q | want_sync) & ~commit;

  // Requests also drop on the port reset, one clock before the held data is
  // reset, so the data outlives the core's synchronizer.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      set_req_q  <= 1'b0;
      set_owed_q <= 1'b1;
    end else begin
      set_req_q  <= apb_rst_port_n & core_up_sync & (set_req_q ? ~set_ack_sync : set_start);
      set_owed_q <= commit | (set_owed_q & ~set_start);
    end
  end

  // Committed copy
  rpe_clock_gate u_set_data_gate (
    .clk         (apb_pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (set_data_clk)
  );

  always_ff @(posedge set_data_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      set_data_q <= RESET_SET;
    end else begin
      set_data_q <= staged_set;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (commit) begin
      assert (commit_ready) else $error("committed copy changed during a settings transfer");
    end
  end

  // ---------------------------------------------------------------- list ack and clear
  logic       ack_owed_q;
  logic [3:0] clear_mask_q;
  logic       ack_idle;
  logic       ack_start;

  assign ack_idle  = ~ack_req_q & ~ack_ack_sync;
  assign ack_start = ack_idle & core_up_sync & ack_owed_q & ~ack_write;

  // Owed work is dropped while the core is in reset, because the core has
  // cleared its copy of LIST_ACK and its flags.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack_req_q    <= 1'b0;
      ack_owed_q   <= 1'b0;
      clear_mask_q <= 4'd0;
      ack_data_q   <= 12'd0;
    end else begin
      ack_req_q <= apb_rst_port_n & core_up_sync & (ack_req_q ? ~ack_ack_sync : ack_start);
      if (!core_up_sync) begin
        ack_owed_q   <= 1'b0;
        clear_mask_q <= 4'd0;
      end else if (ack_write) begin
        ack_owed_q   <= 1'b1;
        clear_mask_q <= clear_mask_q | ack_clear;
      end else if (ack_start) begin
        ack_owed_q   <= 1'b0;
        clear_mask_q <= 4'd0;
      end
      if (ack_start) begin
        ack_data_q <= {clear_mask_q, list_ack};
      end
    end
  end

  // ---------------------------------------------------------------- status read
  logic st_idle;
  logic st_open;

  // A request waits for any list ack or clear transfer to finish, so a read
  // returns flags that every earlier STATUS_CLEAR write has reached. The
  // address follows the bus while the channel is idle, so it has settled a
  // clock before the request rises.
  assign st_idle      = ~st_req_q & ~st_ack_sync;
  assign st_open      = st_idle & ~ack_owed_q & ~ack_req_q & ~ack_ack_sync;
  assign status_done  = st_req_q & st_ack_sync;
  assign status_valid = st_valid_q;
  assign status_data  = st_data_q;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      st_req_q  <= 1'b0;
      st_addr_q <= 4'd0;
    end else begin
      st_req_q <= apb_rst_port_n & core_up_sync & status_wait & (st_req_q ? ~st_ack_sync : st_open);
      if (st_idle) begin
        st_addr_q <= status_index;
      end
    end
  end

  // ---------------------------------------------------------------- transfer state
  assign set_busy = set_owed_q | set_req_q | (core_up_sync & (set_ack_sync | want_sync));
  assign ack_busy = ack_owed_q | ack_req_q | (core_up_sync & ack_ack_sync);

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic set_req_sync;
  logic ack_req_sync;
  logic st_req_sync;

  rpe_sync u_set_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (set_req_q),
    .q     (set_req_sync)
  );

  rpe_sync u_ack_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_req_q),
    .q     (ack_req_sync)
  );

  rpe_sync u_st_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (st_req_q),
    .q     (st_req_sync)
  );

  // ---------------------------------------------------------------- handshake
  logic core_ready_q;
  logic set_valid_q;
  logic set_capture;
  logic ack_capture;
  logic st_capture;
  logic st_ack_n_next;

  // Each ack stays asserted after a core reset until the request
  // synchronizers hold real values (core_ready_q) and show the request low.
  // A request raised before the reset is therefore never taken after it, and
  // the APB side sees the ack and drops it.
  assign set_capture = set_req_sync & set_ack_n_q;
  assign ack_capture = ack_req_sync & ack_ack_n_q;
  assign st_capture  = st_req_sync & st_ack_n_q;

  assign st_ack_n_next = core_ready_q & ~st_req_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_q    <= 1'b0;
      core_ready_q <= 1'b0;
      want_q       <= 1'b0;
      set_valid_q  <= 1'b0;
      set_ack_n_q  <= 1'b0;
      ack_ack_n_q  <= 1'b0;
      st_ack_n_q   <= 1'b0;
    end else begin
      core_up_q    <= 1'b1;
      core_ready_q <= core_up_q;
      want_q       <= core_up_q & ~set_valid_q & ~set_capture;
      if (set_capture) begin
        set_valid_q <= 1'b1;
      end
      set_ack_n_q <= core_ready_q & ~set_req_sync;
      ack_ack_n_q <= core_ready_q & ~ack_req_sync;
      st_ack_n_q  <= st_ack_n_next;
    end
  end

  assign set_valid = set_valid_q;

  // ---------------------------------------------------------------- settings
  logic                 set_pending_clk;
  logic [SET_WIDTH-1:0] set_pending_q;

  rpe_clock_gate u_set_pending_gate (
    .clk         (clk),
    .enable      (set_capture),
    .test_enable (scan_en),
    .gated_clk   (set_pending_clk)
  );

  always_ff @(posedge set_pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pending_q <= '0;
    end else begin
      set_pending_q <= set_data_q;
    end
  end

  assign set_pending = set_pending_q;

  // ---------------------------------------------------------------- list ack and flags
  // Flag order is STATUS[4:1]: frame lost, frame aborted, region dropped, tile dropped
  logic [7:0] lists_acked_q;
  logic [3:0] flag_q;
  logic [3:0] flag_set;
  logic [3:0] flag_clear;

  assign flag_set   = {ev_frame_lost, ev_frame_abort, ev_region_dropped, ev_tile_dropped};
  assign flag_clear = ack_capture ? ack_data_q[11:8] : 4'd0;

  // A flag event wins over a clear on the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lists_acked_q <= 8'd0;
      flag_q        <= 4'd0;
    end else begin
      if (ack_capture) begin
        lists_acked_q <= ack_data_q[7:0];
      end
      flag_q <= (flag_q & ~flag_clear) | flag_set;
    end
  end

  assign lists_acked = lists_acked_q;

  // ---------------------------------------------------------------- counters
  // Order: frames started, frames aborted, tiles dropped, regions dropped, frames lost
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] count_event;
  logic [15:0]         count_value [COUNTERS];

  assign count_event = {ev_frame_lost, ev_region_dropped, ev_tile_dropped, ev_frame_abort, ev_frame_start};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [15:0] count_q;

    // Saturates at 65535
    rpe_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[i] & (count_q != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 16'd0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count_value[i] = count_q;
  end

  // ---------------------------------------------------------------- status word
  logic [31:0] status_word;
  logic        st_data_clk;

  always_comb begin
    case (st_addr_q)
      STATUS_WORD_STATUS:      status_word = {8'd0, lists_done, 7'd0, list_busy, 3'd0, flag_q, set_valid_q};
      STATUS_WORD_FRAME_COUNT: status_word = {count_value[1], count_value[0]};
      STATUS_WORD_DROP_COUNT:  status_word = {count_value[3], count_value[2]};
      STATUS_WORD_LOST_COUNT:  status_word = {8'd0, lists_done, count_value[4]};
      default:                 status_word = 32'd0;
    endcase
  end

  rpe_clock_gate u_st_data_gate (
    .clk         (clk),
    .enable      (st_capture),
    .test_enable (scan_en),
    .gated_clk   (st_data_clk)
  );

  // The held word and its valid flag take no core reset. The reset raises the
  // ack, and a word that changed under it could reach the APB side torn. The
  // flag is set with the word and cleared when the ack drops, so an ack raised
  // by a reset before the capture carries no word and the read fails.
  always_ff @(posedge st_data_clk) begin
    st_data_q <= status_word;
  end

  always_ff @(posedge clk) begin
    if (st_capture) begin
      st_valid_q <= 1'b1;
    end else if (st_ack_n_next) begin
      st_valid_q <= 1'b0;
    end
  end

  // Held word stable under the ack. A cycle counts when the ack is asserted
  // before its edge and stays asserted by its own logic, and the reset can
  // only assert it later in the cycle.
  logic        st_ack_held_q;
  logic        st_valid_seen_q;
  logic [31:0] st_data_seen_q;

  always_ff @(posedge clk) begin
    st_ack_held_q   <= ~st_ack_n_q & ~st_ack_n_next;
    st_valid_seen_q <= st_valid_q;
    st_data_seen_q  <= st_data_q;
    if (st_ack_held_q) begin
      assert (st_valid_q == st_valid_seen_q && st_data_q == st_data_seen_q)
        else $error("status word or its valid flag changed while the status ack was asserted");
    end
  end

endmodule
