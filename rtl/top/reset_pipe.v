// Registered reset tree of the top, three stages to every flop

module reset_pipe (
  input  wire        clk,
  input  wire        rst_n,
  output reg         rst_port_n,
  output reg  [15:0] tile_rst_n,
  output reg         rst_local_n
);

  reg tree_n;

  // These flops have no reset of their own. They shift the reset level, so
  // power-up X clears after three edges with rst_n low.
  always @(posedge clk) begin
    rst_port_n <= rst_n;
  end

  always @(posedge clk) begin
    tile_rst_n <= {16{rst_port_n}};
    tree_n <= rst_port_n;
  end

  always @(posedge clk) begin
    rst_local_n <= tree_n;
  end

endmodule
