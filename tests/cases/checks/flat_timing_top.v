module palawan_thp (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [41:0] scan_in;
 output [41:0] scan_out;

 // seven partitions, one short of the design
 thp_partition u_part0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[5:0]), .scan_out(scan_out[5:0]));
 thp_partition u_part1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[11:6]), .scan_out(scan_out[11:6]));
 thp_partition u_part2 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[17:12]), .scan_out(scan_out[17:12]));
 thp_partition u_part3 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[23:18]), .scan_out(scan_out[23:18]));
 thp_partition u_part4 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[29:24]), .scan_out(scan_out[29:24]));
 thp_partition u_part5 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[35:30]), .scan_out(scan_out[35:30]));
 thp_partition u_part6 (.core_clk(core_clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[41:36]), .scan_out(scan_out[41:36]));
endmodule
