module palawan_thp (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [48:0] scan_in;
 output [48:0] scan_out;

 wire gated_clk;
 wire held;

 thp_partition u_part0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[5:0]), .scan_out(scan_out[5:0]));
 thp_partition u_part1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[11:6]), .scan_out(scan_out[11:6]));
 thp_partition u_part2 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[17:12]), .scan_out(scan_out[17:12]));
 thp_partition u_part3 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[23:18]), .scan_out(scan_out[23:18]));
 thp_partition u_part4 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[29:24]), .scan_out(scan_out[29:24]));
 thp_partition u_part5 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[35:30]), .scan_out(scan_out[35:30]));
 thp_partition u_part6 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[41:36]), .scan_out(scan_out[41:36]));
 thp_partition u_part7 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[47:42]), .scan_out(scan_out[47:42]));

 // the test enable of this gate is tied low instead of reaching test_mode, so it stays closed in shift
 ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(1'b0), .SE(1'b0), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R top_flop (.QN(held), .D(core_rst_n), .SE(scan_en), .SI(scan_in[48]), .CLK(gated_clk));
 BUFx2_ASAP7_75t_R top_out (.A(held), .Y(scan_out[48]));
endmodule
