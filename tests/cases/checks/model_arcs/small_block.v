// Hand-written netlist of the small block: data[3] is not read
module small_block (clk,
    scan_en,
    ready,
    data);
 input clk;
 input scan_en;
 output ready;
 input [3:0] data;

 wire n1;

 AND3x1_ASAP7_75t_R u_and (.A(data[0]),
    .B(data[1]),
    .C(data[2]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n1),
    .SE(scan_en),
    .SI(n1),
    .QN(ready));
endmodule
