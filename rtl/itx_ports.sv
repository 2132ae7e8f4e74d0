// ============================================================================
// itx_ports.sv
// Transpose macro port select and registers
// ============================================================================

module itx_ports (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Coefficient beat, low word to macro swap of the half
  input  logic                 load_write,
  input  logic                 load_half,
  input  logic [6:0]           load_addr,
  input  logic                 load_swap,
  input  logic [127:0]         load_data,

  // First-stage results, one word a macro
  input  logic [1:0]           store_enable,
  input  logic                 store_half,
  input  logic [1:0][6:0]      store_addr,
  input  logic [1:0][63:0]     store_data,

  // First-stage reads
  input  logic [1:0]           read1_enable,
  input  logic                 read1_half,
  input  logic [1:0][6:0]      read1_addr,

  // Second-stage reads
  input  logic [1:0]           read2_enable,
  input  logic                 read2_half,
  input  logic [1:0][6:0]      read2_addr,

  // Macro pins
  output logic [3:0]           macro_ce,
  output logic [3:0]           macro_we,
  output logic [3:0][6:0]      macro_addr,
  output logic [3:0][63:0]     macro_wdata,
  input  logic [3:0][63:0]     macro_rdata,

  // Registered read data
  output logic [3:0][63:0]     read_data
);

  // ==========================================================================
  // Port select
  // ==========================================================================

  logic [3:0]       load_hit;
  logic [3:0]       store_hit;
  logic [3:0]       read1_hit;
  logic [3:0]       read2_hit;
  logic [3:0]       ce_d;
  logic [3:0]       we_d;
  logic [3:0][6:0]  addr_d;
  logic [3:0][63:0] wdata_d;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      load_hit[macro]  = load_write & (load_half == macro[1]);
      store_hit[macro] = store_enable[macro % 2] & (store_half == macro[1]);
      read1_hit[macro] = read1_enable[macro % 2] & (read1_half == macro[1]);
      read2_hit[macro] = read2_enable[macro % 2] & (read2_half == macro[1]);
      ce_d[macro]      = load_hit[macro] | store_hit[macro] | read1_hit[macro] | read2_hit[macro];
      we_d[macro]      = load_hit[macro] | store_hit[macro];

      if (load_hit[macro]) begin
        addr_d[macro] = load_addr;
      end else if (store_hit[macro]) begin
        addr_d[macro] = store_addr[macro % 2];
      end else if (read1_hit[macro]) begin
        addr_d[macro] = read1_addr[macro % 2];
      end else begin
        addr_d[macro] = read2_addr[macro % 2];
      end

      if (load_hit[macro]) begin
        wdata_d[macro] = (macro[0] == load_swap) ? load_data[63:0] : load_data[127:64];
      end else begin
        wdata_d[macro] = store_data[macro % 2];
      end
    end
  end

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [3:0]       ce_q;
  logic [3:0]       we_q;
  logic [3:0][6:0]  addr_q;
  logic [3:0][63:0] wdata_q;
  logic [3:0]       read_pending_q;
  logic [3:0][63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q           <= '0;
      we_q           <= '0;
      addr_q         <= '0;
      read_pending_q <= '0;
    end else begin
      ce_q           <= ce_d;
      we_q           <= we_d;
      addr_q         <= addr_d;
      read_pending_q <= ce_q & ~we_q;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk     (clk),
      .en      (we_d[macro] | rst),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    logic [63:0] wdata_macro_q;
    logic [63:0] read_data_macro_q;

    always_ff @(posedge write_clk) begin
      wdata_macro_q <= wdata_d[macro];
    end

    assign wdata_q[macro] = wdata_macro_q;

    // Read data is registered before any logic
    clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_pending_q[macro] | rst),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_macro_q <= macro_rdata[macro];
    end

    assign read_data_q[macro] = read_data_macro_q;
  end

  assign macro_ce    = ce_q;
  assign macro_we    = we_q;
  assign macro_addr  = addr_q;
  assign macro_wdata = wdata_q;
  assign read_data   = read_data_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar macro = 0; macro < 4; macro++) begin : g_check
    logic [3:0] hits;

    assign hits = {load_hit[macro], store_hit[macro], read1_hit[macro], read2_hit[macro]};

    assert property (@(posedge clk) disable iff (rst !== 1'b0) (hits & (hits - 4'd1)) == 4'd0)
      else $error("itx_ports: two requests on macro %0d", macro);
  end

endmodule
