// Small stitched tile for the scan description check: four chains of 2, 2, 2
// and 3 flops, with port buffers, a hold buffer in a hop and a functional
// inverter on a scan flop's output
module road_tile (clk, rst_n, d, q, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input d;
 output q;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain_0_in;
 wire chain_0_0;
 wire chain_0_1;
 wire chain_1_in;
 wire chain_1_0;
 wire chain_1_hold;
 wire chain_1_1;
 wire chain_2_in;
 wire chain_2_0;
 wire chain_2_1;
 wire chain_3_in;
 wire chain_3_0;
 wire chain_3_1;
 wire chain_3_2;

 BUFx4_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(chain_0_in));
 SDFHx1_ASAP7_75t_R \flop_a[0]  (.CLK(clk),
    .D(d),
    .QN(chain_0_0),
    .SE(scan_en),
    .SI(chain_0_in));
 SDFHx1_ASAP7_75t_R \flop_a[1]  (.CLK(clk),
    .D(d),
    .QN(chain_0_1),
    .SE(scan_en),
    .SI(chain_0_0));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(chain_0_1),
    .Y(scan_out[0]));

 BUFx4_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(chain_1_in));
 SDFHx1_ASAP7_75t_R \flop_b[0]  (.CLK(clk),
    .D(d),
    .QN(chain_1_0),
    .SE(scan_en),
    .SI(chain_1_in));
 HB1xp67_ASAP7_75t_R hold1 (.A(chain_1_0),
    .Y(chain_1_hold));
 SDFHx1_ASAP7_75t_R \flop_b[1]  (.CLK(clk),
    .D(d),
    .QN(chain_1_1),
    .SE(scan_en),
    .SI(chain_1_hold));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(chain_1_1),
    .Y(scan_out[1]));

 BUFx4_ASAP7_75t_R scan_in_2_buffer (.A(scan_in[2]),
    .Y(chain_2_in));
 SDFHx1_ASAP7_75t_R \flop_c[0]  (.CLK(clk),
    .D(d),
    .QN(chain_2_0),
    .SE(scan_en),
    .SI(chain_2_in));
 INVx1_ASAP7_75t_R q_inverter (.A(chain_2_0),
    .Y(q));
 SDFHx1_ASAP7_75t_R \flop_c[1]  (.CLK(clk),
    .D(d),
    .QN(chain_2_1),
    .SE(scan_en),
    .SI(chain_2_0));
 BUFx2_ASAP7_75t_R scan_out_2_buffer (.A(chain_2_1),
    .Y(scan_out[2]));

 BUFx4_ASAP7_75t_R scan_in_3_buffer (.A(scan_in[3]),
    .Y(chain_3_in));
 SDFHx1_ASAP7_75t_R \flop_d[0]  (.CLK(clk),
    .D(d),
    .QN(chain_3_1),
    .SE(scan_en),
    .SI(chain_3_0));
 SDFHx1_ASAP7_75t_R \flop_d[1]  (.CLK(clk),
    .D(d),
    .QN(chain_3_2),
    .SE(scan_en),
    .SI(chain_3_1));
 SDFHx1_ASAP7_75t_R \flop_d[2]  (.CLK(clk),
    .D(d),
    .QN(chain_3_0),
    .SE(scan_en),
    .SI(chain_3_in));
 BUFx2_ASAP7_75t_R scan_out_3_buffer (.A(chain_3_2),
    .Y(scan_out[3]));
endmodule
