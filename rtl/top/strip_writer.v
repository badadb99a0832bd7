// Writes each cluster word into its strip's SRAM, in the half that the event
// owns, and copies the first two entries of each strip into that half's head
// bank. An event takes the next half at its first word or its end marker and
// gives it back when event control releases it. Words past 32 in a strip and
// words that collide in a beat are dropped and flag the event.

module strip_writer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          segment_go,
  input  wire [139:0]  word_data,
  input  wire [11:0]   word_strip,
  input  wire [3:0]    word_write,
  input  wire          collision_drop,
  input  wire          segment_end,
  input  wire [7:0]    end_tag,
  output wire          half_available,
  input  wire          half_release,
  input  wire          release_half,
  output reg  [7:0]    ram_write_enable,
  output wire [47:0]   ram_write_address,
  output wire [511:0]  ram_write_data,
  input  wire          head_half,
  output wire [559:0]  head_data,
  output wire [47:0]   head_count,
  output wire          event_push,
  output wire [7:0]    event_tag,
  output wire          event_dropped,
  output wire          event_half
);

  // Half ownership
  reg       writing;
  reg       write_half;
  reg [1:0] owned;
  reg       dropped;

  wire taking = segment_go & !writing;

  assign half_available = writing | !owned[write_half];

  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_half <= 1'b0;
      owned <= 2'b00;
    end else begin
      if (segment_go) begin
        writing <= !segment_end;
      end
      if (segment_go & segment_end) begin
        write_half <= !write_half;
      end
      if (taking) begin
        owned[write_half] <= 1'b1;
      end
      if (half_release) begin
        owned[release_half] <= 1'b0;
      end
    end
  end

  // Crossbar and counters, one strip each
  reg  [95:0]   count;
  wire [7:0]    overflow;
  wire [7:0]    strip_write;
  wire [279:0]  strip_data;
  wire [47:0]   strip_count;
  wire [31:0]   head_write;
  wire [1119:0] bank;

  genvar s;
  genvar h;
  genvar e;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_strip
      wire [3:0] select;
      wire [5:0] current;

      assign select[0] = word_write[0] & word_strip[2:0] == s;
      assign select[1] = word_write[1] & word_strip[5:3] == s;
      assign select[2] = word_write[2] & word_strip[8:6] == s;
      assign select[3] = word_write[3] & word_strip[11:9] == s;
      assign strip_data[35 * s + 34 : 35 * s] = ({35{select[0]}} & word_data[34:0]) |
                                                ({35{select[1]}} & word_data[69:35]) |
                                                ({35{select[2]}} & word_data[104:70]) |
                                                ({35{select[3]}} & word_data[139:105]);

      // A new event counts from zero in its half
      assign current = write_half ? count[48 + 6 * s + 5 : 48 + 6 * s] : count[6 * s + 5 : 6 * s];
      assign strip_count[6 * s + 5 : 6 * s] = writing ? current : 6'd0;
      assign overflow[s] = segment_go & |select & strip_count[6 * s + 5];
      assign strip_write[s] = segment_go & |select & !strip_count[6 * s + 5];

      for (h = 0; h < 2; h = h + 1) begin : g_half
        always @(posedge clk) begin
          if (!rst_n) begin
            count[48 * h + 6 * s + 5 : 48 * h + 6 * s] <= 6'd0;
          end else if (segment_go & write_half == h) begin
            count[48 * h + 6 * s + 5 : 48 * h + 6 * s] <= strip_count[6 * s + 5 : 6 * s] + {5'd0, strip_write[s]};
          end
        end

        for (e = 0; e < 2; e = e + 1) begin : g_entry
          assign head_write[16 * h + 2 * s + e] = strip_write[s] & write_half == h & strip_count[6 * s + 5 : 6 * s] == e;
        end
      end

      // SRAM write registers
      wire write_clock;

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (strip_write[s] | !rst_n),
        .test_enable (scan_en),
        .gated_clock (write_clock)
      );

      reg [5:0]  write_address;
      reg [34:0] write_data;

      always @(posedge write_clock) begin
        if (!rst_n) begin
          write_address <= 6'd0;
          write_data <= 35'd0;
        end else begin
          write_address <= {write_half, strip_count[6 * s + 4 : 6 * s]};
          write_data <= strip_data[35 * s + 34 : 35 * s];
        end
      end

      assign ram_write_address[6 * s + 5 : 6 * s] = write_address;
      assign ram_write_data[64 * s + 63 : 64 * s] = {29'd0, write_data};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= 8'd0;
    end else begin
      ram_write_enable <= strip_write;
    end
  end

  // Head banks, one per half, loaded beside the SRAM write
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_bank
      for (s = 0; s < 8; s = s + 1) begin : g_strip
        for (e = 0; e < 2; e = e + 1) begin : g_entry
          localparam integer INDEX = 16 * h + 2 * s + e;

          wire        bank_clock;
          reg  [34:0] bank_entry;

          clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (head_write[INDEX] | !rst_n),
            .test_enable (scan_en),
            .gated_clock (bank_clock)
          );

          always @(posedge bank_clock) begin
            if (!rst_n) begin
              bank_entry <= 35'd0;
            end else begin
              bank_entry <= strip_data[35 * s + 34 : 35 * s];
            end
          end

          assign bank[35 * INDEX + 34 : 35 * INDEX] = bank_entry;
        end
      end
    end
  endgenerate

  // Heads and counts of the half that the picker loads next
  assign head_data = head_half ? bank[1119:560] : bank[559:0];
  assign head_count = head_half ? count[95:48] : count[47:0];

  // Event record at the end marker
  wire drop_now = collision_drop | |overflow;
  wire dropped_next = (writing & dropped) | drop_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (segment_go) begin
      dropped <= dropped_next & !segment_end;
    end
  end

  assign event_push = segment_go & segment_end;
  assign event_tag = end_tag;
  assign event_dropped = dropped_next;
  assign event_half = write_half;

endmodule
