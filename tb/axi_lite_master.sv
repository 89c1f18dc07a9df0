// ============================================================================
// axi_lite_master.sv
// AXI4-Lite master and response checker for the testbench
// ============================================================================

module axi_lite_master (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        sample_clk,
  input  longint      cycle,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  localparam int TIMEOUT_CYCLES = 3000;

  // Write orders
  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  int     errors = 0;
  int     data_handshakes = 0;
  longint address_handshake_cycle = 0;

  // The master is reset with the slave. A fall of ctl_rst_n lowers every
  // valid and ready at once, and the access in progress then gives up,
  // with abandoned set and an unknown response.
  int     resets_seen = 0;
  bit     abandoned = 0;

  // Handshakes that the coming ctl_clk edge takes, sampled late in the cycle
  // before it. Inputs change only at falling edges of clk, away from both
  // clock edges, because a process resumed by a clock edge may already see
  // the values that the edge produced.
  bit          aw_fire = 0;
  bit          w_fire = 0;
  bit          b_fire = 0;
  bit          ar_fire = 0;
  bit          r_fire = 0;
  logic [1:0]  b_response = '0;
  logic [31:0] r_data = '0;
  logic [1:0]  r_response = '0;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // Drives happen at a falling edge of clk. A call while clk is low is
  // already there, which lets an access start in the first cycle after a
  // reset released at a falling edge.
  task automatic align();
    if (clk) begin
      @(negedge clk);
    end
  endtask

  // Waits past the next ctl_clk edge to the falling edge of clk after it,
  // leaving in the fire bits what the edge took
  task automatic next_edge();
    do begin
      @(posedge sample_clk);
    end while (cycle % 2 != 0);
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;
    b_response = s_axi_bresp;
    r_data = s_axi_rdata;
    r_response = s_axi_rresp;
    if (w_fire) begin
      data_handshakes++;
    end
    if (aw_fire || ar_fire) begin
      address_handshake_cycle = cycle + 1;
    end
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  always @(negedge ctl_rst_n) begin
    resets_seen++;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  end

  // The drop is repeated here, because an access may have driven a valid
  // again at the falling edge of the reset itself
  task automatic give_up(output logic [1:0] response);
    abandoned = 1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    response = 2'bxx;
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] CHECK FAILED (AXI): %s", $time, message);
    end
  endtask

  task automatic expire(input string what);
    $display("[%0t] CHECK FAILED (AXI): no %s within %0d ctl_clk cycles", $time, what, TIMEOUT_CYCLES);
    $display("BENCH FAIL: AXI4-Lite handshake timed out");
    $finish;
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  // Drives the address and data channels in the given order, then takes the
  // response after holding bready low for response_delay cycles. The first
  // valid is driven at once, so a call at a reset release offers the access
  // in the first cycle after it.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input int order,
                       input int response_delay, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    int resets;

    align();
    resets = resets_seen;
    abandoned = 0;
    if (order != ORDER_DATA_FIRST) begin
      s_axi_awaddr <= address;
      s_axi_awvalid <= 1'b1;
    end
    if (order != ORDER_ADDRESS_FIRST) begin
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1'b1;
    end

    while (!(address_done && data_done)) begin
      next_edge();
      if (resets_seen != resets) begin
        give_up(response);
        return;
      end
      if (aw_fire) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (w_fire) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (order == ORDER_ADDRESS_FIRST && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hF;
        s_axi_wvalid <= 1'b1;
      end
      if (order == ORDER_DATA_FIRST && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        expire($sformatf("write handshake at 0x%03h", address));
      end
    end

    take_write_response(response_delay, resets, response);
  endtask

  task automatic take_write_response(input int response_delay, input int resets,
                                     output logic [1:0] response);
    int waited = 0;

    repeat (response_delay) next_edge();
    if (resets_seen != resets) begin
      give_up(response);
      return;
    end
    s_axi_bready <= 1'b1;
    do begin
      next_edge();
      if (resets_seen != resets) begin
        give_up(response);
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        expire("write response");
      end
    end while (!b_fire);
    response = b_response;
    s_axi_bready <= 1'b0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [11:0] address, input int response_delay,
                      output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    int resets;

    align();
    resets = resets_seen;
    abandoned = 0;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      next_edge();
      if (resets_seen != resets) begin
        give_up(response);
        data = 'x;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        expire($sformatf("read address handshake at 0x%03h", address));
      end
    end while (!ar_fire);
    s_axi_arvalid <= 1'b0;

    take_read_response(response_delay, resets, data, response);
  endtask

  task automatic take_read_response(input int response_delay, input int resets,
                                    output logic [31:0] data, output logic [1:0] response);
    int waited = 0;

    repeat (response_delay) next_edge();
    if (resets_seen != resets) begin
      give_up(response);
      data = 'x;
      return;
    end
    s_axi_rready <= 1'b1;
    do begin
      next_edge();
      if (resets_seen != resets) begin
        give_up(response);
        data = 'x;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        expire("read response");
      end
    end while (!r_fire);
    data = r_data;
    response = r_response;
    s_axi_rready <= 1'b0;
  endtask

  // ==========================================================================
  // Write and read offered in the same cycle
  // ==========================================================================

  task automatic write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [31:0] read_data,
                            output logic [1:0] read_response);
    bit write_answered = 0;
    bit read_answered = 0;
    int waited = 0;

    align();
    s_axi_awaddr <= write_address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= write_data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= read_address;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;

    while (!(write_answered && read_answered)) begin
      next_edge();
      if (aw_fire) begin
        s_axi_awvalid <= 1'b0;
      end
      if (w_fire) begin
        s_axi_wvalid <= 1'b0;
      end
      if (ar_fire) begin
        s_axi_arvalid <= 1'b0;
      end
      if (b_fire && !write_answered) begin
        write_answered = 1;
        write_response = b_response;
        s_axi_bready <= 1'b0;
      end
      if (r_fire && !read_answered) begin
        read_answered = 1;
        read_data = r_data;
        read_response = r_response;
        s_axi_rready <= 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        expire("answer to a write and read offered together");
      end
    end
  endtask

  // ==========================================================================
  // Response channel rules
  // ==========================================================================

  logic        b_held;
  logic [1:0]  b_held_response;
  logic        r_held;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_response;
  int          writes_unanswered;
  int          reads_unanswered;

  initial begin
    b_held = 1'b0;
    r_held = 1'b0;
    writes_unanswered = 0;
    reads_unanswered = 0;
  end

  // Evaluated late in each clk cycle that ends with a ctl_clk edge
  always @(posedge sample_clk) begin
    if (cycle % 2 == 0) begin
      if (!ctl_rst_n) begin
        writes_unanswered <= 0;
        reads_unanswered <= 0;
      end else begin
        check_responses();
        writes_unanswered <= writes_unanswered + int'(s_axi_awvalid && s_axi_awready)
                                               - int'(s_axi_bvalid && s_axi_bready);
        reads_unanswered <= reads_unanswered + int'(s_axi_arvalid && s_axi_arready)
                                             - int'(s_axi_rvalid && s_axi_rready);
      end
      b_held <= s_axi_bvalid && !s_axi_bready && ctl_rst_n;
      b_held_response <= s_axi_bresp;
      r_held <= s_axi_rvalid && !s_axi_rready && ctl_rst_n;
      r_held_data <= s_axi_rdata;
      r_held_response <= s_axi_rresp;
    end
  end

  task automatic check_responses();
    if (b_held && !s_axi_bvalid) begin
      report("bvalid dropped before bready");
    end
    if (b_held && s_axi_bvalid && s_axi_bresp != b_held_response) begin
      report("bresp changed while waiting for bready");
    end
    if (r_held && !s_axi_rvalid) begin
      report("rvalid dropped before rready");
    end
    if (r_held && s_axi_rvalid && (s_axi_rdata != r_held_data || s_axi_rresp != r_held_response)) begin
      report("read data changed while waiting for rready");
    end
    if (s_axi_bvalid && writes_unanswered == 0) begin
      report("bvalid with no write address accepted");
    end
    if (s_axi_rvalid && reads_unanswered == 0) begin
      report("rvalid with no read address accepted");
    end
    if (s_axi_bvalid && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10) begin
      report($sformatf("bresp %0d is neither OKAY nor SLVERR", s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rresp != 2'b10) begin
      report($sformatf("rresp %0d is neither OKAY nor SLVERR", s_axi_rresp));
    end
  endtask

endmodule
