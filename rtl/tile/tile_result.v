// Result stage of the tile: seed copy at the event's last beat, sign choice and insertion into the result chain.

module tile_result (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  input  wire               event_last,
  input  wire               holding,
  input  wire [13:0]        seed_et,
  input  wire [11:0]        seed_phi,
  input  wire [8:0]         seed_eta,
  input  wire [2:0]         seed_strip,
  input  wire [3:0]         seed_rank,

  input  wire [21:0]        positive_energy,
  input  wire signed [31:0] positive_weight,
  input  wire [21:0]        negative_energy,
  input  wire signed [31:0] negative_weight,

  input  wire               res_in_valid,
  input  wire [82:0]        res_in_data,
  output reg                res_out_valid,
  output reg  [82:0]        res_out_data
);

  // seed copy
  // The next event's seed can load the seed store one cycle after the last beat, so its fields are copied here first.
  wire copy = event_last & holding;
  reg [13:0] copy_et;
  reg [11:0] copy_phi;
  reg [8:0] copy_eta;
  reg [2:0] copy_strip;
  reg [3:0] copy_rank;
  wire copy_clock;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy | reset),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always @(posedge copy_clock) begin
    if (reset) begin
      copy_et <= 14'd0;
      copy_phi <= 12'd0;
      copy_eta <= 9'd0;
      copy_strip <= 3'd0;
      copy_rank <= 4'd0;
    end else begin
      copy_et <= seed_et;
      copy_phi <= seed_phi;
      copy_eta <= seed_eta;
      copy_strip <= seed_strip;
      copy_rank <= seed_rank;
    end
  end

  // wait for the last beat's sums
  // The pending bits follow the last beat through the road-test, product, tree and accumulate registers.
  reg [3:0] pending;

  always @(posedge clk) begin
    if (reset)
      pending <= 4'd0;
    else
      pending <= {pending[2:0], copy};
  end

  // sign choice and seed energy
  // The seed energy is added to both signs, so the comparison leaves it out.
  wire negative_wins = negative_energy > positive_energy;
  wire [21:0] winner_energy = negative_wins ? negative_energy : positive_energy;
  wire signed [31:0] winner_weight = negative_wins ? negative_weight : positive_weight;
  reg result_valid;
  reg result_sign;
  reg [21:0] result_energy;
  reg signed [31:0] result_weight;
  wire result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pending[3] | reset),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= pending[3];
  end

  always @(posedge result_clock) begin
    if (reset) begin
      result_sign <= 1'b0;
      result_energy <= 22'd0;
      result_weight <= 32'sd0;
    end else begin
      result_sign <= negative_wins;
      result_energy <= winner_energy + {8'd0, copy_et};
      result_weight <= winner_weight;
    end
  end

  // result chain input port register
  reg chain_valid;
  reg [82:0] chain_data;
  wire chain_clock;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (res_in_valid | reset),
    .test_enable (scan_en),
    .gated_clock (chain_clock)
  );

  always @(posedge clk) begin
    if (reset)
      chain_valid <= 1'b0;
    else
      chain_valid <= res_in_valid;
  end

  always @(posedge chain_clock) begin
    if (reset)
      chain_data <= 83'd0;
    else
      chain_data <= res_in_data;
  end

  // result chain output port register, with insertion
  wire [82:0] record = {copy_rank, result_sign, copy_strip, copy_eta, copy_phi, result_weight, result_energy};
  wire out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (chain_valid | result_valid | reset),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always @(posedge clk) begin
    if (reset)
      res_out_valid <= 1'b0;
    else
      res_out_valid <= chain_valid | result_valid;
  end

  always @(posedge out_clock) begin
    if (reset)
      res_out_data <= 83'd0;
    else if (result_valid)
      res_out_data <= record;
    else
      res_out_data <= chain_data;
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

  // checks
  always @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(result_valid && chain_valid));
      assert (!(copy && (|pending)));
    end
  end

endmodule
