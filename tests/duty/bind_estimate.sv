// Enable conditions of the planned gate groups, measured on the folded RTL for the duty table
bind dml_bank dml_duty_probe u_probe_macro (.clk(clk), .condition(!csb_q), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_bank dml_duty_probe u_probe_capture (.clk(clk), .condition(!csb_q && web_q), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_bank dml_duty_probe u_probe_loop (.clk(clk), .condition(acc_hit || loop_stage != 3'd0), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_accum dml_duty_probe u_probe_issue (.clk(clk), .condition(issue), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_readout dml_duty_probe u_probe_flags (.clk(clk), .condition(read_grant || flag_valid != '0), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_unwrap dml_duty_probe u_probe_array (.clk(clk), .condition(in_valid || valid_line != '0), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_out dml_duty_probe u_probe_store (.clk(clk), .condition(in_valid), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_out dml_duty_probe u_probe_output (.clk(clk), .condition((!out_valid || out_ready) && next_valid), .running(bagley_dml_tb.dut.cfg_enable));
bind dml_regs dml_duty_probe u_probe_write (.clk(clk), .condition(write_accept), .running(bagley_dml_tb.dut.cfg_enable));
