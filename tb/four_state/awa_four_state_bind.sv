bind awa awa_four_state_check u_four_state_check (
  .clk(clk),
  .hclk(hclk),
  .rst_n(rst_n),
  .hresetn(hresetn),
  .pa_cmd_ready(pa_cmd_ready),
  .pa_gnt_valid(pa_gnt_valid),
  .pa_gnt_data(pa_gnt_data),
  .pb_cmd_ready(pb_cmd_ready),
  .pb_gnt_valid(pb_gnt_valid),
  .pb_gnt_data(pb_gnt_data),
  .be_valid(be_valid),
  .be_data(be_data),
  .hreadyout(hreadyout),
  .hresp(hresp),
  .scan_out(scan_out)
);
