// ============================================================================
// port_monitor.sv
// Output checks in and after each reset
// ============================================================================

module port_monitor (
  input  logic        sample_clk,
  input  longint      cycle,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        datapath_quiet,
  input  logic        known_check,
  input  logic        s_samp_ready,
  input  logic [9:0]  m_sym_i,
  input  logic [9:0]  m_sym_q,
  input  logic [3:0]  m_sym_code,
  input  logic        m_sym_valid,
  input  logic        m_sym_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  input  logic [7:0]  scan_out
);

  int errors = 0;

  // A reset acts at the second or third rising edge of its own clock after
  // its port falls, and the port's handshakes are low from that edge. They
  // are judged from the third edge on, and so are the resets held low from
  // time zero.
  localparam int RESET_ACT_EDGE = 3;

  localparam logic [11:0] ADDR_CTRL = 12'h004;

  // Edges of each clock since its reset fell
  int dp_reset_edges = 0;
  int ctl_reset_edges = 0;
  bit dp_settled = 0;
  bit ctl_in_reset = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0t] CHECK FAILED (ports): %s", $time, message);
    end
  endtask

  // Outputs are looked at late in each cycle, where they hold what the next
  // edge sees. The control port is looked at in the cycles that end with a
  // ctl_clk edge.
  always @(posedge sample_clk) begin
    dp_settled = rst_n !== 1'b0 || dp_reset_edges >= RESET_ACT_EDGE - 1;
    dp_reset_edges = rst_n === 1'b0 ? dp_reset_edges + 1 : 0;
    check_datapath_ports();
    check_symbol_offer();
    check_start_hold();

    if (cycle % 2 == 0) begin
      ctl_in_reset = ctl_rst_n === 1'b0 && ctl_reset_edges >= RESET_ACT_EDGE - 1;
      ctl_reset_edges = ctl_rst_n === 1'b0 ? ctl_reset_edges + 1 : 0;
      check_control_port();
      follow_start_request();
    end
  end

  // ==========================================================================
  // Datapath ports
  // ==========================================================================

  // datapath_quiet is set from the assertion of rst_n (or a STOP) until the
  // next START is written, which covers the tap clear
  task automatic check_datapath_ports();
    if (dp_settled && (datapath_quiet || !rst_n)) begin
      if (s_samp_ready === 1'b1) begin
        report($sformatf("s_samp_ready high in reset, clearing or stopped (rst_n %b)", rst_n));
      end
    end
    if (dp_settled && !rst_n && m_sym_valid === 1'b1) begin
      report("m_sym_valid high in datapath reset");
    end

    if (known_check) begin
      if ($isunknown({s_samp_ready, m_sym_valid})) begin
        report("s_samp_ready or m_sym_valid unknown after reset");
      end
      if (m_sym_valid === 1'b1 && $isunknown({m_sym_code, m_sym_i, m_sym_q})) begin
        report("symbol unknown while m_sym_valid is high");
      end
      if ($isunknown({m_sym_code, m_sym_i, m_sym_q, scan_out})) begin
        report("m_sym or scan_out bits unknown after reset");
      end
    end
  endtask

  // ==========================================================================
  // Symbol offers
  // ==========================================================================

  // A symbol that the coming edge does not take stays on the port, valid and
  // unchanged, until the sink takes it. A STOP and its flush leave it there,
  // and only the datapath reset may withdraw it. While stopped, no other
  // symbol is offered.
  bit          offer_waiting = 0;
  logic [23:0] offer_word = '0;

  task automatic check_symbol_offer();
    logic [23:0] word;

    word = {m_sym_code, m_sym_i, m_sym_q};
    if (rst_n !== 1'b1) begin
      offer_waiting = 0;
      return;
    end

    if (offer_waiting) begin
      if (m_sym_valid !== 1'b1) begin
        report($sformatf("m_sym_valid fell before m_sym_ready rose, with rst_n high (stopped %b)",
                         datapath_quiet));
      end else if (word !== offer_word) begin
        report($sformatf("symbol changed from 0x%06h to 0x%06h while waiting for m_sym_ready",
                         offer_word, word));
      end
    end else if (dp_settled && datapath_quiet && m_sym_valid === 1'b1) begin
      report($sformatf("symbol 0x%06h offered while stopped or clearing", word));
    end

    offer_waiting = m_sym_valid === 1'b1 && m_sym_ready === 1'b0;
    offer_word = word;
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  task automatic check_control_port();
    if (ctl_in_reset) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
        report("AXI4-Lite ready high while ctl_rst_n is asserted");
      end
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        report("AXI4-Lite response valid while ctl_rst_n is asserted");
      end
    end

    if (known_check) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      s_axi_bresp, s_axi_rresp, s_axi_rdata})) begin
        report("AXI4-Lite output unknown after reset");
      end
    end
  endtask

  // ==========================================================================
  // No beat between a datapath reset and the START after it
  // ==========================================================================

  // From the fall of rst_n, s_samp_ready stays low until a START written
  // after it has been answered OKAY. While that START waits for its answer
  // the datapath may already have acted, so ready is only noted there, and a
  // START answered SLVERR must not have let it rise.
  localparam int START_FREE    = 0;
  localparam int START_HELD    = 1;
  localparam int START_PENDING = 2;

  int start_state = START_FREE;
  bit ready_while_pending = 0;
  bit write_to_ctrl = 0;
  bit write_of_start = 0;

  task automatic check_start_hold();
    if (rst_n === 1'b0) begin
      start_state = START_HELD;
    end
    if (s_samp_ready === 1'b1 && start_state == START_HELD && dp_settled) begin
      report("s_samp_ready high after a datapath reset, before a START was answered");
    end
    if (s_samp_ready === 1'b1 && start_state == START_PENDING) begin
      ready_while_pending = 1;
    end
  endtask

  // Address and data of one write may move on different ctl_clk edges. The
  // slave serves one request at a time, so its response closes the write.
  task automatic follow_start_request();
    if (ctl_rst_n !== 1'b1) begin
      write_to_ctrl = 0;
      write_of_start = 0;
      if (start_state == START_PENDING) begin
        start_state = START_FREE;
      end
      return;
    end

    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      write_to_ctrl = s_axi_awaddr[11:2] == ADDR_CTRL[11:2];
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      write_of_start = s_axi_wdata[0] && !s_axi_wdata[1];
    end
    if (start_state == START_HELD && write_to_ctrl && write_of_start && rst_n === 1'b1) begin
      start_state = START_PENDING;
      ready_while_pending = 0;
    end

    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (start_state == START_PENDING) begin
        if (s_axi_bresp == 2'b00) begin
          start_state = START_FREE;
        end else begin
          start_state = START_HELD;
          if (ready_while_pending) begin
            report("s_samp_ready rose for a START that was answered SLVERR");
          end
        end
      end
      write_to_ctrl = 0;
      write_of_start = 0;
    end
  endtask

endmodule
