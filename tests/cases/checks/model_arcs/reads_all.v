// small_block.v with data[3] read, so that its missing arcs are a fault
module small_block (clk,
    scan_en,
    ready,
    data);
 input clk;
 input scan_en;
 output ready;
 input [3:0] data;

 wire n1;

 AND4x1_ASAP7_75t_R u_and (.A(data[0]),
    .D(data[3]),
    .B(data[1]),
    .C(data[2]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n1),
    .SE(scan_en),
    .SI(n1),
    .QN(ready));
endmodule
