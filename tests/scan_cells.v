// Behavioural models of the kit's sequential cells for the scan shift simulation
//
// The kit's own models of these cells are built on UDP tables, which the
// open simulator cannot read. Each cell is written here once with the RVT
// suffix, and the runner makes the LVT and SLVT copies.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// Clock gates
// The enable is latched while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

// Physical cells
module TAPCELL_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule
