// ============================================================================
// sample_source.sv
// Sample beat driver with gaps and a beat limit
// ============================================================================

module sample_source #(
  parameter int DEPTH = 8192
) (
  input  logic        clk,
  input  logic        sample_clk,
  input  longint      cycle,
  output logic [63:0] s_samp_data,
  output logic        s_samp_valid,
  input  logic        s_samp_ready
);

  logic [63:0] beats [0:DEPTH-1];
  longint      accept_cycle [0:DEPTH-1];

  // Set late in a cycle when the coming clk edge takes the beat. The beat
  // count and the drive follow at the falling edge after it.
  bit          fire = 0;
  int          refusal = 0;
  int          longest_refusal = 0;

  int          total = 0;
  int          limit = 0;
  int          accepted = 0;
  bit          enable = 0;

  // Gaps: after an accepted beat, with gap_percent chance, 1 to gap_max idle cycles
  int          gap_percent = 0;
  int          gap_max = 1;
  int          gap_left = 0;
  logic [31:0] random_state = 32'h2545F491;

  // Polite offers: a new beat goes out only when s_samp_ready shows that the
  // coming edge takes it, except at offer_edge, so the port holds a beat off
  // only where a test wants it
  bit          polite = 0;
  longint      offer_edge = -1;

  initial begin
    s_samp_data = '0;
    s_samp_valid = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Control, called from the test sequence
  // ==========================================================================

  task automatic load(input string file_name, input int count);
    if (count > DEPTH) begin
      $display("BENCH FAIL: %s holds %0d beats, more than the source's %0d", file_name, count, DEPTH);
      $finish;
    end
    $readmemh(file_name, beats, 0, count - 1);
    total = count;
    limit = count;
    accepted = 0;
    gap_left = 0;
  endtask

  task automatic set_gaps(input int percent, input int longest, input logic [31:0] seed);
    gap_percent = percent;
    gap_max = longest < 1 ? 1 : longest;
    random_state = seed == 0 ? 32'h2545F491 : seed;
  endtask

  // Offers the next beat at once, so a call at a reset release offers it in
  // the first cycle after the release. Call it at a falling edge of clk, where
  // the handshake process cannot move the beat count underneath it.
  task automatic start();
    enable = 1;
    if (accepted < limit && accepted < total) begin
      s_samp_data = beats[accepted];
      s_samp_valid = 1'b1;
    end
  endtask

  // Drops valid without waiting for ready, which only a reset or a stopped
  // datapath allows
  task automatic abandon();
    enable = 0;
    s_samp_valid = 1'b0;
  endtask

  // ==========================================================================
  // Beat handshake
  // ==========================================================================

  always @(posedge sample_clk) begin
    fire = s_samp_valid && s_samp_ready;
    if (s_samp_valid && !s_samp_ready && enable) begin
      refusal++;
      if (refusal > longest_refusal) begin
        longest_refusal = refusal;
      end
    end else begin
      refusal = 0;
    end
  end

  always @(negedge clk) begin
    bit taken;

    taken = fire;
    fire = 0;
    if (taken) begin
      accept_cycle[accepted] = cycle;
      accepted = accepted + 1;
      if (gap_percent > 0 && (next_random() % 100) < gap_percent) begin
        gap_left = 1 + int'(next_random() % gap_max);
      end
    end

    if (s_samp_valid && !taken && enable) begin
      s_samp_valid = 1'b1;
    end else if (!enable || accepted >= limit || accepted >= total) begin
      s_samp_valid = 1'b0;
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      s_samp_valid = 1'b0;
    end else if (polite && !s_samp_ready && cycle + 1 != offer_edge) begin
      s_samp_valid = 1'b0;
    end else begin
      s_samp_data = beats[accepted];
      s_samp_valid = 1'b1;
    end
  end

endmodule
