// ============================================================================
// regs_crossing.sv
// Compute-clock side of the control register crossings
// ============================================================================

module regs_crossing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_rst_n,
    input  logic        scan_en,

    input  logic        command_toggle,
    input  logic        command_stop,
    input  logic        command_test,
    output logic        command_seen,
    output logic        command_error,
    output logic        start_cmd,
    output logic        stop_cmd,
    output logic        test_start,

    input  logic        tap_toggle,
    input  logic        tap_write,
    input  logic [6:0]  tap_addr,
    output logic        tap_seen,
    output logic        tap_error,
    output logic [31:0] tap_read_data,
    output logic        tap_req,
    input  logic        tap_ack,
    input  logic [31:0] tap_rdata,

    input  logic        running,
    input  logic        stopping,
    input  logic        test_busy,
    input  logic        dp_busy,
    input  logic [1:0]  bank_in_use,

    input  logic        commit_taken,
    input  logic        commit_done,
    input  logic        boundary_missed,
    output logic        taken_toggle,
    output logic        done_toggle,
    output logic        missed_toggle
);

    // Each toggle pair (request on ctl_clk, seen copy here) is reset by the
    // control reset on both ends. A datapath reset must not split a pair, or
    // the first cycle after it would see a request or event that never happened.
    // Both resets arrive here as clock-launched levels and act synchronously.
    // This side clears one clk cycle before the ctl_clk side, so nothing is
    // accepted while the control reset is low.

    // ========================================================================
    // START, STOP and TEST
    // ========================================================================

    logic command_seen_q;
    logic command_error_q;
    logic command_pending;
    logic command_wait;
    logic command_accept;
    logic command_refuse;
    logic start_cmd_q;
    logic stop_cmd_q;

    // Commands wait while the datapath is in reset or clearing its taps, so the
    // control side can withdraw them with SLVERR. A START also waits while the
    // datapath is stopping, so that it is answered when it starts the run and
    // takes the registers that stand then. The control side starts no other
    // access until it is answered.
    assign command_pending = command_toggle ^ command_seen_q;
    assign command_wait    = dp_busy | (stopping & ~command_stop & ~command_test);
    assign command_accept  = command_pending & ~command_wait & rst_n & ctl_rst_n;

    // TEST needs a stopped datapath and no test running, and START waits for
    // the test to end. The control side refuses TEST together with START or
    // STOP, so command_test comes alone.
    assign command_refuse = command_test ? (running | stopping | test_busy)
                                         : (~command_stop & test_busy);

    always_ff @(posedge clk) begin
        if (!ctl_rst_n) begin
            command_seen_q  <= 1'b0;
            command_error_q <= 1'b0;
        end else if (command_accept) begin
            command_seen_q  <= command_toggle;
            command_error_q <= command_refuse;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_cmd_q <= 1'b0;
            stop_cmd_q  <= 1'b0;
        end else begin
            start_cmd_q <= command_accept & ~command_stop & ~command_test & ~running & ~test_busy;
            stop_cmd_q  <= command_accept & command_stop & running;
        end
    end

    // The test sets its busy flag at the edge that answers the command, so a
    // read after the response sees it
    assign test_start = command_accept & command_test & ~command_refuse;

    assign command_seen  = command_seen_q;
    assign command_error = command_error_q;
    assign start_cmd     = start_cmd_q;
    assign stop_cmd      = stop_cmd_q;

    // ========================================================================
    // Tap window
    // ========================================================================

    logic        tap_seen_q;
    logic        tap_error_q;
    logic        tap_checked_q;
    logic [31:0] tap_read_data_q;
    logic        tap_pending;
    logic        tap_blocked;
    logic        tap_check;
    logic        tap_refuse;
    logic        tap_done;
    logic        tap_data_clk;

    // The neighbor bank and the self-test are checked once, in the first cycle
    // that the request is seen here outside a reset. A write that passes is
    // served even if its bank comes into use later, because the slot logic
    // may already hold it. No test can start while a tap access waits.
    assign tap_pending = tap_toggle ^ tap_seen_q;
    assign tap_blocked = (tap_write & tap_addr[6] & bank_in_use[tap_addr[5]] & running) | test_busy;
    assign tap_check   = tap_pending & ~tap_checked_q & ~dp_busy & rst_n & ctl_rst_n;
    assign tap_refuse  = tap_check & tap_blocked;
    assign tap_req     = tap_pending & tap_checked_q & ~dp_busy & rst_n & ctl_rst_n;
    assign tap_done    = (tap_ack & tap_pending) | tap_refuse;

    always_ff @(posedge clk) begin
        if (!ctl_rst_n) begin
            tap_seen_q    <= 1'b0;
            tap_error_q   <= 1'b0;
            tap_checked_q <= 1'b0;
        end else begin
            if (tap_done) begin
                tap_seen_q  <= tap_toggle;
                tap_error_q <= tap_refuse;
            end
            if (tap_done | ~tap_pending) begin
                tap_checked_q <= 1'b0;
            end else if (tap_check) begin
                tap_checked_q <= 1'b1;
            end
        end
    end

    clock_gate u_gate_tap_data (
        .clk         (clk),
        .enable      (tap_ack || !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_data_clk)
    );

    always_ff @(posedge tap_data_clk) begin
        if (!ctl_rst_n) begin
            tap_read_data_q <= '0;
        end else begin
            tap_read_data_q <= tap_rdata;
        end
    end

    assign tap_seen      = tap_seen_q;
    assign tap_error     = tap_error_q;
    assign tap_read_data = tap_read_data_q;

    // ========================================================================
    // Datapath events
    // ========================================================================

    logic taken_toggle_q;
    logic done_toggle_q;
    logic missed_toggle_q;

    always_ff @(posedge clk) begin
        if (!ctl_rst_n) begin
            taken_toggle_q  <= 1'b0;
            done_toggle_q   <= 1'b0;
            missed_toggle_q <= 1'b0;
        end else begin
            taken_toggle_q  <= taken_toggle_q ^ commit_taken;
            done_toggle_q   <= done_toggle_q ^ commit_done;
            missed_toggle_q <= missed_toggle_q ^ boundary_missed;
        end
    end

    assign taken_toggle  = taken_toggle_q;
    assign done_toggle   = done_toggle_q;
    assign missed_toggle = missed_toggle_q;

    // ========================================================================
    // Assertions
    // ========================================================================

    // The tap slot logic acknowledges only a request that is still waiting.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || ctl_rst_n !== 1'b1) tap_ack |-> tap_pending);

    // A START is passed on only to a datapath that is neither running nor stopping.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || ctl_rst_n !== 1'b1) start_cmd_q |-> !stopping);

endmodule
