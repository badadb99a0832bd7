// Output FIFO of supercluster words behind the registered sc_* port. It holds
// 48 words, 47 entries with a clock gate each and the port register, which
// matches the credits that event control takes at each reservation and gets
// back on word_taken. The port register holds its word until it is taken.

module output_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_port_n,
  input  wire        scan_en,
  input  wire        word_valid,
  input  wire [63:0] word_data,
  output reg  [63:0] sc_data,
  output reg         sc_valid,
  input  wire        sc_ready,
  output wire        word_taken
);

  reg  [5:0]  write_pointer;
  reg  [5:0]  read_pointer;
  reg  [5:0]  word_count;
  wire [63:0] entry_data [0:46];

  // The port stays quiet from the cycle after the port register takes reset
  // until the local reset has been released. A reset pulse of one cycle is
  // seen by the port register and the local reset two edges apart, so we
  // keep our own copy of the middle stage to cover the edge between them.
  reg  tree_n;
  wire running = rst_port_n && tree_n && rst_n;

  always @(posedge clk) begin
    tree_n <= rst_port_n;
  end

  // Read side
  wire load = running && word_count != 6'd0 && (!sc_valid || sc_ready);

  assign word_taken = sc_valid && sc_ready;

  // Entries
  // The gate also opens in reset, as every gate does. The entries need no
  // reset value, because the pointers say which of them hold words.
  genvar index;
  generate
    for (index = 0; index < 47; index = index + 1) begin : entry
      localparam [5:0] SLOT = index;

      wire       write = word_valid && write_pointer == SLOT;
      wire       gated_clock;
      reg [63:0] data;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write || !rst_n),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
      );

      always @(posedge gated_clock) begin
        data <= word_data;
      end

      assign entry_data[index] = data;
    end
  endgenerate

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      word_count <= 6'd0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer == 6'd46 ? 6'd0 : write_pointer + 6'd1;
      end
      if (load) begin
        read_pointer <= read_pointer == 6'd46 ? 6'd0 : read_pointer + 6'd1;
      end
      word_count <= word_count + {5'd0, word_valid} - {5'd0, load};
    end
  end

  // Port register
  always @(posedge clk) begin
    if (!running) begin
      sc_valid <= 1'b0;
      sc_data <= 64'd0;
    end else if (load) begin
      sc_valid <= 1'b1;
      sc_data <= entry_data[read_pointer];
    end else if (sc_ready) begin
      sc_valid <= 1'b0;
    end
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

  // Credits leave room for every write
  // A write to a full buffer is legal only while the port register takes the
  // oldest entry in the same cycle.
  always @(posedge clk) begin
    if (checking && running) begin
      assert (!(word_valid && word_count == 6'd47 && !load));
    end
  end

endmodule
