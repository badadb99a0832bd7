// Input stage of the top. Beats from the clustering partition land in a
// two-entry skid buffer right behind the pins, and the head beat is handed on
// in word order: each cycle takes the words up to and including the next end
// marker, or up to the next configuration word, which goes alone once every
// earlier event has formed its seed beats.

module cluster_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_port_n,
  input  wire         rst_tree_n,
  input  wire         scan_en,
  input  wire [255:0] cl_data,
  input  wire         cl_valid,
  output reg          cl_ready,
  input  wire         half_available,
  input  wire         half_release,
  input  wire         config_allowed,
  output wire         segment_go,
  output wire [139:0] word_data,
  output wire [11:0]  word_strip,
  output wire [3:0]   word_write,
  output wire         collision_drop,
  output wire         segment_end,
  output wire [7:0]   end_tag,
  output reg          config_write,
  output reg  [7:0]   config_address,
  output reg  [15:0]  config_data
);

  localparam KIND_CLUSTER = 2'd1;
  localparam KIND_END = 2'd2;
  localparam KIND_CONFIG = 2'd3;

  // Skid buffer
  reg         head_valid;
  reg [255:0] head_beat;
  reg         spare_valid;
  reg [255:0] spare_beat;
  reg [1:0]   position;

  // Word decode of the head beat
  wire [63:0] word [0:3];
  wire [3:0]  is_cluster;
  wire [3:0]  is_end;
  wire [3:0]  is_config;
  wire [3:0]  remaining;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_word
      assign word[w] = head_beat[64 * w + 63 : 64 * w];
      assign is_cluster[w] = word[w][39:38] == KIND_CLUSTER;
      assign is_end[w] = word[w][39:38] == KIND_END;
      assign is_config[w] = word[w][39:38] == KIND_CONFIG;
      assign remaining[w] = w >= position;
      assign word_data[35 * w + 34 : 35 * w] = word[w][34:0];
      assign word_strip[3 * w + 2 : 3 * w] = word[w][37:35];
    end
  endgenerate

  // Segment: remaining words up to the first end marker or configuration word
  wire [2:0] stop = remaining[2:0] & (is_end[2:0] | is_config[2:0]);
  wire [3:0] stopped_before;
  wire [3:0] segment;

  assign stopped_before[0] = 1'b0;
  assign stopped_before[1] = stop[0];
  assign stopped_before[2] = stop[0] | stop[1];
  assign stopped_before[3] = stop[0] | stop[1] | stop[2];
  assign segment = remaining & ~is_config & ~stopped_before;

  // A later cluster word of one beat in a strip that an earlier one used is
  // dropped, even across an end marker, because the rule is per beat.
  wire [3:0] collide;

  assign collide[0] = 1'b0;
  assign collide[1] = is_cluster[1] & is_cluster[0] & word_strip[5:3] == word_strip[2:0];
  assign collide[2] = is_cluster[2] & ((is_cluster[0] & word_strip[8:6] == word_strip[2:0]) |
                                       (is_cluster[1] & word_strip[8:6] == word_strip[5:3]));
  assign collide[3] = is_cluster[3] & ((is_cluster[0] & word_strip[11:9] == word_strip[2:0]) |
                                       (is_cluster[1] & word_strip[11:9] == word_strip[5:3]) |
                                       (is_cluster[2] & word_strip[11:9] == word_strip[8:6]));

  wire [3:0] segment_cluster = segment & is_cluster;
  wire [3:0] segment_end_word = segment & is_end;
  wire       needs_half = |(segment_cluster | segment_end_word);

  assign word_write = segment_cluster & ~collide;
  assign collision_drop = |(segment_cluster & collide);
  assign segment_end = |segment_end_word;
  assign end_tag = ({8{segment_end_word[0]}} & word[0][7:0]) |
                   ({8{segment_end_word[1]}} & word[1][7:0]) |
                   ({8{segment_end_word[2]}} & word[2][7:0]) |
                   ({8{segment_end_word[3]}} & word[3][7:0]);

  // Step through the head beat
  wire [23:0] front_fields = word[position][23:0];
  wire        config_now = head_valid & is_config[position];
  wire        config_take = config_now & config_allowed;
  wire        config_hold = config_now & !config_allowed;
  wire        segment_take = head_valid & !config_now & (!needs_half | half_available);
  wire        pop = config_take ? position == 2'd3 : segment_take & segment[3];
  wire [1:0]  segment_next = segment[2] ? 2'd3 : (segment[1] ? 2'd2 : 2'd1);

  assign segment_go = segment_take & needs_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (pop) begin
      position <= 2'd0;
    end else if (config_take) begin
      position <= position + 2'd1;
    end else if (segment_take) begin
      position <= segment_next;
    end
  end

  // Skid buffer entries
  wire accept = cl_valid & cl_ready;
  wire head_load = accept & (!head_valid | (pop & !spare_valid)) | pop & spare_valid;
  wire spare_load = accept & head_valid & (spare_valid | !pop);
  wire head_valid_next = head_valid ? (!pop | spare_valid | accept) : accept;
  wire spare_valid_next = spare_valid ? !pop | accept : accept & head_valid & !pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  wire head_clock;
  wire spare_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | !rst_n),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always @(posedge head_clock) begin
    if (!rst_n) begin
      head_beat <= 256'd0;
    end else begin
      head_beat <= spare_valid ? spare_beat : cl_data;
    end
  end

  always @(posedge spare_clock) begin
    if (!rst_n) begin
      spare_beat <= 256'd0;
    end else begin
      spare_beat <= cl_data;
    end
  end

  // Events whose end marker was taken at the pins and whose half is not back.
  // The end markers of the beat at the pins go straight into the ready
  // decision and are counted one cycle later, to keep the pin paths short.
  wire [3:0] pin_end;

  assign pin_end[0] = cl_data[39:38] == KIND_END;
  assign pin_end[1] = cl_data[103:102] == KIND_END;
  assign pin_end[2] = cl_data[167:166] == KIND_END;
  assign pin_end[3] = cl_data[231:230] == KIND_END;

  wire pin_any_end = |pin_end;
  wire pin_two_ends = pin_end[0] & (pin_end[1] | pin_end[2] | pin_end[3]) |
                      pin_end[1] & (pin_end[2] | pin_end[3]) |
                      pin_end[2] & pin_end[3];

  reg  [2:0] ended_events;
  reg  [2:0] accepted_ends;
  wire [2:0] ended_before = ended_events + accepted_ends - {2'd0, half_release};

  always @(posedge clk) begin
    if (!rst_n) begin
      ended_events <= 3'd0;
      accepted_ends <= 3'd0;
    end else begin
      ended_events <= ended_before;
      accepted_ends <= accept ? {2'd0, pin_end[0]} + {2'd0, pin_end[1]} + {2'd0, pin_end[2]} + {2'd0, pin_end[3]} : 3'd0;
    end
  end

  wire both_halves_ended = ended_before >= 3'd2 |
                           accept & pin_two_ends |
                           accept & pin_any_end & ended_before != 3'd0;

  // Ready stays low while a reset is anywhere in the three stages of the
  // tree. A one-cycle pulse has already left the port stage when it reaches
  // the local stage, so the port stage alone would open a gap.
  wire room = !(head_valid_next & spare_valid_next);

  always @(posedge clk) begin
    if (!rst_port_n || !rst_tree_n || !rst_n) begin
      cl_ready <= 1'b0;
    end else begin
      cl_ready <= room & !config_hold & !both_halves_ended;
    end
  end

  // Configuration write register
  always @(posedge clk) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_address <= 8'd0;
      config_data <= 16'd0;
    end else begin
      config_write <= config_take;
      if (config_take) begin
        config_address <= front_fields[23:16];
        config_data <= front_fields[15:0];
      end
    end
  end

endmodule
