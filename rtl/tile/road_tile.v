// Road tile: holds one seed, claims the satellites inside its road and sums them for each charge sign.
// Every beat crosses the tile in three cycles (input port, road test, output port register), and the
// sums follow beside the chain in a product, tree and accumulate stage. The tile's result is inserted
// into res_out D = 6 cycles after the event's last beat entered the input port register.

module road_tile #(
  parameter LANES = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [3:0]           scan_in,
  output wire [3:0]           scan_out,

  input  wire [1:0]           sat_in_kind,
  input  wire                 sat_in_first,
  input  wire                 sat_in_last,
  input  wire [LANES-1:0]     sat_in_valid,
  input  wire [LANES-1:0]     sat_in_seed,
  input  wire [LANES-1:0]     sat_in_claim,
  input  wire [35*LANES-1:0]  sat_in_data,
  input  wire                 res_in_valid,
  input  wire [82:0]          res_in_data,

  output reg  [1:0]           sat_out_kind,
  output reg                  sat_out_first,
  output reg                  sat_out_last,
  output wire [LANES-1:0]     sat_out_valid,
  output wire [LANES-1:0]     sat_out_seed,
  output wire [LANES-1:0]     sat_out_claim,
  output wire [35*LANES-1:0]  sat_out_data,
  output wire                 res_out_valid,
  output wire [82:0]          res_out_data
);

  localparam KIND_IDLE = 2'd0;
  localparam KIND_SEED = 2'd1;
  localparam KIND_SATELLITE = 2'd2;
  localparam SEED_BITS = 51 + 16 * LANES;

  // Scan chains are stitched in layout.
  assign scan_out = 4'd0;

  // local reset stage
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // beat flags
  reg [1:0] in_kind;
  reg in_first;
  reg in_last;
  reg [1:0] test_kind;
  reg test_first;
  reg test_last;
  reg product_first;
  reg tree_first;
  wire take;

  wire pin_seed_beat = sat_in_kind == KIND_SEED;
  wire pin_satellite_beat = sat_in_kind == KIND_SATELLITE;
  wire in_seed_beat = in_kind == KIND_SEED;
  wire in_satellite_beat = in_kind == KIND_SATELLITE;
  wire test_seed_beat = test_kind == KIND_SEED;
  wire test_satellite_beat = test_kind == KIND_SATELLITE;
  wire event_last = in_satellite_beat & in_last;

  always @(posedge clk) begin
    if (reset) begin
      in_kind <= KIND_IDLE;
      in_first <= 1'b0;
      in_last <= 1'b0;
      test_kind <= KIND_IDLE;
      test_first <= 1'b0;
      test_last <= 1'b0;
      sat_out_kind <= KIND_IDLE;
      sat_out_first <= 1'b0;
      sat_out_last <= 1'b0;
      product_first <= 1'b0;
      tree_first <= 1'b0;
    end else begin
      in_kind <= sat_in_kind;
      in_first <= sat_in_first;
      in_last <= sat_in_last;
      test_kind <= take ? KIND_IDLE : in_kind;
      test_first <= in_first;
      test_last <= in_last;
      sat_out_kind <= test_kind;
      sat_out_first <= test_first;
      sat_out_last <= test_last;
      product_first <= test_satellite_beat & test_first;
      tree_first <= product_first;
    end
  end

  // seed
  wire holding;
  wire [13:0] seed_et;
  wire [11:0] seed_phi;
  wire [8:0] seed_eta;
  wire [2:0] seed_strip;
  wire [3:0] seed_rank;
  wire [8:0] window;
  wire [8*LANES-1:0] lane_near;
  wire [8*LANES-1:0] lane_far;
  wire [35*LANES-1:0] in_data;

  seed_store #(
    .LANES (LANES)
  ) u_seed_store (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .seed_beat  (in_seed_beat),
    .event_last (event_last),
    .seed_data  (in_data[SEED_BITS-1:0]),
    .take       (take),
    .holding    (holding),
    .seed_et    (seed_et),
    .seed_phi   (seed_phi),
    .seed_eta   (seed_eta),
    .seed_strip (seed_strip),
    .seed_rank  (seed_rank),
    .window     (window),
    .lane_near  (lane_near),
    .lane_far   (lane_far)
  );

  // lanes
  wire [LANES-1:0] product_positive;
  wire [LANES-1:0] product_negative;
  wire [14*LANES-1:0] product_et;
  wire [23*LANES-1:0] product;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      tile_lane u_lane (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .pin_seed_beat       (pin_seed_beat),
        .pin_satellite_beat  (pin_satellite_beat),
        .in_seed_beat        (in_seed_beat),
        .in_satellite_beat   (in_satellite_beat),
        .test_seed_beat      (test_seed_beat),
        .test_satellite_beat (test_satellite_beat),
        .sat_in_valid        (sat_in_valid[lane]),
        .sat_in_seed         (sat_in_seed[lane]),
        .sat_in_claim        (sat_in_claim[lane]),
        .sat_in_data         (sat_in_data[35*lane +: 35]),
        .holding             (holding),
        .seed_phi            (seed_phi),
        .seed_eta            (seed_eta),
        .window              (window),
        .road_near           (lane_near[8*lane +: 8]),
        .road_far            (lane_far[8*lane +: 8]),
        .in_data             (in_data[35*lane +: 35]),
        .sat_out_valid       (sat_out_valid[lane]),
        .sat_out_seed        (sat_out_seed[lane]),
        .sat_out_claim       (sat_out_claim[lane]),
        .sat_out_data        (sat_out_data[35*lane +: 35]),
        .product_positive    (product_positive[lane]),
        .product_negative    (product_negative[lane]),
        .product_et          (product_et[14*lane +: 14]),
        .product             (product[23*lane +: 23])
      );
    end
  endgenerate

  // sums for each sign
  wire [21:0] positive_energy;
  wire [31:0] positive_weight;
  wire [21:0] negative_energy;
  wire [31:0] negative_weight;

  sign_accumulator #(
    .LANES (LANES)
  ) u_positive (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tree_first   (tree_first),
    .counted      (product_positive),
    .lane_et      (product_et),
    .lane_product (product),
    .energy       (positive_energy),
    .weight       (positive_weight)
  );

  sign_accumulator #(
    .LANES (LANES)
  ) u_negative (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tree_first   (tree_first),
    .counted      (product_negative),
    .lane_et      (product_et),
    .lane_product (product),
    .energy       (negative_energy),
    .weight       (negative_weight)
  );

  // result
  tile_result u_result (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .event_last      (event_last),
    .holding         (holding),
    .seed_et         (seed_et),
    .seed_phi        (seed_phi),
    .seed_eta        (seed_eta),
    .seed_strip      (seed_strip),
    .seed_rank       (seed_rank),
    .positive_energy (positive_energy),
    .positive_weight (positive_weight),
    .negative_energy (negative_energy),
    .negative_weight (negative_weight),
    .res_in_valid    (res_in_valid),
    .res_in_data     (res_in_data),
    .res_out_valid   (res_out_valid),
    .res_out_data    (res_out_data)
  );

endmodule
