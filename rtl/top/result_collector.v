// Puts the results from the end of the tile chain back into events for the
// divider. Event control queues each event's tag, dropped flag and seed count
// when its pick phase ends. Results leave tile 15 in rank order and belong to
// the oldest queued event, which leaves the queue with its last result or,
// when it had no seed, with one empty word.

module result_collector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        res_valid,
  input  wire [82:0] res_data,
  input  wire        event_push,
  input  wire [7:0]  event_tag,
  input  wire        event_dropped,
  input  wire [4:0]  event_seeds,
  output reg         record_valid,
  output reg  [82:0] record_data,
  output reg         record_empty,
  output reg         record_dropped,
  output reg         record_last,
  output reg  [7:0]  record_tag
);

  // Input register beside tile 15
  reg        result_valid;
  reg [82:0] result_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always @(posedge clk) begin
    result_data <= res_data;
  end

  // Event queue
  // Three to four events are in flight at the 48-cycle slot. Sixteen entries
  // also cover a run of events without seeds queued behind a full one.
  reg [7:0] queue_tag     [0:15];
  reg       queue_dropped [0:15];
  reg [4:0] queue_seeds   [0:15];
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [4:0] queue_count;
  reg [3:0] rank_count;

  wire [7:0] head_tag = queue_tag[read_pointer];
  wire       head_dropped = queue_dropped[read_pointer];
  wire [4:0] head_seeds = queue_seeds[read_pointer];
  wire       head_valid = queue_count != 5'd0;

  wire send_result = result_valid;
  wire send_empty = head_valid && head_seeds == 5'd0;
  wire result_last = {1'b0, rank_count} + 5'd1 == head_seeds;
  wire pop = send_empty || (send_result && result_last);

  always @(posedge clk) begin
    if (event_push) begin
      queue_tag[write_pointer] <= event_tag;
      queue_dropped[write_pointer] <= event_dropped;
      queue_seeds[write_pointer] <= event_seeds;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (event_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count + {4'd0, event_push} - {4'd0, pop};
    end
  end

  // Rank within the head event
  always @(posedge clk) begin
    if (!rst_n) begin
      rank_count <= 4'd0;
    end else if (send_result) begin
      rank_count <= result_last ? 4'd0 : rank_count + 4'd1;
    end
  end

  // Output register
  always @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= send_result || send_empty;
    end
  end

  always @(posedge clk) begin
    record_data <= send_result ? result_data : 83'd0;
    record_empty <= !send_result;
    record_dropped <= head_dropped;
    record_last <= !send_result || result_last;
    record_tag <= head_tag;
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

  // Queue and chain order
  always @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(event_push && queue_count == 5'd16));
      assert (!(send_result && !head_valid));
      assert (!(send_result && head_seeds == 5'd0));
      assert (!(send_result && result_data[82:79] != rank_count));
    end
  end

endmodule
