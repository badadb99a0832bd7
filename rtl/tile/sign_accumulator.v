// Energy and weighted-offset sums of one charge sign: lane adder tree, then the accumulate loop.

module sign_accumulator #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  input  wire               tree_first,
  input  wire [LANES-1:0]   counted,
  input  wire [14*LANES-1:0] lane_et,
  input  wire [23*LANES-1:0] lane_product,

  output reg  [21:0]        energy,
  output reg  signed [31:0] weight
);

  localparam GROWTH = $clog2(LANES);
  localparam ENERGY_BITS = 14 + GROWTH;
  localparam WEIGHT_BITS = 23 + GROWTH;

  // adder tree, heap order with the lanes as leaves
  wire [ENERGY_BITS-1:0] energy_node [1:2*LANES-1];
  wire signed [WEIGHT_BITS-1:0] weight_node [1:2*LANES-1];

  genvar index;
  generate
    for (index = 0; index < LANES; index = index + 1) begin : g_leaf
      wire [13:0] et = counted[index] ? lane_et[14*index +: 14] : 14'd0;
      wire signed [22:0] product = counted[index] ? $signed(lane_product[23*index +: 23]) : 23'sd0;
      assign energy_node[LANES+index] = {{GROWTH{1'b0}}, et};
      assign weight_node[LANES+index] = {{GROWTH{product[22]}}, product};
    end
    for (index = 1; index < LANES; index = index + 1) begin : g_node
      assign energy_node[index] = energy_node[2*index] + energy_node[2*index+1];
      assign weight_node[index] = weight_node[2*index] + weight_node[2*index+1];
    end
  endgenerate

  // tree register
  reg tree_counted;
  reg [ENERGY_BITS-1:0] tree_energy;
  reg signed [WEIGHT_BITS-1:0] tree_weight;
  wire tree_clock;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      ((|counted) | reset),
    .test_enable (scan_en),
    .gated_clock (tree_clock)
  );

  always @(posedge clk) begin
    if (reset)
      tree_counted <= 1'b0;
    else
      tree_counted <= |counted;
  end

  always @(posedge tree_clock) begin
    if (reset) begin
      tree_energy <= {ENERGY_BITS{1'b0}};
      tree_weight <= {WEIGHT_BITS{1'b0}};
    end else begin
      tree_energy <= energy_node[1];
      tree_weight <= weight_node[1];
    end
  end

  // accumulate loop
  // Reset rides on the clear and the addend rather than on a third mux, to keep the loop at one add and one mux.
  wire clear = tree_first | reset;
  wire add = tree_counted & ~reset;
  wire [21:0] energy_addend = add ? {{22-ENERGY_BITS{1'b0}}, tree_energy} : 22'd0;
  wire signed [31:0] weight_addend = add ? {{32-WEIGHT_BITS{tree_weight[WEIGHT_BITS-1]}}, tree_weight} : 32'sd0;
  wire sums_clock;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (tree_first | tree_counted | reset),
    .test_enable (scan_en),
    .gated_clock (sums_clock)
  );

  always @(posedge sums_clock) begin
    energy <= (clear ? 22'd0 : energy) + energy_addend;
    weight <= (clear ? 32'sd0 : weight) + weight_addend;
  end

endmodule
