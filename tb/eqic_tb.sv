// ============================================================================
// eqic_tb.sv
// Self-checking top-level testbench of eqic
// ============================================================================

module eqic_tb;

  import march_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam string CASES = "tests/cases/";

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_POSITION    = 12'h00C;
  localparam logic [11:0] ADDR_START_POS   = 12'h010;
  localparam logic [11:0] ADDR_COMMIT      = 12'h014;
  localparam logic [11:0] ADDR_STEP_EXP    = 12'h020;
  localparam logic [11:0] ADDR_PILOT_AMP   = 12'h024;
  localparam logic [11:0] ADDR_NB_POS      = 12'h040;
  localparam logic [11:0] ADDR_NB_MASK     = 12'h044;
  localparam logic [11:0] ADDR_NB_BANK     = 12'h048;
  localparam logic [11:0] ADDR_TAP_ADDR    = 12'h080;
  localparam logic [11:0] ADDR_TAP_DATA    = 12'h084;
  localparam logic [11:0] ADDR_TEST_STATUS = 12'h090;
  localparam logic [11:0] ADDR_TEST_FAIL   = 12'h094;

  localparam logic [31:0] ID_VALUE         = 32'h4551_4943;
  localparam logic [31:0] CTRL_START       = 32'h1;
  localparam logic [31:0] CTRL_STOP        = 32'h2;
  localparam logic [31:0] CTRL_TEST        = 32'h4;

  localparam logic [31:0] RUNNING          = 32'h01;
  localparam logic [31:0] ARMED            = 32'h02;
  localparam logic [31:0] COMMIT_DONE      = 32'h04;
  localparam logic [31:0] BOUNDARY_MISSED  = 32'h08;
  localparam logic [31:0] DP_RESET_SEEN    = 32'h10;
  localparam logic [31:0] DP_IN_RESET      = 32'h20;
  localparam logic [31:0] INPUT_STALLED    = 32'h40;
  localparam logic [31:0] STICKY           = COMMIT_DONE | BOUNDARY_MISSED | DP_RESET_SEEN;

  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  // Configuration record fields, as tests/gen_cases.py writes them
  localparam int RECORD_WORDS  = 192;
  localparam int RECORDS       = 8;
  localparam int FIELD_SLOT    = 12;
  localparam int FIELD_BEATS   = 13;
  localparam int FIELD_SYMBOLS = 14;
  localparam int FIELD_EVENT   = 15;
  localparam int FIELD_TAPS    = 16;
  localparam int FIELD_EXTRA   = 144;

  localparam int FRAME_CHIPS   = 38400;
  localparam int TAP_WORDS     = 128;
  localparam int EQ_TAPS       = 64;
  localparam int CANDIDATES    = 32;
  localparam int TRACE_FRAMES  = 64;

  // A run may end with up to two serving blocks (32 chips) still inside the
  // pipeline, because the cancellation delay is fixed while the model
  // produces every symbol as soon as its inputs exist
  localparam int MARGIN_SYMBOLS = 30;

  // Cycles without a symbol or beat after which the pipeline counts as idle,
  // and cycles without a beat after which the input counts as stalled
  localparam int QUIET_CYCLES = 2000;
  localparam int STALL_CYCLES = 20000;

  // POSITION and STATUS must follow an accepted beat within this many cycles,
  // which covers any crossing into the control domain
  localparam int POSITION_SETTLE_CYCLES = 40;

  // A frame of one chip pair takes 54 cycles at the default six lanes
  localparam real FRAME_CYCLES = 54.0;

  // Symbol latency: code k of a serving block must be taken within
  // SYMBOL_LATENCY + k cycles of the acceptance of the beat 40 chips after the
  // block's last chip, while the sink takes every symbol at once
  localparam int SYMBOL_LATENCY = 168;
  localparam int EQUALIZER_LAG_CHIPS = 40;
  localparam int BLOCK_CHIPS = 16;
  localparam int CODES = 15;

  localparam longint WATCHDOG_CYCLES = 400000;

  // Cycles that the fall of BUSY may take to reach TEST_STATUS: two
  // ctl_clk cycles of a synchronizer and two of register stages
  localparam int BUSY_CROSSING_CYCLES = 8;

  // scan_mode rises in a self-test 300 cycles after TEST is answered, in
  // element 1 of the checkerboard, where every memory takes part, and stays
  // high for 100 cycles
  localparam int SCAN_START_CYCLES = 300;
  localparam int SCAN_HOLD_CYCLES = 100;

  // A reset acts at the second or third rising edge of its own clock after
  // its port falls, with the port's handshakes low from that edge, and is
  // held low for at least four cycles of that clock
  localparam int RESET_ACT_EDGE = 3;
  localparam int RESET_LOW_CYCLES = 4;

  // Cycles after rst_n falls in which a waiting TAP_DATA access may still be
  // answered OKAY: the datapath may serve it up to the edge before the reset
  // acts, and its answer reaches the response channel at the next ctl_clk
  // edges
  localparam int LATE_ANSWER_CYCLES = RESET_ACT_EDGE + 4;

  // Chips after a commit chip: the matched filter switches at frame fc + 4
  // (input chips 8 and 9) and the regeneration at frame fc + 14 (chips 28 and
  // 29), and the equalizer at frame fc + 20 (chips 40 and 41)
  localparam int MATCHED_SWITCH_CHIPS = 10;
  localparam int REGEN_SWITCH_CHIPS = 28;
  localparam int EQUALIZER_SWITCH_CHIPS = 40;

  // Ready patterns of the symbol sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns = 7.27;
  logic   clk = 1'b0;
  logic   ctl_clk = 1'b0;
  logic   sample_clk = 1'b0;
  longint cycle = 0;
  logic   rst_n = 1'b1;
  logic   ctl_rst_n = 1'b1;

  // ctl_clk rises with every odd-numbered rising edge of clk. Both edges are
  // set in one step, so no process sees one clock ahead of the other.
  // sample_clk rises three quarters into each clk cycle. The bench reads the
  // design's outputs there and drives its inputs at clock edges, because a
  // process resumed by a clock edge may already see that edge's results.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
    end
    forever begin
      #(period_ns / 4.0);
      sample_clk = 1'b1;
      #(period_ns / 4.0);
      sample_clk = 1'b0;
      cycle = cycle + 1;
      sram_model_pkg::cycle = cycle;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  logic [63:0] s_samp_data;
  logic        s_samp_valid;
  logic        s_samp_ready;
  logic [9:0]  m_sym_i;
  logic [9:0]  m_sym_q;
  logic [3:0]  m_sym_code;
  logic        m_sym_valid;
  logic        m_sym_ready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [7:0]  scan_out;

  logic        datapath_quiet = 1'b1;
  logic        known_check = 1'b0;
  logic        scan_mode = 1'b0;

  // The SRAM models judge their access rules once both resets have acted,
  // because a gate-level run starts its flops from random values. Planted
  // faults wait for the self-test part of a run.
  initial begin
    sram_model_pkg::checks_on = 1'b0;
    sram_model_pkg::faults_armed = 1'b0;
  end

  always @(known_check) begin
    sram_model_pkg::checks_on = known_check;
  end

  eqic dut (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .s_samp_data   (s_samp_data),
    .s_samp_valid  (s_samp_valid),
    .s_samp_ready  (s_samp_ready),
    .m_sym_i       (m_sym_i),
    .m_sym_q       (m_sym_q),
    .m_sym_code    (m_sym_code),
    .m_sym_valid   (m_sym_valid),
    .m_sym_ready   (m_sym_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  sample_source u_source (
    .clk          (clk),
    .sample_clk   (sample_clk),
    .cycle        (cycle),
    .s_samp_data  (s_samp_data),
    .s_samp_valid (s_samp_valid),
    .s_samp_ready (s_samp_ready)
  );

  symbol_sink u_sink (
    .clk         (clk),
    .sample_clk  (sample_clk),
    .cycle       (cycle),
    .m_sym_i     (m_sym_i),
    .m_sym_q     (m_sym_q),
    .m_sym_code  (m_sym_code),
    .m_sym_valid (m_sym_valid),
    .m_sym_ready (m_sym_ready)
  );

  axi_lite_master u_axi (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .sample_clk    (sample_clk),
    .cycle         (cycle),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  port_monitor u_monitor (
    .sample_clk     (sample_clk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .datapath_quiet (datapath_quiet),
    .known_check    (known_check),
    .s_samp_ready   (s_samp_ready),
    .m_sym_i        (m_sym_i),
    .m_sym_q        (m_sym_q),
    .m_sym_code     (m_sym_code),
    .m_sym_valid    (m_sym_valid),
    .m_sym_ready    (m_sym_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name = "";
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0t] CHECK FAILED (%s): %s", $time, test_name, message);
    end
  endtask

  task automatic finish_bench();
    int total;

    total = errors + u_axi.errors + u_sink.errors + u_monitor.errors;
    $display("[%0t] %s: %0d cycles, %0d symbols in the last segment, %0d check failures",
             $time, test_name, cycle, u_sink.received, total);
    $display("[%0t] %s: latency of %0d symbols checked, margins %0d to %0d cycles", $time,
             test_name, latency_symbols, latency_symbols > 0 ? latency_least_margin : 0,
             latency_greatest_margin);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check failures in %s", total, test_name);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    $display("[%0t] watchdog: %s still running after %0d cycles (%0d beats accepted, %0d symbols)",
             $time, test_name, cycle, u_source.accepted, u_sink.received);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [31:0] config_words [0:RECORDS*RECORD_WORDS-1];
  logic [31:0] candidate_taps [0:CANDIDATES*EQ_TAPS-1];
  logic [31:0] tap_trace [0:CANDIDATES*TRACE_FRAMES-1];

  function automatic logic [31:0] field(input int record, input int index);
    return config_words[record * RECORD_WORDS + index];
  endfunction

  function automatic logic [31:0] tap_word(input int record, input int address);
    return field(record, FIELD_TAPS + address);
  endfunction

  // Vector files of the run, or of its self-test case
  string case_name = "";

  function automatic string case_file(input string key);
    return {CASES, case_name, "_", key, ".hex"};
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Every access rotates the write order and the response delays
  int access_count = 0;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                output logic [1:0] response);
    u_axi.write(address, data, access_count % 3, (access_count / 3) % 3, response);
    access_count++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    u_axi.read(address, (access_count / 2) % 3, data, response);
    access_count++;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;

    write_register(address, data, response);
    if (response !== expected) begin
      fail($sformatf("%s: write 0x%08h to 0x%03h answered %s, expected %s", what, data, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0]  response;

    // INPUT_STALLED follows the front end's timing, so only the stall cases judge it
    if (address == ADDR_STATUS) begin
      mask &= ~INPUT_STALLED;
    end
    read_register(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("%s: read of 0x%03h answered %s", what, address, response_name(response)));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
    end
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("response %b", response);
    endcase
  endfunction

  // Commands (CTRL writes) and tap-window accesses (TAP_DATA reads and
  // writes) that the slave has taken since the last control reset
  int command_requests = 0;
  int tap_requests = 0;

  always @(posedge sample_clk) begin
    if (cycle % 2 == 0) begin
      if (ctl_rst_n !== 1'b1) begin
        command_requests = 0;
        tap_requests = 0;
      end else begin
        if (s_axi_awvalid && s_axi_awready && s_axi_awaddr[11:2] == ADDR_CTRL[11:2]) begin
          command_requests++;
        end
        if (s_axi_awvalid && s_axi_awready && s_axi_awaddr[11:2] == ADDR_TAP_DATA[11:2]) begin
          tap_requests++;
        end
        if (s_axi_arvalid && s_axi_arready && s_axi_araddr[11:2] == ADDR_TAP_DATA[11:2]) begin
          tap_requests++;
        end
      end
    end
  end

  // Edge at which s_samp_ready first rose after ready_watch_from (zero while
  // it has not), and edge at which s_axi_bvalid last rose. The slave serves
  // one request at a time, so the rise of bvalid after a write is its answer.
  longint ready_watch_from = 0;
  longint ready_rise_edge = 0;
  longint answer_edge = 0;
  bit     ready_sampled = 0;
  bit     answer_sampled = 0;

  always @(posedge sample_clk) begin
    if (s_samp_ready === 1'b1 && !ready_sampled && ready_rise_edge == 0
        && cycle > ready_watch_from) begin
      ready_rise_edge = cycle;
    end
    if (s_axi_bvalid === 1'b1 && !answer_sampled) begin
      answer_edge = cycle;
    end
    ready_sampled = s_samp_ready === 1'b1;
    answer_sampled = s_axi_bvalid === 1'b1;
  end

  // Brings both counts to the wanted parity before a reset alone, with a
  // CTRL write that has no effect and a TAP_DATA read whose address
  // increment is undone
  task automatic set_parity(input int commands, input int taps, input string what);
    logic [31:0] status;
    logic [31:0] address;
    logic [31:0] data;
    logic [1:0]  response;

    if (command_requests % 2 != commands) begin
      read_status(status);
      write_expect(ADDR_CTRL, (status & RUNNING) != 0 ? CTRL_START : CTRL_STOP, OKAY,
                   {what, ": CTRL write without effect"});
    end
    if (tap_requests % 2 != taps) begin
      read_register(ADDR_TAP_ADDR, address, response);
      read_register(ADDR_TAP_DATA, data, response);
      if (response !== OKAY) begin
        fail($sformatf("%s: TAP_DATA read answered %s", what, response_name(response)));
      end
      write_expect(ADDR_TAP_ADDR, address, OKAY, {what, ": TAP_ADDR restored"});
    end
    $display("[%0t] %s: %0d commands and %0d tap-window accesses since the control reset", $time,
             what, command_requests, tap_requests);
    if (command_requests % 2 != commands || tap_requests % 2 != taps) begin
      fail($sformatf("%s: counts of parity %0d and %0d, wanted %0d and %0d", what,
                     command_requests % 2, tap_requests % 2, commands, taps));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;

    read_register(ADDR_STATUS, status, response);
    if (response !== OKAY) begin
      fail($sformatf("STATUS read answered %s", response_name(response)));
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic write_shadows(input int record);
    for (int index = 0; index < 11; index++) begin
      write_expect(ADDR_STEP_EXP + 12'(4 * index), field(record, 1 + index), OKAY, "shadow register");
    end
  endtask

  task automatic check_shadows(input int record, input string what);
    for (int index = 0; index < 11; index++) begin
      read_expect(ADDR_STEP_EXP + 12'(4 * index), record < 0 ? 32'h0 : field(record, 1 + index),
                  32'hFFFF_FFFF, what);
    end
  endtask

  task automatic load_taps(input int record, input int first, input int count);
    write_expect(ADDR_TAP_ADDR, 32'(first), OKAY, "TAP_ADDR");
    for (int address = first; address < first + count; address++) begin
      write_expect(ADDR_TAP_DATA, tap_word(record, address), OKAY,
                   $sformatf("tap %0d load", address));
    end
  endtask

  // A negative record expects every tap to be zero
  task automatic check_taps(input int record, input int first, input int count, input string what);
    write_expect(ADDR_TAP_ADDR, 32'(first), OKAY, "TAP_ADDR");
    for (int address = first; address < first + count; address++) begin
      read_expect(ADDR_TAP_DATA, record < 0 ? 32'h0 : tap_word(record, address), 32'hFFFF_FFFF,
                  $sformatf("%s, tap %0d", what, address));
    end
  endtask

  task automatic configure(input int record);
    load_taps(record, 0, TAP_WORDS);
    write_shadows(record);
    write_expect(ADDR_START_POS, field(record, 0), OKAY, "START_POS");
  endtask

  // Polls STATUS until the datapath has left reset and cleared its taps
  task automatic wait_clear(input string what);
    logic [31:0] status;
    int          polls = 0;

    do begin
      read_status(status);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: DP_IN_RESET still set after %0d polls", what, polls));
        finish_bench();
      end
    end while ((status & DP_IN_RESET) != 0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets fall shortly after time zero, so that every asynchronous
  // reset sees an edge even where a gated clock does not run
  task automatic assert_both_resets();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
  endtask

  task automatic power_on();
    assert_both_resets();
    repeat (2 * RESET_LOW_CYCLES) @(posedge clk);
    @(negedge clk);
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    known_check = 1'b1;
    wait_clear("power-on reset");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after power-on");
  endtask

  // Beats taken before the datapath reset took effect
  int accepted_at_reset = 0;

  // Asserts rst_n at once for low_cycles. Call it at a falling edge of clk. A
  // beat that waits stays offered through the reset. The port may take beats
  // at the first two clk edges after the fall, and none after them.
  task automatic assert_datapath_reset(input int low_cycles);
    longint fall_cycle;

    if (low_cycles < RESET_LOW_CYCLES) begin
      fail($sformatf("rst_n held for %0d cycles, less than %0d", low_cycles, RESET_LOW_CYCLES));
    end
    u_sink.drop_allowed = 1;
    datapath_quiet = 1'b1;
    fall_cycle = cycle;
    rst_n = 1'b0;
    repeat (low_cycles - 1) @(negedge clk);

    // Late in the last cycle every beat taken so far has been counted
    @(posedge sample_clk);
    accepted_at_reset = u_source.accepted;
    while (accepted_at_reset > 0 &&
           u_source.accept_cycle[accepted_at_reset - 1] >= fall_cycle + longint'(RESET_ACT_EDGE)) begin
      accepted_at_reset--;
    end
    if (u_source.accepted != accepted_at_reset) begin
      fail($sformatf("%0d beats accepted from the third clk edge after rst_n fell",
                     u_source.accepted - accepted_at_reset));
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic datapath_reset(input int low_cycles);
    @(negedge clk);
    assert_datapath_reset(low_cycles);
    u_source.abandon();
  endtask

  // Asserts ctl_rst_n for low_cycles cycles of ctl_clk, released at a falling
  // edge of clk. The AXI4-Lite master must be idle.
  task automatic control_reset(input int low_cycles);
    if (low_cycles < RESET_LOW_CYCLES) begin
      fail($sformatf("ctl_rst_n held for %0d cycles, less than %0d", low_cycles,
                     RESET_LOW_CYCLES));
    end
    @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (2 * low_cycles) @(negedge clk);
    ctl_rst_n = 1'b1;
  endtask

  // The input must be between the matched filter's and the regeneration's
  // switch for the commit at chip boundary, both when the reset falls and
  // when the reset task returns
  task automatic check_commit_interval(input int boundary, input int accepted_at_fall,
                                       input string what);
    int low;
    int high;

    low = boundary + MATCHED_SWITCH_CHIPS;
    high = boundary + REGEN_SWITCH_CHIPS - 1;
    $display("[%0t] %s: %0d and %0d chips past the commit chip", $time, what,
             accepted_at_fall - boundary, u_source.accepted - boundary);
    if (accepted_at_fall < low || u_source.accepted > high) begin
      fail($sformatf("%s: the input was at chips %0d to %0d past the commit chip, outside %0d to %0d",
                     what, accepted_at_fall - boundary, u_source.accepted - boundary,
                     MATCHED_SWITCH_CHIPS, REGEN_SWITCH_CHIPS - 1));
    end
  endtask

  // Polls STATUS until the commit is done, with ARMED held until then
  task automatic wait_commit_done(input int boundary, input string what);
    logic [31:0] status;
    int          polls = 0;

    do begin
      read_status(status);
      polls++;
      if (((status & ARMED) != 0) && ((status & COMMIT_DONE) != 0)) begin
        fail($sformatf("%s: STATUS 0x%02h shows ARMED and COMMIT_DONE together", what, status));
      end
      if ((status & ARMED) == 0 && (status & COMMIT_DONE) == 0) begin
        fail($sformatf("%s: STATUS 0x%02h, ARMED cleared without COMMIT_DONE", what, status));
        break;
      end
      if (cycle > u_source.accept_cycle[boundary] + 20000) begin
        fail($sformatf("%s: COMMIT_DONE not set 20000 cycles after the commit chip (%0d reads)",
                       what, polls));
        break;
      end
    end while ((status & COMMIT_DONE) == 0);
  endtask

  // Polls STATUS for a sticky bit that an input event sets
  task automatic wait_status_bit(input logic [31:0] bit_mask, input string what);
    logic [31:0] status;
    int          polls = 0;

    do begin
      read_status(status);
      polls++;
      if (polls > 50) begin
        fail($sformatf("%s: STATUS bit 0x%02h not set", what, bit_mask));
        break;
      end
    end while ((status & bit_mask) == 0);
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  int segment_record = 0;
  int segment_index = 0;

  // Index in the source's beats of the segment's chip 0
  int segment_first_beat = 0;

  // ==========================================================================
  // Symbol latency
  // ==========================================================================

  // The bound is checked from START until the sink first leaves a symbol
  // waiting, or until a STOP or datapath reset may drop symbols
  int latency_segment = -1;
  int latency_index = 0;
  int late_index = -1;
  int latency_symbols = 0;
  int latency_least_margin = 1 << 30;
  int latency_greatest_margin = 0;
  int segment_latency_symbols = 0;
  int segment_least_margin = 1 << 30;
  int segment_least_index = 0;

  // Source index of the beat that completes the frame in which the equalizer
  // filters the last chip of the symbol's block
  function automatic int symbol_beat(input int index);
    int first_last_chip;

    first_last_chip = BLOCK_CHIPS - 1 - int'(field(segment_record, 0)) % BLOCK_CHIPS;
    return segment_first_beat + first_last_chip + BLOCK_CHIPS * (index / CODES)
           + EQUALIZER_LAG_CHIPS;
  endfunction

  function automatic int symbol_code(input int index);
    return index % CODES + 1;
  endfunction

  function automatic bit latency_applies();
    return u_sink.active && !u_sink.drop_allowed && !u_sink.stall_seen && !datapath_quiet;
  endfunction

  // Looked at after the falling edge, when the sink and the source have
  // counted the handshakes of the edge before
  always @(posedge sample_clk) begin : symbol_latency
    int     beat;
    int     code;
    int     margin;
    longint deadline;

    if (u_sink.segments != latency_segment) begin
      latency_segment = u_sink.segments;
      latency_index = 0;
      late_index = -1;
      segment_latency_symbols = 0;
      segment_least_margin = 1 << 30;
    end

    if (!latency_applies()) begin
      latency_index = u_sink.received;
    end else begin
      // Symbols taken since the last look
      while (latency_index < u_sink.received) begin
        beat = symbol_beat(latency_index);
        code = symbol_code(latency_index);
        if (beat >= u_source.accepted) begin
          fail($sformatf("symbol %0d (code %0d) taken at cycle %0d, before beat %0d that its frame waits for",
                         latency_index, code, u_sink.received_cycle[latency_index], beat));
        end else begin
          margin = SYMBOL_LATENCY + code
                 - int'(u_sink.received_cycle[latency_index] - u_source.accept_cycle[beat]);
          latency_symbols++;
          segment_latency_symbols++;
          if (margin < segment_least_margin) begin
            segment_least_margin = margin;
            segment_least_index = latency_index;
          end
          if (margin < latency_least_margin) begin
            latency_least_margin = margin;
          end
          if (margin > latency_greatest_margin) begin
            latency_greatest_margin = margin;
          end
        end
        latency_index++;
      end

      // The next symbol, once its last cycle has passed
      beat = symbol_beat(u_sink.received);
      code = symbol_code(u_sink.received);
      if (u_sink.received != late_index && beat < u_source.accepted) begin
        deadline = u_source.accept_cycle[beat] + longint'(SYMBOL_LATENCY + code);
        if (cycle >= deadline) begin
          late_index = u_sink.received;
          fail($sformatf("symbol %0d (code %0d) not taken by cycle %0d, %0d cycles after beat %0d",
                         u_sink.received, code, deadline, SYMBOL_LATENCY + code, beat));
          $error("symbol %0d late: latency bound of %0d cycles passed", u_sink.received,
                 SYMBOL_LATENCY + code);
        end
      end
    end
  end

  task automatic report_latency(input string what);
    if (segment_latency_symbols > 0) begin
      $display("[%0t] %s: latency of %0d symbols checked, least margin %0d cycles (symbol %0d)",
               $time, what, segment_latency_symbols, segment_least_margin, segment_least_index);
    end else begin
      $display("[%0t] %s: no symbol latency checked in this segment", $time, what);
    end
  endtask

  // Loads a segment's beats and symbols and writes START
  task automatic start_segment(input int index, input int record, input int hold_at);
    start_segment_with(index, record, hold_at, $sformatf("symbols%0d", index));
  endtask

  task automatic start_segment_with(input int index, input int record, input int hold_at,
                                    input string symbols_key);
    segment_index = index;
    segment_record = record;
    segment_first_beat = 0;
    u_source.load(case_file($sformatf("beats%0d", index)), field(record, FIELD_BEATS));
    u_source.limit = hold_at;
    u_sink.new_segment($sformatf("segment %0d", index), case_file(symbols_key),
                       field(record, FIELD_SYMBOLS));
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START");
    u_sink.drop_allowed = 0;
    @(negedge clk);
    u_source.start();
  endtask

  // Fails when no beat goes in for STALL_CYCLES
  task automatic wait_accepted(input int count, input string what);
    longint progress;
    int     seen;

    progress = cycle;
    seen = u_source.accepted;
    while (u_source.accepted < count) begin
      @(posedge clk);
      if (u_source.accepted != seen) begin
        seen = u_source.accepted;
        progress = cycle;
      end
      if (cycle - progress > longint'(STALL_CYCLES)) begin
        fail($sformatf("%s: input stalled at %0d of %0d beats", what, u_source.accepted, count));
        finish_bench();
      end
    end
  endtask

  // Waits until POSITION_SETTLE_CYCLES have passed since the last beat went in
  task automatic settle_after_last_beat();
    while (cycle < u_source.accept_cycle[u_source.accepted - 1] + longint'(POSITION_SETTLE_CYCLES)) begin
      @(posedge clk);
    end
  endtask

  // Lets the beats up to limit in, offering the next one at once
  task automatic release_beats(input int limit);
    @(negedge clk);
    u_source.limit = limit;
    if (!s_samp_valid) begin
      u_source.start();
    end
  endtask

  task automatic wait_idle();
    longint last;

    do begin
      @(posedge clk);
      last = u_sink.last_symbol_cycle;
      if (u_source.accepted > 0 && u_source.accept_cycle[u_source.accepted - 1] > last) begin
        last = u_source.accept_cycle[u_source.accepted - 1];
      end
    end while (cycle - last < longint'(QUIET_CYCLES));
  endtask

  // Waits for every beat, lets the pipeline drain and checks the count
  task automatic finish_segment(input string what);
    int expected;
    int position;

    wait_accepted(u_source.total, what);
    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
    wait_idle();
    expected = u_sink.expected_count;
    if (u_sink.candidates > 0 && u_sink.first_candidate_left() >= 0) begin
      expected = u_sink.candidate_count[u_sink.first_candidate_left()];
    end
    if (u_sink.received < expected - MARGIN_SYMBOLS) begin
      fail($sformatf("%s: %0d symbols after %0d beats, the model gives %0d (margin %0d)",
                     what, u_sink.received, u_source.accepted, expected, MARGIN_SYMBOLS));
    end
    position = (int'(field(segment_record, 0)) + u_source.accepted - segment_first_beat) % FRAME_CHIPS;
    read_expect(ADDR_POSITION, 32'(position), 32'hFFFF, {what, ", POSITION after the last beat"});
    $display("[%0t] %s: %0d beats, %0d of %0d symbols", $time, what,
             u_source.accepted - segment_first_beat, u_sink.received, expected);
    report_latency(what);
  endtask

  task automatic stop_datapath();
    u_sink.drop_allowed = 1;
    write_expect(ADDR_CTRL, CTRL_STOP, OKAY, "STOP");
    repeat (8) @(posedge clk);
    datapath_quiet = 1'b1;
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after STOP");
    wait_offer_taken("STOP");
  endtask

  // A symbol offered before a STOP stays on the port until the sink takes it
  // under its own ready pattern. It belongs to the stopped run, so the next
  // segment must not begin before it is gone.
  task automatic wait_offer_taken(input string what);
    int waited = 0;

    do begin
      @(posedge sample_clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("%s: a symbol still offered %0d cycles later", what, waited));
        break;
      end
    end while (m_sym_valid === 1'b1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int     first;
    int     pairs;
    longint span;
    real    pair_cycles;

    power_on();
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    finish_segment("workload");

    first = field(0, FIELD_EVENT);
    pairs = field(0, FIELD_EXTRA);
    span = u_source.accept_cycle[first + 2 * pairs] - u_source.accept_cycle[first];
    pair_cycles = real'(span) / real'(pairs);
    $display("FIGURE pair_cycles %0.2f", pair_cycles);
    if (pair_cycles > FRAME_CYCLES) begin
      fail($sformatf("%0.2f cycles a chip pair, more than the %0.0f-cycle frame", pair_cycles,
                     FRAME_CYCLES));
    end
  endtask

  // Chip buffers read before they are written after a reset are covered
  // here, where the datapath reset lands in mid-traffic, and by the first
  // chips of every run, which must match the model's zero history. The
  // source offers its next beat from the reset to the START after it, which
  // must take that beat as chip 0 at the START_POS written after the reset.
  task automatic run_reset_dp();
    int first_beat;
    int candidate;
    int hold;

    power_on();
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    set_parity(1, 1, "before the datapath reset");
    wait_accepted(field(0, FIELD_EVENT), "segment 0");
    @(negedge clk);
    assert_datapath_reset(5);
    first_beat = u_source.accepted;
    candidate = first_beat - int'(field(1, FIELD_EXTRA + 1));
    $display("[%0t] beat %0d waits at the port through the datapath reset", $time, first_beat);
    if (candidate < 0 || candidate >= int'(field(1, FIELD_EXTRA))) begin
      fail($sformatf("beat %0d waits after the reset, outside the generated range", first_beat));
      finish_bench();
    end

    wait_clear("datapath reset");
    read_expect(ADDR_STATUS, DP_RESET_SEEN, 32'hFFFF_FFFF, "STATUS after the datapath reset");
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF_FFFF, "POSITION after the datapath reset");
    read_expect(ADDR_COMMIT, 32'h0, 32'h8000_0000, "COMMIT after the datapath reset");
    check_taps(-1, 0, TAP_WORDS, "taps after the datapath reset");
    check_shadows(0, "shadow registers kept through the datapath reset");
    read_expect(ADDR_START_POS, field(0, 0), 32'hFFFF_FFFF, "START_POS kept");
    write_expect(ADDR_STATUS, DP_RESET_SEEN, OKAY, "STATUS clear");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing DP_RESET_SEEN");

    // New values while the beat still waits
    configure(1);
    check_taps(1, 0, 4, "equalizer taps written after the clear");
    check_taps(1, EQ_TAPS, 4, "neighbor taps written after the clear");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS before START");
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF_FFFF, "POSITION before START");
    if (u_source.accepted != first_beat || !s_samp_valid) begin
      fail($sformatf("the source offers beat %0d (valid %b), expected %0d waiting",
                     u_source.accepted, s_samp_valid, first_beat));
    end

    // START takes the waiting beat as chip 0
    segment_index = 1;
    segment_record = 1;
    segment_first_beat = first_beat;
    hold = field(1, FIELD_EVENT);
    u_source.total = first_beat + int'(field(1, FIELD_BEATS));
    u_source.limit = first_beat + hold;
    u_sink.new_segment("segment 1", case_file($sformatf("symbols1_b%02d", candidate)),
                       field(1, FIELD_EXTRA + 10 + candidate));
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START");
    u_sink.drop_allowed = 0;
    wait_accepted(first_beat + hold, "segment 1 up to the hold");
    settle_after_last_beat();
    read_expect(ADDR_POSITION, (field(1, 0) + 32'(hold)) % FRAME_CHIPS, 32'hFFFF_FFFF,
                "POSITION after the first beats of segment 1");
    release_beats(u_source.total);
    finish_segment("segment 1 after the datapath reset");
  endtask

  // Neighbor taps of both banks read back after a control reset. A tap
  // window access that software never issued would change one of them, or
  // equalizer tap 0, which the symbols show.
  task automatic check_banks(input int record, input string what);
    check_taps(record, EQ_TAPS + 8, 4, {what, ", bank 0"});
    check_taps(record, EQ_TAPS + 32 + 8, 4, {what, ", bank 1"});
  endtask

  task automatic run_reset_ctl();
    int boundary;
    int slot;
    int fall_beat;
    int old_address;
    int new_address;

    power_on();
    configure(0);
    start_segment(0, 0, field(1, FIELD_EVENT));

    // Control reset with nothing armed
    write_expect(ADDR_TAP_ADDR, 32'd37, OKAY, "TAP_ADDR");
    set_parity(1, 1, "before the first control reset");
    wait_accepted(field(0, FIELD_EVENT), "before the first control reset");
    control_reset(RESET_LOW_CYCLES);
    check_shadows(-1, "shadow registers after the control reset");
    read_expect(ADDR_START_POS, 32'h0, 32'hFFFF_FFFF, "START_POS after the control reset");
    read_expect(ADDR_TAP_ADDR, 32'h0, 32'hFFFF_FFFF, "TAP_ADDR after the control reset");
    read_expect(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after the control reset");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the control reset");
    check_banks(0, "taps after the control reset");

    // Commit taken by the input, then a control reset before it is done
    slot = field(1, FIELD_SLOT);
    boundary = field(1, FIELD_EVENT);
    write_shadows(1);
    write_expect(ADDR_COMMIT, 32'(slot), OKAY, "COMMIT arm");
    set_parity(0, 0, "before the second control reset");
    if (u_source.accepted >= boundary) begin
      fail("the arm was not written before the boundary chip");
    end
    release_beats(field(0, FIELD_BEATS));
    wait_accepted(boundary + 4, "past the boundary");
    control_reset(RESET_LOW_CYCLES);
    check_shadows(-1, "shadow registers after the second control reset");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the second control reset");
    read_expect(ADDR_COMMIT, 32'h0, 32'h8000_0000, "COMMIT after the second control reset");
    check_banks(0, "taps after the second control reset");

    // The commit completes in the datapath, but its done is dropped
    finish_segment("segment through two control resets");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the commit completed");
    stop_datapath();

    // Control reset between the matched filter's and the regeneration's
    // switch of a commit to another neighbor code and bank
    configure(2);
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    slot = field(3, FIELD_SLOT);
    boundary = field(3, FIELD_EVENT);
    start_segment(1, 2, field(2, FIELD_BEATS));
    wait_accepted(field(2, FIELD_EVENT), "segment 1 before the arm");
    write_shadows(3);
    write_expect(ADDR_COMMIT, 32'(slot), OKAY, "COMMIT arm");
    set_parity(1, 0, "before the control reset in the commit");
    if (u_source.accepted >= boundary) begin
      fail("the arm was not written before the boundary chip");
    end
    wait_accepted(boundary + field(3, FIELD_EXTRA), "into the commit");
    fall_beat = u_source.accepted;
    control_reset(RESET_LOW_CYCLES);
    check_commit_interval(boundary, fall_beat, "control reset in the commit");
    check_shadows(-1, "shadow registers after the control reset in the commit");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the control reset in the commit");
    read_expect(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after the control reset in the commit");
    check_banks(2, "taps after the control reset in the commit");

    // Once the regeneration has switched, the old bank is free and the new
    // one is in use
    old_address = field(3, FIELD_EXTRA + 2);
    new_address = field(3, FIELD_EXTRA + 4);
    wait_accepted(boundary + field(3, FIELD_EXTRA + 1), "past the regeneration's switch");
    write_expect(ADDR_TAP_ADDR, 32'(old_address), OKAY, "TAP_ADDR");
    write_expect(ADDR_TAP_DATA, field(3, FIELD_EXTRA + 3), OKAY,
                 "TAP_DATA write to the bank that the commit left");
    write_expect(ADDR_TAP_ADDR, 32'(new_address), OKAY, "TAP_ADDR");
    write_expect(ADDR_TAP_DATA, 32'h0100_0100, SLVERR, "TAP_DATA write to the bank in use");
    write_expect(ADDR_TAP_ADDR, 32'(old_address), OKAY, "TAP_ADDR");
    read_expect(ADDR_TAP_DATA, field(3, FIELD_EXTRA + 3), 32'hFFFF_FFFF, "tap written to the free bank");
    check_taps(2, new_address, 1, "tap of the bank in use after a refused write");

    finish_segment("segment 1 through the control reset in the commit");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the commit completed");
    stop_datapath();

    // Equalizer tap writes caught by a control reset while frames run
    load_taps(4, EQ_TAPS, TAP_WORDS - EQ_TAPS);
    $readmemh(case_file("final_taps2"), candidate_taps);
    $readmemh(case_file("tap0_trace2"), tap_trace);
    for (int variant = 0; variant < int'(field(4, FIELD_EXTRA + 7)); variant++) begin
      caught_tap_write(variant);
    end
  endtask

  // An equalizer tap write issued while frames run waits for the window
  // after a frame's last update write. ctl_rst_n falls a set number of
  // cycles after the beat that the write follows, while the write waits. The
  // write may land whole before one frame or not at all, and it gets no
  // response. The first TAP_DATA access after the release, a read of tap 0
  // or a write to the free neighbor bank, must get its own. Outcome 0 of the
  // model is the write dropped, and outcome k the write landed before frame
  // first + k - 1.
  task automatic caught_tap_write(input int variant);
    int          outcomes;
    int          first_frame;
    int          caught_address;
    logic [31:0] caught_data;
    int          spare_address;
    logic [31:0] spare_data;
    int          trace_frames;
    int          issue;
    logic [31:0] timing;
    int          offset;
    bit          write_after;
    logic [1:0]  caught_response;
    bit          caught_abandoned;
    longint      fall_cycle;
    logic [31:0] first_read;
    logic [1:0]  response;
    logic [31:0] taps_read [EQ_TAPS];
    int          found;
    bit          known;
    string       what;

    outcomes = field(4, FIELD_EXTRA);
    first_frame = field(4, FIELD_EXTRA + 1);
    caught_address = field(4, FIELD_EXTRA + 2);
    caught_data = field(4, FIELD_EXTRA + 3);
    spare_address = field(4, FIELD_EXTRA + 4);
    spare_data = field(4, FIELD_EXTRA + 5);
    trace_frames = field(4, FIELD_EXTRA + 6);
    timing = field(4, FIELD_EXTRA + 8 + variant);
    offset = timing[7:0];
    write_after = timing[9];
    issue = field(4, FIELD_EVENT);
    what = $sformatf("caught tap write %0d", variant);

    // The previous control reset cleared the shadow registers, and the
    // updates changed the equalizer taps
    load_taps(4, 0, EQ_TAPS);
    write_shadows(4);
    write_expect(ADDR_START_POS, field(4, 0), OKAY, "START_POS");
    write_expect(ADDR_TAP_ADDR, 32'(caught_address), OKAY, "TAP_ADDR");

    // Start, with every outcome's symbols as candidates. A first beat
    // offered one clk cycle after s_samp_ready rises moves the frames by one
    // cycle against ctl_clk, so that the reset acts at rows of the other
    // parity.
    segment_index = 2;
    segment_record = 4;
    segment_first_beat = 0;
    u_source.abandon();
    u_source.load(case_file("beats2"), field(4, FIELD_BEATS));
    u_sink.new_segment($sformatf("segment 2, variant %0d", variant), case_file("symbols2_c00"),
                       field(4, FIELD_EXTRA + 16));
    for (int outcome = 0; outcome < outcomes; outcome++) begin
      u_sink.load_candidate(outcome, case_file($sformatf("symbols2_c%02d", outcome)),
                            field(4, FIELD_EXTRA + 16 + outcome));
    end
    u_sink.use_candidates(outcomes);
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START");
    u_sink.drop_allowed = 0;
    do begin
      @(negedge clk);
    end while (!s_samp_ready);
    repeat (int'(timing[8])) @(negedge clk);
    u_source.start();

    // The write, and the reset while it waits
    wait_accepted(issue, {what, ": up to the write"});
    fork
      begin
        u_axi.write(ADDR_TAP_DATA, caught_data, 0, 0, caught_response);
        caught_abandoned = u_axi.abandoned;
      end
      begin
        do begin
          @(negedge clk);
        end while (cycle < u_source.accept_cycle[issue - 1] + longint'(offset));
        fall_cycle = cycle;
        ctl_rst_n = 1'b0;
        repeat (2 * RESET_LOW_CYCLES) @(negedge clk);
        ctl_rst_n = 1'b1;
      end
    join
    if (!caught_abandoned) begin
      fail($sformatf("%s: answered %s before ctl_rst_n fell, %0d cycles after beat %0d", what,
                     response_name(caught_response), fall_cycle - u_source.accept_cycle[issue - 1],
                     issue - 1));
    end

    // First access after the release, in its first cycle
    if (write_after) begin
      write_expect(ADDR_TAP_ADDR, 32'(spare_address), OKAY, "TAP_ADDR");
      write_expect(ADDR_TAP_DATA, spare_data, OKAY,
                   {what, ": first TAP_DATA access after the control reset, a write"});
      read_expect(ADDR_TAP_ADDR, 32'(spare_address + 1), 32'hFFFF_FFFF,
                  {what, ": TAP_ADDR after the first write"});
      write_expect(ADDR_TAP_ADDR, 32'(spare_address), OKAY, "TAP_ADDR");
      read_expect(ADDR_TAP_DATA, spare_data, 32'hFFFF_FFFF,
                  {what, ": free neighbor tap written after the control reset"});
    end else begin
      read_register(ADDR_TAP_DATA, first_read, response);
      if (response !== OKAY) begin
        fail($sformatf("%s: first TAP_DATA access after the control reset, a read, answered %s",
                       what, response_name(response)));
      end
      read_expect(ADDR_TAP_ADDR, 32'h1, 32'hFFFF_FFFF, {what, ": TAP_ADDR after the first read"});
    end
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, {what, ": STATUS after the control reset"});
    finish_segment(what);

    // The equalizer taps after the segment tell the outcome
    write_expect(ADDR_TAP_ADDR, 32'h0, OKAY, "TAP_ADDR");
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      read_register(ADDR_TAP_DATA, taps_read[tap], response);
      if (response !== OKAY) begin
        fail($sformatf("%s: equalizer tap %0d read answered %s", what, tap, response_name(response)));
      end
    end
    found = -1;
    for (int outcome = 0; outcome < outcomes; outcome++) begin
      bit same = 1;
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        if (taps_read[tap] !== candidate_taps[outcome * EQ_TAPS + tap]) begin
          same = 0;
        end
      end
      if (same) begin
        found = outcome;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: equalizer taps match no outcome, so the write neither stayed out nor landed whole (tap %0d reads 0x%08h)",
                     what, caught_address, taps_read[caught_address]));
    end else begin
      if (!u_sink.candidate_alive[found]) begin
        fail($sformatf("%s: the symbols are not those of outcome %0d, which the taps show", what,
                       found));
      end
      if (!write_after) begin
        known = 0;
        for (int frame = 0; frame < trace_frames; frame++) begin
          if (first_read === tap_trace[found * trace_frames + frame]) begin
            known = 1;
          end
        end
        if (!known) begin
          fail($sformatf("%s: the first read after the control reset returned 0x%08h, which tap 0 never held",
                         what, first_read));
        end
      end
      $display("[%0t] %s: ctl_rst_n fell %0d cycles after beat %0d, the write %s", $time, what,
               fall_cycle - u_source.accept_cycle[issue - 1], issue - 1,
               found == 0 ? "was dropped" : $sformatf("landed before frame %0d", first_frame + found - 1));
    end
    stop_datapath();
  endtask

  task automatic run_first_access();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    int          step_exp;
    longint      release_cycle;

    // Power-on: control side first, with a write and a read in its first cycle
    assert_both_resets();
    repeat (2 * RESET_LOW_CYCLES) @(posedge clk);
    @(negedge clk);
    ctl_rst_n = 1'b1;
    release_cycle = cycle;
    u_axi.write_read(ADDR_START_POS, field(0, 0),
                     ADDR_START_POS, write_response, read_data, read_response);
    check_write_read("first control cycle", write_response, OKAY, read_response, read_data,
                     field(0, 0), 32'hFFFF_FFFF);
    check_release_edges("power-on", release_cycle);
    known_check = 1'b1;

    // Datapath release: a beat, a symbol ready, START and a STATUS read in the
    // first cycle
    u_source.load(case_file("beats0"), field(0, FIELD_BEATS));
    u_sink.new_segment("segment 0", case_file("symbols0"), field(0, FIELD_SYMBOLS));
    @(negedge clk);
    rst_n = 1'b1;
    u_source.start();
    u_axi.write_read(ADDR_CTRL, CTRL_START, ADDR_STATUS,
                     write_response, read_data, read_response);
    check_write_read("first datapath cycle after power-on", write_response, SLVERR,
                     read_response, read_data, DP_IN_RESET, DP_IN_RESET);
    requests_in_clear("power-on");
    wait_clear("power-on");
    if (u_source.accepted != 0) begin
      fail("a beat was accepted before START");
    end

    segment_record = 0;
    segment_index = 0;
    configure(0);
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START");
    u_sink.drop_allowed = 0;
    wait_accepted(field(0, FIELD_EVENT), "segment 0");

    // Datapath reset in mid-traffic, then accesses in its first cycle
    @(negedge clk);
    assert_datapath_reset(5);
    u_source.load(case_file("beats1"), field(1, FIELD_BEATS));
    u_source.start();
    u_sink.new_segment("segment 1", case_file("symbols1"), field(1, FIELD_SYMBOLS));
    u_axi.write_read(ADDR_CTRL, CTRL_START, ADDR_STATUS,
                     write_response, read_data, read_response);
    check_write_read("first cycle after the datapath reset", write_response, SLVERR,
                     read_response, read_data, DP_IN_RESET | DP_RESET_SEEN | 32'h0,
                     DP_IN_RESET | DP_RESET_SEEN | RUNNING);
    requests_in_clear("datapath reset");
    wait_clear("datapath reset");
    if (u_source.accepted != 0) begin
      fail("a beat was accepted after the datapath reset before START");
    end

    segment_record = 1;
    segment_index = 1;
    configure(1);
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START");
    u_sink.drop_allowed = 0;
    wait_accepted(field(1, FIELD_EVENT), "segment 1");

    // Control reset in mid-traffic, then a write and a read in its first cycle
    step_exp = field(1, FIELD_EXTRA);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (2 * RESET_LOW_CYCLES) @(negedge clk);
    ctl_rst_n = 1'b1;
    release_cycle = cycle;
    u_axi.write_read(ADDR_STEP_EXP, 32'(step_exp), ADDR_STEP_EXP,
                     write_response, read_data, read_response);
    check_write_read("first cycle after the control reset", write_response, OKAY,
                     read_response, read_data, 32'(step_exp), 32'hFFFF_FFFF);
    check_release_edges("control reset", release_cycle);
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the control reset");

    finish_segment("segment 1 through the control reset");
  endtask

  // ctl_rst_n leaves the slave through a two-stage synchronizer, so the
  // first two ctl_clk edges after its release take no request
  task automatic check_release_edges(input string what, input longint release_cycle);
    longint edges;

    edges = (u_axi.address_handshake_cycle + 1) / 2 - (release_cycle + 1) / 2;
    $display("[%0t] %s: first address taken at ctl_clk edge %0d after the release", $time, what,
             edges);
    if (edges < 3) begin
      fail($sformatf("%s: request taken at ctl_clk edge %0d after ctl_rst_n rose", what, edges));
    end
  endtask

  task automatic check_write_read(input string what, input logic [1:0] write_response,
                                  input logic [1:0] write_expected, input logic [1:0] read_response,
                                  input logic [31:0] read_data, input logic [31:0] read_expected,
                                  input logic [31:0] mask);
    if (write_response !== write_expected) begin
      fail($sformatf("%s: write answered %s, expected %s", what, response_name(write_response),
                     response_name(write_expected)));
    end
    if (read_response !== OKAY) begin
      fail($sformatf("%s: read answered %s", what, response_name(read_response)));
    end else if ((read_data & mask) !== (read_expected & mask)) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, read_data,
                     read_expected, mask));
    end
  endtask

  // COMMIT and TAP_DATA requests while the taps are still clearing. The clear
  // takes 64 cycles, so a STATUS read that still shows DP_IN_RESET proves
  // that both landed inside it.
  task automatic requests_in_clear(input string what);
    logic [31:0] status;
    logic [31:0] tap_address;
    logic [1:0]  response;

    write_expect(ADDR_COMMIT, 32'h1, SLVERR, {what, ": COMMIT while DP_IN_RESET"});
    write_expect(ADDR_TAP_DATA, 32'h0001_0001, SLVERR, {what, ": TAP_DATA write while DP_IN_RESET"});
    read_status(status);
    if ((status & DP_IN_RESET) == 0) begin
      fail($sformatf("%s: DP_IN_RESET fell before the 64-cycle tap clear could end", what));
    end
    read_register(ADDR_TAP_ADDR, tap_address, response);
    if (response !== OKAY || tap_address !== 32'h0) begin
      fail($sformatf("%s: TAP_ADDR moved to %0d (%s) after a refused TAP_DATA write", what,
                     tap_address, response_name(response)));
    end
  endtask

  task automatic run_backpressure();
    power_on();
    configure(0);
    u_sink.set_ready(READY_STALLS, 0, 6000, 32'h1234_5678);
    u_source.set_gaps(30, 40, 32'h8765_4321);
    start_segment(0, 0, field(0, FIELD_BEATS));
    finish_segment("backpressure");

    // The symbol stalls must have reached the sample port, where a beat
    // otherwise waits for one frame at most
    $display("[%0t] longest wait of an offered beat: %0d cycles", $time, u_source.longest_refusal);
    if (u_source.longest_refusal < 1000) begin
      fail($sformatf("symbol stalls held the input for %0d cycles at most", u_source.longest_refusal));
    end
    stop_datapath();

    // STOP in mid-traffic while the symbol port stalls, then a new run
    configure(1);
    u_sink.set_ready(READY_STALLS, 0, 3000, 32'h0BAD_CAFE);
    start_segment(1, 1, field(1, FIELD_BEATS));
    wait_accepted(field(1, FIELD_EVENT), "before the STOP");
    stop_datapath();
    u_source.abandon();
    read_expect(ADDR_POSITION, (field(1, 0) + 32'(u_source.accepted)) % FRAME_CHIPS,
                32'hFFFF_FFFF, "POSITION held at a STOP in mid-traffic");

    configure(2);
    u_sink.set_ready(READY_RANDOM, 50, 1, 32'h5EED_0003);
    start_segment(2, 2, field(2, FIELD_BEATS));
    finish_segment("run after a STOP in mid-traffic");
  endtask

  task automatic run_commit();
    logic [31:0] status;
    int          boundary;
    int          slot;
    int          polls;
    longint      done_cycle;
    bit          parity_seen [2];

    power_on();
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    for (int index = 0; index < 2; index++) begin
      slot = field(2 * index + 1, FIELD_SLOT);
      boundary = field(2 * index + 1, FIELD_EVENT);
      configure(2 * index);
      write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
      start_segment(index, 2 * index, boundary);

      // Arm in mid-traffic
      wait_accepted(field(2 * index, FIELD_EVENT), "before the arm");
      write_shadows(2 * index + 1);
      write_expect(ADDR_COMMIT, 32'(slot), OKAY, "COMMIT arm");
      read_expect(ADDR_COMMIT, 32'h8000_0000 | 32'(slot), 32'h8000_000F, "COMMIT while armed");
      read_expect(ADDR_STATUS, RUNNING | ARMED, 32'hFFFF_FFFF, "STATUS while armed");
      write_expect(ADDR_STEP_EXP, field(2 * index, 1), SLVERR, "shadow write while ARMED");
      read_expect(ADDR_STEP_EXP, field(2 * index + 1, 1), 32'hFFFF_FFFF, "STEP_EXP kept while ARMED");

      // In the second segment the symbol port stalls from one serving block
      // before the boundary chip until 3000 cycles after it, so the
      // despreader is held while the units switch
      if (index == 1) begin
        wait_accepted(boundary - 16, "before the symbol stall");
        u_sink.set_ready(READY_RANDOM, 0, 1, 32'h1);
      end

      // The boundary chip goes in on a ctl_clk edge in one segment and between
      // edges in the other. The first segment holds its input short of the
      // equalizer's switch until the shadow writes after COMMIT_DONE are in.
      wait_accepted(boundary, "up to the boundary");
      release_on_parity(index == 0 ? boundary + int'(field(1, FIELD_EXTRA))
                                   : int'(field(2 * index, FIELD_BEATS)), index == 0);
      wait_accepted(boundary + 1, "the boundary chip");
      parity_seen[int'(u_source.accept_cycle[boundary] % 2)] = 1;
      if (index == 1) begin
        fork
          begin
            repeat (3000) @(posedge clk);
            u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
          end
        join_none
      end
      $display("[%0t] boundary chip of slot %0d accepted %s", $time, slot,
               u_source.accept_cycle[boundary] % 2 == 1 ? "on a ctl_clk edge" : "between ctl_clk edges");

      // ARMED holds until COMMIT_DONE sets, and both never show together
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (((status & ARMED) != 0) && ((status & COMMIT_DONE) != 0)) begin
          fail($sformatf("STATUS 0x%02h shows ARMED and COMMIT_DONE together", status));
        end
        if ((status & ARMED) == 0 && (status & COMMIT_DONE) == 0) begin
          fail($sformatf("STATUS 0x%02h: ARMED cleared without COMMIT_DONE", status));
        end
        if ((status & BOUNDARY_MISSED) != 0) begin
          fail("BOUNDARY_MISSED set at a committed boundary");
        end
        if (cycle > u_source.accept_cycle[boundary] + 20000) begin
          fail($sformatf("COMMIT_DONE not set 20000 cycles after the boundary (%0d reads)", polls));
          break;
        end
      end while ((status & COMMIT_DONE) == 0);

      // The next slot's values, written at once. The equalizer and the
      // despreader must keep the committed ones.
      done_cycle = cycle;
      write_shadows(4 + index);
      $display("[%0t] shadow writes after COMMIT_DONE took %0d cycles, input %0d chips past the commit chip",
               $time, cycle - done_cycle, u_source.accepted - boundary);
      if (index == 0 && u_source.accepted >= boundary + EQUALIZER_SWITCH_CHIPS) begin
        fail("the input reached the equalizer's switch before the shadow writes were answered");
      end
      read_expect(ADDR_COMMIT, 32'h0, 32'h8000_0000, "COMMIT after COMMIT_DONE");
      check_shadows(4 + index, "shadow values written after COMMIT_DONE");
      if (index == 0) begin
        release_beats(field(0, FIELD_BEATS));
      end

      finish_segment($sformatf("commit segment %0d", index));
      stop_datapath();
      read_expect(ADDR_POSITION, (field(2 * index, 0) + 32'(u_source.accepted)) % FRAME_CHIPS,
                  32'hFFFF_FFFF, "POSITION held at STOP");
      check_taps(2 * index, EQ_TAPS, TAP_WORDS - EQ_TAPS, "neighbor banks kept through STOP");
    end
    if (!parity_seen[0] || !parity_seen[1]) begin
      fail("the boundary chips did not cover both clk phases of ctl_clk");
    end
  endtask

  // Offers the held beat once s_samp_ready is high before a clk edge of the
  // wanted phase (odd cycles carry a ctl_clk edge)
  task automatic release_on_parity(input int limit, input bit on_ctl_edge);
    int tries = 0;

    forever begin
      @(negedge clk);
      if (s_samp_ready && (((cycle + 1) % 2 == 1) == on_ctl_edge)) begin
        break;
      end
      tries++;
      if (tries > 5000) begin
        fail("s_samp_ready never rose before the boundary chip");
        break;
      end
    end
    u_source.limit = limit;
    u_source.start();
  endtask

  // Commit at position 0 after the frame wrap, then a slot boundary without
  // a commit. The run goes on past serving position 4096 after the commit.
  task automatic run_commit_wrap();
    logic [31:0] status;
    int          boundary;
    int          missed;
    int          polls;

    power_on();
    configure(0);
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    boundary = field(1, FIELD_EVENT);
    missed = field(1, FIELD_EXTRA);
    start_segment(0, 0, boundary);

    wait_accepted(field(0, FIELD_EVENT), "before the arm");
    write_shadows(1);
    write_expect(ADDR_COMMIT, 32'(field(1, FIELD_SLOT)), OKAY, "COMMIT arm at slot 0");
    read_expect(ADDR_COMMIT, 32'h8000_0000, 32'h8000_000F, "COMMIT armed at slot 0");
    read_expect(ADDR_STATUS, RUNNING | ARMED, 32'hFFFF_FFFF, "STATUS while armed");

    // Position 0 is reached by the wrap, not by START
    wait_accepted(boundary, "up to position 0");
    settle_after_last_beat();
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF, "POSITION at the frame wrap");
    release_beats(field(0, FIELD_BEATS));
    wait_accepted(boundary + 1, "the commit chip");

    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (((status & ARMED) != 0) && ((status & COMMIT_DONE) != 0)) begin
        fail($sformatf("STATUS 0x%02h shows ARMED and COMMIT_DONE together", status));
      end
      if ((status & ARMED) == 0 && (status & COMMIT_DONE) == 0) begin
        fail($sformatf("STATUS 0x%02h: ARMED cleared without COMMIT_DONE", status));
      end
      if ((status & BOUNDARY_MISSED) != 0) begin
        fail("BOUNDARY_MISSED set at the committed position 0");
      end
      if (cycle > u_source.accept_cycle[boundary] + 20000) begin
        fail($sformatf("COMMIT_DONE not set 20000 cycles after position 0 (%0d reads)", polls));
        break;
      end
    end while ((status & COMMIT_DONE) == 0);
    write_expect(ADDR_STATUS, COMMIT_DONE, OKAY, "COMMIT_DONE clear");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the commit");

    // Slot 1 passes without an arm
    wait_accepted(missed + 1, "past the boundary of slot 1");
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 50) begin
        fail("BOUNDARY_MISSED not set at the boundary of slot 1");
        break;
      end
    end while ((status & BOUNDARY_MISSED) == 0);
    finish_segment("commit_wrap");
    read_expect(ADDR_STATUS, RUNNING | BOUNDARY_MISSED, 32'hFFFF_FFFF, "STATUS at the end");
  endtask

  task automatic run_start_pos();
    int hold;

    power_on();
    configure(0);
    hold = field(0, FIELD_EVENT);
    start_segment(0, 0, hold);
    wait_accepted(hold, "before the hold");
    settle_after_last_beat();
    read_expect(ADDR_POSITION, (field(0, 0) + 32'(hold)) % FRAME_CHIPS, 32'hFFFF,
                "POSITION while the input waits");
    release_beats(field(0, FIELD_BEATS));
    finish_segment("start_pos");
  endtask

  task automatic run_frame_wrap();
    logic [31:0] status;
    int          boundary;
    int          polls;
    int          slot;

    power_on();
    configure(0);
    boundary = field(0, FIELD_EVENT);
    start_segment(0, 0, field(1, FIELD_EVENT));

    // Shadow writes while running change nothing until the next START or commit
    wait_accepted(field(1, FIELD_EVENT), "before the shadow writes");
    write_shadows(1);
    release_beats(boundary);

    wait_accepted(boundary, "up to position 0");
    settle_after_last_beat();
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF, "POSITION at the frame wrap");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS before the boundary");

    release_beats(field(0, FIELD_BEATS));
    wait_accepted(boundary + 1, "past position 0");
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 50) begin
        fail("BOUNDARY_MISSED not set after a boundary without a commit");
        break;
      end
    end while ((status & BOUNDARY_MISSED) == 0);
    read_expect(ADDR_STATUS, RUNNING | BOUNDARY_MISSED, 32'hFFFF_FFFF,
                "STATUS after the missed boundary");
    write_expect(ADDR_STATUS, BOUNDARY_MISSED, OKAY, "BOUNDARY_MISSED clear");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the clear");
    finish_segment("frame_wrap");
    check_shadows(1, "shadow registers written while running");
    stop_datapath();

    // Both codes change at slot 14, the new neighbor wraps a few chips later
    // and the serving cell one slot later. The values of record 1 are written
    // again after COMMIT_DONE.
    configure(2);
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    slot = field(3, FIELD_SLOT);
    boundary = field(3, FIELD_EVENT);
    start_segment(1, 2, boundary);
    wait_accepted(field(2, FIELD_EVENT), "before the arm at slot 14");
    write_shadows(3);
    write_expect(ADDR_COMMIT, 32'(slot), OKAY, "COMMIT arm at slot 14");
    wait_accepted(boundary, "up to slot 14");
    settle_after_last_beat();
    read_expect(ADDR_POSITION, 32'(slot * 2560), 32'hFFFF, "POSITION at slot 14");
    release_beats(field(2, FIELD_BEATS));
    wait_accepted(boundary + 1, "the commit chip at slot 14");
    wait_commit_done(boundary, "commit at slot 14");
    write_shadows(1);
    wait_accepted(field(3, FIELD_EXTRA) + 1, "past the serving frame wrap");
    wait_status_bit(BOUNDARY_MISSED, "serving frame wrap without a commit");
    finish_segment("frame_wrap segment 1");
    read_expect(ADDR_STATUS, RUNNING | COMMIT_DONE | BOUNDARY_MISSED, 32'hFFFF_FFFF,
                "STATUS after the frame wrap of segment 1");
    check_shadows(1, "shadow registers written after COMMIT_DONE");
  endtask

  task automatic run_reset_armed();
    int boundary;
    int slot;
    int fall_beat;

    power_on();
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(field(0, FIELD_EVENT), "before the arm");
    write_shadows(1);
    write_expect(ADDR_COMMIT, field(1, FIELD_SLOT), OKAY, "COMMIT arm");
    read_expect(ADDR_STATUS, RUNNING | ARMED, 32'hFFFF_FFFF, "STATUS while armed");
    set_parity(0, 0, "before the datapath reset while armed");
    wait_accepted(field(1, FIELD_EVENT), "before the reset");
    @(negedge clk);
    assert_datapath_reset(RESET_LOW_CYCLES);

    // The source offers its next beat until the checks are done
    wait_clear("datapath reset while armed");
    read_expect(ADDR_STATUS, DP_RESET_SEEN, 32'hFFFF_FFFF, "STATUS after the reset while armed");
    read_expect(ADDR_COMMIT, 32'h0, 32'h8000_0000, "COMMIT after the reset while armed");
    check_shadows(1, "armed shadow values kept through the datapath reset");
    check_taps(-1, 0, TAP_WORDS, "taps after the datapath reset");
    check_idle_after_reset("datapath reset while armed");
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");

    // The old slot's boundary now passes without a commit
    configure(2);
    start_segment(1, 2, field(2, FIELD_BEATS));
    wait_accepted(field(2, FIELD_EVENT) + 1, "past the old boundary");
    wait_status_bit(BOUNDARY_MISSED, "boundary of the cleared arm");
    finish_segment("restart after the reset while armed");
    read_expect(ADDR_STATUS, RUNNING | BOUNDARY_MISSED, 32'hFFFF_FFFF, "STATUS at the end");
    stop_datapath();

    // Datapath reset between the matched filter's and the regeneration's
    // switch of a commit to another neighbor code and bank
    configure(3);
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    slot = field(4, FIELD_SLOT);
    boundary = field(4, FIELD_EVENT);
    start_segment(2, 3, field(3, FIELD_BEATS));
    wait_accepted(field(3, FIELD_EVENT), "segment 2 before the arm");
    write_shadows(4);
    write_expect(ADDR_COMMIT, 32'(slot), OKAY, "COMMIT arm");
    set_parity(1, 0, "before the datapath reset in the commit");
    if (u_source.accepted >= boundary) begin
      fail("the arm was not written before the boundary chip");
    end
    wait_accepted(boundary + field(4, FIELD_EXTRA), "into the commit");
    @(negedge clk);
    fall_beat = u_source.accepted;
    assert_datapath_reset(5);
    check_commit_interval(boundary, fall_beat, "datapath reset in the commit");

    wait_clear("datapath reset in the commit");
    read_expect(ADDR_STATUS, DP_RESET_SEEN, 32'hFFFF_FFFF, "STATUS after the reset in the commit");
    read_expect(ADDR_COMMIT, 32'h0, 32'h8000_0000, "COMMIT after the reset in the commit");
    check_shadows(4, "committed values kept in the shadow registers");
    check_taps(-1, 0, TAP_WORDS, "taps after the reset in the commit");
    check_idle_after_reset("datapath reset in the commit");
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");

    // START from the shadow registers as they are, with the taps loaded again
    load_taps(5, 0, TAP_WORDS);
    write_expect(ADDR_START_POS, field(5, 0), OKAY, "START_POS");
    check_banks(5, "taps loaded after the clear");
    start_segment(3, 5, field(5, FIELD_BEATS));
    wait_accepted(field(5, FIELD_EVENT), "segment 3 before the tap writes");
    write_expect(ADDR_TAP_ADDR, field(5, FIELD_EXTRA), OKAY, "TAP_ADDR");
    write_expect(ADDR_TAP_DATA, field(5, FIELD_EXTRA + 1), OKAY,
                 "TAP_DATA write to the bank of the old set");
    write_expect(ADDR_TAP_ADDR, field(5, FIELD_EXTRA + 2), OKAY, "TAP_ADDR");
    write_expect(ADDR_TAP_DATA, 32'h0100_0100, SLVERR, "TAP_DATA write to the bank of the shadow set");
    write_expect(ADDR_TAP_ADDR, field(5, FIELD_EXTRA), OKAY, "TAP_ADDR");
    read_expect(ADDR_TAP_DATA, field(5, FIELD_EXTRA + 1), 32'hFFFF_FFFF, "tap written to the free bank");
    finish_segment("restart on the shadow values");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after the restart");
  endtask

  // After a datapath reset and its tap clear, with the source still offering
  // a beat: not running, no beat taken and POSITION at zero. The source then
  // lets go of the beat, because the next segment brings other data.
  task automatic check_idle_after_reset(input string what);
    read_expect(ADDR_STATUS, 32'h0, RUNNING, {what, ": STATUS before START"});
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF_FFFF, {what, ": POSITION before START"});
    if (u_source.accepted != accepted_at_reset || !s_samp_valid) begin
      fail($sformatf("%s: %0d beats taken after the reset (valid %b)", what,
                     u_source.accepted - accepted_at_reset, s_samp_valid));
    end
    @(negedge clk);
    u_source.abandon();
  endtask

  task automatic run_reset_tap();
    logic [1:0] response;
    bit         answered;
    bit         write_done;
    int         handshakes;
    int         address;
    int         delay;
    longint     fall_cycle;
    longint     answer_cycle;

    power_on();
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    for (int index = 0; index < 2; index++) begin
      address = field(index, FIELD_EXTRA);
      delay = field(index, FIELD_EXTRA + 2);
      wait_accepted(field(index, FIELD_EVENT), "before the tap write");
      write_expect(ADDR_TAP_ADDR, 32'(address), OKAY, "TAP_ADDR");

      // The write may land before the reset, so the symbols after it are kept
      // but not compared
      u_sink.checking = 0;
      answered = 0;
      write_done = 0;
      handshakes = u_axi.data_handshakes;
      answer_cycle = 0;
      fork
        begin
          u_axi.write(ADDR_TAP_DATA, field(index, FIELD_EXTRA + 1), index, 0, response);
          write_done = 1;
        end
        begin
          wait (u_axi.data_handshakes > handshakes);
          repeat (delay) @(posedge clk);
          @(negedge clk);
          answered = write_done || s_axi_bvalid;
          fall_cycle = cycle;
          assert_datapath_reset(4);
        end
        begin
          wait (u_axi.data_handshakes > handshakes);
          wait (s_axi_bvalid === 1'b1);
          answer_cycle = cycle;
        end
      join
      u_source.abandon();

      // Answered at the fall of rst_n, the write must have landed. A write
      // still waiting may be served until the reset takes effect, and an
      // answer that comes later than that must be SLVERR.
      $display("[%0t] tap write %0d answered %s at cycle %0d, %0d cycles after rst_n fell", $time,
               index, response_name(response), answer_cycle, answer_cycle - fall_cycle);
      if (answered && response !== OKAY) begin
        fail($sformatf("tap write answered before the reset ended %s", response_name(response)));
      end
      if (!answered && answer_cycle > fall_cycle + LATE_ANSWER_CYCLES && response !== SLVERR) begin
        fail($sformatf("tap write answered %s %0d cycles after rst_n fell, expected SLVERR",
                       response_name(response), answer_cycle - fall_cycle));
      end

      wait_clear("datapath reset during a tap write");
      check_taps(-1, 0, TAP_WORDS, "taps after a reset during a tap write");
      write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");

      configure(index + 1);
      start_segment(index + 1, index + 1, field(index + 1, FIELD_BEATS));
    end
    finish_segment("segment after two resets during tap writes");
  endtask

  task automatic run_axi_meet();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [31:0] taps_read [EQ_TAPS];
    int          stall;
    int          candidates;
    int          found;
    int          other_bank;
    int          address;

    power_on();
    $readmemh(case_file("candidate_taps0"), candidate_taps);

    // Meeting requests while stopped
    u_axi.write_read(ADDR_START_POS, field(0, 0),
                     ADDR_START_POS, write_response, read_data, read_response);
    check_write_read("START_POS written and read together", write_response, OKAY, read_response,
                     read_data, field(0, 0), 32'hFFFF_FFFF);
    unmapped(12'h018);
    unmapped(12'h04C);
    unmapped(12'h088);
    unmapped(12'hFFC);
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads zero");
    write_expect(ADDR_CTRL, CTRL_STOP, OKAY, "STOP while stopped");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after STOP while stopped");
    write_expect(ADDR_COMMIT, 32'hF, SLVERR, "COMMIT slot 15");
    read_expect(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after a refused arm");
    register_rules();
    configure(0);
    check_taps(0, 0, TAP_WORDS, "taps read back while stopped");
    read_expect(ADDR_TAP_ADDR, 32'h0, 32'hFFFF_FFFF, "TAP_ADDR wrapped after 128 reads");

    // Neighbor banks while running
    stall = field(0, FIELD_EVENT);
    start_segment_with(0, 0, stall, "symbols0_c00");
    u_sink.checking = 0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, "START while running");
    other_bank = field(0, 11) != 0 ? 64 : 96;
    address = field(0, 11) != 0 ? 96 + 3 : 64 + 3;
    write_expect(ADDR_TAP_ADDR, 32'(address), OKAY, "TAP_ADDR");
    write_expect(ADDR_TAP_DATA, 32'h0100_0100, SLVERR, "TAP_DATA write to the bank in use");
    read_expect(ADDR_TAP_ADDR, 32'(address), 32'hFFFF_FFFF, "TAP_ADDR after a refused write");
    read_expect(ADDR_TAP_DATA, tap_word(0, address), 32'hFFFF_FFFF, "tap of the bank in use");
    read_expect(ADDR_TAP_ADDR, 32'(address + 1), 32'hFFFF_FFFF, "TAP_ADDR after a read");
    load_taps(1, other_bank, 32);
    check_taps(1, other_bank, 32, "bank not in use, written while running");

    // Equalizer taps while running: the read identifies the frame that the
    // window access followed, which fixes where the writes land
    wait_accepted(stall, "up to the stall");
    wait_idle();
    write_expect(ADDR_TAP_ADDR, 32'h0, OKAY, "TAP_ADDR");
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      read_register(ADDR_TAP_DATA, taps_read[tap], read_response);
      if (read_response !== OKAY) begin
        fail($sformatf("equalizer tap %0d read while running answered %s", tap,
                       response_name(read_response)));
      end
    end
    candidates = field(0, FIELD_EXTRA);
    found = -1;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      bit same = 1;
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        if (taps_read[tap] !== candidate_taps[candidate * EQ_TAPS + tap]) begin
          same = 0;
        end
      end
      if (same) begin
        found = candidate;
      end
    end
    if (found < 0) begin
      fail($sformatf("equalizer taps read while running match no frame from %0d to %0d (tap 0 0x%08h)",
                     field(0, FIELD_EXTRA + 1), field(0, FIELD_EXTRA + 1) + candidates - 1,
                     taps_read[0]));
    end else begin
      $display("[%0t] equalizer taps read while running are those of frame %0d", $time,
               field(0, FIELD_EXTRA + 1) + found);
    end
    for (int index = 0; index < 4; index++) begin
      write_expect(ADDR_TAP_ADDR, field(0, FIELD_EXTRA + 2 + index), OKAY, "TAP_ADDR");
      write_expect(ADDR_TAP_DATA, field(0, FIELD_EXTRA + 6 + index), OKAY,
                   "equalizer tap write while running");
      write_expect(ADDR_TAP_ADDR, field(0, FIELD_EXTRA + 2 + index), OKAY, "TAP_ADDR");
      read_expect(ADDR_TAP_DATA, field(0, FIELD_EXTRA + 6 + index), 32'hFFFF_FFFF,
                  "equalizer tap read after its write while the input waits");
    end
    if (found >= 0) begin
      u_sink.replace_expected(case_file($sformatf("symbols0_c%02d", found)),
                              field(0, FIELD_EXTRA + 10 + found));
    end

    // Requests meeting an armed commit
    write_shadows(1);
    write_expect(ADDR_COMMIT, field(1, FIELD_SLOT), OKAY, "COMMIT arm");
    write_expect(ADDR_PILOT_AMP, 32'h5, SLVERR, "shadow write while ARMED");
    write_expect(ADDR_NB_BANK, field(0, 11), SLVERR, "NB_BANK write while ARMED");
    read_expect(ADDR_PILOT_AMP, field(1, 2), 32'hFFFF_FFFF, "PILOT_AMP kept while ARMED");
    write_expect(ADDR_COMMIT, field(1, FIELD_SLOT), SLVERR, "COMMIT while ARMED");
    u_axi.write_read(ADDR_TAP_ADDR, 32'h5, ADDR_TAP_ADDR,
                     write_response, read_data, read_response);
    check_write_read("TAP_ADDR written and read together", write_response, OKAY, read_response,
                     read_data, 32'h5, 32'hFFFF_FFFF);

    release_beats(field(0, FIELD_BEATS));
    finish_segment("axi_meet segment 0");
    read_expect(ADDR_STATUS, RUNNING | COMMIT_DONE, 32'hFFFF_FFFF, "STATUS after the commit");
    stop_datapath();

    // Equalizer tap read and write while beats flow. The write may follow
    // any frame near the beat at which it is issued, so the symbols must equal
    // one of the candidate lists in full, and the reads one of the candidate
    // tap sets.
    $readmemh(case_file("candidate_taps1"), candidate_taps);
    configure(2);
    stall = field(2, FIELD_EVENT);
    candidates = field(2, FIELD_EXTRA);
    start_segment_with(1, 2, field(2, FIELD_BEATS), "symbols1_c00");
    for (int candidate = 0; candidate < candidates; candidate++) begin
      u_sink.load_candidate(candidate, case_file($sformatf("symbols1_c%02d", candidate)),
                            field(2, FIELD_EXTRA + 10 + candidate));
    end
    u_sink.use_candidates(candidates);
    wait_accepted(stall - 20, "up to the tap reads");
    write_expect(ADDR_TAP_ADDR, 32'h0, OKAY, "TAP_ADDR");
    for (int tap = 0; tap < 4; tap++) begin
      bit known = 0;
      read_register(ADDR_TAP_DATA, read_data, read_response);
      for (int candidate = 0; candidate < candidates; candidate++) begin
        if (read_data === candidate_taps[candidate * EQ_TAPS + tap]) begin
          known = 1;
        end
      end
      if (read_response !== OKAY || !known) begin
        fail($sformatf("equalizer tap %0d read while frames run: 0x%08h (%s), no frame's value", tap,
                       read_data, response_name(read_response)));
      end
    end
    write_expect(ADDR_TAP_ADDR, field(2, FIELD_EXTRA + 2), OKAY, "TAP_ADDR");
    if (u_source.accepted > stall) begin
      fail("the tap reads ran past the beat of the tap write");
    end
    wait_accepted(stall, "up to the tap write");
    write_expect(ADDR_TAP_DATA, field(2, FIELD_EXTRA + 6), OKAY,
                 "equalizer tap write while frames run");
    finish_segment("axi_meet segment 1");
    if (u_sink.candidates_left() > 0) begin
      $display("[%0t] the tap write while frames run followed frame %0d (%0d frames agree)", $time,
               field(2, FIELD_EXTRA + 1) + u_sink.first_candidate_left(), u_sink.candidates_left());
    end
  endtask

  // Decoding, widths, ranges and write-one-to-clear, while stopped
  task automatic register_rules();
    write_expect(ADDR_ID, 32'h1234_5678, OKAY, "write to ID");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(ADDR_ID | 12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    write_expect(ADDR_POSITION, 32'h0000_0100, OKAY, "write to POSITION");
    read_expect(ADDR_POSITION, 32'h0, 32'hFFFF_FFFF, "POSITION after a write");

    write_expect(ADDR_START_POS | 12'h002, 32'h0000_0065, OKAY, "START_POS at byte address 2");
    read_expect(ADDR_START_POS, 32'h0000_0064, 32'hFFFF_FFFF, "START_POS bit 0 reads zero");
    write_expect(ADDR_START_POS, 32'd38400, SLVERR, "START_POS 38400");
    read_expect(ADDR_START_POS, 32'h0000_0064, 32'hFFFF_FFFF, "START_POS after a refused write");
    write_expect(ADDR_NB_POS, 32'd38399, OKAY, "NB_POS 38399");
    write_expect(ADDR_NB_POS, 32'd38400, SLVERR, "NB_POS 38400");
    read_expect(ADDR_NB_POS, 32'd38399, 32'hFFFF_FFFF, "NB_POS after a refused write");
    write_expect(ADDR_STEP_EXP, 32'hFFFF_FFFF, OKAY, "STEP_EXP all ones");
    read_expect(ADDR_STEP_EXP, 32'h0000_000F, 32'hFFFF_FFFF, "STEP_EXP keeps four bits");
    write_expect(ADDR_NB_MASK, 32'hFFFF_FFFF, OKAY, "NB_MASK all ones");
    read_expect(ADDR_NB_MASK, 32'h0000_FFFF, 32'hFFFF_FFFF, "NB_MASK keeps sixteen bits");
    write_expect(ADDR_TAP_ADDR, 32'hFFFF_FFFF, OKAY, "TAP_ADDR all ones");
    read_expect(ADDR_TAP_ADDR, 32'h0000_007F, 32'hFFFF_FFFF, "TAP_ADDR keeps seven bits");

    write_expect(ADDR_CTRL, CTRL_START | CTRL_STOP, OKAY, "START and STOP together");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after START and STOP together");

    // DP_RESET_SEEN is set here by a datapath reset pulse
    @(negedge clk);
    assert_datapath_reset(RESET_LOW_CYCLES);
    wait_clear("reset pulse");
    write_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS write of zero");
    read_expect(ADDR_STATUS, DP_RESET_SEEN, 32'hFFFF_FFFF, "STATUS after writing zero");
    write_expect(ADDR_STATUS, DP_RESET_SEEN, OKAY, "STATUS clear");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing");
  endtask

  task automatic unmapped(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;

    read_register(address, data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("unmapped read at 0x%03h: %s, data 0x%08h", address,
                     response_name(response), data));
    end
    write_expect(address, 32'hA5A5_5A5A, SLVERR, $sformatf("unmapped write at 0x%03h", address));
  endtask

  // ==========================================================================
  // Memory self-test
  // ==========================================================================

  // The self-test case of a run follows its other checks. It reads the
  // vectors of tests/cases/self_test_*.hex, and a fault planted with
  // +sram_fault acts only in the tests for which the case arms it.
  string self_test_case = "";

  march_pkg::march_model reference = new;

  // --------------------------------------------------------------------------
  // Running a test
  // --------------------------------------------------------------------------

  // Cycles from the TEST write to the first read without BUSY, and from the
  // TEST response to the last read with BUSY, as the control port sees them
  longint busy_gone_cycles = 0;
  longint busy_seen_cycles = 0;

  // Writes TEST and checks that it was accepted and cleared the results
  task automatic start_test(input string what, output longint issue_cycle,
                            output longint answer_cycle);
    sram_model_pkg::bist_log.delete();
    sram_model_pkg::bist_logging = 1'b1;
    issue_cycle = cycle;
    write_expect(ADDR_CTRL, CTRL_TEST, OKAY, {what, ": TEST"});
    answer_cycle = cycle;
    read_expect(ADDR_TEST_STATUS, TEST_BUSY, 32'hFFFF_FFFF, {what, ": TEST_STATUS once TEST is answered"});
    read_expect(ADDR_TEST_FAIL, 32'h0, 32'hFFFF_FFFF, {what, ": TEST_FAIL once TEST is answered"});
  endtask

  // Polls TEST_STATUS until BUSY falls and checks the length of the test
  task automatic wait_test(input string what, input longint issue_cycle,
                           input longint answer_cycle);
    logic [31:0] status;
    logic [1:0]  response;
    longint      read_cycle;
    longint      last_busy = 0;

    do begin
      read_cycle = cycle;
      read_register(ADDR_TEST_STATUS, status, response);
      if (response !== OKAY) begin
        fail($sformatf("%s: TEST_STATUS read answered %s", what, response_name(response)));
      end
      if ((status & TEST_BUSY) != 0) begin
        last_busy = read_cycle;
      end
      if (cycle - issue_cycle > 3 * TEST_CYCLES) begin
        fail($sformatf("%s: BUSY still set %0d cycles after TEST", what, cycle - issue_cycle));
        finish_bench();
      end
    end while ((status & TEST_BUSY) != 0);
    sram_model_pkg::bist_logging = 1'b0;

    // The test starts between the TEST write and its response, and BUSY
    // reaches TEST_STATUS up to BUSY_CROSSING_CYCLES late
    busy_gone_cycles = cycle - issue_cycle;
    busy_seen_cycles = last_busy - answer_cycle;
    $display("[%0t] %s: BUSY seen %0d cycles after TEST was answered, gone %0d cycles after it was written (test length %0d)",
             $time, what, busy_seen_cycles, busy_gone_cycles, TEST_CYCLES);
    if (busy_gone_cycles < TEST_CYCLES) begin
      fail($sformatf("%s: BUSY gone %0d cycles after TEST was written, less than the %0d-cycle test",
                     what, busy_gone_cycles, TEST_CYCLES));
    end
    if (busy_seen_cycles > TEST_CYCLES + BUSY_CROSSING_CYCLES) begin
      fail($sformatf("%s: BUSY still seen %0d cycles after TEST was answered, more than %0d + %0d",
                     what, busy_seen_cycles, TEST_CYCLES, BUSY_CROSSING_CYCLES));
    end
  endtask

  task automatic check_result(input string what, input test_result_t result);
    $display("[%0t] %s: expected %s", $time, what, describe_result(result));
    read_expect(ADDR_TEST_STATUS, result.status, 32'hFFFF_FFFF, {what, ": TEST_STATUS"});
    read_expect(ADDR_TEST_FAIL, result.fail_word, 32'hFFFF_FFFF, {what, ": TEST_FAIL"});
  endtask

  // The operations that the models recorded against those of the test
  task automatic check_operations(input string what);
    longint span;

    span = reference.compare(sram_model_pkg::bist_log, sram_model_pkg::instances);
    foreach (reference.problems[index]) begin
      fail({what, ": ", reference.problems[index]});
    end
    $display("[%0t] %s: %0d operations over %0d cycles", $time, what,
             sram_model_pkg::bist_log.size(), span);
    if (span != MARCH_CYCLES + TAP_CLEAR_CYCLES) begin
      fail($sformatf("%s: the operations span %0d cycles, the test gives %0d", what, span,
                     MARCH_CYCLES + TAP_CLEAR_CYCLES));
    end
  endtask

  // A whole test: TEST, BUSY for the test's length, the results and the
  // operations
  task automatic run_test(input string what, input sram_model_pkg::fault_t fault, input bit armed);
    longint       issue_cycle;
    longint       answer_cycle;
    test_result_t result;

    sram_model_pkg::faults_armed = armed;
    result = reference.result(fault, armed);
    start_test(what, issue_cycle, answer_cycle);
    wait_test(what, issue_cycle, answer_cycle);
    check_result(what, result);
    check_operations(what);
  endtask

  // --------------------------------------------------------------------------
  // Self-test cases
  // --------------------------------------------------------------------------

  // The run's datapath is stopped before both resets, so that the ports
  // must be quiet from the STOP on
  task automatic restart_for_test();
    stop_datapath();
    @(negedge clk);
    u_source.abandon();
    power_on();
    read_expect(ADDR_TEST_STATUS, 32'h0, 32'hFFFF_FFFF, "TEST_STATUS after power-on");
    read_expect(ADDR_TEST_FAIL, 32'h0, 32'hFFFF_FFFF, "TEST_FAIL after power-on");
  endtask

  task automatic read_planted(output sram_model_pkg::fault_t fault);
    string problem;

    fault = sram_model_pkg::planted_fault(problem);
    if (problem != "") begin
      fail($sformatf("+sram_fault: %s", problem));
      finish_bench();
    end
    $display("[%0t] planted fault: %s in memories matching \"%s\"", $time,
             sram_model_pkg::fault_text(fault), fault.location);
  endtask

  // The planted fault must fail its own memory and no other
  task automatic self_test_fault();
    sram_model_pkg::fault_t fault;
    int                     named;

    read_planted(fault);
    named = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      named += sram_model_pkg::names_instance(fault, memory_name(memory));
    end
    if (named != 1) begin
      fail($sformatf("the fault names %0d memories, where a fault run needs one", named));
    end
    restart_for_test();
    run_test("planted fault", fault, 1'b1);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (reference.outcomes[memory].fails > 0) begin
        $display("[%0t] memory %0d: %0d failing reads, the first at step %0d", $time, memory,
                 reference.outcomes[memory].fails, reference.outcomes[memory].first_step);
      end
    end
    if (reference.outcomes[0].fails + reference.outcomes[1].fails + reference.outcomes[2].fails + reference.outcomes[3].fails
        + reference.outcomes[4].fails + reference.outcomes[5].fails + reference.outcomes[6].fails == 0) begin
      fail("the planted fault gives no failing read, so the run cannot show detection");
    end
  endtask

  // STOP, taps written, TEST, and a START that must run as with zero taps
  task automatic self_test_pass();
    stop_datapath();
    u_source.abandon();
    case_name = "self_test";
    $readmemh(case_file("config"), config_words);
    load_taps(0, 0, TAP_WORDS);
    check_taps(0, 0, 4, "taps written before the test");
    run_test("self-test after a run", sram_model_pkg::no_fault(), 1'b0);
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after the test");
    check_taps(-1, 0, TAP_WORDS, "taps after the test");

    write_shadows(1);
    write_expect(ADDR_START_POS, field(1, 0), OKAY, "START_POS");
    start_segment(1, 1, field(1, FIELD_BEATS));
    finish_segment("run after the test");
  endtask

  // Refused commands, before and during a test
  task automatic self_test_refused();
    sram_model_pkg::fault_t fault;
    longint                 issue_cycle;
    longint                 answer_cycle;
    test_result_t           result;
    logic [31:0]            data;
    logic [1:0]             response;

    read_planted(fault);
    restart_for_test();
    case_name = "self_test";
    $readmemh(case_file("config"), config_words);

    // While frames run: TEST alone and with START or STOP
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(field(0, FIELD_EVENT), "before TEST while running");
    write_expect(ADDR_CTRL, CTRL_TEST, SLVERR, "TEST while frames run");
    write_expect(ADDR_CTRL, CTRL_TEST | CTRL_STOP, SLVERR, "TEST with STOP while frames run");
    write_expect(ADDR_CTRL, CTRL_TEST | CTRL_START, SLVERR, "TEST with START while frames run");
    read_expect(ADDR_STATUS, RUNNING, 32'hFFFF_FFFF, "STATUS after refused TEST writes");
    read_expect(ADDR_TEST_STATUS, 32'h0, 32'hFFFF_FFFF, "TEST_STATUS after refused TEST writes");
    finish_segment("run through refused TEST writes");
    stop_datapath();

    // While stopped: TEST with START or STOP
    write_expect(ADDR_CTRL, CTRL_TEST | CTRL_START, SLVERR, "TEST with START while stopped");
    write_expect(ADDR_CTRL, CTRL_TEST | CTRL_STOP, SLVERR, "TEST with STOP while stopped");
    write_expect(ADDR_CTRL, CTRL_TEST | CTRL_START | CTRL_STOP, SLVERR, "TEST with START and STOP");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after refused TEST with START");
    read_expect(ADDR_TEST_STATUS, 32'h0, 32'hFFFF_FFFF, "TEST_STATUS after refused TEST with START");

    // While the test runs: TEST, START and TAP_DATA refused, STOP without effect
    sram_model_pkg::faults_armed = 1'b1;
    result = reference.result(fault, 1'b1);
    write_expect(ADDR_TAP_ADDR, 32'd70, OKAY, "TAP_ADDR");
    start_test("test with refused commands", issue_cycle, answer_cycle);
    write_expect(ADDR_CTRL, CTRL_TEST, SLVERR, "second TEST while the test runs");
    write_expect(ADDR_CTRL, CTRL_START, SLVERR, "START while the test runs");
    write_expect(ADDR_TAP_DATA, 32'h1234_4321, SLVERR, "TAP_DATA write while the test runs");
    read_register(ADDR_TAP_DATA, data, response);
    if (response !== SLVERR) begin
      fail($sformatf("TAP_DATA read while the test runs answered %s", response_name(response)));
    end
    read_expect(ADDR_TAP_ADDR, 32'd70, 32'hFFFF_FFFF, "TAP_ADDR after refused TAP_DATA accesses");
    write_expect(ADDR_CTRL, CTRL_STOP, OKAY, "STOP while the test runs");
    read_expect(ADDR_TEST_STATUS, TEST_BUSY, TEST_BUSY | TEST_DONE, "TEST_STATUS after the refused commands");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS while the test runs");
    wait_test("test with refused commands", issue_cycle, answer_cycle);
    check_result("test with refused commands", result);
    check_operations("test with refused commands");
    read_expect(ADDR_STATUS, 32'h0, RUNNING, "STATUS after the test with refused commands");
    check_taps(-1, 0, TAP_WORDS, "taps after the test with refused commands");

    // A second test clears the results as it is accepted, and passes
    run_test("second test, fault taken out", fault, 1'b0);
  endtask

  // A datapath reset ends a test, a control reset does not
  task automatic self_test_resets();
    sram_model_pkg::fault_t fault;
    longint                 issue_cycle;
    longint                 answer_cycle;
    longint                 fall_cycle;
    longint                 last_operation;
    test_result_t           result;

    read_planted(fault);
    restart_for_test();

    // Datapath reset in the middle of the test
    sram_model_pkg::faults_armed = 1'b0;
    start_test("test ended by a datapath reset", issue_cycle, answer_cycle);
    repeat (TEST_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    fall_cycle = cycle;
    assert_datapath_reset(5);
    repeat (8) @(posedge clk);
    last_operation = sram_model_pkg::bist_log.size() > 0
                     ? sram_model_pkg::bist_log[sram_model_pkg::bist_log.size() - 1].cycle : 0;
    $display("[%0t] last test operation at clk edge %0d, rst_n fell before edge %0d", $time,
             last_operation, fall_cycle + 1);
    if (last_operation >= fall_cycle + RESET_ACT_EDGE + 1) begin
      fail($sformatf("test operation at clk edge %0d, after the datapath reset acted (edge %0d at the latest)",
                     last_operation, fall_cycle + RESET_ACT_EDGE));
    end
    if (last_operation < fall_cycle - 4) begin
      fail($sformatf("the last test operation came %0d cycles before the datapath reset",
                     fall_cycle - last_operation));
    end
    wait_clear("datapath reset during the test");
    sram_model_pkg::bist_logging = 1'b0;
    read_expect(ADDR_TEST_STATUS, 32'h0, 32'hFFFF_FFFF, "TEST_STATUS after a datapath reset in the test");
    read_expect(ADDR_TEST_FAIL, 32'h0, 32'hFFFF_FFFF, "TEST_FAIL after a datapath reset in the test");
    read_expect(ADDR_STATUS, DP_RESET_SEEN, 32'hFFFF_FFFF, "STATUS after a datapath reset in the test");
    check_taps(-1, 0, TAP_WORDS, "taps after a datapath reset in the test");
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");

    // Control reset in the middle of a test with the planted fault
    sram_model_pkg::faults_armed = 1'b1;
    result = reference.result(fault, 1'b1);
    start_test("test through a control reset", issue_cycle, answer_cycle);
    repeat (TEST_CYCLES / 3) @(posedge clk);
    control_reset(RESET_LOW_CYCLES);
    read_expect(ADDR_TEST_STATUS, TEST_BUSY, TEST_BUSY | TEST_DONE, "TEST_STATUS after the control reset");
    wait_test("test through a control reset", issue_cycle, answer_cycle);
    check_result("test through a control reset", result);
    check_operations("test through a control reset");

    // The result stays readable through a later control reset
    control_reset(RESET_LOW_CYCLES);
    check_result("result after a second control reset", result);
  endtask

  // scan_mode cuts the arrays off at once. The result of that test is not
  // given, so only the absence of accesses is checked, and a datapath reset
  // in scan mode then ends the test.
  task automatic self_test_scan();
    longint issue_cycle;
    longint answer_cycle;
    longint accesses_at_start;
    longint accesses_before;

    restart_for_test();
    sram_model_pkg::faults_armed = 1'b0;
    start_test("test cut off by scan_mode", issue_cycle, answer_cycle);
    accesses_at_start = sram_model_pkg::accesses;
    while (cycle < answer_cycle + SCAN_START_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    accesses_before = sram_model_pkg::accesses;
    scan_mode = 1'b1;
    sram_model_pkg::scan_mode = 1'b1;
    repeat (SCAN_HOLD_CYCLES) @(posedge clk);
    $display("[%0t] %0d memory accesses of the test before scan_mode rose, %0d while it was high",
             $time, accesses_before - accesses_at_start, sram_model_pkg::accesses - accesses_before);
    if (accesses_before == accesses_at_start) begin
      fail("no memory access before scan_mode rose, so the test had not run");
    end
    if (sram_model_pkg::accesses != accesses_before) begin
      fail($sformatf("%0d memory accesses while scan_mode was high",
                     sram_model_pkg::accesses - accesses_before));
    end

    // scan_mode bypasses the reset synchronizers, so rst_n acts at once
    @(negedge clk);
    u_sink.drop_allowed = 1;
    rst_n = 1'b0;
    repeat (RESET_LOW_CYCLES) @(negedge clk);
    scan_mode = 1'b0;
    sram_model_pkg::scan_mode = 1'b0;
    repeat (RESET_LOW_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_clear("datapath reset after scan_mode");
    sram_model_pkg::bist_logging = 1'b0;
    read_expect(ADDR_TEST_STATUS, 32'h0, 32'hFFFF_FFFF, "TEST_STATUS after scan_mode and a datapath reset");
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");

    run_test("test after scan_mode", sram_model_pkg::no_fault(), 1'b0);
  endtask

  task automatic run_self_test();
    string name;

    name = self_test_case;
    test_name = {test_name, " self_test=", name};
    case (name)
      "fault":   self_test_fault();
      "pass":    self_test_pass();
      "refused": self_test_refused();
      "resets":  self_test_resets();
      "scan":    self_test_scan();
      default:   fail($sformatf("no self-test case named %s", name));
    endcase
  endtask

  // ==========================================================================
  // Input stall flag
  // ==========================================================================

  // The stall cases of a run follow its other checks. They offer beats
  // politely, so that the port holds a beat off only where a case wants it,
  // and judge INPUT_STALLED together with bits 0 to 5 of STATUS.
  string stall_case = "";

  // Frames follow each other every FRAME_CYCLES while the input is ahead
  localparam int FRAME_PERIOD = int'(FRAME_CYCLES);

  // Edges at which the sample port refused an offered beat, and the last one
  int     hold_offs = 0;
  longint last_hold_off = 0;

  always @(posedge sample_clk) begin
    if (s_samp_valid === 1'b1 && s_samp_ready === 1'b0) begin
      hold_offs++;
      last_hold_off = cycle + 1;
    end
  end

  // A refused beat at an edge between ctl_clk edges is seen at the next
  // edge, and one at a ctl_clk edge at the one after
  function automatic longint stall_visible_edge(input longint refused);
    return refused % 2 == 1 ? refused + 2 : refused + 1;
  endfunction

  function automatic string phase_name(input longint clock_cycle);
    if (clock_cycle % 2 == 1) begin
      return "a ctl_clk edge";
    end
    return "between ctl_clk edges";
  endfunction

  task automatic check_stalled(input logic [31:0] status, input logic [1:0] response,
                               input bit stalled, input logic [31:0] others, input string what);
    logic [31:0] expected;

    expected = others | (stalled ? INPUT_STALLED : 32'h0);
    if (response !== OKAY) begin
      fail($sformatf("%s: STATUS read answered %s", what, response_name(response)));
    end else if (status !== expected) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, status, expected));
    end
  endtask

  task automatic stalled_expect(input bit stalled, input logic [31:0] others, input string what);
    logic [31:0] status;
    logic [1:0]  response;

    read_register(ADDR_STATUS, status, response);
    check_stalled(status, response, stalled, others, what);
  endtask

  // STATUS read whose address is taken at the given ctl_clk edge
  task automatic stalled_read_at(input longint taken, input bit stalled, input logic [31:0] others,
                                 input string what);
    logic [31:0] status;
    logic [1:0]  response;

    while (cycle < taken - 1) begin
      @(negedge clk);
    end
    u_axi.read(ADDR_STATUS, 0, status, response);
    if (u_axi.address_handshake_cycle != taken) begin
      fail($sformatf("%s: STATUS read taken at edge %0d, wanted %0d", what,
                     u_axi.address_handshake_cycle, taken));
    end
    check_stalled(status, response, stalled, others, $sformatf("%s, read at edge %0d", what, taken));
  endtask

  // A clearing write while no beat waits
  task automatic clear_stalled(input string what);
    int count;

    count = hold_offs;
    write_expect(ADDR_STATUS, INPUT_STALLED, OKAY, {what, ": INPUT_STALLED clear"});
    stalled_expect(0, RUNNING, {what, ": STATUS after the clear"});
    if (hold_offs != count) begin
      fail($sformatf("%s: %0d beats held off around the clear", what, hold_offs - count));
    end
  endtask

  // Stops the datapath after the run's other checks and loads the vectors
  // of the given case. A planted memory fault belongs to the self-test.
  task automatic stall_prepare(input string name);
    logic [31:0] status;

    read_status(status);
    if ((status & RUNNING) != 0) begin
      stop_datapath();
    end
    @(negedge clk);
    u_source.abandon();
    u_source.set_gaps(0, 1, 0);
    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
    sram_model_pkg::faults_armed = 1'b0;
    case_name = name;
    $readmemh(case_file("config"), config_words);
  endtask

  // The first segment of the backpressure run, which passes no slot
  // boundary, with every sticky bit clear and the source offering a beat
  // only when the port takes it at once
  task automatic stall_start();
    stall_prepare("backpressure");
    u_source.polite = 1;
    configure(0);
    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
    stalled_expect(0, 32'h0, "STATUS before the stall cases");
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(8, "stall cases, first beats");
  endtask

  // Holds the next beats back until the frames have taken every beat
  task automatic starve();
    @(posedge clk);
    u_source.limit = u_source.accepted;
    repeat (4 * FRAME_PERIOD) @(posedge clk);
    if (!s_samp_ready) begin
      fail("s_samp_ready low with the input starved");
    end
  endtask

  // Lets the rest of the beats in, offering the next one at once. Call it
  // at a falling edge of clk.
  task automatic feed();
    u_source.limit = u_source.total;
    if (!s_samp_valid) begin
      u_source.start();
    end
  endtask

  // With the input ahead of the frames, s_samp_ready rises once a frame, at
  // the edge after the one where the port frees a skid register. Returns
  // that edge of the next frame.
  task automatic next_free_edge(output longint free_edge);
    longint rise;
    longint last_rise;
    logic   ready_before;
    int     looks;

    rise = -1;
    last_rise = -1;
    ready_before = 1'b1;
    looks = 0;
    forever begin
      @(posedge sample_clk);
      if (s_samp_ready && !ready_before) begin
        last_rise = rise;
        rise = cycle + 1;
        if (last_rise >= 0 && rise - last_rise == longint'(FRAME_PERIOD)) begin
          break;
        end
      end
      ready_before = s_samp_ready;
      looks++;
      if (looks > 40 * FRAME_PERIOD) begin
        fail("s_samp_ready found no steady frame rhythm");
        finish_bench();
      end
    end
    free_edge = rise + longint'(FRAME_PERIOD) - 1;
  endtask

  // Starves the input and lets it in again at the other clk phase, which
  // moves the frames by one cycle against ctl_clk
  int resume_phase = 0;

  task automatic shift_frames();
    starve();
    resume_phase = 1 - resume_phase;
    do begin
      @(negedge clk);
    end while (cycle % 2 != resume_phase);
    feed();
  endtask

  // Plans one beat that the port holds off at exactly edges consecutive clk
  // edges, the first on a ctl_clk edge or between two
  task automatic plan_hold_off(input int edges, input bit on_ctl_edge, output longint first);
    longint free_edge;
    int     tries;

    tries = 0;
    forever begin
      next_free_edge(free_edge);
      first = free_edge - longint'(edges - 1);
      if ((first % 2 == 1) == on_ctl_edge) begin
        break;
      end
      tries++;
      if (tries > 2) begin
        fail("the frames did not move to the other phase of ctl_clk");
        finish_bench();
      end
      shift_frames();
    end
    u_source.offer_edge = first;
  endtask

  task automatic check_hold_off(input int edges, input longint first, input string what);
    int count;

    count = hold_offs;
    while (cycle < first + longint'(edges) + 1) begin
      @(posedge clk);
    end
    if (hold_offs - count != edges || last_hold_off != first + longint'(edges) - 1) begin
      fail($sformatf("%s: %0d edges held off up to edge %0d, wanted %0d from edge %0d", what,
                     hold_offs - count, last_hold_off, edges, first));
    end
    $display("[%0t] %s: beat held off at %0d edges from edge %0d (%s)", $time, what, edges, first,
             phase_name(first));
  endtask

  task automatic hold_off(input int edges, input bit on_ctl_edge, input string what);
    longint first;

    plan_hold_off(edges, on_ctl_edge, first);
    check_hold_off(edges, first, what);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // A beat held off at one edge, or at two consecutive edges, sets the flag,
  // and a STATUS read taken at the first ctl_clk edge after the first of
  // them shows it
  task automatic stall_edges(input int edges, input bit on_ctl_edge);
    longint first;
    string  what;

    what = $sformatf("hold-off of %0d edges from %s", edges, phase_name(on_ctl_edge ? 1 : 0));
    stalled_expect(0, RUNNING, {what, ": STATUS before"});
    plan_hold_off(edges, on_ctl_edge, first);
    fork
      check_hold_off(edges, first, what);
      stalled_read_at(stall_visible_edge(first), 1, RUNNING, what);
    join
    clear_stalled(what);
  endtask

  // Symbol stalls hold the input off for over 1000 edges and set the flag,
  // which stays set once beats flow again
  task automatic stall_long();
    int waited;

    u_source.polite = 0;
    u_sink.set_ready(READY_RANDOM, 0, 1, 32'h1);
    waited = 0;
    while (u_source.refusal < 1000) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("symbol stalls did not hold the input off for 1000 edges");
        break;
      end
    end
    stalled_expect(1, RUNNING, "hold-off under symbol backpressure");
    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
    u_source.polite = 1;
    repeat (10 * FRAME_PERIOD) @(posedge clk);
    stalled_expect(1, RUNNING, "flag after the symbol stalls ended");
    $display("[%0t] longest wait of an offered beat under symbol stalls: %0d cycles", $time,
             u_source.longest_refusal);
  endtask

  // A clearing write of bit 6 that takes effect at the ctl_clk edge given
  // edges after a single hold-off, planned on a ctl_clk edge or between two.
  // A STATUS read taken at that edge can be added, which must show the flag
  // as the write leaves it.
  task automatic clear_after_hold_off(input bit on_ctl_edge, input int edges, input string what,
                                      input bit read_at_write = 0, input bit stalled_at_write = 0);
    longint     first;
    longint     write_edge;
    longint     answer_edge;
    logic [1:0] response;

    // The write takes effect at the edge where bvalid rises, two ctl_clk
    // edges after its address and data are taken together
    plan_hold_off(1, on_ctl_edge, first);
    write_edge = first + longint'(edges);
    fork
      check_hold_off(1, first, what);
      if (read_at_write) begin
        stalled_read_at(write_edge, stalled_at_write, RUNNING, {what, ": STATUS at the write's edge"});
      end
      begin
        while (cycle < write_edge - 3) begin
          @(negedge clk);
        end
        u_axi.write(ADDR_STATUS, INPUT_STALLED, 0, 0, response);
        if (response !== OKAY) begin
          fail($sformatf("%s: answered %s", what, response_name(response)));
        end
      end
      begin
        while (cycle < write_edge - 1) begin
          @(posedge sample_clk);
        end
        while (s_axi_bvalid !== 1'b1) begin
          @(posedge sample_clk);
        end
        answer_edge = cycle;
      end
    join
    if (answer_edge != write_edge) begin
      fail($sformatf("%s: the write took effect at edge %0d, wanted %0d", what, answer_edge,
                     write_edge));
    end
  endtask

  // A clearing write whose ctl_clk edge meets a hold-off, at that edge or at
  // the clk edge before it: the hold-off wins and the flag stays set. Writes
  // without bit 6 leave it.
  task automatic stall_race(input bit at_write_edge);
    string what;

    if (at_write_edge) begin
      what = "clearing write meeting a hold-off at its edge";
    end else begin
      what = "clearing write meeting a hold-off at the edge before its own";
    end
    hold_off(1, 1'b0, {what, ": first hold-off"});
    stalled_expect(1, RUNNING, {what, ": STATUS before the write"});
    clear_after_hold_off(at_write_edge, at_write_edge ? 0 : 1, what);
    stalled_expect(1, RUNNING, {what, ": STATUS after the write"});

    write_expect(ADDR_STATUS, STICKY, OKAY, {what, ": STATUS write without bit 6"});
    write_expect(ADDR_TAP_ADDR, INPUT_STALLED, OKAY, {what, ": TAP_ADDR write of bit 6"});
    stalled_expect(1, RUNNING, {what, ": STATUS after writes without bit 6"});
    clear_stalled(what);
  endtask

  // A hold-off at the ctl_clk edge before that of a clearing write. A flag
  // that was set before is cleared, because the capture is let go once the
  // flag is set. A flag that was clear is set by the capture at the write's
  // edge and stays set. A read taken at that edge tells the set at the
  // write's edge from one an edge later, whose capture a clear over the set
  // would leave waiting.
  task automatic stall_race_early(input bit set_before);
    string what;
    int    count;

    if (set_before) begin
      what = "clearing write one ctl_clk cycle after a hold-off, flag set before";
      hold_off(1, 1'b0, {what, ": first hold-off"});
    end else begin
      what = "clearing write one ctl_clk cycle after a hold-off, flag clear before";
    end
    stalled_expect(set_before, RUNNING, {what, ": STATUS before the write"});
    count = hold_offs;
    clear_after_hold_off(1'b1, 2, what, 1'b1, !set_before);
    stalled_expect(!set_before, RUNNING, {what, ": STATUS after the write"});
    if (hold_offs - count != 1) begin
      fail($sformatf("%s: %0d edges held off around the write, wanted 1", what, hold_offs - count));
    end
    if (!set_before) begin
      clear_stalled(what);
    end
  endtask

  // STOP written at the falling edge of clk before the ctl_clk edge that
  // takes it. Returns the first edge with s_samp_ready low.
  task automatic timed_stop(input string what, input longint handshake, output longint fall);
    logic [1:0] response;

    u_sink.drop_allowed = 1;
    fork
      begin
        u_axi.write(ADDR_CTRL, CTRL_STOP, 0, 0, response);
        if (response !== OKAY || u_axi.address_handshake_cycle != handshake) begin
          fail($sformatf("%s: STOP answered %s, taken at edge %0d", what,
                         response_name(response), u_axi.address_handshake_cycle));
        end
      end
      begin
        do begin
          @(posedge sample_clk);
        end while (s_samp_ready);
        fall = cycle + 1;
      end
    join
    repeat (8) @(posedge clk);
    datapath_quiet = 1'b1;
  endtask

  // Waits for the falling edge of clk before a ctl_clk edge
  task automatic align_ctl_edge(output longint ctl_edge);
    do begin
      @(negedge clk);
    end while (cycle % 2 != 0);
    ctl_edge = cycle + 1;
  endtask

  // STOP while the front end offers beats: s_samp_ready falls under a
  // waiting beat before RUNNING does, and the flag stays clear
  task automatic stall_stop();
    longint handshake;
    longint fall;
    longint latency;
    int     count;

    starve();
    align_ctl_edge(handshake);
    timed_stop("STOP with the input starved", handshake, fall);
    latency = fall - handshake;
    stalled_expect(0, 32'h0, "STATUS after a STOP with the input starved");

    @(negedge clk);
    u_source.abandon();
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(8, "segment before the second STOP");
    starve();
    count = u_source.accepted;
    align_ctl_edge(handshake);
    fork
      timed_stop("STOP with the front end offering", handshake, fall);
      begin
        while (cycle < handshake + latency - 2) begin
          @(negedge clk);
        end
        u_source.polite = 0;
        feed();
      end
    join
    if (fall != handshake + latency || u_source.accepted == count
        || u_source.accept_cycle[u_source.accepted - 1] != fall - 1) begin
      fail($sformatf("STOP with the front end offering: s_samp_ready fell at edge %0d, %0d edges after the write (first STOP %0d), with no beat taken at the edge before",
                     fall, fall - handshake, latency));
    end
    repeat (4 * FRAME_PERIOD) @(posedge clk);
    if (!s_samp_valid || u_source.refusal < 4 * FRAME_PERIOD) begin
      fail("STOP with the front end offering: no beat waited through the STOP");
    end
    stalled_expect(0, 32'h0, "STOP with the front end offering");
    $display("[%0t] STOP: s_samp_ready fell %0d edges after the write, under a beat that then waited %0d cycles",
             $time, latency, u_source.refusal);
    @(negedge clk);
    u_source.abandon();
    u_source.polite = 1;
  endtask

  // A datapath reset while the front end offers beats leaves the flag clear,
  // and one after a hold-off leaves it set
  task automatic stall_datapath_reset();
    int count;

    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(8, "segment before the datapath reset");
    starve();
    count = hold_offs;
    @(negedge clk);
    u_source.polite = 0;
    feed();
    assert_datapath_reset(RESET_LOW_CYCLES);
    wait_clear("datapath reset with the front end offering");
    if (hold_offs == count || !s_samp_valid) begin
      fail("datapath reset with the front end offering: no beat waited through the reset");
    end
    stalled_expect(0, DP_RESET_SEEN, "datapath reset with the front end offering");
    @(negedge clk);
    u_source.abandon();
    u_source.polite = 1;

    configure(0);
    write_expect(ADDR_STATUS, STICKY, OKAY, "STATUS clear");
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(8, "segment before the datapath reset after a hold-off");
    hold_off(1, 1'b1, "hold-off before a datapath reset");
    datapath_reset(RESET_LOW_CYCLES);
    wait_clear("datapath reset after a hold-off");
    stalled_expect(1, DP_RESET_SEEN, "datapath reset after a hold-off");
    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
    stalled_expect(0, 32'h0, "STATUS after the datapath reset cases");
  endtask

  // A hold-off at the first clk edge after rst_n falls, the last edge before
  // the datapath reset acts. On a ctl_clk edge its capture waits for the
  // next ctl_clk edge, which comes after the reset has acted, and must still
  // set the flag.
  task automatic stall_pending_reset(input bit on_ctl_edge);
    longint first;
    longint refused;
    int     count;
    string  what;

    if (on_ctl_edge) begin
      what = "datapath reset acting just after a hold-off on a ctl_clk edge";
    end else begin
      what = "datapath reset acting just after a hold-off between ctl_clk edges";
    end
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(8, {what, ": first beats"});
    stalled_expect(0, RUNNING, {what, ": STATUS before"});
    plan_hold_off(1, on_ctl_edge, first);
    while (cycle < first - 1) begin
      @(negedge clk);
    end
    count = hold_offs;
    fork
      assert_datapath_reset(RESET_LOW_CYCLES);
      begin
        while (cycle < first + 2) begin
          @(negedge clk);
        end
        if (hold_offs - count != 1 || last_hold_off != first) begin
          fail($sformatf("%s: %0d edges held off up to edge %0d, wanted 1 at edge %0d", what,
                         hold_offs - count, last_hold_off, first));
        end
      end
      begin
        while (cycle < first) begin
          @(negedge clk);
        end
        do begin
          @(posedge sample_clk);
        end while (s_samp_ready);
        refused = cycle + 1;
      end
    join
    u_source.abandon();
    $display("[%0t] %s: rst_n fell before edge %0d, beat held off there, port refusing from edge %0d",
             $time, what, first, refused);
    wait_clear(what);
    stalled_expect(1, DP_RESET_SEEN, what);
    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
    stalled_expect(0, 32'h0, {what, ": STATUS after the clear"});
  endtask

  // A control reset clears the flag, and a hold-off while it is asserted is
  // dropped, so a STATUS read in the first cycle after the release shows
  // the flag clear. A hold-off after the release sets it again.
  task automatic stall_control_reset();
    longint first;
    string  what;

    what = "control reset with a hold-off inside it";
    hold_off(1, 1'b0, {what, ": first hold-off"});
    stalled_expect(1, RUNNING, {what, ": STATUS before the reset"});
    plan_hold_off(1, 1'b1, first);
    fork
      check_hold_off(1, first, what);
      begin
        while (cycle < first - 20) begin
          @(posedge clk);
        end
        control_reset(40);
        stalled_expect(0, RUNNING, {what, ": first STATUS read after the release"});
      end
    join
    hold_off(1, 1'b0, "hold-off after the control reset");
    stalled_expect(1, RUNNING, "hold-off after the control reset");
    clear_stalled("hold-off after the control reset");
  endtask

  // Hold-offs at the ctl_clk edge at which a control reset ends, which sets
  // the flag, and at the clk edge before it, which is dropped. The bench
  // releases ctl_rst_n at a falling edge of clk, half a clk cycle away from
  // any ctl_clk edge, and takes the reset to end at the second ctl_clk edge
  // after the release (the earlier of the two edges that the interface
  // allows, which a clean release gives).
  task automatic stall_reset_end(input bit at_end);
    longint first;
    longint reset_end;
    longint release_edge;
    string  what;

    if (at_end) begin
      what = "hold-off at the ctl_clk edge at which the control reset ends";
    end else begin
      what = "hold-off at the clk edge before the control reset ends";
    end
    plan_hold_off(1, at_end, first);
    reset_end = at_end ? first : first + 1;
    release_edge = reset_end - 3;
    if (cycle >= release_edge - longint'(2 * RESET_LOW_CYCLES)) begin
      fail($sformatf("%s: planned at edge %0d, too close to edge %0d for the reset", what, first,
                     cycle));
      finish_bench();
    end
    fork
      check_hold_off(1, first, what);
      begin
        while (cycle < release_edge - longint'(2 * RESET_LOW_CYCLES)) begin
          @(posedge clk);
        end
        control_reset(RESET_LOW_CYCLES);
        if (cycle != release_edge) begin
          fail($sformatf("%s: ctl_rst_n released after edge %0d, wanted %0d", what, cycle,
                         release_edge));
        end
      end
    join
    stalled_expect(at_end, RUNNING, what);
    $display("[%0t] %s: ctl_rst_n released after edge %0d, reset ends at edge %0d", $time, what,
             release_edge, reset_end);
  endtask

  // The workload's beats at the chip rate of the front end (3.84 Mcps), which
  // the port takes without holding one off
  task automatic stall_paced();
    real         chip_cycles;
    longint      start;
    int          count;
    logic [31:0] others;

    chip_cycles = 1000.0 / 3.84 / period_ns;
    stall_prepare("workload");
    u_source.polite = 0;
    configure(0);
    write_expect(ADDR_STATUS, STICKY | INPUT_STALLED, OKAY, "STATUS clear");
    stalled_expect(0, 32'h0, "STATUS before the workload at the chip rate");
    start_segment(0, 0, 1);
    wait_accepted(1, "first beat at the chip rate");
    start = u_source.accept_cycle[0];
    count = hold_offs;
    for (int beat = 1; beat < u_source.total; beat++) begin
      while (real'(cycle - start) < real'(beat) * chip_cycles) begin
        @(posedge clk);
      end
      release_beats(beat + 1);
    end
    finish_segment("workload at the chip rate");
    if (hold_offs != count) begin
      fail($sformatf("workload at the chip rate: %0d edges held off", hold_offs - count));
    end
    // The workload passes a slot boundary (2560 chips) without a commit
    others = RUNNING;
    if (int'(field(0, 0)) % 2560 + u_source.total >= 2560) begin
      others |= BOUNDARY_MISSED;
    end
    stalled_expect(0, others, "workload at the chip rate");
    $display("[%0t] workload at the chip rate: %0d beats, one every %0.2f cycles, none held off",
             $time, u_source.total, chip_cycles);
  endtask

  task automatic run_stall();
    test_name = {test_name, " stall=", stall_case};
    case (stall_case)
      "holds": begin
        stall_start();
        stall_edges(1, 1'b0);
        stall_edges(1, 1'b1);
        stall_edges(2, 1'b0);
        stall_edges(2, 1'b1);
        stall_long();
        finish_segment("stall cases");
        stalled_expect(1, RUNNING, "STATUS at the end of the stall cases");
      end
      "clear": begin
        stall_start();
        stall_race(1'b0);
        stall_race(1'b1);
        stall_race_early(1'b1);
        stall_race_early(1'b0);
        finish_segment("stall cases");
        stalled_expect(0, RUNNING, "STATUS at the end of the stall cases");
      end
      "stop_reset": begin
        stall_start();
        stall_stop();
        stall_datapath_reset();
        stall_pending_reset(1'b1);
        stall_pending_reset(1'b0);
      end
      "control_reset": begin
        stall_start();
        stall_control_reset();
        stall_reset_end(1'b0);
        stall_reset_end(1'b1);
        clear_stalled("hold-off at the end of the control reset");
        finish_segment("stall cases");
        stalled_expect(0, RUNNING, "STATUS at the end of the stall cases");
      end
      "paced": stall_paced();
      default: fail($sformatf("no stall cases named %s", stall_case));
    endcase
  endtask

  // ==========================================================================
  // Commands during a flush and the symbol offered at a STOP
  // ==========================================================================

  // The stop cases of a run follow its other checks and read the vectors of
  // tests/cases/stop_*.hex
  string stop_case = "";

  // A START that arrives during the flush is held until the flush ends. The
  // flush ends 24 cycles after the last row of the frame that runs at the
  // STOP, so the held START's run must start within FLUSH_CYCLES of the
  // STOP's answer. The START is answered once its run has started, within
  // START_ANSWER_CYCLES (a bound of the bench, eight ctl_clk cycles).
  localparam int FLUSH_CYCLES = FRAME_PERIOD + 24 + 16;
  localparam int START_ANSWER_CYCLES = 16;

  // Symbols taken before the sink holds m_sym_ready low, and the cycles for
  // which it holds it low after the STOP's answer, many times the flush
  localparam int OFFER_AFTER_SYMBOLS = 20;
  localparam int OFFER_HOLD_CYCLES = 1000;

  // Cycles in which a run that the last STOP missed would deliver symbols:
  // the equalizer lag of 40 beats and the symbol latency
  localparam int RUN_ON_CYCLES = 2000;

  // Writes STOP, and returns the edge at which its answer rose. The port
  // refuses beats from then until the flush ends, and the first rise of
  // s_samp_ready after it is taken as the start of the next run.
  task automatic stop_at_once(input string what, output longint answer);
    u_sink.drop_allowed = 1;
    write_expect(ADDR_CTRL, CTRL_STOP, OKAY, {what, ": STOP"});
    answer = answer_edge;
    ready_watch_from = answer;
    ready_rise_edge = 0;
  endtask

  // Writes START at once, and returns the edges at which its address was
  // taken and its answer rose
  task automatic start_at_once(input string what, output longint taken, output longint answer);
    datapath_quiet = 1'b0;
    write_expect(ADDR_CTRL, CTRL_START, OKAY, {what, ": START"});
    taken = u_axi.address_handshake_cycle;
    answer = answer_edge;
  endtask

  // The START must have been taken inside the flush, after the STOP's answer
  // and before s_samp_ready rose, and answered once its run had started
  task automatic check_held_start(input string what, input longint stop_answer,
                                  input longint start_taken, input longint start_answer);
    longint run_start;

    run_start = ready_rise_edge;
    $display("[%0t] %s: STOP answered at edge %0d, START taken at edge %0d and answered at edge %0d, run started at edge %0d",
             $time, what, stop_answer, start_taken, start_answer, run_start);
    if (run_start == 0) begin
      fail($sformatf("%s: s_samp_ready did not rise after the STOP's answer at edge %0d", what,
                     stop_answer));
      return;
    end
    if (start_taken <= stop_answer || start_taken >= run_start) begin
      fail($sformatf("%s: START taken at edge %0d, outside the flush from edge %0d to edge %0d",
                     what, start_taken, stop_answer, run_start));
    end
    if (run_start > stop_answer + longint'(FLUSH_CYCLES)) begin
      fail($sformatf("%s: run started %0d edges after the STOP's answer, more than %0d", what,
                     run_start - stop_answer, FLUSH_CYCLES));
    end
    if (start_answer < run_start) begin
      fail($sformatf("%s: START answered at edge %0d, %0d edges before its run started at edge %0d",
                     what, start_answer, run_start - start_answer, run_start));
    end else if (start_answer > run_start + longint'(START_ANSWER_CYCLES)) begin
      fail($sformatf("%s: START answered %0d edges after its run started, more than %0d", what,
                     start_answer - run_start, START_ANSWER_CYCLES));
    end
  endtask

  // Offers chip 0 of a segment's beats again while the port is refusing
  task automatic offer_again(input int index, input int record, input int limit);
    @(negedge clk);
    u_source.abandon();
    u_source.load(case_file($sformatf("beats%0d", index)), field(record, FIELD_BEATS));
    u_source.limit = limit;
    u_source.start();
  endtask

  // STOP, START during its flush, and STOP at once after the START's answer.
  // The second STOP must end the run that the START began after the flush.
  task automatic held_start_stopped();
    longint stop_answer;
    longint start_taken;
    longint start_answer;
    longint last_answer;
    string  what;

    what = "START during the flush, then STOP";
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    wait_accepted(field(0, FIELD_EVENT), {what, ": run before the STOP"});
    stop_at_once(what, stop_answer);

    offer_again(0, 0, field(0, FIELD_BEATS));
    u_sink.new_segment("run of the held START", case_file("symbols0"), 0);
    start_at_once(what, start_taken, start_answer);
    write_expect(ADDR_CTRL, CTRL_STOP, OKAY, {what, ": second STOP"});
    last_answer = answer_edge;
    repeat (8) @(posedge clk);
    datapath_quiet = 1'b1;

    // Symbols of a run that went on would come out in this time
    while (cycle < last_answer + longint'(RUN_ON_CYCLES)) begin
      @(posedge clk);
    end
    check_held_start(what, stop_answer, start_taken, start_answer);
    read_expect(ADDR_STATUS, 32'h0, RUNNING, {what, ": STATUS after the second STOP"});
    @(posedge sample_clk);
    if (s_samp_ready !== 1'b0 || u_sink.received != 0) begin
      fail($sformatf("%s: s_samp_ready %b and %0d symbols %0d cycles after the second STOP, %0d beats taken",
                     what, s_samp_ready, u_sink.received, RUN_ON_CYCLES, u_source.accepted));
    end
    $display("[%0t] %s: %0d beats taken between the flush and the second STOP", $time, what,
             u_source.accepted);
    @(negedge clk);
    u_source.abandon();
  endtask

  // START_POS 100, STOP, START during the flush, then START_POS 2000 and the
  // shadow registers of another run. The held START's run must begin at
  // position 100 with the values that stood when it was written.
  task automatic held_start_values();
    longint stop_answer;
    longint start_taken;
    longint start_answer;
    int     hold;
    string  what;

    what = "START during the flush, then START_POS";
    hold = field(1, FIELD_EXTRA);
    configure(1);
    start_segment(1, 1, field(1, FIELD_BEATS));
    wait_accepted(field(1, FIELD_EVENT), {what, ": run before the STOP"});
    stop_at_once(what, stop_answer);

    offer_again(1, 1, hold);
    u_sink.new_segment("run of the held START", case_file("symbols1"), field(1, FIELD_SYMBOLS));
    start_at_once(what, start_taken, start_answer);
    u_sink.drop_allowed = 0;
    write_expect(ADDR_START_POS, field(2, 0), OKAY, {what, ": START_POS for a later run"});
    write_shadows(2);

    wait_accepted(hold, {what, ": first beats"});
    check_held_start(what, stop_answer, start_taken, start_answer);
    settle_after_last_beat();
    read_expect(ADDR_POSITION, (field(1, 0) + 32'(hold)) % FRAME_CHIPS, 32'hFFFF_FFFF,
                {what, ": POSITION after the first beats"});
    release_beats(field(1, FIELD_BEATS));
    finish_segment(what);
    read_expect(ADDR_START_POS, field(2, 0), 32'hFFFF_FFFF, {what, ": START_POS written after it"});
    check_shadows(2, {what, ": shadow registers written after it"});
  endtask

  // The sink holds m_sym_ready low while a symbol is offered, and STOP is
  // written ten cycles later. The symbol must stay, unchanged, through the
  // STOP and its flush until ready rises, and be the model's. Nothing may
  // follow it, and the next run must not see the symbols left behind.
  task automatic offer_through_stop();
    logic [23:0] offered;
    longint      offer_edge;
    longint      stop_taken;
    longint      stop_answer;
    longint      change_edge;
    logic        changed_valid;
    logic [23:0] changed_word;
    bit          ready_rose;
    bit          watching;
    int          taken_before;
    int          waited;
    string       what;

    what = "symbol offered at a STOP";
    configure(0);
    start_segment(0, 0, field(0, FIELD_BEATS));
    waited = 0;
    while (u_sink.received < OFFER_AFTER_SYMBOLS) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("%s: %0d symbols after %0d cycles", what, u_sink.received, waited));
        finish_bench();
      end
    end

    // First offer under a low ready
    u_sink.set_ready(READY_RANDOM, 0, 1, 32'h1);
    waited = 0;
    do begin
      @(posedge sample_clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("%s: no symbol offered in %0d cycles", what, waited));
        finish_bench();
      end
    end while (!(m_sym_valid === 1'b1 && m_sym_ready === 1'b0));
    offer_edge = cycle + 1;
    offered = {m_sym_code, m_sym_i, m_sym_q};
    taken_before = u_sink.received;

    change_edge = 0;
    ready_rose = 0;
    watching = 1;
    fork
      begin
        repeat (10) @(posedge clk);
        write_expect(ADDR_CTRL, CTRL_STOP, OKAY, {what, ": STOP"});
        stop_taken = u_axi.address_handshake_cycle;
        stop_answer = answer_edge;
        repeat (8) @(posedge clk);
        datapath_quiet = 1'b1;
        read_expect(ADDR_STATUS, 32'h0, RUNNING, {what, ": STATUS after the STOP"});
        while (cycle < stop_answer + longint'(OFFER_HOLD_CYCLES)) begin
          @(posedge clk);
        end
        watching = 0;
      end
      begin
        while (watching) begin
          @(posedge sample_clk);
          if (change_edge == 0 && (m_sym_valid !== 1'b1 || {m_sym_code, m_sym_i, m_sym_q} !== offered)) begin
            change_edge = cycle;
            changed_valid = m_sym_valid;
            changed_word = {m_sym_code, m_sym_i, m_sym_q};
          end
          ready_rose |= m_sym_ready !== 1'b0;
        end
      end
    join

    $display("[%0t] %s: waiting from edge %0d, STOP taken at edge %0d and answered at edge %0d, ready held low to edge %0d",
             $time, what, offer_edge, stop_taken, stop_answer, cycle);
    if (ready_rose || stop_taken <= offer_edge) begin
      fail($sformatf("%s: the symbol did not wait from before the STOP with m_sym_ready low (ready rose %b)",
                     what, ready_rose));
    end
    if (change_edge != 0) begin
      fail($sformatf("%s: m_sym_valid %b and symbol 0x%06h at edge %0d, %0d edges after the STOP was taken, with m_sym_ready low (offered 0x%06h)",
                     what, changed_valid, changed_word, change_edge,
                     change_edge - stop_taken, offered));
    end

    // The sink takes it, and nothing follows
    u_sink.set_ready(READY_ALWAYS, 100, 1, 0);
    repeat (QUIET_CYCLES) @(posedge clk);
    if (u_sink.received != taken_before + 1) begin
      fail($sformatf("%s: %0d symbols taken once m_sym_ready rose, where the one offered must be taken",
                     what, u_sink.received - taken_before));
    end else if (u_sink.received_word[taken_before] !== offered) begin
      fail($sformatf("%s: symbol 0x%06h taken, 0x%06h was offered", what,
                     u_sink.received_word[taken_before], offered));
    end else begin
      $display("[%0t] %s: symbol %0d (%s) taken after the flush", $time, what, taken_before,
               u_sink.describe(offered));
    end
    read_expect(ADDR_STATUS, 32'h0, RUNNING, {what, ": STATUS after the symbol was taken"});

    @(negedge clk);
    u_source.abandon();
    configure(1);
    start_segment(1, 1, field(1, FIELD_BEATS));
    finish_segment("run after a STOP with a symbol waiting");
  endtask

  task automatic run_stop();
    test_name = {test_name, " stop=", stop_case};
    case (stop_case)
      "start_in_flush": begin
        stall_prepare("stop");
        held_start_stopped();
        stall_prepare("stop");
        held_start_values();
      end
      "offer_through_stop": begin
        stall_prepare("stop");
        offer_through_stop();
      end
      default: fail($sformatf("no stop cases named %s", stop_case));
    endcase
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("[%0t] %s at %0.3f ns", $time, test_name, period_ns);
    case_name = test_name;
    $readmemh(case_file("config"), config_words);

    case (test_name)
      "workload":     run_workload();
      "reset_dp":     run_reset_dp();
      "reset_ctl":    run_reset_ctl();
      "first_access": run_first_access();
      "backpressure": run_backpressure();
      "commit":       run_commit();
      "commit_wrap":  run_commit_wrap();
      "start_pos":    run_start_pos();
      "frame_wrap":   run_frame_wrap();
      "reset_armed":  run_reset_armed();
      "reset_tap":    run_reset_tap();
      "axi_meet":     run_axi_meet();
      default: begin
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    if ($value$plusargs("self_test=%s", self_test_case)) begin
      run_self_test();
    end
    if ($value$plusargs("stall=%s", stall_case)) begin
      run_stall();
    end
    if ($value$plusargs("stop=%s", stop_case)) begin
      run_stop();
    end
    finish_bench();
  end

endmodule
