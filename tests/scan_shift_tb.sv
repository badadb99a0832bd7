// Scan shift testbench: random bits into every chain, and the delay and polarity at which they come out

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;
  parameter int OVERLAP = 256;
  parameter int SEED = 1;

  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // The functional inputs are left open, since a scan flop ignores D while scan_en is high.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Shift
  // After edge e a chain of length L shows the bit that scan_in held at
  // edge e - L + 1, inverted once for each flop.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int unsigned state;

  initial begin
    state = SEED;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 1103515245 + 12345;
        scan_in[chain] = state[30];
      end
      sent[edge_index] = scan_in;
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      seen[edge_index] = scan_out;
      @(negedge clk);
    end

    // Delay and polarity of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int inverted;
      found = -1;
      inverted = 0;
      for (int delay = 0; delay + OVERLAP <= CYCLES && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit same;
          same = 1'b1;
          for (int edge_index = delay; edge_index < CYCLES && same; edge_index++) begin
            if (seen[edge_index][chain] !== (sent[edge_index - delay][chain] ^ polarity[0])) begin
              same = 1'b0;
            end
          end
          if (same) begin
            found = delay;
            inverted = polarity;
          end
        end
      end
      if (found < 0) begin
        $display("chain %0d no shift", chain);
      end else begin
        $display("chain %0d length %0d inverted %0d", chain, found + 1, inverted);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
