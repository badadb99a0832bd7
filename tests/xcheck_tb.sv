// Four-state check of the top from power-up: no output is unknown once reset has acted, through idle and one event

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.8888;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int EVENT_LIMIT = 300;
  localparam int DRAIN_CYCLES = 100;

  // Word kinds
  localparam logic [1:0] CLUSTER = 2'd1;
  localparam logic [1:0] END_OF_EVENT = 2'd2;

  logic clk;
  logic rst_n;
  logic [255:0] cl_data;
  logic cl_valid;
  logic cl_ready;
  logic [63:0] sc_data;
  logic sc_valid;
  logic sc_ready;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  abelia_sc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .cl_data  (cl_data),
    .cl_valid (cl_valid),
    .cl_ready (cl_ready),
    .sc_data  (sc_data),
    .sc_valid (sc_valid),
    .sc_ready (sc_ready),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  function automatic logic [63:0] cluster(int strip, int et, int phi, int eta);
    logic [63:0] word;
    word = '0;
    word[13:0] = 14'(et);
    word[25:14] = 12'(phi);
    word[34:26] = 9'(eta);
    word[37:35] = 3'(strip);
    word[39:38] = CLUSTER;
    return word;
  endfunction

  function automatic logic [63:0] end_of_event(int tag);
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'(tag);
    word[39:38] = END_OF_EVENT;
    return word;
  endfunction

  // Unknown outputs
  // Edges are counted from the first, at which rst_n is already low. The
  // handshake outputs must be known after edge 2 and every output after edge 4.
  int edges;
  int unknown;
  int words;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= 2 && ($isunknown(cl_ready) || $isunknown(sc_valid))) begin
      unknown = unknown + 1;
      $error("edge %0d: cl_ready %b sc_valid %b", edges, cl_ready, sc_valid);
    end
    if (edges >= 4 && ($isunknown(sc_data) || $isunknown(scan_out))) begin
      unknown = unknown + 1;
      $error("edge %0d: sc_data %h scan_out %h", edges, sc_data, scan_out);
    end
  end

  // Stimulus
  // The event is the specification's worked example: a seed of E_T 400 in
  // strip 2 claims the strip 4 cluster in its negative road and not the one
  // in strip 3, which gives energy 420 and phi 999 with the negative sign.
  logic [63:0] expected;
  int waited;
  bit powered_up_unknown;

  initial begin
    edges = 0;
    unknown = 0;
    words = 0;
    rst_n = 1'b0;
    cl_data = '0;
    cl_valid = 1'b0;
    sc_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Power-up
    // The port registers must start unknown, or the check below proves nothing.
    #(PERIOD_NS / 4.0);
    powered_up_unknown = $isunknown(cl_ready) && $isunknown(sc_valid);
    if (!powered_up_unknown) begin
      $error("cl_ready %b and sc_valid %b are known before the first edge", cl_ready, sc_valid);
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (sc_valid === 1'b1) begin
        $error("edge %0d: a word with no event sent", edges);
      end
    end
    if (cl_ready !== 1'b1) begin
      $error("cl_ready is %b after %0d idle cycles", cl_ready, IDLE_CYCLES);
    end

    // One event
    cl_data = {end_of_event(8'h5a), cluster(3, 16, 1020, 105), cluster(4, 20, 970, 95), cluster(2, 400, 1000, 100)};
    cl_valid = 1'b1;
    while (cl_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    cl_valid = 1'b0;
    cl_data = '0;

    expected = '0;
    expected[21:0] = 22'd420;
    expected[33:22] = 12'd999;
    expected[42:34] = 9'd100;
    expected[45:43] = 3'd2;
    expected[46] = 1'b1;
    expected[53] = 1'b1;
    expected[61:54] = 8'h5a;
    waited = 0;
    while (sc_valid !== 1'b1 && waited < EVENT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (sc_valid !== 1'b1) begin
      $error("no supercluster word within %0d cycles of the event", EVENT_LIMIT);
    end else begin
      words = words + 1;
      if (sc_data !== expected) begin
        $error("word %h, expected %h", sc_data, expected);
      end
    end

    // Nothing more
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      if (sc_valid === 1'b1) begin
        words = words + 1;
        $error("edge %0d: a second word %h", edges, sc_data);
      end
    end

    if (powered_up_unknown && unknown == 0 && words == 1) begin
      $display("XCHECK PASS: %0d edges, no unknown output after reset, the event's word after %0d cycles", edges, waited);
    end else begin
      $display("XCHECK FAIL: %0d cycles with unknown outputs, %0d words", unknown, words);
    end
    $finish;
  end

endmodule
