// ============================================================================
// seq_sched.sv
// SP release to the loop and unit hand-over
// ============================================================================

module seq_sched
  import ipred_pkg::*;
#(
  parameter int OUT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Scheduler queue head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  sp_desc_t    head_desc,
  output logic        head_pop,

  // SP descriptors to the loop
  output logic        sp_valid,
  input  logic        sp_ready,
  output sp_desc_t    sp_desc,

  // Progress of released SPs
  input  logic        done_valid,
  input  logic        output_done,

  // Line-buffer reads of the next unit
  output logic        read_start,
  output logic [6:0]  read_unit,
  output logic        read_wide,
  input  logic        read_busy,

  // Write-back of the finished unit
  output logic        wb_start,
  output logic [6:0]  wb_unit,
  output logic [15:0] wb_covered,
  input  logic        wb_busy,
  input  logic        wb_reading,

  output logic        busy
);

  localparam logic [1:0] ENTRY_SP    = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;

  localparam int COUNT_BITS = 4;

  logic [COUNT_BITS-1:0] in_loop;
  logic [COUNT_BITS-1:0] in_output;
  logic [41:0]           marker;
  logic                  unused_marker;
  logic [4:0]            bottom_edge;
  logic                  head_sp;
  logic                  head_start;
  logic                  head_end;
  logic                  sp_free;
  logic                  room;
  logic                  drained;
  logic                  writes_bottom;
  logic                  release_sp;
  logic                  release_start;
  logic                  release_end;

  // Unit markers carry their fields in the modes bits
  assign marker        = head_desc.modes;
  assign unused_marker = ^marker[41:23];
  assign head_sp       = head_valid && (head_kind == ENTRY_SP);
  assign head_start    = head_valid && (head_kind == ENTRY_START);
  assign head_end      = head_valid && (head_kind == ENTRY_END);

  // Release rules of the interface document, section 7
  assign bottom_edge   = 5'(head_desc.y4) + 5'(5'd1 << head_desc.log2h);
  assign writes_bottom = (bottom_edge == 5'd16);
  assign sp_free       = !sp_valid || sp_ready;
  assign room          = (in_output != COUNT_BITS'(OUT_DEPTH));
  assign drained       = (in_output == '0);

  assign release_sp    = head_sp && sp_free && room
                      && (!head_desc.unit_first || (drained && !read_busy))
                      && (!writes_bottom || !wb_reading);

  // A unit that is not held-over may read columns of the previous unit's
  // bottom rows, so its reads also wait for that write-back.
  assign release_start = head_start && !read_busy && (marker[9] || !wb_busy);
  assign release_end   = head_end && (in_loop == '0) && !wb_busy;
  assign head_pop      = release_sp || release_start || release_end;

  // Unit hand-over
  assign read_start = release_start && marker[8];
  assign read_unit  = marker[6:0];
  assign read_wide  = marker[7];
  assign wb_start   = release_end;
  assign wb_unit    = marker[6:0];
  assign wb_covered = marker[22:7];

  // Descriptor register
  logic desc_clk;

  clock_gate u_desc_cg (
    .clk     (clk),
    .en      (release_sp || rst),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (rst) begin
      sp_desc <= '0;
    end else begin
      sp_desc <= head_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_valid <= 1'b0;
    end else if (release_sp) begin
      sp_valid <= 1'b1;
    end else if (sp_ready) begin
      sp_valid <= 1'b0;
    end
  end

  // SPs in the loop and SPs not yet sent out
  always_ff @(posedge clk) begin
    if (rst) begin
      in_loop   <= '0;
      in_output <= '0;
    end else begin
      if (release_sp && !done_valid) begin
        in_loop <= in_loop + 1'b1;
      end else if (done_valid && !release_sp) begin
        in_loop <= in_loop - 1'b1;
      end
      if (release_sp && !output_done) begin
        in_output <= in_output + 1'b1;
      end else if (output_done && !release_sp) begin
        in_output <= in_output - 1'b1;
      end
    end
  end

  assign busy = (in_output != '0) || sp_valid;

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(done_valid && (in_loop == 4'd0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(output_done && (in_output == 4'd0)));

endmodule
