// Eight-way merge of the strip lists, one pick a cycle. Each strip keeps its
// head and second entry in registers, and only the heads are compared. Every
// pick cycle reads entry j + 2 of each strip from its SRAM. The picked strip
// moves its second entry up and takes that read as its new second entry, so
// it can be picked again in the next cycle.

module seed_picker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         slot_start,
  input  wire         slot_half,
  input  wire         pick_active,
  input  wire [13:0]  threshold,
  input  wire [559:0] head_data,
  input  wire [47:0]  head_count,
  input  wire [511:0] read_data,
  output wire [7:0]   read_enable,
  output wire [47:0]  read_address,
  output reg  [47:0]  list_count,
  output reg  [39:0]  picked_count,
  output reg  [4:0]   pick_count,
  output wire [4:0]   pick_count_next,
  output reg          seed_valid,
  output reg  [34:0]  seed_data,
  output reg  [2:0]   seed_strip,
  output reg  [3:0]   seed_rank
);

  // Strip registers
  wire [279:0] head;
  reg  [7:0]   head_valid;
  reg  [7:0]   second_valid;
  reg  [7:0]   second_in_ram;

  // Candidates above the threshold
  wire [13:0] et [0:7];
  wire [7:0]  candidate;

  genvar s;
  genvar t;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_candidate
      assign et[s] = head[35 * s + 13 : 35 * s];
      assign candidate[s] = pick_active & head_valid[s] & et[s] > threshold;
    end
  endgenerate

  // All pairs are compared at once to keep the pick loop short. A lower strip
  // beats a higher one on equal E_T.
  wire [7:0] win;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_win
      wire [7:0] beaten;

      for (t = 0; t < 8; t = t + 1) begin : g_rival
        if (t < s) begin : g_lower
          assign beaten[t] = candidate[t] & et[t] >= et[s];
        end else if (t > s) begin : g_higher
          assign beaten[t] = candidate[t] & et[t] > et[s];
        end else begin : g_self
          assign beaten[t] = 1'b0;
        end
      end

      assign win[s] = candidate[s] & !(|beaten);
    end
  endgenerate

  // Some candidate always wins, so the pick flag skips the comparators
  wire pick = |candidate;

  assign pick_count_next = pick_count + {4'd0, pick};

  // Head and second entry of each strip
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_strip
      wire [4:0]  index = picked_count[5 * s + 4 : 5 * s];
      wire [5:0]  next_read = {1'b0, index} + 6'd2;
      wire [34:0] ram_entry = read_data[64 * s + 34 : 64 * s];
      wire        head_load = slot_start | win[s];
      wire        second_load = slot_start | (second_in_ram[s] & !win[s]);
      wire        head_clock;
      wire        second_clock;

      // Reads stay inside the list, so no entry is read before it is written
      assign read_enable[s] = pick_active & next_read < list_count[6 * s + 5 : 6 * s];
      assign read_address[6 * s + 5 : 6 * s] = {slot_half, next_read[4:0]};

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | !rst_n),
        .test_enable (scan_en),
        .gated_clock (head_clock)
      );

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load | !rst_n),
        .test_enable (scan_en),
        .gated_clock (second_clock)
      );

      reg [34:0] head_entry;
      reg [34:0] second_entry;

      // Picked twice in a row: the new head comes straight from the SRAM
      always @(posedge head_clock) begin
        if (!rst_n) begin
          head_entry <= 35'd0;
        end else if (slot_start) begin
          head_entry <= head_data[70 * s + 34 : 70 * s];
        end else if (second_in_ram[s]) begin
          head_entry <= ram_entry;
        end else begin
          head_entry <= second_entry;
        end
      end

      always @(posedge second_clock) begin
        if (!rst_n) begin
          second_entry <= 35'd0;
        end else if (slot_start) begin
          second_entry <= head_data[70 * s + 69 : 70 * s + 35];
        end else begin
          second_entry <= ram_entry;
        end
      end

      assign head[35 * s + 34 : 35 * s] = head_entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          head_valid[s] <= 1'b0;
          second_valid[s] <= 1'b0;
          second_in_ram[s] <= 1'b0;
          picked_count[5 * s + 4 : 5 * s] <= 5'd0;
          list_count[6 * s + 5 : 6 * s] <= 6'd0;
        end else if (slot_start) begin
          head_valid[s] <= head_count[6 * s + 5 : 6 * s] != 6'd0;
          second_valid[s] <= head_count[6 * s + 5 : 6 * s] > 6'd1;
          second_in_ram[s] <= 1'b0;
          picked_count[5 * s + 4 : 5 * s] <= 5'd0;
          list_count[6 * s + 5 : 6 * s] <= head_count[6 * s + 5 : 6 * s];
        end else if (win[s]) begin
          head_valid[s] <= second_valid[s];
          second_valid[s] <= read_enable[s];
          second_in_ram[s] <= 1'b1;
          picked_count[5 * s + 4 : 5 * s] <= index + 5'd1;
        end else begin
          second_in_ram[s] <= 1'b0;
        end
      end
    end
  endgenerate

  // Seed register
  reg [34:0] winner_data;
  reg [2:0]  winner_strip;
  integer    i;

  always @(*) begin
    winner_data = 35'd0;
    winner_strip = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      winner_data = winner_data | ({35{win[i]}} & head[35 * i +: 35]);
      winner_strip = winner_strip | ({3{win[i]}} & i[2:0]);
    end
  end

  wire seed_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (pick | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always @(posedge seed_clock) begin
    if (!rst_n) begin
      seed_data <= 35'd0;
      seed_strip <= 3'd0;
      seed_rank <= 4'd0;
    end else begin
      seed_data <= winner_data;
      seed_strip <= winner_strip;
      seed_rank <= pick_count[3:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
      pick_count <= 5'd0;
    end else begin
      seed_valid <= pick;
      pick_count <= slot_start ? 5'd0 : pick_count_next;
    end
  end

endmodule
