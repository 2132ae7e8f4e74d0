// ============================================================================
// seq_lb_read.sv
// Line-buffer reads of the above lines
// ============================================================================

module seq_lb_read (
  input  logic        clk,
  input  logic        rst,

  // Job from the scheduler
  input  logic        start,
  input  logic [6:0]  start_unit,
  input  logic        start_wide,
  output logic        busy,

  // Read commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [79:0] cmd_data,
  input  logic        cmd_sent,

  // Read data
  input  logic        rsp_valid,
  input  logic [79:0] rsp_data,
  output logic        rsp_pop,

  // Above-line writes
  output logic        ta_wr_valid,
  input  logic        ta_wr_ready,
  output logic [6:0]  ta_wr_addr,
  output logic [39:0] ta_wr_data,

  output logic        err_lb
);

  localparam logic [1:0] OP_READ = 2'd1;

  logic [6:0] job_unit;
  logic       job_wide;
  logic [1:0] cmd_line;
  logic [1:0] sent_lines;
  logic [5:0] expected;
  logic [1:0] rsp_line;
  logic [3:0] rsp_beat;
  logic       rsp_word;
  logic       rsp_expected;
  logic       wr_free;
  logic       wr_load;
  logic       rsp_done;
  logic       rsp_last_beat;
  logic [4:0] rsp_column;

  // Commands, lines 0 to 2 in order
  assign cmd_valid = busy && (cmd_line != 2'd3);
  assign cmd_data  = {58'd0, job_wide ? 5'd16 : 5'd8, job_unit, 6'd0, cmd_line, OP_READ};

  // Response beats, two above-line words each
  assign rsp_expected  = (expected != 6'd0);
  assign wr_free       = !ta_wr_valid || ta_wr_ready;
  assign wr_load       = rsp_valid && rsp_expected && wr_free;
  assign rsp_done      = wr_load && rsp_word;
  assign rsp_pop       = rsp_done || (rsp_valid && !rsp_expected);
  assign rsp_last_beat = job_wide ? (rsp_beat == 4'd15) : (rsp_beat == 4'd7);
  assign rsp_column    = {job_unit[0], 4'd0} + {rsp_beat, rsp_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      job_unit   <= '0;
      job_wide   <= 1'b0;
      cmd_line   <= 2'd0;
      sent_lines <= 2'd0;
      expected   <= '0;
      rsp_line   <= 2'd0;
      rsp_beat   <= 4'd0;
      rsp_word   <= 1'b0;
    end else begin
      if (start) begin
        busy       <= 1'b1;
        job_unit   <= start_unit;
        job_wide   <= start_wide;
        cmd_line   <= 2'd0;
        sent_lines <= 2'd0;
        rsp_line   <= 2'd0;
        rsp_beat   <= 4'd0;
        rsp_word   <= 1'b0;
      end else if (busy && (sent_lines == 2'd3) && !rsp_expected && !ta_wr_valid) begin
        busy <= 1'b0;
      end

      if (cmd_valid && cmd_ready) begin
        cmd_line <= cmd_line + 2'd1;
      end

      if (cmd_sent) begin
        sent_lines <= sent_lines + 2'd1;
      end

      // Beats expected, counted from commands that the port has passed
      expected <= expected + (cmd_sent ? (job_wide ? 6'd16 : 6'd8) : 6'd0) - (rsp_done ? 6'd1 : 6'd0);

      if (wr_load) begin
        rsp_word <= !rsp_word;
      end
      if (rsp_done) begin
        rsp_beat <= rsp_last_beat ? 4'd0 : rsp_beat + 4'd1;
        if (rsp_last_beat) begin
          rsp_line <= rsp_line + 2'd1;
        end
      end
    end
  end

  // Above-line write register
  always_ff @(posedge clk) begin
    if (rst) begin
      ta_wr_valid <= 1'b0;
      ta_wr_addr  <= '0;
      ta_wr_data  <= '0;
    end else if (wr_load) begin
      ta_wr_valid <= 1'b1;
      ta_wr_addr  <= {rsp_line, rsp_column};
      ta_wr_data  <= rsp_word ? rsp_data[79:40] : rsp_data[39:0];
    end else if (ta_wr_ready) begin
      ta_wr_valid <= 1'b0;
    end
  end

  // Unexpected read data
  always_ff @(posedge clk) begin
    if (rst) begin
      err_lb <= 1'b0;
    end else begin
      err_lb <= rsp_valid && !rsp_expected;
    end
  end

endmodule
