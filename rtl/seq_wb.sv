// ============================================================================
// seq_wb.sv
// Write-back of unit rows 61 to 63
// ============================================================================

module seq_wb (
  input  logic        clk,
  input  logic        rst,

  // Job from the scheduler
  input  logic        start,
  input  logic [6:0]  start_unit,
  input  logic [15:0] start_covered,
  output logic        busy,
  output logic        reading,

  // Bank reads
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [3:0]  rd_x4,
  output logic [5:0]  rd_y,

  // Bank words, in request order
  input  logic        word_valid,
  input  logic [39:0] word_data,
  output logic        word_pop,

  // Line-buffer beats
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [79:0] beat_data,
  output logic        beat_last,
  output logic        beat_unit_last
);

  localparam logic [1:0]  OP_WRITE  = 2'd2;
  localparam logic [39:0] MID_WORD  = {4{10'd512}};

  logic [6:0]  job_unit;
  logic [15:0] job_covered;
  logic [1:0]  req_line;
  logic [3:0]  req_word;
  logic [1:0]  out_line;
  logic [2:0]  out_beat;
  logic        out_word;
  logic        cmd_done;
  logic [39:0] low_word;
  logic [39:0] word;
  logic        beat_free;
  logic        load_cmd;
  logic        take_low;
  logic        load_data;

  // Bank reads, rows 61 to 63, four samples at a time
  assign rd_valid = (req_line != 2'd3);
  assign rd_x4    = req_word;
  assign rd_y     = 6'd61 + 6'(req_line);

  // Beats, one command and eight data beats a line
  assign beat_free = !beat_valid || beat_ready;
  assign word      = job_covered[{out_beat, out_word}] ? word_data : MID_WORD;
  assign load_cmd  = (out_line != 2'd3) && !cmd_done && beat_free;
  assign take_low  = cmd_done && word_valid && !out_word;
  assign load_data = cmd_done && word_valid && out_word && beat_free;
  assign word_pop  = take_low || load_data;

  assign reading = (out_line != 2'd3);
  // Beats that left the beat register reach the port ahead of any later
  // read command, so busy ends here.
  assign busy    = reading || (req_line != 2'd3) || beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_unit    <= '0;
      job_covered <= '0;
      req_line    <= 2'd3;
      req_word    <= 4'd0;
      out_line    <= 2'd3;
      out_beat    <= 3'd0;
      out_word    <= 1'b0;
      cmd_done    <= 1'b0;
      low_word    <= '0;
    end else begin
      if (start) begin
        job_unit    <= start_unit;
        job_covered <= start_covered;
        req_line    <= 2'd0;
        req_word    <= 4'd0;
        out_line    <= 2'd0;
        out_beat    <= 3'd0;
        out_word    <= 1'b0;
        cmd_done    <= 1'b0;
      end

      if (rd_valid && rd_ready) begin
        req_word <= req_word + 4'd1;
        if (req_word == 4'd15) begin
          req_line <= req_line + 2'd1;
        end
      end

      if (load_cmd) begin
        cmd_done <= 1'b1;
      end

      if (take_low) begin
        low_word <= word;
        out_word <= 1'b1;
      end

      if (load_data) begin
        out_word <= 1'b0;
        out_beat <= out_beat + 3'd1;
        if (out_beat == 3'd7) begin
          out_line <= out_line + 2'd1;
          cmd_done <= 1'b0;
        end
      end
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid     <= 1'b0;
      beat_data      <= '0;
      beat_last      <= 1'b0;
      beat_unit_last <= 1'b0;
    end else if (load_cmd) begin
      beat_valid     <= 1'b1;
      beat_data      <= {58'd0, 5'd8, job_unit, 6'd0, out_line, OP_WRITE};
      beat_last      <= 1'b0;
      beat_unit_last <= 1'b0;
    end else if (load_data) begin
      beat_valid     <= 1'b1;
      beat_data      <= {word, low_word};
      beat_last      <= (out_beat == 3'd7);
      beat_unit_last <= (out_beat == 3'd7) && (out_line == 2'd2);
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

endmodule
