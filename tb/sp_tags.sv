// ============================================================================
// sp_tags.sv
// Descriptor of each SP in flight, by loader tag
// ============================================================================

module sp_tags;

  `define TAGS_LOADER ipred_tb.dut.u_apred.u_loader

  ipred_pkg::sp_desc_t desc [4];
  bit                  open [4];
  logic [1:0]          tag;

  // The descriptor is written with a nonblocking assignment, so that a
  // monitor reading the tag at the adders in the same cycle still gets the
  // SP that the tag held before.
  always @(posedge ipred_tb.clk) begin
    if (ipred_tb.dut.u_apred.rst !== 1'b0) begin
      open = '{default: 1'b0};
    end else begin
      if (`TAGS_LOADER.a_valid && `TAGS_LOADER.a_last) begin
        open[`TAGS_LOADER.a_tag] = 1'b0;
      end

      if (`TAGS_LOADER.accept) begin
        tag = `TAGS_LOADER.cur_tag + 2'd1;
        if (open[tag]) begin
          $error("sp_tags: tag %0d taken again at cycle %0d before its SP left the adders", tag,
                 ipred_tb.cycle);
        end
        open[tag] = 1'b1;
        desc[tag] <= `TAGS_LOADER.sp_desc;
      end
    end
  end

  `undef TAGS_LOADER

endmodule
