// One lane of the road tile: port registers, road test, claim and the lane's product.

module tile_lane (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  input  wire               pin_seed_beat,
  input  wire               pin_satellite_beat,
  input  wire               in_seed_beat,
  input  wire               in_satellite_beat,
  input  wire               test_seed_beat,
  input  wire               test_satellite_beat,

  input  wire               sat_in_valid,
  input  wire               sat_in_seed,
  input  wire               sat_in_claim,
  input  wire [34:0]        sat_in_data,

  input  wire               holding,
  input  wire [11:0]        seed_phi,
  input  wire [8:0]         seed_eta,
  input  wire [8:0]         window,
  input  wire [7:0]         road_near,
  input  wire [7:0]         road_far,

  output reg  [34:0]        in_data,

  output reg                sat_out_valid,
  output reg                sat_out_seed,
  output reg                sat_out_claim,
  output reg  [34:0]        sat_out_data,

  output reg                product_positive,
  output reg                product_negative,
  output reg  [13:0]        product_et,
  output reg  signed [22:0] product
);

  // input port register
  reg in_valid;
  reg in_seed;
  reg in_claim;
  wire in_clock;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (pin_seed_beat | (pin_satellite_beat & sat_in_valid) | reset),
    .test_enable (scan_en),
    .gated_clock (in_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_seed <= 1'b0;
      in_claim <= 1'b0;
    end else begin
      in_valid <= sat_in_valid;
      in_seed <= sat_in_seed;
      in_claim <= sat_in_claim;
    end
  end

  always @(posedge in_clock) begin
    if (reset)
      in_data <= 35'd0;
    else
      in_data <= sat_in_data;
  end

  // road test
  wire [11:0] phi = in_data[25:14];
  wire [8:0] eta = in_data[34:26];

  wire signed [12:0] phi_offset = $signed({1'b0, phi}) - $signed({1'b0, seed_phi});
  wire signed [12:0] near_bound = $signed({5'd0, road_near});
  wire signed [12:0] far_bound = $signed({5'd0, road_far});
  wire signed [9:0] eta_offset = $signed({1'b0, eta}) - $signed({1'b0, seed_eta});
  wire signed [9:0] eta_bound = $signed({1'b0, window});

  wire eta_inside = (eta_offset <= eta_bound) & (eta_offset >= -eta_bound);
  wire positive_road = (phi_offset >= -near_bound) & (phi_offset <= far_bound) & eta_inside;
  wire negative_road = (phi_offset >= -far_bound) & (phi_offset <= near_bound) & eta_inside;
  wire claimable = in_satellite_beat & in_valid & ~in_seed & ~in_claim & holding;
  wire claim = claimable & (positive_road | negative_road);

  // offset clipped to nine signed bits
  // With 8-bit bounds a claimed offset never reaches the clip, which is kept so that wider bounds stay correct.
  wire below = phi_offset < -13'sd256;
  wire above = phi_offset > 13'sd255;
  wire signed [8:0] clipped_offset = below ? -9'sd256 : above ? 9'sd255 : phi_offset[8:0];

  // road-test register
  reg test_valid;
  reg test_seed;
  reg test_claim;
  reg test_positive;
  reg test_negative;
  reg [34:0] test_data;
  reg signed [8:0] test_offset;
  wire test_clock;

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (in_seed_beat | (in_satellite_beat & in_valid) | reset),
    .test_enable (scan_en),
    .gated_clock (test_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      test_valid <= 1'b0;
      test_seed <= 1'b0;
      test_claim <= 1'b0;
      test_positive <= 1'b0;
      test_negative <= 1'b0;
    end else begin
      test_valid <= in_valid;
      test_seed <= in_seed;
      test_claim <= in_claim | claim;
      test_positive <= claim & positive_road;
      test_negative <= claim & negative_road;
    end
  end

  always @(posedge test_clock) begin
    if (reset) begin
      test_data <= 35'd0;
      test_offset <= 9'sd0;
    end else begin
      test_data <= in_data;
      test_offset <= clipped_offset;
    end
  end

  // output port register
  wire out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (test_seed_beat | (test_satellite_beat & test_valid) | reset),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      sat_out_valid <= 1'b0;
      sat_out_seed <= 1'b0;
      sat_out_claim <= 1'b0;
    end else begin
      sat_out_valid <= test_valid;
      sat_out_seed <= test_seed;
      sat_out_claim <= test_claim;
    end
  end

  always @(posedge out_clock) begin
    if (reset)
      sat_out_data <= 35'd0;
    else
      sat_out_data <= test_data;
  end

  // product stage
  wire product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (test_positive | test_negative | reset),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      product_positive <= 1'b0;
      product_negative <= 1'b0;
    end else begin
      product_positive <= test_positive;
      product_negative <= test_negative;
    end
  end

  always @(posedge product_clock) begin
    if (reset) begin
      product_et <= 14'd0;
      product <= 23'sd0;
    end else begin
      product_et <= test_data[13:0];
      product <= $signed({1'b0, test_data[13:0]}) * test_offset;
    end
  end

  // Checks start once reset has been held for four edges. Simulation starts
  // every register at random, and the first three reset samples can be left
  // over from that start.
  reg [2:0] reset_edges = 3'd0;
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      if (reset_edges != 3'd4)
        reset_edges <= reset_edges + 3'd1;
      if (reset_edges == 3'd3)
        checking <= 1'b1;
    end else begin
      reset_edges <= 3'd0;
    end
  end

  // A seed beat carries its payload across the lanes, so its lane flags must be clear.
  always @(posedge clk) begin
    if (checking && !reset)
      assert (!(in_seed_beat && (in_valid || in_seed || in_claim)));
  end

endmodule
