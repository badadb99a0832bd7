// Top-level testbench: replays a run's beats and checks every word against the model

module abelia_sc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_LIMIT = 4096;
  localparam int WORD_LIMIT = 4096;
  localparam int INITIAL_RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 300;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int INTERVAL_LIMIT = 48;
  localparam int LATENCY_LIMIT = 180;
  // A half stays with its event for at least the 16 pick cycles after the end marker is taken.
  localparam int HALF_HOLD_CYCLES = 16;

  // Output word fields
  localparam int LAST_BIT = 53;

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
    .clk(clk),
    .rst_n(rst_n),
    .cl_data(cl_data),
    .cl_valid(cl_valid),
    .cl_ready(cl_ready),
    .sc_data(sc_data),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock from +period_ns
  real period_ns;
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Case files
  logic [319:0] beats [BEAT_LIMIT];
  logic [79:0] words [WORD_LIMIT];
  int beat_count;
  int word_count;
  int paced_count;

  function automatic logic [255:0] beat_data(int index);
    return beats[index][255:0];
  endfunction

  function automatic int beat_earliest(int index);
    return int'(beats[index][271:256]);
  endfunction

  function automatic int beat_reset_delay(int index);
    return int'(beats[index][287:272]);
  endfunction

  function automatic int beat_reset_cycles(int index);
    return int'(beats[index][303:288]);
  endfunction

  function automatic logic beat_starts_segment(int index);
    return beats[index][318];
  endfunction

  function automatic int word_segment(int index);
    return int'(words[index][67:64]);
  endfunction

  function automatic logic word_paced(int index);
    return words[index][78];
  endfunction

  // Run policy
  string test;
  int seed;
  int ready_mode;
  logic input_gaps;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // Bench state
  int cycle;
  int last_progress;
  int beat_index;
  int word_index;
  int segment;
  int segment_base;
  int gap;
  int stall_left;
  int boundary_count;
  int blocked_cycles;
  int ends_accepted;
  int previous_end_cycle;
  logic halves_closed;
  int events_out;
  int paced_event;
  logic released;
  logic done;
  logic failed;

  int reset_first;
  int reset_release;
  int reset_left;
  int delay_left;
  logic delaying;

  int end_cycles[$];
  int previous_last_cycle;
  logic previous_last_seen;
  int max_interval;
  int max_latency;
  int intervals;
  int latencies;

  logic held_valid;
  logic held_ready;
  logic [63:0] held_data;

  // The first failure ends the run at the end of this cycle's checks.
  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL test=%s cycle=%0d: %s", test, cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string fields(logic [63:0] word);
    string text;
    text = $sformatf("energy=%0d phi=%0d eta=%0d strip=%0d sign=%0d rank=%0d",
                     word[21:0], word[33:22], word[42:34], word[45:43], word[46], word[50:47]);
    return $sformatf("%s empty=%0d dropped=%0d last=%0d tag=%02x top=%0d",
                     text, word[51], word[52], word[53], word[61:54], word[63:62]);
  endfunction

  // Segment boundaries in the expected words
  function automatic int first_word_of(int number);
    for (int index = 0; index < word_count; index++) begin
      if (word_segment(index) >= number) begin
        return index;
      end
    end
    return word_count;
  endfunction

  // Port levels around a reset
  task automatic check_reset_window();
    if (cycle >= reset_first + 1 && (reset_release < 0 || cycle <= reset_release + 2)) begin
      if (cl_ready !== 1'b0) begin
        fail($sformatf("cl_ready high %0d cycles after reset was sampled", cycle - reset_first));
      end
      if (sc_valid !== 1'b0) begin
        fail($sformatf("sc_valid high %0d cycles after reset was sampled", cycle - reset_first));
      end
    end
    if (reset_release >= 0 && cycle == reset_release + 3 && cl_ready !== 1'b1) begin
      fail("cl_ready still low three cycles after reset was released");
    end
  endtask

  // Input admission: two ended events fill both halves
  task automatic check_admission();
    if (halves_closed && cl_ready !== 1'b0) begin
      fail("cl_ready high in the cycle after both halves were given to ended events");
    end
    halves_closed = 1'b0;
  endtask

  // Output handshake: a word that was not taken must stay
  task automatic check_held_word();
    logic in_reset;
    in_reset = cycle >= reset_first && (reset_release < 0 || cycle <= reset_release + 3);
    if (held_valid && !held_ready && !in_reset) begin
      if (sc_valid !== 1'b1) begin
        fail("sc_valid fell before the word was taken");
      end
      if (sc_data !== held_data) begin
        fail($sformatf("sc_data changed while stalled: %016x to %016x", held_data, sc_data));
      end
    end
  endtask

  // Words taken at the coming edge
  task automatic take_word();
    logic [63:0] expected;
    int latency;
    int interval;
    if (word_index >= word_count || word_segment(word_index) != segment) begin
      fail($sformatf("extra word %016x (%s)", sc_data, fields(sc_data)));
    end
    expected = words[word_index][63:0];
    if (sc_data !== expected) begin
      $display("  word %0d of the run", word_index);
      $display("  expected %016x %s", expected, fields(expected));
      $display("  received %016x %s", sc_data, fields(sc_data));
      fail("supercluster word mismatch");
    end
    if (sc_data[LAST_BIT]) begin
      if (end_cycles.size() == 0) begin
        fail("last word of an event that was never closed");
      end
      latency = cycle + 1 - end_cycles.pop_front();
      if (ready_mode == READY_HIGH) begin
        latencies++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          $display("FIGURE latency_cycles %0d", latency);
          fail($sformatf("latency %0d cycles for tag %02x", latency, sc_data[61:54]));
        end
      end
      if ((word_paced(word_index) || events_out == paced_event) && previous_last_seen) begin
        interval = cycle + 1 - previous_last_cycle;
        intervals++;
        if (interval > max_interval) begin
          max_interval = interval;
        end
        if (interval > INTERVAL_LIMIT) begin
          $display("FIGURE interval_cycles %0d", interval);
          fail($sformatf("interval %0d cycles before tag %02x", interval, sc_data[61:54]));
        end
      end
      previous_last_cycle = cycle + 1;
      previous_last_seen = 1'b1;
      events_out++;
    end
    word_index++;
    last_progress = cycle;
  endtask

  // Beats taken at the coming edge
  task automatic take_beat();
    logic [255:0] data;
    logic has_end;
    int ends;
    data = beat_data(beat_index);
    has_end = 1'b0;
    ends = 0;
    for (int position = 0; position < 4; position++) begin
      if (data[64 * position + 38 +: 2] == 2'd2) begin
        end_cycles.push_back(cycle + 1);
        ends_accepted++;
        ends++;
        has_end = 1'b1;
      end
    end
    if (ends >= 2
        || (has_end && previous_end_cycle >= 0 && cycle - previous_end_cycle < HALF_HOLD_CYCLES)) begin
      halves_closed = 1'b1;
    end
    if (has_end) begin
      previous_end_cycle = cycle;
    end
    if (input_gaps) begin
      gap = ($urandom % 100 < 25) ? 1 + $urandom % 4 : 0;
      if ($urandom % 100 < 3) begin
        gap = 20 + $urandom % 40;
      end
      if (has_end && $urandom % 2 == 1) begin
        gap = 1 + $urandom % 8;
      end
    end
    beat_index++;
    last_progress = cycle;
  endtask

  // Output ready policy for the coming edge
  task automatic drive_ready();
    if (beat_index >= beat_count && word_index >= word_count) begin
      sc_ready = 1'b1;
      return;
    end
    case (ready_mode)
      READY_RANDOM: begin
        // Every third event's last word is held back for twelve cycles.
        if (stall_left == 0 && sc_valid && sc_data[LAST_BIT] && !(held_valid && !held_ready)) begin
          boundary_count++;
          if (boundary_count % 3 == 0) begin
            stall_left = 12;
          end
        end
        if (stall_left == 0) begin
          if ($urandom % 100 < 12) begin
            stall_left = 1 + $urandom % 3;
          end else if ($urandom % 1000 < 8) begin
            stall_left = 40 + $urandom % 150;
          end
        end
        sc_ready = stall_left == 0;
        if (stall_left > 0) begin
          stall_left--;
        end
      end
      READY_HELD: begin
        if (!released) begin
          blocked_cycles = (cl_valid && !cl_ready) ? blocked_cycles + 1 : 0;
          if (blocked_cycles >= 150) begin
            released = 1'b1;
            if (ends_accepted >= 2) begin
              paced_event = ends_accepted - 1;
            end
          end else if (beat_index >= beat_count && cycle - last_progress > 400) begin
            fail("the input never stopped behind the output stall");
          end
        end
        sc_ready = released;
      end
      default: begin
        sc_ready = 1'b1;
      end
    endcase
  endtask

  // Input beat for the coming edge
  task automatic drive_beat();
    cl_valid = 1'b0;
    if (beat_index >= beat_count || delaying) begin
      return;
    end
    if (reset_first >= 0 && cycle < reset_first + 1) begin
      return;
    end
    if (gap > 0) begin
      gap--;
      if (!cl_ready && $urandom % 2 == 1) begin
        // Anything may be offered while cl_ready is low.
        cl_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        cl_valid = 1'($urandom % 2);
      end
      return;
    end
    if (cycle + 1 < segment_base + beat_earliest(beat_index)) begin
      return;
    end
    cl_data = beat_data(beat_index);
    cl_valid = 1'b1;
  endtask

  // Reset sequence before a new segment
  task automatic drive_reset();
    if (!delaying && reset_left == 0 && rst_n && reset_release >= 0 && cycle > reset_release + 3
        && beat_index < beat_count && beat_starts_segment(beat_index)) begin
      delaying = 1'b1;
      delay_left = beat_reset_delay(beat_index);
    end
    if (delaying) begin
      if (delay_left > 0) begin
        delay_left--;
      end else begin
        delaying = 1'b0;
        reset_left = beat_reset_cycles(beat_index);
        reset_first = cycle + 1;
        reset_release = -1;
        previous_end_cycle = -1;
      end
    end

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_release = cycle + 1;
      segment_base = reset_release + 4;
    end
  endtask

  // Move the expected words to the new segment once no old word can pass
  task automatic enter_segment();
    if (reset_first >= 0 && cycle == reset_first + 1 && beat_index > 0) begin
      segment++;
      word_index = first_word_of(segment);
      end_cycles.delete();
      previous_last_seen = 1'b0;
      paced_event = -1;
      events_out = 0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cl_data = '0;
    cl_valid = 1'b0;
    sc_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    ready_mode = READY_HIGH;
    input_gaps = 1'b0;
    if (test == "stalls") begin
      ready_mode = READY_RANDOM;
      input_gaps = 1'b1;
    end else if (test == "stall") begin
      ready_mode = READY_HELD;
    end

    beat_count = 0;
    word_count = 0;
    $readmemh({"tests/cases/", test, ".beats.hex"}, beats);
    $readmemh({"tests/cases/", test, ".words.hex"}, words);
    while (beat_count < BEAT_LIMIT && !beats[beat_count][319]) begin
      beat_count++;
    end
    paced_count = 0;
    while (word_count < WORD_LIMIT && !words[word_count][79]) begin
      paced_count += int'(word_paced(word_count));
      word_count++;
    end
    failed = 1'b0;
    if (beat_count == 0 || beat_count == BEAT_LIMIT || word_count == WORD_LIMIT) begin
      fail("case files missing or without an end record");
    end

    cycle = 0;
    last_progress = 0;
    beat_index = 0;
    word_index = 0;
    segment = 0;
    segment_base = 0;
    gap = 0;
    stall_left = 0;
    boundary_count = 0;
    blocked_cycles = 0;
    ends_accepted = 0;
    previous_end_cycle = -1;
    halves_closed = 1'b0;
    events_out = 0;
    paced_event = -1;
    released = 1'b0;
    reset_first = 1;
    reset_release = -1;
    reset_left = INITIAL_RESET_CYCLES - 1;
    delay_left = 0;
    delaying = 1'b0;
    previous_last_cycle = 0;
    previous_last_seen = 1'b0;
    max_interval = 0;
    max_latency = 0;
    intervals = 0;
    latencies = 0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    held_data = '0;

    done = 1'b0;
    // Inputs change and outputs are sampled at the falling edge, so each
    // transfer below is decided before the rising edge that makes it.
    while (!done && !failed) begin
      @(negedge clk);
      cycle++;

      // Nothing is judged before the first reset has acted.
      if (cycle >= 2) begin
        check_reset_window();
        check_held_word();
        check_admission();
      end
      enter_segment();

      drive_reset();
      drive_beat();
      if (cycle >= 2) begin
        drive_ready();
      end

      if (cycle >= 2 && cl_valid && cl_ready) begin
        take_beat();
      end
      if (cycle >= 2 && sc_valid && sc_ready) begin
        take_word();
      end
      held_valid = cycle >= 2 && sc_valid;
      held_ready = sc_ready;
      held_data = sc_data;

      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, %0d of %0d beats and %0d of %0d words taken",
                       PROGRESS_LIMIT, beat_index, beat_count, word_index, word_count));
      end
      done = beat_index >= beat_count && word_index >= word_count
             && cycle - last_progress > DRAIN_CYCLES;
    end

    if (ready_mode == READY_HELD && paced_event < 0) begin
      fail("fewer than two events were queued behind the stall");
    end
    if (intervals < paced_count + int'(ready_mode == READY_HELD)) begin
      fail($sformatf("only %0d of the run's %0d intervals were measured", intervals, paced_count));
    end
    if (!failed) begin
      if (intervals > 0) begin
        $display("FIGURE interval_cycles %0d", max_interval);
      end
      if (latencies > 0) begin
        $display("FIGURE latency_cycles %0d", max_latency);
      end
      $display("test=%s: %0d beats, %0d words, %0d cycles", test, beat_count, word_count, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
