// ============================================================================
// core_eqic_tb.sv
// Top-level run of one model scenario with internal traces
// ============================================================================

`timescale 1ns / 1ps

module core_eqic_tb;

    `include "core_eqic_counts.svh"

    localparam real CLK_HALF = 3.635;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctl_rst_n = 1'b0;
    int   cycle = 0;

    // Both clocks change in one process, so that ctl_clk rises in the same
    // step as every other rise of clk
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
    logic        m_sym_ready;
    logic [11:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic        wvalid;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready;
    logic [7:0]  scan_out;

    eqic #(
        .LANES (LANES)
    ) u_eqic (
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
    // Stimulus
    // ========================================================================

    logic [63:0] beats [BEATS];
    int          beat_index = 0;
    int          beat_limit = 0;
    int          symbols = 0;
    int          errors = 0;
    int          trace_file;
    int          first_beat_cycle = -1;
    int          last_beat_cycle = 0;
    int          commands_done = 0;
    int          loop_cycles = 0;
    logic        finished = 1'b0;
    logic [6:0]  tap_address = '0;
    logic        equalizer_access = 1'b0;

    localparam logic [11:0] TAP_ADDR = 12'h080;
    localparam logic [11:0] TAP_DATA = 12'h084;

    // Inputs change after a falling ctl_clk edge, and ready is sampled there
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        logic address_done;
        logic data_done;
        @(negedge ctl_clk);
        awaddr = address;
        awvalid = 1'b1;
        wdata = data;
        wvalid = 1'b1;
        bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            address_done = address_done || awready;
            data_done = data_done || wready;
            @(negedge ctl_clk);
            if (address_done) awvalid = 1'b0;
            if (data_done) wvalid = 1'b0;
        end
        while (!bvalid) @(negedge ctl_clk);
        if (bresp != 2'd0) begin
            $display("write 0x%03x refused", address);
            errors++;
        end
        @(negedge ctl_clk);
        bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge ctl_clk);
        araddr = address;
        arvalid = 1'b1;
        while (!arready) @(negedge ctl_clk);
        @(negedge ctl_clk);
        arvalid = 1'b0;
        while (!rvalid) @(negedge ctl_clk);
        data = rdata;
        if (rresp != 2'd0) begin
            $display("read 0x%03x refused", address);
            errors++;
        end
        @(negedge ctl_clk);
    endtask

    // Commands: 0 address data is a register write, 1 count lets that many
    // beats through and waits for them, 2 count waits that many cycles, 3
    // count holds the datapath reset for that many cycles in mid-traffic, 4
    // address reads a register, 5 count lets beats through without waiting
    initial begin
        int command_file;
        int kind;
        int first;
        int second;
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b1;
        m_sym_ready = 1'b1;
        $readmemh("beats.hex", beats);
        trace_file = $fopen("trace.txt", "w");
        command_file = $fopen("commands.txt", "r");

        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        repeat (120) @(posedge clk);

        while ($fscanf(command_file, "%d %h %h", kind, first, second) == 3) begin
            if (kind == 0) begin
                equalizer_access = first == TAP_DATA && tap_address < 7'd64;
                axi_write(12'(first), 32'(second));
                equalizer_access = 1'b0;
                if (first == TAP_ADDR) tap_address = 7'(second);
                if (first == TAP_DATA) tap_address++;
            end else if (kind == 1) begin
                beat_limit = beat_limit + second;
                wait (beat_index == beat_limit);
            end else if (kind == 5) begin
                beat_limit = beat_limit + second;
            end else if (kind == 4) begin
                logic [31:0] data;
                equalizer_access = first == TAP_DATA && tap_address < 7'd64;
                axi_read(12'(first), data);
                equalizer_access = 1'b0;
                if (first == TAP_DATA) tap_address++;
                $fdisplay(trace_file, "read %0d %0d", first, data);
            end else if (kind == 2) begin
                repeat (second) @(posedge clk);
            end else begin
                beat_limit = beat_index;
                @(negedge clk);
                rst_n = 1'b0;
                repeat (second) @(negedge clk);
                rst_n = 1'b1;
                repeat (100) @(negedge clk);
            end
            commands_done++;
        end
        repeat (4000) @(posedge clk);
        finished = 1'b1;
    end

    // Beats back to back, as fast as the port takes them
    always @(posedge clk) begin
        if (s_samp_valid && s_samp_ready) begin
            if (first_beat_cycle < 0) begin
                first_beat_cycle = cycle;
            end
            last_beat_cycle = cycle;
            beat_index = beat_index + 1;
        end
        if (beat_index < beat_limit) begin
            s_samp_valid <= 1'b1;
            s_samp_data <= beats[beat_index];
        end else begin
            s_samp_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Results
    // ========================================================================

    always @(posedge clk) begin
        if (u_eqic.start_run) begin
            $fdisplay(trace_file, "run");
        end
        if (m_sym_valid && m_sym_ready) begin
            $fdisplay(trace_file, "symbol %0d %0d %0d", m_sym_code, $signed(m_sym_i), $signed(m_sym_q));
            symbols++;
        end
        if (u_eqic.result_valid) begin
            $fdisplay(trace_file, "%0d %0d %0d %0d %0d", u_eqic.result_kind, u_eqic.result_stream,
                      u_eqic.result_chip_b, $signed(u_eqic.result[23:12]), $signed(u_eqic.result[11:0]));
        end
        if (u_eqic.commit_taken || u_eqic.commit_done || u_eqic.boundary_missed) begin
            $display("cycle %0d: commit taken %0d done %0d boundary missed %0d, frame %0d", cycle,
                     u_eqic.commit_taken, u_eqic.commit_done, u_eqic.boundary_missed, u_eqic.frame_q);
        end
        if (u_eqic.u_frame_sequencer.loop_running_q && u_eqic.u_frame_sequencer.loop_write
            && loop_cycles == 0) begin
            loop_cycles = u_eqic.u_frame_sequencer.loop_count_q;
            $display("update loop %0d cycles", loop_cycles);
        end
        if (u_eqic.u_lms_error.y_valid) begin
            $fdisplay(trace_file, "errorin %0d %0d %0d %0d", u_eqic.error_code_zi_q, u_eqic.error_code_zq_q,
                      u_eqic.pilot_amp_q, u_eqic.step_exp_q);
        end
        if (u_eqic.u_lms_error.power_done_q && u_eqic.frame_equalizer_q) begin
            $fdisplay(trace_file, "power %0d", u_eqic.u_lms_error.power_q);
        end
    end

    // ========================================================================
    // Frame rate
    // ========================================================================

    // With the sink ready, a frame whose beats are in the port starts as soon
    // as the frame before ends (interface description, section 1.1), and a
    // frame lasts ceil(320 / LANES) cycles (specification, section 3). An
    // interval is therefore checked only when the source offered a beat in
    // every one of its cycles. At five and seven lanes an equalizer tap access
    // holds the next frame start even while beats wait (specification,
    // section 3.5), so intervals that overlap one are left out there.
    localparam int FRAME = (320 + LANES - 1) / LANES;

    logic frame_check = 1'b0;
    int   previous_start = -1;
    logic interval_open = 1'b0;
    int   intervals_checked = 0;
    int   intervals_over = 0;
    int   worst_interval = 0;
    int   worst_frame = 0;
    int   worst_cycle = 0;

    initial frame_check = $test$plusargs("frame_check");

    always @(posedge clk) begin
        if (!u_eqic.running_q || u_eqic.start_run) begin
            previous_start = -1;
        end else begin
            if (!s_samp_valid || (LANES != 6 && equalizer_access)) begin
                interval_open = 1'b0;
            end

            if (u_eqic.frame_go) begin
                if (previous_start >= 0 && interval_open) begin
                    int interval;
                    interval = cycle - previous_start;
                    intervals_checked++;
                    if (interval > worst_interval) begin
                        worst_interval = interval;
                        worst_frame = u_eqic.frame_q;
                        worst_cycle = cycle;
                    end
                    if (interval > FRAME) begin
                        intervals_over++;
                        if (frame_check && intervals_over <= 5) begin
                            $display("frame %0d started %0d cycles after the frame before, at cycle %0d",
                                     u_eqic.frame_q, interval, cycle);
                        end
                    end
                end
                previous_start = cycle;
                interval_open = 1'b1;
            end
        end
    end

    // ========================================================================
    // Symbol latency
    // ========================================================================

    // Code k of the serving block that ends at chip n is due at edge A + bound
    // + k, A the edge that accepts beat n + 40 (interface description,
    // section 1.1). The bound assumes a source that offers a beat in every
    // cycle, so a symbol is checked only when its beat n + 40 was accepted
    // before the first gap after the run's first beat, and only while no STOP,
    // reset or commit has come in the run. At five and seven lanes an
    // equalizer tap access ends the check for the run as well.
    int   latency_bound = -1;
    int   run_start_pos = 0;
    int   run_beats = 0;
    int   run_symbols = 0;
    int   first_last_chip = 0;
    logic run_clean = 1'b0;
    logic source_started = 1'b0;
    logic source_gap = 1'b0;
    int   accept_cycle [BEATS];
    logic accept_clean [BEATS];
    int   symbols_checked = 0;
    int   symbols_over = 0;
    int   symbols_misplaced = 0;
    int   worst_latency = 0;
    int   worst_latency_cycle = 0;

    initial begin
        if (!$value$plusargs("latency_bound=%d", latency_bound)) begin
            latency_bound = -1;
        end
    end

    always @(posedge clk) begin
        if (u_eqic.start_run) begin
            run_start_pos = int'(u_eqic.start_pos);
            first_last_chip = 15 - run_start_pos % 16;
            run_beats = 0;
            run_symbols = 0;
            run_clean = !m_sym_valid;
            source_started = 1'b0;
            source_gap = 1'b0;
        end else if (!u_eqic.running_q || u_eqic.commit_taken || (LANES != 6 && equalizer_access)) begin
            run_clean = 1'b0;
        end

        // Source gaps
        if (s_samp_valid) begin
            source_started = 1'b1;
        end else if (source_started) begin
            source_gap = 1'b1;
        end

        // Beat acceptance
        if (s_samp_valid && s_samp_ready && run_beats < BEATS) begin
            accept_cycle[run_beats] = cycle;
            accept_clean[run_beats] = run_clean && !source_gap;
            run_beats++;
        end

        // Symbols taken
        if (m_sym_valid && m_sym_ready) begin
            int block;
            int beat;
            int code;
            int latency;
            block = run_symbols / 15;
            beat = first_last_chip + 16 * block + 40;
            code = int'(m_sym_code);
            if (run_clean && (code != run_symbols % 15 + 1 || beat >= run_beats)) begin
                // A symbol out of code order, or ahead of its last beat, means
                // that the block count no longer matches the blocks
                symbols_misplaced++;
                if (latency_bound >= 0 && symbols_misplaced <= 5) begin
                    $display("symbol latency: symbol %0d has code %0d, needs beat %0d of %0d at cycle %0d",
                             run_symbols, code, beat, run_beats, cycle);
                end
            end else if (run_clean && accept_clean[beat]) begin
                latency = cycle - accept_cycle[beat] - code;
                symbols_checked++;
                if (symbols_checked == 1 || latency > worst_latency) begin
                    worst_latency = latency;
                    worst_latency_cycle = cycle;
                end
                if (latency_bound >= 0 && latency > latency_bound) begin
                    symbols_over++;
                    if (symbols_over <= 5) begin
                        $display("symbol latency: code %0d of block %0d at cycle %0d, beat %0d at %0d, %0d cycles",
                                 code, block, cycle, beat, accept_cycle[beat], latency);
                    end
                end
            end
            run_symbols++;
        end
    end

    // ========================================================================
    // Edge trace
    // ========================================================================

    // Edges of the latency path, for the derivation of the bound. Beats are
    // named by position, and only those at n + 40 of a serving block.
    logic edge_trace = 1'b0;

    initial edge_trace = $test$plusargs("edge_trace");

    always @(posedge clk) begin
        if (edge_trace) begin
            if (u_eqic.start_run) begin
                $display("edge run %0d %0d", u_eqic.start_pos, cycle);
            end
            if (u_eqic.frame_go) begin
                $display("edge frame %0d %0d", u_eqic.frame_q, cycle);
            end
            if (s_samp_valid && s_samp_ready && u_eqic.port_position_q % 16 == 7) begin
                $display("edge accept %0d %0d", u_eqic.port_position_q, cycle);
            end
            if (u_eqic.u_despreader.srv_valid && u_eqic.u_despreader.srv_ready
                && u_eqic.u_despreader.srv_last) begin
                $display("edge srv_last %0d", cycle);
            end
            if (u_eqic.u_despreader.nb_valid && u_eqic.u_despreader.nb_ready
                && u_eqic.u_despreader.nb_last) begin
                $display("edge nb_last %0d", cycle);
            end
            if (u_eqic.u_despreader.step && u_eqic.u_despreader.slot_start) begin
                $display("edge take %0d %0d %0d %0d", u_eqic.u_despreader.choice,
                         u_eqic.u_despreader.feed_tag_q, u_eqic.u_despreader.step_count_q, cycle);
            end
            if (m_sym_valid && m_sym_ready && m_sym_code == 4'd1) begin
                $display("edge code1 %0d", cycle);
            end
        end
    end

    initial begin
        wait (finished);
        $display("beats %0d symbols %0d pair_cycles %0.2f", beat_index, symbols,
                 2.0 * (last_beat_cycle - first_beat_cycle) / (beat_index - 1));
        if (frame_check) begin
            $display("frame rate: %0d intervals checked, %0d over %0d cycles, worst %0d",
                     intervals_checked, intervals_over, FRAME, worst_interval);
            $display("worst frame interval ends at frame %0d, cycle %0d", worst_frame, worst_cycle);
        end else begin
            $display("frame rate: not checked, worst %0d cycles in %0d intervals", worst_interval,
                     intervals_checked);
        end
        if (latency_bound >= 0) begin
            $display("symbol latency: %0d symbols checked, %0d over %0d cycles, worst %0d, %0d misplaced",
                     symbols_checked, symbols_over, latency_bound, worst_latency, symbols_misplaced);
            $display("worst symbol latency at cycle %0d", worst_latency_cycle);
        end else begin
            $display("symbol latency: not checked, worst %0d cycles in %0d symbols, %0d misplaced",
                     worst_latency, symbols_checked, symbols_misplaced);
        end
        $fclose(trace_file);
        if (errors != 0) begin
            $error("%0d register writes refused", errors);
        end
        if (frame_check && (intervals_over != 0 || intervals_checked == 0)) begin
            $display("FAIL frame rate");
        end
        if (latency_bound >= 0 && (symbols_over != 0 || symbols_checked == 0 || symbols_misplaced != 0)) begin
            $display("FAIL symbol latency");
        end
        $finish;
    end

    initial begin
        forever begin
            #(200us);
            $display("progress: commands %0d beats %0d symbols %0d running %0d frames %0d",
                     commands_done, beat_index, symbols, u_eqic.running_q, u_eqic.frame_q);
        end
    end

    initial begin
        #(2ms);
        $error("time-out");
        $finish;
    end

endmodule
