// Forms the beats of the satellite chain. A seed beat takes the picked seed,
// selects its road row in the next cycle and reaches the output register one
// cycle later. A satellite beat reads entry k of every strip, is tagged in the
// next cycle and reaches the output register one cycle later. Both take three
// cycles from their slot cycle, so an event's seed beats run directly ahead
// of its satellite beats and the two never meet.

module satellite_streamer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          stream_active,
  input  wire [4:0]    beat,
  input  wire          slot_half,
  input  wire [47:0]   list_count,
  input  wire [39:0]   picked_count,
  input  wire [7:0]    pick_read_enable,
  input  wire [47:0]   pick_read_address,
  output wire [7:0]    ram_read_enable,
  output wire [47:0]   ram_read_address,
  input  wire [511:0]  ram_read_data,
  input  wire          seed_valid,
  input  wire [34:0]   seed_data,
  input  wire [2:0]    seed_strip,
  input  wire [3:0]    seed_rank,
  input  wire [97:0]   bin_edges,
  input  wire [8:0]    eta_window,
  input  wire [1023:0] road_table,
  output reg  [1:0]    sat_kind,
  output reg           sat_first,
  output reg           sat_last,
  output reg  [7:0]    sat_valid,
  output reg  [7:0]    sat_seed,
  output wire [7:0]    sat_claim,
  output reg  [279:0]  sat_data
);

  localparam KIND_IDLE = 2'd0;
  localparam KIND_SEED = 2'd1;
  localparam KIND_SATELLITE = 2'd2;

  // Read port shared with the picker
  wire [7:0] stream_read;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_read
      assign stream_read[s] = stream_active & {1'b0, beat} < list_count[6 * s + 5 : 6 * s];
      assign ram_read_address[6 * s + 5 : 6 * s] = stream_active ? {slot_half, beat} : pick_read_address[6 * s + 5 : 6 * s];
    end
  endgenerate

  assign ram_read_enable = stream_read | pick_read_enable;

  // Tags, in the read cycle
  reg       tag_beat;
  reg       tag_first;
  reg       tag_last;
  reg [7:0] tag_valid;
  reg [7:0] tag_seed;
  integer   i;
  integer   j;
  integer   k;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_beat <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_valid <= 8'd0;
      tag_seed <= 8'd0;
    end else begin
      tag_beat <= stream_active;
      tag_first <= stream_active & beat == 5'd0;
      tag_last <= stream_active & beat == 5'd31;
      tag_valid <= stream_read;
      for (i = 0; i < 8; i = i + 1) begin
        tag_seed[i] <= stream_active & beat < picked_count[5 * i +: 5];
      end
    end
  end

  // Satellite stage: the SRAM output only loads this register
  reg         lane_beat;
  reg         lane_first;
  reg         lane_last;
  reg [7:0]   lane_valid;
  reg [7:0]   lane_seed;
  reg [279:0] lane_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_beat <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_valid <= 8'd0;
      lane_seed <= 8'd0;
    end else begin
      lane_beat <= tag_beat;
      lane_first <= tag_first;
      lane_last <= tag_last;
      lane_valid <= tag_valid;
      lane_seed <= tag_seed;
    end
  end

  wire lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (tag_beat | !rst_n),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always @(posedge lane_clock) begin
    if (!rst_n) begin
      lane_data <= 280'd0;
    end else begin
      for (j = 0; j < 8; j = j + 1) begin
        lane_data[35 * j +: 35] <= ram_read_data[64 * j +: 35];
      end
    end
  end

  // Seed stage: energy bin and road row
  reg [2:0] bin;

  always @(*) begin
    bin = 3'd0;
    for (k = 0; k < 7; k = k + 1) begin
      bin = bin + {2'd0, seed_data[13:0] >= bin_edges[14 * k +: 14]};
    end
  end

  wire [127:0] road_row = road_table[128 * bin +: 128];

  reg         seed_beat;
  reg [178:0] seed_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_beat <= 1'b0;
    end else begin
      seed_beat <= seed_valid;
    end
  end

  wire seed_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always @(posedge seed_clock) begin
    if (!rst_n) begin
      seed_payload <= 179'd0;
    end else begin
      seed_payload <= {road_row, eta_window, seed_rank, seed_strip, seed_data};
    end
  end

  // Chain output register
  wire [279:0] lane_masked;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_mask
      assign lane_masked[35 * s + 34 : 35 * s] = {35{lane_valid[s]}} & lane_data[35 * s + 34 : 35 * s];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      sat_kind <= KIND_IDLE;
      sat_first <= 1'b0;
      sat_last <= 1'b0;
      sat_valid <= 8'd0;
      sat_seed <= 8'd0;
    end else begin
      sat_kind <= seed_beat ? KIND_SEED : (lane_beat ? KIND_SATELLITE : KIND_IDLE);
      sat_first <= lane_beat & lane_first;
      sat_last <= lane_beat & lane_last;
      sat_valid <= {8{lane_beat}} & lane_valid;
      sat_seed <= {8{lane_beat}} & lane_seed;
    end
  end

  wire output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (seed_beat | lane_beat | !rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always @(posedge output_clock) begin
    if (!rst_n) begin
      sat_data <= 280'd0;
    end else if (seed_beat) begin
      sat_data <= {101'd0, seed_payload};
    end else begin
      sat_data <= lane_masked;
    end
  end

  assign sat_claim = 8'd0;

  // Checks start once reset has been held for four edges. Simulation starts
  // every register at random, and the first three reset samples can be left
  // over from that start.
  reg [2:0] reset_edges = 3'd0;
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges != 3'd4)
        reset_edges <= reset_edges + 3'd1;
      if (reset_edges == 3'd3)
        checking <= 1'b1;
    end else begin
      reset_edges <= 3'd0;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(seed_beat & lane_beat));
    end
  end

endmodule
