tb/ipred_tb_pkg.sv
tb/ipred_tb_coef_source.sv
tb/ipred_tb_sample_sink.sv
tb/ipred_tb_line_buffer.sv
tb/ipred_tb_apb_master.sv
tb/ipred_tb_link_check.sv
tb/ipred_tb.sv
