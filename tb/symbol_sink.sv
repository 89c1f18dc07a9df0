// ============================================================================
// symbol_sink.sv
// Soft symbol receiver and in-order comparison with the model
// ============================================================================

module symbol_sink #(
  parameter int DEPTH           = 8192,
  parameter int CANDIDATES      = 32,
  parameter int CANDIDATE_DEPTH = 1024
) (
  input  logic       clk,
  input  logic       sample_clk,
  input  longint     cycle,
  input  logic [9:0] m_sym_i,
  input  logic [9:0] m_sym_q,
  input  logic [3:0] m_sym_code,
  input  logic       m_sym_valid,
  output logic       m_sym_ready
);

  // A symbol word is {code[3:0], I[9:0], Q[9:0]}
  logic [23:0] expected [0:DEPTH-1];
  logic [23:0] received_word [0:DEPTH-1];
  longint      received_cycle [0:DEPTH-1];

  // Candidate lists: the received symbols must equal one of them in full
  logic [23:0] candidate_word [0:CANDIDATES*CANDIDATE_DEPTH-1];
  int          candidate_count [CANDIDATES];
  bit          candidate_alive [CANDIDATES];
  int          candidates = 0;

  int          expected_count = 0;
  int          received = 0;
  int          errors = 0;
  bit          checking = 1;
  longint      last_symbol_cycle = 0;
  string       segment_name = "";

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          stall_longest = 1;
  int          stall_left = 0;
  int          open_left = 0;
  logic [31:0] random_state = 32'h6A09E667;

  // Set from a STOP or a datapath reset until the next START. A waiting
  // symbol is then judged by the port monitor, which sees the datapath reset
  // that alone may take it away.
  bit          drop_allowed = 0;

  // Set once the segment has left an offered symbol waiting for ready
  bit          stall_seen = 0;
  int          segments = 0;

  // Symbols count from the first segment on. Before it the design is still
  // in its first reset, where the port monitor judges m_sym_valid.
  bit          active = 0;

  logic        held;
  logic [23:0] held_word;

  // Sampled late in each cycle: what the coming clk edge sees
  logic        sampled_valid;
  logic        fire;
  logic [23:0] sampled_word;

  initial begin
    m_sym_ready = 1'b1;
    held = 1'b0;
    held_word = '0;
    sampled_valid = 1'b0;
    fire = 1'b0;
    sampled_word = '0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string describe(input logic [23:0] word);
    return $sformatf("code %0d I %0d Q %0d", word[23:20], $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0t] CHECK FAILED (symbols %s): %s", $time, segment_name, message);
    end
  endtask

  task automatic compare(input int index);
    if (candidates > 0) begin
      compare_candidates(index);
    end else if (index >= expected_count) begin
      report($sformatf("symbol %0d (%s) beyond the %0d symbols that the model produces",
                       index, describe(received_word[index]), expected_count));
    end else if (received_word[index] !== expected[index]) begin
      report($sformatf("symbol %0d is %s, the model gives %s",
                       index, describe(received_word[index]), describe(expected[index])));
    end
  endtask

  // Drops the candidates that disagree. The first symbol that none of them
  // gives is reported against the last one left.
  task automatic compare_candidates(input int index);
    int last = -1;
    int left = 0;

    for (int candidate = 0; candidate < candidates; candidate++) begin
      if (candidate_alive[candidate]) begin
        last = candidate;
        if (index >= candidate_count[candidate] ||
            received_word[index] !== candidate_word[candidate * CANDIDATE_DEPTH + index]) begin
          candidate_alive[candidate] = 0;
        end else begin
          left++;
        end
      end
    end
    if (left == 0 && last >= 0) begin
      if (index >= candidate_count[last]) begin
        report($sformatf("symbol %0d (%s) beyond the %0d symbols of every candidate",
                         index, describe(received_word[index]), candidate_count[last]));
      end else begin
        report($sformatf("symbol %0d is %s, which no candidate gives (candidate %0d: %s)",
                         index, describe(received_word[index]), last,
                         describe(candidate_word[last * CANDIDATE_DEPTH + index])));
      end
    end
  endtask

  function automatic int candidates_left();
    int left = 0;

    for (int candidate = 0; candidate < candidates; candidate++) begin
      left += int'(candidate_alive[candidate]);
    end
    return left;
  endfunction

  function automatic int first_candidate_left();
    for (int candidate = 0; candidate < candidates; candidate++) begin
      if (candidate_alive[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Control, called from the test sequence
  // ==========================================================================

  // Starts a segment: clears what was received and loads its expected symbols
  task automatic new_segment(input string name, input string file_name, input int count);
    if (count > DEPTH) begin
      $display("BENCH FAIL: %s holds %0d symbols, more than the sink's %0d", file_name, count, DEPTH);
      $finish;
    end
    segment_name = name;
    active = 1;
    if (count > 0) begin
      $readmemh(file_name, expected, 0, count - 1);
    end
    expected_count = count;
    received = 0;
    checking = 1;
    candidates = 0;
    stall_seen = 0;
    segments++;
  endtask

  task automatic load_candidate(input int candidate, input string file_name, input int count);
    if (count > CANDIDATE_DEPTH) begin
      $display("BENCH FAIL: %s holds %0d symbols, more than a candidate's %0d", file_name, count,
               CANDIDATE_DEPTH);
      $finish;
    end
    $readmemh(file_name, candidate_word, candidate * CANDIDATE_DEPTH,
              candidate * CANDIDATE_DEPTH + count - 1);
    candidate_count[candidate] = count;
    candidate_alive[candidate] = 1;
  endtask

  // Switches to the candidate lists loaded before and compares again
  // everything received so far
  task automatic use_candidates(input int count);
    candidates = count;
    checking = 1;
    for (int index = 0; index < received; index++) begin
      compare(index);
    end
  endtask

  // Replaces the expected symbols of the running segment and compares again
  // everything received so far
  task automatic replace_expected(input string file_name, input int count);
    if (count > 0) begin
      $readmemh(file_name, expected, 0, count - 1);
    end
    expected_count = count;
    checking = 1;
    for (int index = 0; index < received; index++) begin
      compare(index);
    end
  endtask

  task automatic set_ready(input int mode, input int percent, input int longest,
                           input logic [31:0] seed);
    ready_mode = mode;
    ready_percent = percent;
    stall_longest = longest < 1 ? 1 : longest;
    random_state = seed == 0 ? 32'h6A09E667 : seed;
    stall_left = 0;
    open_left = 0;
  endtask

  // ==========================================================================
  // Symbol handshake
  // ==========================================================================

  // +trace_symbols prints every symbol taken, to compare two builds
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace_symbols");
  end

  always @(posedge sample_clk) begin
    sampled_valid = m_sym_valid && active;
    fire = m_sym_valid && m_sym_ready && active;
    sampled_word = {m_sym_code, m_sym_i, m_sym_q};
  end

  // The handshake sampled before a rising edge is taken at the falling edge
  // after it, where ready is driven too
  always @(negedge clk) begin
    if (held && !drop_allowed) begin
      if (!sampled_valid) begin
        report("m_sym_valid dropped before m_sym_ready");
      end else if (sampled_word !== held_word) begin
        report("symbol changed while waiting for m_sym_ready");
      end
    end

    if (fire) begin
      if (received >= DEPTH) begin
        report("more symbols than the sink can hold");
      end else begin
        received_word[received] = sampled_word;
        received_cycle[received] = cycle;
        if (trace) begin
          $display("symbol %0d at cycle %0d: %s", received, cycle, describe(sampled_word));
        end
        if (checking) begin
          compare(received);
        end
        received = received + 1;
      end
      last_symbol_cycle = cycle;
    end

    held = sampled_valid && !fire;
    held_word = sampled_word;
    if (held) begin
      stall_seen = 1;
    end
    fire = 1'b0;
    sampled_valid = 1'b0;

    case (ready_mode)
      READY_RANDOM: begin
        m_sym_ready = (next_random() % 100) < ready_percent;
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          m_sym_ready = 1'b0;
        end else if (open_left > 0) begin
          open_left = open_left - 1;
          m_sym_ready = 1'b1;
        end else begin
          stall_left = stall_longest / 2 + int'(next_random() % (stall_longest / 2 + 1));
          open_left = 20 + int'(next_random() % 200);
          m_sym_ready = 1'b0;
        end
      end
      default: begin
        m_sym_ready = 1'b1;
      end
    endcase
  end

endmodule
