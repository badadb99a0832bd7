// Simulation model of the kit's 64x64 register file, with the pins of its LEF

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  wire        collision = wen_in & (waddr_in == raddr_in);
  wire [63:0] collision_mask = collision ? wmask_in : 64'd0;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is X without a read, and on the bits that a write to the same
  // address changes in that cycle, so that logic relying on either shows up.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~collision_mask) | ({64{1'bx}} & collision_mask);
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
