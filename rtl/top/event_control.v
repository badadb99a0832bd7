// Runs the read slots of the strip SRAMs. Ended events wait in a two-entry
// queue, and each gets a 48-cycle slot of 16 pick cycles and 32 stream cycles
// once sixteen output buffer entries are free. An event without a seed ends
// its slot after the pick phase. The unit also holds back configuration words
// until every ended event has formed its seed beats.

module event_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       event_push,
  input  wire [7:0] event_tag,
  input  wire       event_dropped,
  input  wire       event_half,
  input  wire       word_taken,
  input  wire [4:0] pick_count,
  input  wire [4:0] pick_count_next,
  output wire       slot_start,
  output wire       queue_half,
  output reg        slot_half,
  output wire       pick_active,
  output wire       stream_active,
  output wire [4:0] beat,
  output wire       half_release,
  output wire       release_half,
  output wire       config_allowed,
  output reg        collect_push,
  output reg  [7:0] collect_tag,
  output reg        collect_dropped,
  output reg  [4:0] collect_seeds
);

  // Queue of ended events
  reg [1:0] queue_count;
  reg [9:0] queue_head;
  reg [9:0] queue_tail;

  wire [9:0] pushed = {event_half, event_dropped, event_tag};
  wire       queue_valid = queue_count != 2'd0;

  assign queue_half = queue_head[9];

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 10'd0;
      queue_tail <= 10'd0;
    end else begin
      queue_count <= queue_count + {1'b0, event_push} - {1'b0, slot_start};
      if (slot_start) begin
        queue_head <= queue_count == 2'd2 ? queue_tail : pushed;
      end else if (event_push & queue_count == 2'd0) begin
        queue_head <= pushed;
      end
      if (event_push & (queue_count == 2'd2 | queue_count == 2'd1 & !slot_start)) begin
        queue_tail <= pushed;
      end
    end
  end

  // Output buffer credits
  reg [5:0] credits;

  wire [4:0] used = collect_seeds == 5'd0 ? 5'd1 : collect_seeds;
  wire [5:0] returned = collect_push ? 6'd16 - {1'b0, used} : 6'd0;
  wire       credits_free = credits >= 6'd16;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd48;
    end else begin
      credits <= credits - (slot_start ? 6'd16 : 6'd0) + returned + {5'd0, word_taken};
    end
  end

  // Slot counter
  reg       slot_active;
  reg [5:0] slot_cycle;

  wire pick_last = slot_active & slot_cycle == 6'd15;
  wire slot_end = slot_active & (slot_cycle == 6'd47 | slot_cycle == 6'd15 & pick_count == 5'd0);

  assign slot_start = queue_valid & credits_free & (!slot_active | slot_end);
  assign pick_active = slot_active & slot_cycle[5:4] == 2'b00;
  assign stream_active = slot_active & slot_cycle[5:4] != 2'b00;
  assign beat = {slot_cycle[5], slot_cycle[3:0]};
  assign half_release = slot_end;
  assign release_half = slot_half;

  reg [7:0] slot_tag;
  reg       slot_dropped;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_cycle <= 6'd0;
      slot_half <= 1'b0;
      slot_tag <= 8'd0;
      slot_dropped <= 1'b0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_cycle <= 6'd0;
      slot_half <= queue_head[9];
      slot_dropped <= queue_head[8];
      slot_tag <= queue_head[7:0];
    end else if (slot_end) begin
      slot_active <= 1'b0;
    end else if (slot_active) begin
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  // Event record for the collector when the pick phase ends
  always @(posedge clk) begin
    if (!rst_n) begin
      collect_push <= 1'b0;
      collect_tag <= 8'd0;
      collect_dropped <= 1'b0;
      collect_seeds <= 5'd0;
    end else begin
      collect_push <= pick_last;
      if (pick_last) begin
        collect_tag <= slot_tag;
        collect_dropped <= slot_dropped;
        collect_seeds <= pick_count_next;
      end
    end
  end

  // Ended events that still read the configuration. The rank-15 seed beat
  // reaches the output register two cycles after the last pick cycle.
  reg       seeds_formed;
  reg [1:0] reading_events;

  always @(posedge clk) begin
    if (!rst_n) begin
      seeds_formed <= 1'b0;
      reading_events <= 2'd0;
    end else begin
      seeds_formed <= collect_push;
      reading_events <= reading_events + {1'b0, event_push} - {1'b0, seeds_formed};
    end
  end

  assign config_allowed = reading_events == 2'd0;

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
      assert (!(event_push & queue_count == 2'd2 & !slot_start));
      assert (credits <= 6'd48);
    end
  end

endmodule
