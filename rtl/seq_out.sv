// ============================================================================
// seq_out.sv
// Sample beats of reconstructed SPs
// ============================================================================

module seq_out
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Finished SPs
  input  logic        done_valid,
  input  sp_desc_t    done_desc,

  // Bank reads
  output logic        req_valid,
  input  logic        req_ready,
  output logic [3:0]  req_x4,
  output logic [5:0]  req_y,
  output logic [14:0] req_meta,

  // Bank words, in request order
  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic [14:0] word_meta,
  output logic        word_pop,

  // Sample beats
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [95:0] beat_data,
  output logic [1:0]  beat_side,

  output logic        busy
);

  typedef struct packed {
    logic [3:0] x4;
    logic [3:0] y4;
    logic [1:0] log2w;
    logic [1:0] log2h;
    logic       cu_last;
    logic       unit_last;
  } done_t;

  // Carried with each bank read and returned with its word
  typedef struct packed {
    logic       beat_end;
    logic [3:0] x4;
    logic [5:0] y;
    logic       half;
    logic       eoc;
    logic       eou;
    logic       sp_end;
  } word_tag_t;

  done_t      queue_in;
  done_t      sp;
  logic       sp_valid;
  logic       sp_pop;
  logic [2:0] unused_count;
  logic       queue_full;

  assign queue_in.x4        = done_desc.x4;
  assign queue_in.y4        = done_desc.y4;
  assign queue_in.log2w     = done_desc.log2w;
  assign queue_in.log2h     = done_desc.log2h;
  assign queue_in.cu_last   = done_desc.cu_last;
  assign queue_in.unit_last = done_desc.unit_last;

  // Only the geometry of the returned descriptor is needed
  logic unused_done_fields;
  assign unused_done_fields = ^{done_desc.unit_first, done_desc.ux_lsb, done_desc.av_above_left,
                                done_desc.av_above, done_desc.av_above_right, done_desc.av_left,
                                done_desc.modes};

  // The scheduler keeps done SPs within the queue depth
  seq_fifo #(
    .T        (done_t),
    .PTR_BITS (2)
  ) u_done_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (done_valid),
    .push_data  (queue_in),
    .pop        (sp_pop),
    .head_valid (sp_valid),
    .head_data  (sp),
    .full       (queue_full),
    .count      (unused_count)
  );

  // ==========================================================================
  // Bank reads, rows from the top, eight-sample segments from the left
  // ==========================================================================

  logic [4:0] row;
  logic [1:0] segment;
  logic       second;
  logic       half;
  logic [4:0] last_row;
  logic [1:0] last_segment;
  logic       last_beat;
  logic       beat_end;
  word_tag_t  tag;
  logic [3:0] beat_x4;

  assign half         = (sp.log2w == 2'd0);
  assign last_row     = 5'((6'd4 << sp.log2h) - 6'd1);
  assign last_segment = (sp.log2w == 2'd3) ? 2'd3 : (sp.log2w == 2'd2) ? 2'd1 : 2'd0;
  assign last_beat    = (row == last_row) && (segment == last_segment);
  assign beat_end     = half || second;
  assign beat_x4      = sp.x4 + {1'b0, segment, 1'b0};

  assign req_valid = sp_valid;
  assign req_x4    = beat_x4 + {3'd0, second};
  assign req_y     = {sp.y4, 2'd0} + {1'b0, row};

  assign tag.beat_end = beat_end;
  assign tag.x4       = beat_x4;
  assign tag.y        = req_y;
  assign tag.half     = half;
  assign tag.eoc      = last_beat && sp.cu_last;
  assign tag.eou      = last_beat && sp.unit_last;
  assign tag.sp_end   = last_beat;
  assign req_meta     = tag;

  assign sp_pop = req_valid && req_ready && last_beat && beat_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      row     <= '0;
      segment <= '0;
      second  <= 1'b0;
    end else if (req_valid && req_ready) begin
      if (!beat_end) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (segment == last_segment) begin
          segment <= '0;
          row     <= (row == last_row) ? 5'd0 : row + 5'd1;
        end else begin
          segment <= segment + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  word_tag_t  word_tag;
  logic [39:0] low_word;
  logic        take_low;

  assign word_tag = word_meta;
  assign take_low = word_valid && !word_tag.beat_end;

  always_ff @(posedge clk) begin
    if (take_low) begin
      low_word <= word_data;
    end
  end

  assign beat_valid = word_valid && word_tag.beat_end;
  assign word_pop   = take_low || (beat_valid && beat_ready);
  assign beat_data  = {3'd0, word_tag.eou, word_tag.eoc, word_tag.half, word_tag.y, word_tag.x4,
                       word_tag.half ? 40'd0 : word_data,
                       word_tag.half ? word_data : low_word};
  assign beat_side  = {word_tag.sp_end, word_tag.eoc};

  assign busy = sp_valid;

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(done_valid && queue_full));

endmodule
