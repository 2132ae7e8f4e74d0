// ============================================================================
// seq_bank_rd.sv
// Shared bank read port with in-order reply slots
// ============================================================================

module seq_bank_rd #(
  parameter int META = 16
) (
  input  logic            clk,
  input  logic            rst,

  // Sample output reads
  input  logic            out_req_valid,
  output logic            out_req_ready,
  input  logic [3:0]      out_req_x4,
  input  logic [5:0]      out_req_y,
  input  logic [META-1:0] out_req_meta,

  // Write-back reads
  input  logic            wb_req_valid,
  output logic            wb_req_ready,
  input  logic [3:0]      wb_req_x4,
  input  logic [5:0]      wb_req_y,

  // Bank read port of reconstruction
  output logic            bk_rd_valid,
  input  logic            bk_rd_ready,
  output logic [3:0]      bk_rd_x4,
  output logic [5:0]      bk_rd_y,
  input  logic            bk_rsp_valid,
  input  logic [39:0]     bk_rsp_data,

  // Words back to the requesters
  output logic            out_word_valid,
  output logic [39:0]     out_word_data,
  output logic [META-1:0] out_word_meta,
  input  logic            out_word_pop,
  output logic            wb_word_valid,
  output logic [39:0]     wb_word_data,
  input  logic            wb_word_pop,

  output logic            busy
);

  // Four reply slots, so at most four reads are outstanding or unread
  localparam int SLOTS = 4;

  logic [1:0]      alloc_ptr;
  logic [1:0]      fill_ptr;
  logic [1:0]      head_ptr;
  logic [2:0]      used;
  logic            slot_wb     [SLOTS];
  logic [META-1:0] slot_meta   [SLOTS];
  logic [39:0]     slot_data   [SLOTS];
  logic [SLOTS-1:0] slot_full;
  logic            prefer_wb;
  logic            issue;
  logic            pick_wb;
  logic            head_ready;
  logic            pop;

  // Alternate between the requesters when both wait
  assign pick_wb       = wb_req_valid && (prefer_wb || !out_req_valid);
  assign issue         = (out_req_valid || wb_req_valid) && (!bk_rd_valid || bk_rd_ready)
                      && (used != 3'(SLOTS));
  assign out_req_ready = issue && !pick_wb;
  assign wb_req_ready  = issue && pick_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      bk_rd_valid <= 1'b0;
      bk_rd_x4    <= '0;
      bk_rd_y     <= '0;
      prefer_wb   <= 1'b0;
    end else if (issue) begin
      bk_rd_valid <= 1'b1;
      bk_rd_x4    <= pick_wb ? wb_req_x4 : out_req_x4;
      bk_rd_y     <= pick_wb ? wb_req_y : out_req_y;
      prefer_wb   <= !pick_wb;
    end else if (bk_rd_ready) begin
      bk_rd_valid <= 1'b0;
    end
  end

  // Slots are taken at issue and filled in request order
  assign head_ready     = slot_full[head_ptr];
  assign out_word_valid = head_ready && !slot_wb[head_ptr];
  assign wb_word_valid  = head_ready && slot_wb[head_ptr];
  assign out_word_data  = slot_data[head_ptr];
  assign out_word_meta  = slot_meta[head_ptr];
  assign wb_word_data   = slot_data[head_ptr];
  assign pop            = (out_word_pop && out_word_valid) || (wb_word_pop && wb_word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      fill_ptr  <= '0;
      head_ptr  <= '0;
      used      <= '0;
      slot_full <= '0;
    end else begin
      if (issue) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (bk_rsp_valid) begin
        fill_ptr <= fill_ptr + 2'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 2'd1;
      end
      if (issue && !pop) begin
        used <= used + 3'd1;
      end else if (pop && !issue) begin
        used <= used - 3'd1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (bk_rsp_valid && (fill_ptr == 2'(i))) begin
          slot_full[i] <= 1'b1;
        end else if (pop && (head_ptr == 2'(i))) begin
          slot_full[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (issue && (alloc_ptr == 2'(i))) begin
        slot_wb[i]   <= pick_wb;
        slot_meta[i] <= pick_wb ? '0 : out_req_meta;
      end
      if (bk_rsp_valid && (fill_ptr == 2'(i))) begin
        slot_data[i] <= bk_rsp_data;
      end
    end
  end

  assign busy = (used != 3'd0) || bk_rd_valid;

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bk_rsp_valid && ((used == 3'd0) || slot_full[fill_ptr])));

endmodule
