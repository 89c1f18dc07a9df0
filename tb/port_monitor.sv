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
  input  logic        s_axi_awready,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  input  logic [7:0]  scan_out
);

  int errors = 0;

  // Outputs are judged from the fourth clk edge on, after two edges of each
  // clock, once the resets held low from the start have acted on every
  // register through its reset synchronizer
  localparam longint FIRST_JUDGED_CYCLE = 4;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0t] CHECK FAILED (ports): %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Datapath ports
  // ==========================================================================

  // datapath_quiet is set from the assertion of rst_n (or a STOP) until the
  // next START is written, which covers the tap clear. Outputs are looked at
  // late in each cycle, where they hold what the next edge sees.
  always @(posedge sample_clk) begin
    if (cycle >= FIRST_JUDGED_CYCLE && (datapath_quiet || !rst_n)) begin
      if (s_samp_ready === 1'b1) begin
        report($sformatf("s_samp_ready high in reset, clearing or stopped (rst_n %b)", rst_n));
      end
      if (m_sym_valid === 1'b1) begin
        report($sformatf("m_sym_valid high in reset, clearing or stopped (rst_n %b)", rst_n));
      end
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
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  always @(posedge sample_clk) begin
    if (cycle >= FIRST_JUDGED_CYCLE && cycle % 2 == 0 && !ctl_rst_n) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
        report("AXI4-Lite ready high while ctl_rst_n is asserted");
      end
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        report("AXI4-Lite response valid while ctl_rst_n is asserted");
      end
    end

    if (cycle % 2 == 0 && known_check) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      s_axi_bresp, s_axi_rresp, s_axi_rdata})) begin
        report("AXI4-Lite output unknown after reset");
      end
    end
  end

endmodule
