// Seed register of the tile, loaded straight from the input port register.

module seed_store #(
  parameter LANES = 8
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  input  wire                   seed_beat,
  input  wire                   event_last,
  input  wire [51+16*LANES-1:0] seed_data,

  output wire                   take,
  output reg                    holding,
  output reg  [13:0]            seed_et,
  output reg  [11:0]            seed_phi,
  output reg  [8:0]             seed_eta,
  output reg  [2:0]             seed_strip,
  output reg  [3:0]             seed_rank,
  output reg  [8:0]             window,
  output reg  [8*LANES-1:0]     lane_near,
  output reg  [8*LANES-1:0]     lane_far
);

  // occupancy
  assign take = seed_beat & ~holding;

  always @(posedge clk) begin
    if (reset)
      holding <= 1'b0;
    else if (take)
      holding <= 1'b1;
    else if (event_last)
      holding <= 1'b0;
  end

  // bounds for each lane's strip distance
  wire [2:0] strip = seed_data[37:35];
  wire [16*LANES-1:0] road_row = seed_data[51+16*LANES-1:51];
  wire [8*LANES-1:0] near_by_lane;
  wire [8*LANES-1:0] far_by_lane;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_bounds
      localparam [3:0] LANE_STRIP = lane;
      wire [3:0] difference = LANE_STRIP - {1'b0, strip};
      wire [2:0] distance = difference[3] ? 3'd0 - difference[2:0] : difference[2:0];
      assign near_by_lane[8*lane +: 8] = road_row[{distance, 4'd0} +: 8];
      assign far_by_lane[8*lane +: 8] = road_row[{distance, 4'd8} +: 8];
    end
  endgenerate

  // seed registers
  wire seed_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always @(posedge seed_clock) begin
    if (reset) begin
      seed_et <= 14'd0;
      seed_phi <= 12'd0;
      seed_eta <= 9'd0;
      seed_strip <= 3'd0;
      seed_rank <= 4'd0;
      window <= 9'd0;
      lane_near <= {8*LANES{1'b0}};
      lane_far <= {8*LANES{1'b0}};
    end else begin
      seed_et <= seed_data[13:0];
      seed_phi <= seed_data[25:14];
      seed_eta <= seed_data[34:26];
      seed_strip <= strip;
      seed_rank <= seed_data[41:38];
      window <= seed_data[50:42];
      lane_near <= near_by_lane;
      lane_far <= far_by_lane;
    end
  end

endmodule
