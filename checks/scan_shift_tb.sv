// ============================================================================
// scan_shift_tb.sv
// Scan shift of every chain of the eqic netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_shift_counts.svh"

    // Shift mode clocks both domains at 20 MHz, rising together
    localparam real HALF_PERIOD = 25.0;

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;

    always begin
        #(HALF_PERIOD);
        clk = ~clk;
        ctl_clk = ~ctl_clk;
    end

    // ========================================================================
    // Device
    // ========================================================================

    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        m_sym_valid;
    logic [9:0]  m_sym_i;
    logic [9:0]  m_sym_q;
    logic [3:0]  m_sym_code;
    logic        s_samp_ready;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;

    eqic u_eqic (
        .clk           (clk),
        .ctl_clk       (ctl_clk),
        .rst_n         (1'b1),
        .ctl_rst_n     (1'b1),
        .s_samp_data   (64'd0),
        .s_samp_valid  (1'b0),
        .s_samp_ready  (s_samp_ready),
        .m_sym_i       (m_sym_i),
        .m_sym_q       (m_sym_q),
        .m_sym_code    (m_sym_code),
        .m_sym_valid   (m_sym_valid),
        .m_sym_ready   (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // One word per shift cycle: scan_in, expected scan_out, compare mask
    logic [23:0] vectors [CYCLES];
    int          mismatches [8];
    int          unknown [8];
    int          first_mismatch [8];
    int          compared [8];

    initial begin
        $readmemh("scan_shift_vectors.hex", vectors);
        for (int chain = 0; chain < 8; chain++) begin
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_mismatch[chain] = -1;
            compared[chain] = 0;
        end

        // scan_out is read before each rising edge, and scan_in changes then
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < 8; chain++) begin
                if (vectors[cycle][chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== vectors[cycle][8 + chain]) begin
                        mismatches[chain]++;
                        if ($isunknown(scan_out[chain])) begin
                            unknown[chain]++;
                        end
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = cycle;
                        end
                    end
                end
            end
            scan_in = vectors[cycle][23:16];
        end

        for (int chain = 0; chain < 8; chain++) begin
            $display("chain %0d: compared %0d mismatches %0d unknown %0d first %0d", chain,
                     compared[chain], mismatches[chain], unknown[chain], first_mismatch[chain]);
        end
        $display("scan shift done after %0d cycles", CYCLES);
        $finish;
    end

endmodule
