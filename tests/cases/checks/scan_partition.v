module thp_partition (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire first0;
 wire second0;
 wire first1;
 wire second1;
 wire first2;
 wire second2;
 wire first3;
 wire second3;
 wire first4;
 wire second4;
 wire first5;
 wire second5;

 SDFHx1_ASAP7_75t_R chain0_first (.QN(first0), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain0_second (.QN(second0), .D(core_rst_n), .SE(scan_en), .SI(first0), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain0_out (.A(second0), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_first (.QN(first1), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain1_second (.QN(second1), .D(core_rst_n), .SE(scan_en), .SI(first1), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain1_out (.A(second1), .Y(scan_out[1]));

 // the second flop of chain 2 never enters scan mode
 SDFHx1_ASAP7_75t_R chain2_first (.QN(first2), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain2_second (.QN(second2), .D(core_rst_n), .SE(1'b0), .SI(first2), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain2_out (.A(second2), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain3_first (.QN(first3), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain3_second (.QN(second3), .D(core_rst_n), .SE(scan_en), .SI(first3), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain3_out (.A(second3), .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_R chain4_first (.QN(first4), .D(core_rst_n), .SE(scan_en), .SI(scan_in[4]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain4_second (.QN(second4), .D(core_rst_n), .SE(scan_en), .SI(first4), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain4_out (.A(second4), .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_R chain5_first (.QN(first5), .D(core_rst_n), .SE(scan_en), .SI(scan_in[5]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R chain5_second (.QN(second5), .D(core_rst_n), .SE(scan_en), .SI(first5), .CLK(core_clk));
 BUFx2_ASAP7_75t_R chain5_out (.A(second5), .Y(scan_out[5]));

endmodule
