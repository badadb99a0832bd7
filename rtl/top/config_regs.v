// Seed threshold, bin edges, eta window and road table, written in-band

module config_regs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          write,
  input  wire [7:0]    address,
  input  wire [15:0]   data,
  output reg  [13:0]   threshold,
  output wire [97:0]   bin_edges,
  output reg  [8:0]    eta_window,
  output wire [1023:0] road_table
);

  // Seed threshold
  wire threshold_clock;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write & address == 8'h00 | !rst_n),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold <= 14'd20;
    end else begin
      threshold <= data[13:0];
    end
  end

  // Bin edges 1 to 7
  wire [13:0] edge_reset [1:7];

  assign edge_reset[1] = 14'd40;
  assign edge_reset[2] = 14'd60;
  assign edge_reset[3] = 14'd80;
  assign edge_reset[4] = 14'd120;
  assign edge_reset[5] = 14'd160;
  assign edge_reset[6] = 14'd240;
  assign edge_reset[7] = 14'd400;

  genvar i;
  generate
    for (i = 1; i <= 7; i = i + 1) begin : g_edge
      wire       edge_clock;
      reg [13:0] edge_value;

      clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (write & address == i | !rst_n),
        .test_enable (scan_en),
        .gated_clock (edge_clock)
      );

      always @(posedge edge_clock) begin
        if (!rst_n) begin
          edge_value <= edge_reset[i];
        end else begin
          edge_value <= data[13:0];
        end
      end

      assign bin_edges[14 * i - 1 : 14 * (i - 1)] = edge_value;
    end
  endgenerate

  // Eta half-window
  wire window_clock;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write & address == 8'h08 | !rst_n),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always @(posedge window_clock) begin
    if (!rst_n) begin
      eta_window <= 9'd12;
    end else begin
      eta_window <= data[8:0];
    end
  end

  // Road table, entry 8 b + d at address 0x40 + 8 b + d, far bound above near
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_road
      localparam [7:0] NEAR = 8 + 4 * (i % 8) - i / 8;
      localparam [7:0] FAR = 16 + 16 * (i % 8) - 2 * (i / 8);

      wire       entry_clock;
      reg [15:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write & address == 8'h40 + i | !rst_n),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (!rst_n) begin
          entry <= {FAR, NEAR};
        end else begin
          entry <= data;
        end
      end

      assign road_table[16 * i + 15 : 16 * i] = entry;
    end
  endgenerate

endmodule
