// Small top for the scan description check: two tiles whose chains c are
// joined into top chain c, and one chain of three top flops
module abelia_sc (clk, rst_n, d, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input d;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire net0;
 wire net1;
 wire net2;
 wire net3;
 wire hop0;
 wire hop1;
 wire hop2;
 wire hop3;
 wire hold_hop0;
 wire [3:0] tile_01_in;
 wire out0;
 wire out1;
 wire out2;
 wire out3;
 wire top_in;
 wire top_0;
 wire top_1;
 wire top_2;

 BUFx4_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(net0));
 BUFx4_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(net1));
 BUFx4_ASAP7_75t_R scan_in_2_buffer (.A(scan_in[2]),
    .Y(net2));
 BUFx4_ASAP7_75t_R scan_in_3_buffer (.A(scan_in[3]),
    .Y(net3));
 road_tile u_tile_00 (.clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(),
    .scan_en(scan_en),
    .scan_in({net3,
    net2,
    net1,
    net0}),
    .scan_out({hop3,
    hop2,
    hop1,
    hop0}));
 HB1xp67_ASAP7_75t_R hold1 (.A(hop0),
    .Y(hold_hop0));
 assign tile_01_in = {hop3, hop2, hop1, hold_hop0};
 road_tile u_tile_01 (.clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(),
    .scan_en(scan_en),
    .scan_in(tile_01_in),
    .scan_out({out3,
    out2,
    out1,
    out0}));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(out0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(out1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_out_2_buffer (.A(out2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R scan_out_3_buffer (.A(out3),
    .Y(scan_out[3]));

 BUFx4_ASAP7_75t_R scan_in_4_buffer (.A(scan_in[4]),
    .Y(top_in));
 SDFHx1_ASAP7_75t_R \top_flop[0]  (.CLK(clk),
    .D(d),
    .QN(top_0),
    .SE(scan_en),
    .SI(top_in));
 SDFHx1_ASAP7_75t_R \top_flop[1]  (.CLK(clk),
    .D(d),
    .QN(top_1),
    .SE(scan_en),
    .SI(top_0));
 SDFHx1_ASAP7_75t_R \top_flop[2]  (.CLK(clk),
    .D(d),
    .QN(top_2),
    .SE(scan_en),
    .SI(top_1));
 BUFx2_ASAP7_75t_R scan_out_4_buffer (.A(top_2),
    .Y(scan_out[4]));
endmodule
