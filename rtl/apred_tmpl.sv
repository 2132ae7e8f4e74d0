// ============================================================================
// apred_tmpl.sv
// Above-line and left-column template memories
// ============================================================================

module apred_tmpl
  import ipred_pkg::*;
#(
  parameter int SEGS = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  // Above-line writes from the sequencer
  input  logic                   ta_wr_valid,
  output logic                   ta_wr_ready,
  input  logic [6:0]             ta_wr_addr,
  input  logic [39:0]            ta_wr_data,

  // Reads of the loader, data three cycles after the request
  input  logic                   above_read,
  input  logic [6:0]             above_addr,
  output logic [39:0]            above_data,
  output logic [59:0]            left_copy_data,
  input  logic                   left_read,
  input  logic [6:0]             left_addr,
  output logic [63:0]            left_data,

  // Columns 60 to 63 of reconstructed groups, kept for the next unit
  input  logic                   left_half,
  input  logic                   rc_valid,
  input  logic [SEGS-1:0]        rc_seg_valid,
  input  logic [SEGS-1:0][3:0]   rc_seg_x4,
  input  logic [SEGS-1:0][5:0]   rc_seg_y,
  input  logic [LANES-1:0][9:0]  rc_sample,
  output logic [3:0]             left_queue_used
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Above lines
  // ==========================================================================

  // Lines 1 and 2 are kept here. Line 0 (y = -3) is kept in the free words
  // 64 to 95 of the left-column memory, so that the two memories serve two
  // above-line reads a cycle. Words 0 to 31 and 96 to 127 hold a second copy
  // of the two left-column halves, so that the two memories also serve two
  // left-column reads a cycle. Loader reads win, then left-column writes, so
  // a sequencer write waits for a free cycle of its memory.
  logic        pop;
  logic [65:0] pop_entry;
  logic        ta_line0;
  logic        ta_above;
  logic        ta_left;
  logic        above_ce;
  logic        above_we;
  logic [6:0]  above_a;
  logic [63:0] above_wdata;
  logic [63:0] above_rdata;
  logic [1:0]  above_pending;
  logic [59:0] above_q;

  assign ta_line0    = (ta_wr_addr[6:5] == 2'd0);
  assign ta_above    = ta_wr_valid && !ta_line0 && !above_read && !pop;
  assign ta_left     = ta_wr_valid && ta_line0 && !left_read && !pop;
  assign ta_wr_ready = !pop && (ta_line0 ? !left_read : !above_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      above_ce      <= 1'b0;
      above_we      <= 1'b0;
      above_a       <= '0;
      above_wdata   <= '0;
      above_pending <= '0;
    end else begin
      above_ce      <= above_read || pop || ta_above;
      above_we      <= !above_read && (pop || ta_above);
      above_pending <= {above_pending[0], above_read};
      if (above_read) begin
        above_a <= above_addr;
      end else if (pop) begin
        above_a     <= {pop_entry[65], pop_entry[65:60]};
        above_wdata <= {4'd0, pop_entry[59:0]};
      end else if (ta_above) begin
        above_a <= ta_wr_addr;
        for (int i = 0; i < 4; i++) begin
          above_wdata[16 * i +: 16] <= {6'd0, ta_wr_data[10 * i +: 10]};
        end
      end
    end
  end

  sram_128x64 u_tmpl_above (
    .clk   (clk),
    .ce    (above_ce),
    .we    (above_we),
    .addr  (above_a),
    .wdata (above_wdata),
    .rdata (above_rdata)
  );

  always_ff @(posedge clk) begin
    if (above_pending[1]) begin
      above_q <= above_rdata[59:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_above_data
    assign above_data[10 * i +: 10] = above_q[16 * i +: 10];
  end

  assign left_copy_data = above_q;

  logic unused_above_rdata;
  assign unused_above_rdata = ^above_rdata[63:60];

  // ==========================================================================
  // Left columns
  // ==========================================================================

  // Rows 2p and 2p + 1 share a word at {0, half, p}: x = -3, -2, -1 of the even
  // row in bits 29:0 and of the odd row in bits 59:30. Columns 61 to 63 of
  // each reconstructed row are paired, queued, and written into the other
  // half when the loader does not read. The predictor keeps the queue from
  // filling.
  logic [DEPTH-1:0][65:0] queue;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             used;
  logic [1:0]             pushes;
  logic [1:0][65:0]       push_entry;
  logic                   even_held;
  logic [29:0]            even_row;
  logic                   next_even_held;
  logic [29:0]            next_even_row;

  always_comb begin
    pushes         = '0;
    push_entry     = '0;
    next_even_held = even_held;
    next_even_row  = even_row;
    for (int s = 0; s < SEGS; s++) begin
      if (rc_valid && rc_seg_valid[s] && (rc_seg_x4[s] == 4'd15)) begin
        if (!rc_seg_y[s][0]) begin
          next_even_held = 1'b1;
          next_even_row  = {rc_sample[4 * s + 3], rc_sample[4 * s + 2], rc_sample[4 * s + 1]};
        end else begin
          push_entry[pushes[0]] = {!left_half, rc_seg_y[s][5:1], rc_sample[4 * s + 3], rc_sample[4 * s + 2],
                                   rc_sample[4 * s + 1], next_even_row};
          pushes         = pushes + 2'd1;
          next_even_held = 1'b0;
        end
      end
    end
  end

  assign pop             = (used != 4'd0) && !left_read && !above_read;
  assign pop_entry       = queue[head];
  assign left_queue_used = used;

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      used      <= '0;
      even_held <= 1'b0;
      even_row  <= '0;
    end else begin
      head      <= head + (pop ? 3'd1 : 3'd0);
      tail      <= tail + 3'(pushes);
      used      <= used + 4'(pushes) - (pop ? 4'd1 : 4'd0);
      even_held <= next_even_held;
      even_row  <= next_even_row;
    end
  end

  always_ff @(posedge clk) begin
    if (pushes != 2'd0) begin
      queue[tail] <= push_entry[0];
    end
    if (pushes == 2'd2) begin
      queue[tail + 3'd1] <= push_entry[1];
    end
  end

  logic        left_ce;
  logic        left_we;
  logic [6:0]  left_a;
  logic [63:0] left_wdata;
  logic [63:0] left_rdata;
  logic [1:0]  left_pending;
  logic [63:0] left_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_ce      <= 1'b0;
      left_we      <= 1'b0;
      left_a       <= '0;
      left_wdata   <= '0;
      left_pending <= '0;
    end else begin
      left_ce      <= left_read || pop || ta_left;
      left_we      <= !left_read && (pop || ta_left);
      left_pending <= {left_pending[0], left_read};
      if (left_read) begin
        left_a <= left_addr;
      end else if (pop) begin
        left_a     <= {1'b0, queue[head][65:60]};
        left_wdata <= {4'd0, queue[head][59:0]};
      end else if (ta_left) begin
        left_a <= {2'b10, ta_wr_addr[4:0]};
        for (int i = 0; i < 4; i++) begin
          left_wdata[16 * i +: 16] <= {6'd0, ta_wr_data[10 * i +: 10]};
        end
      end
    end
  end

  sram_128x64 u_tmpl_left (
    .clk   (clk),
    .ce    (left_ce),
    .we    (left_we),
    .addr  (left_a),
    .wdata (left_wdata),
    .rdata (left_rdata)
  );

  always_ff @(posedge clk) begin
    if (left_pending[1]) begin
      left_q <= left_rdata;
    end
  end

  assign left_data = left_q;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (32'(used) + 32'(pushes)) <= DEPTH);


  // An odd row always follows its even row
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rc_valid && rc_seg_valid[0] && (rc_seg_x4[0] == 4'd15) && rc_seg_y[0][0] && !even_held));

endmodule
