// Hold buffer whose input net has no driver; the census must stop on it
module census_bad_run (clk,
    scan_en,
    sat_in_data,
    sc_data);
 input clk;
 input scan_en;
 input [0:0] sat_in_data;
 output sc_data;

 wire n_floating;
 wire n_hold;
 wire n_data;

 BUFx2_ASAP7_75t_R hold1 (.A(n_floating),
    .Y(n_hold));
 BUFx2_ASAP7_75t_R hold2 (.A(n_hold),
    .Y(n_data));
 SDFHx1_ASAP7_75t_R \u_lane.in_data[0]$_DFF_P_  (.CLK(clk),
    .D(n_data),
    .QN(sc_data),
    .SE(scan_en),
    .SI(sat_in_data[0]));
endmodule
