// ============================================================================
// seq_parser.sv
// Beat parser, CU checks and SP decomposition
// ============================================================================

module seq_parser
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,

  // Coefficient and syntax beats
  input  logic         beat_valid,
  input  logic [2:0]   beat_kind,
  input  logic [127:0] beat_data,
  output logic         beat_pop,

  // Scheduler queue
  output logic         queue_push,
  output logic [1:0]   queue_kind,
  output sp_desc_t     queue_desc,
  input  logic         queue_full,

  // Transform input
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_first,
  output logic [1:0]   tx_log2w,
  output logic [1:0]   tx_log2h,
  output logic [1:0]   tx_trh,
  output logic [1:0]   tx_trv,

  // Error pulses and state
  output logic         err_kind,
  output logic         err_cu,
  output logic         err_extra,
  output logic         err_short,
  output logic         err_unit,
  output logic         busy
);

  // ==========================================================================
  // Queue entry kinds
  // ==========================================================================

  // Unit markers share the queue with SP descriptors and carry their fields
  // in the low bits of the modes field.
  localparam logic [1:0] ENTRY_SP    = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_UNIT_CONTEXT,
    ST_UNIT_PUSH,
    ST_CU_MASK,
    ST_CU_HITS,
    ST_CU_DECIDE
  } state_t;

  state_t state;

  // ==========================================================================
  // Header register
  // ==========================================================================

  logic [60:0] header;
  logic        header_load;
  logic        header_clk;

  clock_gate u_header_cg (
    .clk     (clk),
    .en      (header_load || rst),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      header <= '0;
    end else begin
      header <= beat_data[60:0];
    end
  end

  // Unit header fields
  logic [9:0] hdr_ux;
  logic [9:0] hdr_uy;
  logic       hdr_avail_left;
  logic       hdr_avail_above;
  logic       hdr_avail_above_left;
  logic       hdr_avail_above_right;

  assign hdr_ux                = header[9:0];
  assign hdr_uy                = header[19:10];
  assign hdr_avail_left        = header[20];
  assign hdr_avail_above       = header[21];
  assign hdr_avail_above_left  = header[22];
  assign hdr_avail_above_right = header[23];

  // CU header fields, held while the CU is open
  logic [3:0]      cu_x4;
  logic [3:0]      cu_y4;
  logic [1:0]      cu_log2w;
  logic [1:0]      cu_log2h;
  logic [1:0]      cu_isp;
  logic [5:0][6:0] cu_modes;
  logic [1:0]      cu_trh;
  logic [1:0]      cu_trv;
  logic            cu_last;

  assign cu_x4    = header[3:0];
  assign cu_y4    = header[7:4];
  assign cu_log2w = header[9:8];
  assign cu_log2h = header[11:10];
  assign cu_isp   = header[13:12];
  assign cu_modes = header[55:14];
  assign cu_trh   = header[57:56];
  assign cu_trv   = header[59:58];
  assign cu_last  = header[60];

  // ==========================================================================
  // SP geometry of the open CU
  // ==========================================================================

  logic [1:0] split_log2;
  logic [1:0] sp_log2w;
  logic [1:0] sp_log2h;
  logic [1:0] sp_last_index;
  logic [2:0] sp_log2_area;
  logic [6:0] sp_last_beat;
  logic [3:0] sp_step_x4;
  logic [3:0] sp_step_y4;

  always_comb begin
    split_log2 = 2'd0;
    if (cu_isp == 2'd1) begin
      split_log2 = (cu_log2h == 2'd1) ? 2'd1 : 2'd2;
    end else if (cu_isp == 2'd2) begin
      split_log2 = (cu_log2w == 2'd1) ? 2'd1 : 2'd2;
    end
  end

  assign sp_log2w      = (cu_isp == 2'd2) ? cu_log2w - split_log2 : cu_log2w;
  assign sp_log2h      = (cu_isp == 2'd1) ? cu_log2h - split_log2 : cu_log2h;
  assign sp_last_index = (split_log2 == 2'd0) ? 2'd0 : (split_log2 == 2'd1) ? 2'd1 : 2'd3;
  assign sp_log2_area  = 3'(sp_log2w) + 3'(sp_log2h);
  assign sp_last_beat  = 7'((8'd2 << sp_log2_area) - 8'd1);
  assign sp_step_x4    = (cu_isp == 2'd2) ? 4'(4'd1 << sp_log2w) : 4'd0;
  assign sp_step_y4    = (cu_isp == 2'd1) ? 4'(4'd1 << sp_log2h) : 4'd0;

  // ==========================================================================
  // Parser state
  // ==========================================================================

  logic       synced;
  logic       unit_open;
  logic       cu_open;
  logic       sp_pushed;
  logic       filling;
  logic       skipping;
  logic       end_pending;
  logic       first_sp;
  logic       unit_had_sp;
  logic [1:0] sp_index;
  logic [3:0] sp_x4;
  logic [3:0] sp_y4;
  logic [6:0] beats_left;
  logic       first_beat;

  // Unit context of the open unit
  logic       ctx_ux_lsb;
  logic       ctx_above_left;
  logic       ctx_above;
  logic       ctx_above_right;
  logic       ctx_left;
  logic [6:0] ctx_unit;

  // Previous unit
  logic       prev_valid;
  logic [9:0] prev_ux_next;
  logic [9:0] prev_uy;
  logic       prev_avail_above_right;
  logic       held_over;

  // Claimed 4x4 blocks of the open unit, row by row
  logic [15:0] claimed [16];
  logic [15:0] row_mask;
  logic [15:0] col_mask;
  logic [15:0] row_hits;
  logic        cu_malformed;

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic tx_free;
  logic head_unit;
  logic head_cu;
  logic head_coef;
  logic head_malformed;
  logic push_desc;
  logic push_end;
  logic push_start;
  logic emit_zero;
  logic emit_coef;
  logic take_unit;
  logic take_cu;
  logic drop_beat;
  logic start_fill;
  logic abort_unit;
  logic accept_cu;
  logic reject_cu;
  logic tx_load;
  logic sp_done;
  logic err_kind_d;
  logic err_cu_d;
  logic err_extra_d;

  assign tx_free        = !tx_valid || tx_ready;
  assign head_unit      = beat_valid && (beat_kind == KIND_UNIT);
  assign head_cu        = beat_valid && (beat_kind == KIND_CU);
  assign head_coef      = beat_valid && (beat_kind == KIND_COEF);
  assign head_malformed = beat_valid && !head_unit && !head_cu && !head_coef;

  always_comb begin
    push_desc  = 1'b0;
    push_end   = 1'b0;
    emit_zero  = 1'b0;
    emit_coef  = 1'b0;
    take_unit  = 1'b0;
    take_cu    = 1'b0;
    drop_beat  = 1'b0;
    start_fill = 1'b0;
    abort_unit = 1'b0;
    err_kind_d  = 1'b0;
    err_cu_d    = 1'b0;
    err_extra_d = 1'b0;

    if (state == ST_IDLE) begin
      if (cu_open && !sp_pushed) begin
        push_desc = !queue_full;
      end else if (end_pending) begin
        push_end = !queue_full;
      end else if (cu_open && filling) begin
        emit_zero = tx_free;
      end else if (!synced) begin
        if (head_unit) begin
          take_unit = enable;
        end else begin
          drop_beat = beat_valid;
        end
      end else if (head_malformed) begin
        drop_beat  = 1'b1;
        err_kind_d = 1'b1;
      end else if (head_coef) begin
        if (cu_open) begin
          emit_coef = tx_free;
        end else begin
          drop_beat   = 1'b1;
          err_extra_d = !skipping;
        end
      end else if ((head_unit || head_cu) && cu_open) begin
        start_fill = 1'b1;
      end else if (head_unit && unit_open) begin
        abort_unit = 1'b1;
      end else if (head_unit) begin
        take_unit = enable;
      end else if (head_cu && !unit_open) begin
        drop_beat = 1'b1;
        err_cu_d  = 1'b1;
      end else if (head_cu) begin
        take_cu = 1'b1;
      end
    end
  end

  assign push_start  = (state == ST_UNIT_PUSH) && !queue_full;
  assign accept_cu   = (state == ST_CU_DECIDE) && !cu_malformed && (row_hits == 16'd0);
  assign reject_cu   = (state == ST_CU_DECIDE) && !accept_cu;
  assign header_load = take_unit || take_cu;
  assign beat_pop    = take_unit || take_cu || drop_beat || emit_coef;
  assign tx_load     = emit_coef || emit_zero;
  assign sp_done     = tx_load && (beats_left == 7'd0);

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take_unit) begin
            state <= ST_UNIT_CONTEXT;
          end else if (take_cu) begin
            state <= ST_CU_MASK;
          end
        end
        ST_UNIT_CONTEXT: state <= ST_UNIT_PUSH;
        ST_UNIT_PUSH: begin
          if (push_start) begin
            state <= ST_IDLE;
          end
        end
        ST_CU_MASK:   state <= ST_CU_HITS;
        ST_CU_HITS:   state <= ST_CU_DECIDE;
        ST_CU_DECIDE: state <= ST_IDLE;
        default:      state <= ST_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Unit context
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      held_over <= 1'b0;
    end else if (state == ST_UNIT_CONTEXT) begin
      held_over <= prev_valid && (hdr_uy == prev_uy) && (hdr_ux == prev_ux_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      synced                 <= 1'b0;
      prev_valid             <= 1'b0;
      prev_ux_next           <= '0;
      prev_uy                <= '0;
      prev_avail_above_right <= 1'b0;
      ctx_ux_lsb             <= 1'b0;
      ctx_above_left         <= 1'b0;
      ctx_above              <= 1'b0;
      ctx_above_right        <= 1'b0;
      ctx_left               <= 1'b0;
      ctx_unit               <= '0;
    end else if (push_start) begin
      synced                 <= 1'b1;
      prev_valid             <= 1'b1;
      prev_ux_next           <= hdr_ux + 10'd1;
      prev_uy                <= hdr_uy;
      prev_avail_above_right <= hdr_avail_above_right;
      ctx_ux_lsb             <= hdr_ux[0];
      ctx_above_left         <= held_over && ctx_above;
      ctx_above              <= held_over ? prev_avail_above_right : hdr_avail_above;
      ctx_above_right        <= hdr_avail_above_right;
      // The loop refines the left edge per 4x4 block, from the blocks that
      // it reconstructed in the previous unit, so a previous unit without
      // SPs leaves the whole edge unavailable.
      ctx_left               <= hdr_avail_left && prev_valid && unit_had_sp;
      ctx_unit               <= hdr_ux[6:0];
    end
  end

  // The header's above-left flag is unused, because a held-over unit takes
  // the previous unit's effective above availability and any other unit has
  // no corner.
  logic unused_header_bits;
  assign unused_header_bits = hdr_avail_above_left;

  // Line-buffer reads of the unit, interface document, section 3.3
  logic       read_enable;
  logic       read_wide;
  logic [6:0] read_unit;

  always_comb begin
    if (held_over) begin
      read_enable = hdr_avail_above_right;
      read_wide   = 1'b0;
      read_unit   = hdr_ux[6:0] + 7'd1;
    end else begin
      read_enable = hdr_avail_above || hdr_avail_above_right;
      read_wide   = hdr_avail_above && hdr_avail_above_right;
      read_unit   = hdr_avail_above ? hdr_ux[6:0] : hdr_ux[6:0] + 7'd1;
    end
  end

  // ==========================================================================
  // Unit and CU progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_open   <= 1'b0;
      cu_open     <= 1'b0;
      sp_pushed   <= 1'b0;
      filling     <= 1'b0;
      skipping    <= 1'b0;
      end_pending <= 1'b0;
      first_sp    <= 1'b0;
      unit_had_sp <= 1'b0;
      sp_index    <= 2'd0;
      sp_x4       <= 4'd0;
      sp_y4       <= 4'd0;
      beats_left  <= 7'd0;
      first_beat  <= 1'b0;
    end else begin
      // Unit open and close
      if (push_start) begin
        unit_open   <= 1'b1;
        first_sp    <= 1'b1;
        unit_had_sp <= 1'b0;
      end else if (abort_unit) begin
        unit_open   <= 1'b0;
        end_pending <= 1'b1;
      end else if (accept_cu && cu_last) begin
        unit_open <= 1'b0;
      end

      // CU accepted
      if (accept_cu) begin
        cu_open   <= 1'b1;
        sp_pushed <= 1'b0;
        sp_index  <= 2'd0;
        sp_x4     <= cu_x4;
        sp_y4     <= cu_y4;
      end

      // Descriptor sent, coefficients follow
      if (push_desc) begin
        sp_pushed   <= 1'b1;
        first_sp    <= 1'b0;
        unit_had_sp <= 1'b1;
        beats_left  <= sp_last_beat;
        first_beat  <= 1'b1;
        if ((sp_index == sp_last_index) && cu_last) begin
          end_pending <= 1'b1;
        end
      end

      if (push_end) begin
        end_pending <= 1'b0;
      end

      if (start_fill) begin
        filling <= 1'b1;
      end

      // Coefficients after a dropped CU header go quietly, up to the next header
      if (take_unit || take_cu) begin
        skipping <= 1'b0;
      end else if (err_cu_d || reject_cu) begin
        skipping <= 1'b1;
      end

      // Coefficient beat sent
      if (tx_load) begin
        beats_left <= beats_left - 7'd1;
        first_beat <= 1'b0;
      end

      if (sp_done) begin
        if (sp_index == sp_last_index) begin
          cu_open <= 1'b0;
          filling <= 1'b0;
        end else begin
          sp_index  <= sp_index + 2'd1;
          sp_x4     <= sp_x4 + sp_step_x4;
          sp_y4     <= sp_y4 + sp_step_y4;
          sp_pushed <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // CU checks over three cycles
  // ==========================================================================

  logic [4:0] cu_x_end;
  logic [4:0] cu_y_end;
  logic       mode_bad;

  assign cu_x_end = 5'(cu_x4) + 5'(5'd1 << cu_log2w);
  assign cu_y_end = 5'(cu_y4) + 5'(5'd1 << cu_log2h);

  always_comb begin
    mode_bad = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if ((cu_modes[i] < 7'd2) || (cu_modes[i] > 7'd66)) begin
        mode_bad = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_malformed <= 1'b0;
      row_mask     <= '0;
      col_mask     <= '0;
    end else if (state == ST_CU_MASK) begin
      cu_malformed <= (cu_isp == 2'd3)
                   || ((cu_isp == 2'd1) && (cu_log2h == 2'd0))
                   || ((cu_isp == 2'd2) && (cu_log2w == 2'd0))
                   || mode_bad
                   || (cu_trh == 2'd3)
                   || (cu_trv == 2'd3)
                   || (cu_x_end > 5'd16)
                   || (cu_y_end > 5'd16);
      for (int i = 0; i < 16; i++) begin
        col_mask[i] <= (5'(i) >= 5'(cu_x4)) && (5'(i) < cu_x_end);
        row_mask[i] <= (5'(i) >= 5'(cu_y4)) && (5'(i) < cu_y_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_hits <= '0;
    end else if (state == ST_CU_HITS) begin
      for (int i = 0; i < 16; i++) begin
        row_hits[i] <= row_mask[i] && ((claimed[i] & col_mask) != 16'd0);
      end
    end
  end

  // Claimed map, cleared by each unit header
  logic map_clk;

  clock_gate u_map_cg (
    .clk     (clk),
    .en      (push_start || accept_cu || rst),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || push_start) begin
        claimed[i] <= '0;
      end else if (row_mask[i]) begin
        claimed[i] <= claimed[i] | col_mask;
      end
    end
  end

  // ==========================================================================
  // Scheduler queue entries
  // ==========================================================================

  logic [41:0] marker;

  always_comb begin
    queue_desc = '0;
    queue_kind = ENTRY_SP;
    marker     = '0;
    if (push_start) begin
      queue_kind       = ENTRY_START;
      marker[6:0]      = read_unit;
      marker[7]        = read_wide;
      marker[8]        = read_enable;
      marker[9]        = held_over;
      queue_desc.modes = marker;
    end else if (push_end) begin
      queue_kind       = ENTRY_END;
      marker[6:0]      = ctx_unit;
      marker[22:7]     = claimed[15];
      queue_desc.modes = marker;
    end else begin
      queue_desc.unit_first     = first_sp;
      queue_desc.ux_lsb         = ctx_ux_lsb;
      queue_desc.av_above_left  = ctx_above_left;
      queue_desc.av_above       = ctx_above;
      queue_desc.av_above_right = ctx_above_right;
      queue_desc.av_left        = ctx_left;
      queue_desc.x4             = sp_x4;
      queue_desc.y4             = sp_y4;
      queue_desc.log2w          = sp_log2w;
      queue_desc.log2h          = sp_log2h;
      queue_desc.modes          = cu_modes;
      queue_desc.cu_last        = (sp_index == sp_last_index);
      queue_desc.unit_last      = (sp_index == sp_last_index) && cu_last;
    end
  end

  assign queue_push = push_desc || push_start || push_end;

  // ==========================================================================
  // Transform input register
  // ==========================================================================

  logic tx_clk;

  clock_gate u_tx_cg (
    .clk     (clk),
    .en      (tx_load || rst),
    .test_en (scan_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (rst) begin
      tx_data  <= '0;
      tx_first <= 1'b0;
      tx_log2w <= 2'd0;
      tx_log2h <= 2'd0;
      tx_trh   <= 2'd0;
      tx_trv   <= 2'd0;
    end else begin
      tx_data  <= emit_zero ? 128'd0 : beat_data;
      tx_first <= first_beat;
      tx_log2w <= sp_log2w;
      tx_log2h <= sp_log2h;
      tx_trh   <= cu_trh;
      tx_trv   <= cu_trv;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else if (tx_load) begin
      tx_valid <= 1'b1;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Errors and state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      err_kind  <= 1'b0;
      err_cu    <= 1'b0;
      err_extra <= 1'b0;
      err_short <= 1'b0;
      err_unit  <= 1'b0;
      busy      <= 1'b0;
    end else begin
      err_kind  <= err_kind_d;
      err_cu    <= err_cu_d || reject_cu;
      err_extra <= err_extra_d;
      err_short <= start_fill;
      err_unit  <= abort_unit;
      busy      <= unit_open || cu_open || end_pending || tx_valid || (state != ST_IDLE);
    end
  end

endmodule
