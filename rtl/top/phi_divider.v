// Rounding divider that turns a tile's result into its supercluster word.
// We divide 2 |W| + E by 2E, one restoring step a stage, which rounds to the
// nearest integer with ties away from zero. The quotient is at most 256, so
// nine steps are enough, and the last stage adds the signed quotient to the
// seed phi and clamps it to the sector.

module phi_divider (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        record_valid,
  input  wire [82:0] record_data,
  input  wire        record_empty,
  input  wire        record_dropped,
  input  wire        record_last,
  input  wire [7:0]  record_tag,
  output reg         word_valid,
  output reg  [63:0] word_data
);

  // Valid bits
  reg [9:0] stage_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 10'd0;
      word_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[8:0], record_valid};
      word_valid <= stage_valid[9];
    end
  end

  // Numerator 2 |W| + E
  // For a negative W, 2 |W| is {~W, 1} + 1, so the sign goes in twice.
  // The side fields that every stage carries are, from the top: tag, last,
  // dropped, empty, rank, sign, strip, eta, seed phi, W negative and E.
  wire [21:0] energy = record_data[21:0];
  wire [31:0] weight = record_data[53:22];
  wire        negative = weight[31];
  wire [31:0] magnitude = negative ? ~weight : weight;

  reg [32:0] numerator_1;
  reg [62:0] side_1;

  always @(posedge clk) begin
    numerator_1 <= {magnitude, negative} + {11'd0, energy} + {32'd0, negative};
    side_1 <= {record_tag, record_last, record_dropped, record_empty, record_data[82:54], negative, energy};
  end

  // Quotient bit 8
  wire [33:0] trial_2 = {1'b0, numerator_1} - {3'd0, side_1[21:0], 9'd0};
  wire        fits_2 = !trial_2[33];

  reg [30:0] remainder_2;
  reg        quotient_2;
  reg [62:0] side_2;

  always @(posedge clk) begin
    remainder_2 <= fits_2 ? trial_2[30:0] : numerator_1[30:0];
    quotient_2 <= fits_2;
    side_2 <= side_1;
  end

  // Quotient bit 7
  wire [31:0] trial_3 = {1'b0, remainder_2} - {2'd0, side_2[21:0], 8'd0};
  wire        fits_3 = !trial_3[31];

  reg [29:0] remainder_3;
  reg [1:0]  quotient_3;
  reg [62:0] side_3;

  always @(posedge clk) begin
    remainder_3 <= fits_3 ? trial_3[29:0] : remainder_2[29:0];
    quotient_3 <= {quotient_2, fits_3};
    side_3 <= side_2;
  end

  // Quotient bit 6
  wire [30:0] trial_4 = {1'b0, remainder_3} - {2'd0, side_3[21:0], 7'd0};
  wire        fits_4 = !trial_4[30];

  reg [28:0] remainder_4;
  reg [2:0]  quotient_4;
  reg [62:0] side_4;

  always @(posedge clk) begin
    remainder_4 <= fits_4 ? trial_4[28:0] : remainder_3[28:0];
    quotient_4 <= {quotient_3, fits_4};
    side_4 <= side_3;
  end

  // Quotient bit 5
  wire [29:0] trial_5 = {1'b0, remainder_4} - {2'd0, side_4[21:0], 6'd0};
  wire        fits_5 = !trial_5[29];

  reg [27:0] remainder_5;
  reg [3:0]  quotient_5;
  reg [62:0] side_5;

  always @(posedge clk) begin
    remainder_5 <= fits_5 ? trial_5[27:0] : remainder_4[27:0];
    quotient_5 <= {quotient_4, fits_5};
    side_5 <= side_4;
  end

  // Quotient bit 4
  wire [28:0] trial_6 = {1'b0, remainder_5} - {2'd0, side_5[21:0], 5'd0};
  wire        fits_6 = !trial_6[28];

  reg [26:0] remainder_6;
  reg [4:0]  quotient_6;
  reg [62:0] side_6;

  always @(posedge clk) begin
    remainder_6 <= fits_6 ? trial_6[26:0] : remainder_5[26:0];
    quotient_6 <= {quotient_5, fits_6};
    side_6 <= side_5;
  end

  // Quotient bit 3
  wire [27:0] trial_7 = {1'b0, remainder_6} - {2'd0, side_6[21:0], 4'd0};
  wire        fits_7 = !trial_7[27];

  reg [25:0] remainder_7;
  reg [5:0]  quotient_7;
  reg [62:0] side_7;

  always @(posedge clk) begin
    remainder_7 <= fits_7 ? trial_7[25:0] : remainder_6[25:0];
    quotient_7 <= {quotient_6, fits_7};
    side_7 <= side_6;
  end

  // Quotient bit 2
  wire [26:0] trial_8 = {1'b0, remainder_7} - {2'd0, side_7[21:0], 3'd0};
  wire        fits_8 = !trial_8[26];

  reg [24:0] remainder_8;
  reg [6:0]  quotient_8;
  reg [62:0] side_8;

  always @(posedge clk) begin
    remainder_8 <= fits_8 ? trial_8[24:0] : remainder_7[24:0];
    quotient_8 <= {quotient_7, fits_8};
    side_8 <= side_7;
  end

  // Quotient bit 1
  wire [25:0] trial_9 = {1'b0, remainder_8} - {2'd0, side_8[21:0], 2'd0};
  wire        fits_9 = !trial_9[25];

  reg [23:0] remainder_9;
  reg [7:0]  quotient_9;
  reg [62:0] side_9;

  always @(posedge clk) begin
    remainder_9 <= fits_9 ? trial_9[23:0] : remainder_8[23:0];
    quotient_9 <= {quotient_8, fits_9};
    side_9 <= side_8;
  end

  // Quotient bit 0
  wire fits_10 = remainder_9 >= {1'b0, side_9[21:0], 1'd0};

  reg [8:0]  quotient_10;
  reg [62:0] side_10;

  always @(posedge clk) begin
    quotient_10 <= {quotient_9, fits_10};
    side_10 <= side_9;
  end

  // Sign, seed phi and clamp
  wire [13:0] offset = side_10[22] ? -{5'd0, quotient_10} : {5'd0, quotient_10};
  wire [13:0] phi_sum = {2'd0, side_10[34:23]} + offset;
  wire [11:0] phi_clamped = phi_sum[13] ? 12'd0 : (phi_sum[12] ? 12'd4095 : phi_sum[11:0]);
  wire [11:0] phi = side_10[52] ? 12'd0 : phi_clamped;

  always @(posedge clk) begin
    word_data <= {2'd0, side_10[62:52], side_10[51:48], side_10[47], side_10[46:44], side_10[43:35], phi, side_10[21:0]};
  end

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

  // Quotient range
  // Every remainder is kept only as wide as its bound below the shifted
  // divisor, which holds while |W / E| <= 256.
  always @(posedge clk) begin
    if (checking && rst_n && stage_valid[0] && !side_1[52]) begin
      assert (side_1[21:0] != 22'd0);
      assert ({1'b0, numerator_1} <= {3'd0, side_1[21:0], 9'd0} + {12'd0, side_1[21:0]});
    end
    if (checking && rst_n && stage_valid[0]) begin
      assert (fits_2 ? trial_2[32:31] == 0 : numerator_1[32:31] == 0);
    end
    if (checking && rst_n && stage_valid[1]) begin
      assert (fits_3 ? trial_3[30:30] == 0 : remainder_2[30:30] == 0);
    end
    if (checking && rst_n && stage_valid[2]) begin
      assert (fits_4 ? trial_4[29:29] == 0 : remainder_3[29:29] == 0);
    end
    if (checking && rst_n && stage_valid[3]) begin
      assert (fits_5 ? trial_5[28:28] == 0 : remainder_4[28:28] == 0);
    end
    if (checking && rst_n && stage_valid[4]) begin
      assert (fits_6 ? trial_6[27:27] == 0 : remainder_5[27:27] == 0);
    end
    if (checking && rst_n && stage_valid[5]) begin
      assert (fits_7 ? trial_7[26:26] == 0 : remainder_6[26:26] == 0);
    end
    if (checking && rst_n && stage_valid[6]) begin
      assert (fits_8 ? trial_8[25:25] == 0 : remainder_7[25:25] == 0);
    end
    if (checking && rst_n && stage_valid[7]) begin
      assert (fits_9 ? trial_9[24:24] == 0 : remainder_8[24:24] == 0);
    end
  end

endmodule
