// ============================================================================
// reset_x_tb.sv
// Four-state run: unknown values at the ports after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_HALF = 3.635;

    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] STATUS      = 12'h008;
    localparam logic [11:0] START_POS   = 12'h010;
    localparam logic [11:0] STEP_EXP    = 12'h020;
    localparam logic [11:0] PILOT_AMP   = 12'h024;
    localparam logic [11:0] SRV_X_FRAME = 12'h028;
    localparam logic [11:0] SRV_X_LOAD  = 12'h02c;
    localparam logic [11:0] SRV_Y_LOAD  = 12'h030;
    localparam logic [11:0] NB_X_FRAME  = 12'h034;
    localparam logic [11:0] NB_X_LOAD   = 12'h038;
    localparam logic [11:0] NB_Y_LOAD   = 12'h03c;
    localparam logic [11:0] NB_POS      = 12'h040;
    localparam logic [11:0] NB_MASK     = 12'h044;
    localparam logic [11:0] TAP_ADDR    = 12'h080;
    localparam logic [11:0] TAP_DATA    = 12'h084;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // ctl_clk rises in the same step as every other rise of clk
    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic rst_n;
    logic ctl_rst_n;
    int   cycle = 0;

    initial begin
        forever begin
            #(CLK_HALF);
            clk = ~clk;
            if (clk) begin
                ctl_clk = ~ctl_clk;
                cycle++;
            end
        end
    end

    // ========================================================================
    // Device
    // ========================================================================

    logic [63:0] s_samp_data = '0;
    logic        s_samp_valid = 1'b0;
    logic        s_samp_ready;
    logic [9:0]  m_sym_i;
    logic [9:0]  m_sym_q;
    logic [3:0]  m_sym_code;
    logic        m_sym_valid;
    logic        m_sym_ready = 1'b1;
    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b1;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b1;
    logic [7:0]  scan_out;

    eqic u_eqic (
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
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (4'hf),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Unknown values at the ports
    // ========================================================================

    logic checking = 1'b0;
    int   faults = 0;
    int   clk_checks = 0;
    int   ctl_checks = 0;
    int   symbols = 0;
    int   beats = 0;
    int   read_responses = 0;
    int   write_responses = 0;

    task automatic summary();
        $display("checked %0d clk and %0d ctl_clk edges: %0d beats, %0d symbols, %0d read and %0d write responses",
                 clk_checks, ctl_checks, beats, symbols, read_responses, write_responses);
        $display("unknown values %0d", faults);
    endtask

    // The run stops early once the first faults are shown
    task automatic fault(input string text);
        faults++;
        if (faults <= 20) begin
            $display("X at cycle %0d: %s", cycle, text);
        end
        if (faults == 1000) begin
            summary();
            $finish;
        end
    endtask

    // Outputs are sampled at the falling edge, half a cycle after they change
    always @(negedge clk) begin
        if (checking) begin
            clk_checks++;
            if ($isunknown(s_samp_ready)) fault("s_samp_ready");
            if ($isunknown(m_sym_valid)) fault("m_sym_valid");
            if (m_sym_valid === 1'b1 && $isunknown({m_sym_i, m_sym_q, m_sym_code})) begin
                fault("m_sym_i, m_sym_q or m_sym_code while m_sym_valid");
            end
            if (m_sym_valid === 1'b1 && m_sym_ready) symbols++;
            if (s_samp_valid && s_samp_ready === 1'b1) beats++;
        end
    end

    always @(negedge ctl_clk) begin
        if (checking) begin
            ctl_checks++;
            if ($isunknown(awready)) fault("s_axi_awready");
            if ($isunknown(wready)) fault("s_axi_wready");
            if ($isunknown(bvalid)) fault("s_axi_bvalid");
            if ($isunknown(arready)) fault("s_axi_arready");
            if ($isunknown(rvalid)) fault("s_axi_rvalid");
            if (bvalid === 1'b1 && $isunknown(bresp)) fault("s_axi_bresp while s_axi_bvalid");
            if (rvalid === 1'b1 && $isunknown({rresp, rdata})) fault("s_axi_rresp or s_axi_rdata while s_axi_rvalid");
            if (bvalid === 1'b1) write_responses++;
            if (rvalid === 1'b1) read_responses++;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Inputs change after a falling ctl_clk edge
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge ctl_clk);
        awaddr = address;
        awvalid = 1'b1;
        wdata = data;
        wvalid = 1'b1;
        waited = 0;
        while (awvalid || wvalid) begin
            @(posedge ctl_clk);
            if (awready === 1'b1) awvalid <= 1'b0;
            if (wready === 1'b1) wvalid <= 1'b0;
            @(negedge ctl_clk);
            waited++;
            if (waited > 2000) begin
                fault("write address or data never taken");
                awvalid = 1'b0;
                wvalid = 1'b0;
            end
        end
        waited = 0;
        while (bvalid !== 1'b1 && waited < 2000) begin
            @(negedge ctl_clk);
            waited++;
        end
        if (waited >= 2000) fault("no write response");
        @(negedge ctl_clk);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        @(negedge ctl_clk);
        araddr = address;
        arvalid = 1'b1;
        waited = 0;
        while (arvalid) begin
            @(posedge ctl_clk);
            if (arready === 1'b1) arvalid <= 1'b0;
            @(negedge ctl_clk);
            waited++;
            if (waited > 2000) begin
                fault("read address never taken");
                arvalid = 1'b0;
            end
        end
        waited = 0;
        while (rvalid !== 1'b1 && waited < 2000) begin
            @(negedge ctl_clk);
            waited++;
        end
        if (waited >= 2000) fault("no read response");
        data = rdata;
        @(negedge ctl_clk);
    endtask

    task automatic wait_ready();
        logic [31:0] status;
        for (int poll = 0; poll < 200; poll++) begin
            axi_read(STATUS, status);
            if (status[5] === 1'b0) return;
        end
        fault("DP_IN_RESET never cleared");
    endtask

    task automatic configure_and_start();
        axi_write(START_POS, 32'd0);
        axi_write(STEP_EXP, 32'd4);
        axi_write(PILOT_AMP, 32'd300);
        axi_write(SRV_X_FRAME, 32'h00001);
        axi_write(SRV_X_LOAD, 32'h00001);
        axi_write(SRV_Y_LOAD, 32'h3ffff);
        axi_write(NB_X_FRAME, 32'h0a5a5);
        axi_write(NB_X_LOAD, 32'h0a5a5);
        axi_write(NB_Y_LOAD, 32'h3ffff);
        axi_write(NB_POS, 32'd0);
        axi_write(NB_MASK, 32'h0f0f);
        // Equalizer tap 8 at unit gain, and a few neighbor taps of bank 0
        axi_write(TAP_ADDR, 32'd8);
        axi_write(TAP_DATA, {16'd8192, 16'd0});
        axi_write(TAP_ADDR, 32'd64);
        for (int tap = 0; tap < 8; tap++) begin
            axi_write(TAP_DATA, {16'(1024 * tap - 3000), 16'(700 - 200 * tap)});
        end
        axi_write(CTRL, 32'd1);
    endtask

    // Samples are always offered once the run starts, from a fixed generator
    logic        streaming = 1'b0;
    logic [63:0] generator = 64'h1234_5678_9abc_def1;

    always @(posedge clk) begin
        if (s_samp_valid && s_samp_ready === 1'b1) begin
            generator = {generator[62:0], generator[63] ^ generator[62] ^ generator[60] ^ generator[59]};
            s_samp_data <= generator;
        end
        s_samp_valid <= streaming;
        m_sym_ready <= generator[5] | generator[9];
    end

    task automatic wait_symbols(input int count);
        int target;
        target = symbols + count;
        while (symbols < target && cycle < 400000) @(posedge clk);
        if (symbols < target) fault($sformatf("only %0d symbols came", symbols));
    endtask

    logic [31:0] value;

    initial begin
        #1;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        // Each reset acts at the third edge of its own clock at the latest
        repeat (3) @(posedge ctl_clk);
        checking = 1'b1;
        repeat (16) @(posedge clk);
        @(negedge clk);
        ctl_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("cycle %0d: both resets released", cycle);

        wait_ready();
        configure_and_start();
        streaming = 1'b1;
        wait_symbols(45);
        $display("cycle %0d: %0d symbols after the first start", cycle, symbols);

        // Datapath reset alone in mid-traffic
        @(negedge clk);
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready();
        configure_and_start();
        wait_symbols(30);
        $display("cycle %0d: %0d symbols after the datapath reset", cycle, symbols);

        // Control reset alone in mid-traffic
        @(negedge ctl_clk);
        ctl_rst_n = 1'b0;
        repeat (5) @(posedge ctl_clk);
        @(negedge ctl_clk);
        ctl_rst_n = 1'b1;
        axi_read(12'h000, value);
        axi_read(STATUS, value);
        wait_symbols(15);
        $display("cycle %0d: %0d symbols after the control reset", cycle, symbols);

        summary();
        $finish;
    end

    initial begin
        #(5ms);
        $display("time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
