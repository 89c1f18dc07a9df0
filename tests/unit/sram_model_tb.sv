// ============================================================================
// sram_model_tb.sv
// Traffic, rule breaches and faults for the SRAM models
// ============================================================================

`timescale 1ns/1ps

module sram_model_tb;

  localparam int TWO_WORDS = 256;
  localparam int ONE_WORDS = 64;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Two-port 256x32
  // ==========================================================================

  logic        a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_dly;
  logic [7:0]  a_addr, a_bist_addr;
  logic [31:0] a_din, a_bm, a_bist_din, a_bist_bm, a_dout;
  logic        b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [7:0]  b_addr, b_bist_addr;
  logic [31:0] b_din, b_bm, b_bist_din, b_bist_bm, b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_two (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (a_dly),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // ==========================================================================
  // Single-port 64x64
  // ==========================================================================

  logic        p_men, p_wen, p_ren, p_bist_en, p_bist_men, p_bist_wen, p_bist_ren;
  logic [5:0]  p_addr, p_bist_addr;
  logic [63:0] p_din, p_bm, p_bist_din, p_bist_bm, p_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_one (
    .A_CLK       (clk),
    .A_MEN       (p_men),
    .A_WEN       (p_wen),
    .A_REN       (p_ren),
    .A_ADDR      (p_addr),
    .A_DIN       (p_din),
    .A_DLY       (1'b1),
    .A_DOUT      (p_dout),
    .A_BM        (p_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (p_bist_en),
    .A_BIST_MEN  (p_bist_men),
    .A_BIST_WEN  (p_bist_wen),
    .A_BIST_REN  (p_bist_ren),
    .A_BIST_ADDR (p_bist_addr),
    .A_BIST_DIN  (p_bist_din),
    .A_BIST_BM   (p_bist_bm)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned random_state = 1;
  int          failures = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic all_idle();
    {a_men, a_wen, a_ren, a_bist_men, a_bist_wen, a_bist_ren} = '0;
    {b_men, b_wen, b_ren, b_bist_men, b_bist_wen, b_bist_ren} = '0;
    {p_men, p_wen, p_ren, p_bist_men, p_bist_wen, p_bist_ren} = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // One random operation on each port: idle, read, write or write-through,
  // on the port that BIST_EN selects, with the other port's pins random too
  task automatic random_cycle();
    int unsigned choice;

    all_idle();
    {a_addr, a_bist_addr, b_addr, b_bist_addr} = {next_random(), next_random()};
    {a_din, a_bist_din} = {next_random(), next_random()};
    {b_din, b_bist_din} = {next_random(), next_random()};
    {a_bm, a_bist_bm} = {next_random(), next_random()};
    {b_bm, b_bist_bm} = {next_random(), next_random()};
    {p_din, p_bist_din} = {next_random(), next_random(), next_random(), next_random()};
    {p_bm, p_bist_bm} = {next_random(), next_random(), next_random(), next_random()};
    {p_addr, p_bist_addr} = 12'(next_random());

    choice = next_random();
    if (a_bist_en) begin
      {a_bist_men, a_bist_wen, a_bist_ren} = 3'(choice);
      {a_men, a_wen, a_ren} = 3'(choice >> 3);
    end else begin
      {a_men, a_wen, a_ren} = 3'(choice);
      {a_bist_men, a_bist_wen, a_bist_ren} = 3'(choice >> 3);
    end
    if (b_bist_en) begin
      {b_bist_men, b_bist_wen, b_bist_ren} = 3'(choice >> 6);
    end else begin
      {b_men, b_wen, b_ren} = 3'(choice >> 6);
    end
    if (p_bist_en) begin
      {p_bist_men, p_bist_wen, p_bist_ren} = 3'(choice >> 9);
      {p_men, p_wen, p_ren} = 3'(choice >> 12);
    end else begin
      {p_men, p_wen, p_ren} = 3'(choice >> 9);
      {p_bist_men, p_bist_wen, p_bist_ren} = 3'(choice >> 12);
    end

    // No write on one port of the two-port macro and read on the other at
    // one address
    if ((a_bist_en ? a_bist_addr : a_addr) == (b_bist_en ? b_bist_addr : b_addr)) begin
      if (b_bist_en) begin
        b_bist_men = 1'b0;
      end else begin
        b_men = 1'b0;
      end
    end
  endtask

  // Moves BIST_EN of every port to a random value, with an idle cycle on each
  // side
  task automatic switch_ports();
    all_idle();
    step();
    {a_bist_en, b_bist_en, p_bist_en} = 3'(next_random());
    step();
  endtask

  // Every word of both macros gets a known value, so that the kit's model and
  // the own one start alike
  task automatic fill();
    all_idle();
    {a_bm, a_bist_bm, b_bm, b_bist_bm} = '1;
    {p_bm, p_bist_bm} = '1;
    for (int word = 0; word < TWO_WORDS; word++) begin
      {a_men, a_wen} = 2'b11;
      a_addr = 8'(word);
      a_din = next_random();
      p_men = word < ONE_WORDS;
      p_wen = 1'b1;
      p_addr = 6'(word);
      p_din = {next_random(), next_random()};
      step();
    end
    all_idle();
    {a_men, a_ren, b_men, b_ren, p_men, p_ren} = '1;
    step();
    all_idle();
    step();
  endtask

  // ==========================================================================
  // Faults
  // ==========================================================================

  task automatic expect_word(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: read 0x%0h, expected 0x%0h", what, got, expected);
    end
  endtask

  task automatic one_write(input int address, input logic [63:0] data);
    all_idle();
    {p_men, p_wen, p_addr, p_din, p_bm} = {2'b11, 6'(address), data, 64'('1)};
    step();
    all_idle();
  endtask

  task automatic one_read(input int address, output logic [63:0] data);
    all_idle();
    {p_men, p_ren, p_addr} = {2'b11, 6'(address)};
    step();
    all_idle();
    data = p_dout;
  endtask

  // +sram_fault on u_one: stuck cell 3.0 at 1, cell 10.2 rising inverting
  // cell 20.7, or address 30 reaching word 40
  task automatic fault_checks(input string form);
    logic [63:0] data;

    case (form)
      "stuck": begin
        one_write(3, 64'h0);
        one_read(3, data);
        expect_word("stuck cell 3.0", data, 64'h1);
      end
      "coupling": begin
        one_write(20, 64'h0);
        one_write(10, 64'h0);
        one_write(10, 64'h4);
        one_read(20, data);
        expect_word("victim 20.7 after the aggressor rose", data, 64'h80);
        one_write(10, 64'h0);
        one_read(20, data);
        expect_word("victim 20.7 after the aggressor fell", data, 64'h80);
      end
      "alias": begin
        one_write(40, 64'h1111);
        one_write(30, 64'h2222);
        one_read(40, data);
        expect_word("word 40 after a write to address 30", data, 64'h2222);
      end
      default: begin
        failures++;
        $display("FAIL no fault check %s", form);
      end
    endcase
  endtask

  // ==========================================================================
  // Rule breaches that the own models must report
  // ==========================================================================

  task automatic breach(input string form);
    all_idle();
    step();
    case (form)
      "bist_en": begin
        {p_men, p_ren, p_addr} = {2'b11, 6'd5};
        p_bist_en = 1'b1;
        step();
      end
      "same_address": begin
        {a_men, a_wen, a_addr, a_din} = {2'b11, 8'd9, 32'h5};
        {b_men, b_ren, b_addr} = {2'b11, 8'd9};
        step();
      end
      "scan": begin
        sram_model_pkg::scan_mode = 1'b1;
        {p_men, p_ren, p_addr} = {2'b11, 6'd5};
        step();
      end
      "dly": begin
        a_dly = 1'b0;
        step();
      end
      default: begin
        failures++;
        $display("FAIL no breach %s", form);
      end
    endcase
    all_idle();
    step();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string form;
    int    cycles;

    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    a_dly = 1'b1;
    {a_bist_en, b_bist_en, p_bist_en} = '0;
    all_idle();
    step();
    fill();

    if ($value$plusargs("fault_check=%s", form)) begin
      fault_checks(form);
    end else if ($value$plusargs("breach=%s", form)) begin
      breach(form);
    end else begin
      // Compared between builds: DOUT of every port after every edge
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (next_random() % 50 == 0) begin
          switch_ports();
        end
        random_cycle();
        step();
        $display("%0d %h %h %h", cycle, a_dout, b_dout, p_dout);
      end
    end
    all_idle();
    step();
    $display("sram_model_tb: %0d failures", failures);
    $finish;
  end

endmodule
