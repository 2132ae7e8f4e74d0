// ============================================================================
// seq_fifo.sv
// Small queue with clock-gated entries
// ============================================================================

module seq_fifo #(
  parameter type T        = logic,
  parameter int  PTR_BITS = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              push,
  input  T                  push_data,
  input  logic              pop,

  output logic              head_valid,
  output T                  head_data,
  output logic              full,
  output logic [PTR_BITS:0] count
);

  localparam int DEPTH = 1 << PTR_BITS;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  T                    entry [DEPTH];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_en;
    T     value;

    assign entry_en = (push && (write_ptr == PTR_BITS'(i))) || rst;

    clock_gate u_cg (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = (count != '0);
  assign head_data  = entry[read_ptr];
  assign full       = (count == (PTR_BITS+1)'(DEPTH));

endmodule
