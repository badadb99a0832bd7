// Hand-counted case for the hold-buffer census; expected.txt holds its counts
module census_case (clk,
    rst_n,
    scan_en,
    scan_in,
    sat_in_valid,
    res_in_data,
    sat_in_data,
    sc_data,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input sat_in_valid;
 input [1:0] res_in_data;
 input [1:0] sat_in_data;
 output [1:0] sc_data;
 output scan_out;

 wire n_rst;
 wire scan_buffered;
 wire n_scan0;
 wire reset_qn;
 wire n_hop;
 wire n_hop0;
 wire n_hop1;
 wire n_sat0a;
 wire n_sat0b;
 wire n_data0;
 wire sat1_buffered;
 wire n_and1;
 wire n_data1;
 wire n_res0;
 wire n_valid;
 wire data0_qn;
 wire data1_qn;
 wire n_mixed;
 wire n_out;
 wire n_ram_write;
 wire [63:0] ram_data;
 wire n_read;
 wire out_qn;
 wire read_qn;
 wire n_out1;
 wire res_qn;
 wire n_count;
 wire n_and2;
 wire valid_qn;
 wire count_qn;
 wire n_chain_end;

 // Other input port: hold13
 BUFx2_ASAP7_75t_R hold13 (.A(rst_n),
    .Y(n_rst));
 SDFHx1_ASAP7_75t_R \reset$_DFF_P_  (.CLK(clk),
    .D(n_rst),
    .QN(reset_qn),
    .SE(scan_en),
    .SI(n_scan0));
 // Scan hops: hold6 to hold9, branching after hold7
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in),
    .Y(scan_buffered));
 BUFx4_ASAP7_75t_R hold6 (.A(scan_buffered),
    .Y(n_scan0));
 HB1xp67_ASAP7_75t_R hold7 (.A(reset_qn),
    .Y(n_hop));
 BUFx2_ASAP7_75t_R hold8 (.A(n_hop),
    .Y(n_hop0));
 BUFx2_ASAP7_75t_R hold9 (.A(n_hop),
    .Y(n_hop1));
 // Chain input sat_in_data: hold1 to hold3
 BUFx4_ASAP7_75t_R hold1 (.A(sat_in_data[0]),
    .Y(n_sat0a));
 BUFx4_ASAP7_75t_R hold2 (.A(n_sat0a),
    .Y(n_sat0b));
 AND2x2_ASAP7_75t_R _001_ (.A(n_sat0b),
    .B(reset_qn),
    .Y(n_data0));
 SDFHx1_ASAP7_75t_R \u_lane.in_data[0]$_SDFF_PP0_  (.CLK(clk),
    .D(n_data0),
    .QN(data0_qn),
    .SE(scan_en),
    .SI(n_hop0));
 BUFx2_ASAP7_75t_R input1 (.A(sat_in_data[1]),
    .Y(sat1_buffered));
 AND2x2_ASAP7_75t_R _002_ (.A(sat1_buffered),
    .B(reset_qn),
    .Y(n_and1));
 BUFx4_ASAP7_75t_R hold3 (.A(n_and1),
    .Y(n_data1));
 SDFHx1_ASAP7_75t_R \u_lane.in_data[1]$_SDFF_PP0_  (.CLK(clk),
    .D(n_data1),
    .QN(data1_qn),
    .SE(scan_en));
 // Chain input res_in_data: hold4
 BUFx4_ASAP7_75t_R hold4 (.A(res_in_data[0]),
    .Y(n_res0));
 SDFHx1_ASAP7_75t_R \u_result.chain_data[0]$_DFF_P_  (.CLK(clk),
    .D(n_res0),
    .QN(res_qn),
    .SE(scan_en),
    .SI(n_mixed));
 // Chain input other bits: hold5
 BUFx2_ASAP7_75t_R hold5 (.A(sat_in_valid),
    .Y(n_valid));
 SDFHx1_ASAP7_75t_R \u_lane.in_valid$_DFF_P_  (.CLK(clk),
    .D(n_valid),
    .QN(valid_qn),
    .SE(scan_en),
    .SI(n_hop1));
 // Functional, into SI and D: hold10
 BUFx2_ASAP7_75t_R hold10 (.A(data0_qn),
    .Y(n_mixed));
 INVx1_ASAP7_75t_R _003_ (.A(n_mixed),
    .Y(n_out));
 SDFHx1_ASAP7_75t_R \out$_DFF_P_  (.CLK(clk),
    .D(n_out),
    .QN(out_qn),
    .SE(scan_en));
 // Into SRAM pins: hold11; from SRAM pins: hold12
 BUFx2_ASAP7_75t_R hold11 (.A(data1_qn),
    .Y(n_ram_write));
 fakeregfile_64x64 \u_ram.u_regfile  (.rdata_out(ram_data),
    .wdata_in({63'b0,
    n_ram_write}),
    .wmask_in({63'b0,
    1'b1}),
    .raddr_in(6'b000000),
    .waddr_in(6'b000000),
    .wen_in(valid_qn),
    .ren_in(1'b1),
    .wclk(clk),
    .rclk(clk));
 BUFx2_ASAP7_75t_R hold12 (.A(ram_data[0]),
    .Y(n_read));
 SDFHx1_ASAP7_75t_R \read$_DFF_P_  (.CLK(clk),
    .D(n_read),
    .QN(read_qn),
    .SE(scan_en));
 // Into output ports: hold15, and hold16 through the assign
 BUFx2_ASAP7_75t_R hold15 (.A(out_qn),
    .Y(sc_data[0]));
 BUFx2_ASAP7_75t_R hold16 (.A(read_qn),
    .Y(n_out1));
 // Functional: hold14
 BUFx2_ASAP7_75t_R hold14 (.A(res_qn),
    .Y(n_count));
 AND2x2_ASAP7_75t_R _004_ (.A(n_count),
    .B(data1_qn),
    .Y(n_and2));
 SDFHx1_ASAP7_75t_R \count$_DFF_P_  (.CLK(clk),
    .D(n_and2),
    .QN(count_qn),
    .SE(scan_en));
 // Scan hop to scan_out: hold17
 BUFx2_ASAP7_75t_R hold17 (.A(count_qn),
    .Y(n_chain_end));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(n_chain_end),
    .Y(scan_out));
 assign sc_data[1] = n_out1;
endmodule
