// ============================================================================
// sample_port.sv
// Sample input port with joined fork to buffers and window
// ============================================================================

module sample_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         running,
    input  logic         flush,
    input  logic [63:0]  s_samp_data,
    input  logic         s_samp_valid,
    output logic         s_samp_ready,
    output logic         raw_push,
    output logic [63:0]  raw_data,
    input  logic         raw_room,
    output logic         pair_valid,
    output logic [127:0] pair_data,
    input  logic         pair_take,
    input  logic         stall_hold,
    output logic         stall_capture
);

    logic [63:0] skid_head_q;
    logic [63:0] skid_tail_q;
    logic [1:0]  skid_count_q;
    logic [63:0] pair_older_q;
    logic [63:0] pair_newer_q;
    logic [1:0]  pair_count_q;
    logic        accept;
    logic        head_valid;
    logic        pair_room;
    logic        fork_fire;

    // Input handshake
    assign s_samp_ready = running & ~flush & (skid_count_q != 2'd2);
    assign accept = s_samp_valid & s_samp_ready;

    // Joined fork: the head beat leaves only when both sides take it
    assign head_valid = skid_count_q != 2'd0;
    assign pair_room = pair_count_q != 2'd2;
    assign fork_fire = head_valid & raw_room & pair_room & ~flush;
    assign raw_push = fork_fire;
    assign raw_data = skid_head_q;

    // Skid register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count_q <= '0;
        end else if (flush) begin
            skid_count_q <= '0;
        end else begin
            skid_count_q <= skid_count_q + 2'(accept) - 2'(fork_fire);
        end
    end

    // A beat is accepted only while the skid register holds fewer than two,
    // so a full register never takes a beat in the cycle that it forks
    logic skid_head_load;
    logic skid_tail_load;
    logic skid_head_clk;
    logic skid_tail_clk;

    assign skid_head_load = (fork_fire && skid_count_q == 2'd2)
                         || (accept && (fork_fire || skid_count_q == 2'd0));
    assign skid_tail_load = accept && !fork_fire && skid_count_q != 2'd0;

    clock_gate u_gate_skid_head (
        .clk         (clk),
        .enable      (skid_head_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_head_clk)
    );

    always_ff @(posedge skid_head_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head_q <= '0;
        end else begin
            skid_head_q <= (skid_count_q == 2'd2) ? skid_tail_q : s_samp_data;
        end
    end

    clock_gate u_gate_skid_tail (
        .clk         (clk),
        .enable      (skid_tail_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_tail_clk)
    );

    always_ff @(posedge skid_tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_tail_q <= '0;
        end else begin
            skid_tail_q <= s_samp_data;
        end
    end

    // Pair staging for the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count_q <= '0;
        end else if (flush) begin
            pair_count_q <= '0;
        end else if (pair_take) begin
            pair_count_q <= '0;
        end else if (fork_fire) begin
            pair_count_q <= pair_count_q + 2'd1;
        end
    end

    logic pair_older_load;
    logic pair_newer_load;
    logic pair_older_clk;
    logic pair_newer_clk;

    assign pair_older_load = fork_fire && !pair_take && pair_count_q == 2'd0;
    assign pair_newer_load = fork_fire && !pair_take && pair_count_q != 2'd0;

    clock_gate u_gate_pair_older (
        .clk         (clk),
        .enable      (pair_older_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_older_clk)
    );

    always_ff @(posedge pair_older_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_older_q <= '0;
        end else begin
            pair_older_q <= skid_head_q;
        end
    end

    clock_gate u_gate_pair_newer (
        .clk         (clk),
        .enable      (pair_newer_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_newer_clk)
    );

    always_ff @(posedge pair_newer_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_newer_q <= '0;
        end else begin
            pair_newer_q <= skid_head_q;
        end
    end

    assign pair_valid = pair_count_q == 2'd2;
    assign pair_data = {pair_older_q, pair_newer_q};

    // Input stall capture
    // A beat refused while the port accepts is held until the control side
    // has set its flag, so an event at either phase of ctl_clk is seen. The
    // register has no reset: the control side drops the hold during its reset.
    logic stall_event;
    logic stall_capture_q;

    assign stall_event = s_samp_valid & running & ~flush & (skid_count_q == 2'd2);

    always_ff @(posedge clk) begin
        stall_capture_q <= stall_event | (stall_capture_q & stall_hold);
    end

    assign stall_capture = stall_capture_q;

    // Protocol checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pair_take && !pair_valid))
        else $error("sample_port: pair taken before it is complete");

endmodule
