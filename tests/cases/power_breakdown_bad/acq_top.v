module acq_top (clk, rst_n, data_in, data_out);
 input clk;
 input rst_n;
 input data_in;
 output data_out;

 wire clknet_0_clk;
 wire gated_clk;
 wire net1;
 wire _1_;
 wire \u_sample_fifo.word[0] ;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_sample_fifo.u_gate.cell  (.CLK(clknet_0_clk), .GATE(rst_n), .SCE(1'b0), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_sample_fifo.word[0]$_DFF_PN0_  (.Q(\u_sample_fifo.word[0] ), .CLK(gated_clk), .RESET_B(rst_n), .SCD(1'b0), .D(net1), .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_channelizer.g_lane[0].u_lane.sample[0]$_DFF_PN0_  (.Q(data_out), .CLK(clknet_0_clk), .RESET_B(rst_n), .SCD(1'b0), .D(_1_), .SCE(1'b0));
 sg13g2_buf_1 input1 (.A(data_in), .X(net1));
 sg13g2_nand2_1 _2_ (.A(\u_sample_fifo.word[0] ), .B(net1), .Y(_1_));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
