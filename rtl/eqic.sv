// ============================================================================
// eqic.sv
// Chip equalizer and interference canceller, top level
// ============================================================================

module eqic
    import frame_schedule_pkg::*;
#(
    parameter int LANES = 6
) (
    input  logic        clk,
    input  logic        ctl_clk,
    input  logic        rst_n,
    input  logic        ctl_rst_n,

    input  logic [63:0] s_samp_data,
    input  logic        s_samp_valid,
    output logic        s_samp_ready,

    output logic [9:0]  m_sym_i,
    output logic [9:0]  m_sym_q,
    output logic [3:0]  m_sym_code,
    output logic        m_sym_valid,
    input  logic        m_sym_ready,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int PAIRS = pair_count(LANES);
    localparam int CANDIDATES = candidate_count(LANES);

    // In frame F the matched filter works on chips 2(F - 4) and 2(F - 4) + 1,
    // the regeneration on 2(F - REGEN_LAG) and 2(F - REGEN_LAG) + 1, and the
    // equalizer on 2(F - EQUALIZER_LAG) and 2(F - EQUALIZER_LAG) + 1
    localparam int MATCHED_LAG = 4;
    localparam int REGEN_LAG = 14;
    localparam int EQUALIZER_LAG = 20;
    localparam int CANCEL_LEAD = EQUALIZER_LAG - 4;

    localparam int QUEUE_DEPTH = 4;
    localparam int DRAIN_CYCLES = 24;
    localparam logic [15:0] LAST_POSITION = 16'd38399;
    localparam logic [11:0] LAST_SLOT_CHIP = 12'd2559;
    localparam logic [3:0]  LAST_SLOT = 4'd14;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic dp_rst_n;
    logic ctl_reset_n;

    reset_sync u_reset_sync_dp (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (dp_rst_n)
    );

    reset_sync u_reset_sync_ctl (
        .clk       (ctl_clk),
        .rst_n_in  (ctl_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ctl_reset_n)
    );

    // ========================================================================
    // Control registers
    // ========================================================================

    logic        start_cmd;
    logic        stop_cmd;
    logic [15:0] start_pos;
    logic [3:0]  shadow_step_exp;
    logic [10:0] shadow_pilot_amp;
    logic [17:0] shadow_srv_x_frame;
    logic [17:0] shadow_srv_x_load;
    logic [17:0] shadow_srv_y_load;
    logic [17:0] shadow_nb_x_frame;
    logic [17:0] shadow_nb_x_load;
    logic [17:0] shadow_nb_y_load;
    logic [15:0] shadow_nb_pos;
    logic [15:0] shadow_nb_mask;
    logic        shadow_nb_bank;
    logic        commit_armed;
    logic [3:0]  commit_slot;
    logic        dp_busy;
    logic        commit_taken;
    logic        commit_done;
    logic        boundary_missed;
    logic [1:0]  bank_in_use;
    logic        tap_req;
    logic        tap_write;
    logic [6:0]  tap_addr;
    logic [31:0] tap_wdata;
    logic        tap_ack;
    logic [31:0] tap_rdata;
    logic        running_q;
    logic        stopping_q;
    logic        stall_capture;
    logic        stall_hold;
    logic [15:0] position_q;
    logic [15:0] port_position_q;

    // The self-test reads every chip buffer word and every tap memory word
    // five times on each of two backgrounds, so its failing read count
    // never reaches the top of this width
    localparam int MEMORIES = 4 + PAIRS;
    localparam int COUNT_WIDTH = $clog2(10 * (4 * 256 + PAIRS * 64) + 1);

    logic                   test_start;
    logic                   test_flush;
    logic                   test_busy;
    logic                   test_done;
    logic [MEMORIES-1:0]    test_memory_fail;
    logic [14:0]            test_first_fail;
    logic [COUNT_WIDTH-1:0] test_fail_count;

    axi_regs #(
        .MEMORIES    (MEMORIES),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) u_axi_regs (
        .ctl_clk          (ctl_clk),
        .ctl_rst_n        (ctl_reset_n),
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .start_cmd        (start_cmd),
        .stop_cmd         (stop_cmd),
        .start_pos        (start_pos),
        .step_exp         (shadow_step_exp),
        .pilot_amp        (shadow_pilot_amp),
        .srv_x_frame      (shadow_srv_x_frame),
        .srv_x_load       (shadow_srv_x_load),
        .srv_y_load       (shadow_srv_y_load),
        .nb_x_frame       (shadow_nb_x_frame),
        .nb_x_load        (shadow_nb_x_load),
        .nb_y_load        (shadow_nb_y_load),
        .nb_pos           (shadow_nb_pos),
        .nb_mask          (shadow_nb_mask),
        .nb_bank          (shadow_nb_bank),
        .commit_armed     (commit_armed),
        .commit_slot      (commit_slot),
        .running          (running_q),
        .stopping         (stopping_q),
        .dp_busy          (dp_busy),
        .position         (port_position_q),
        .commit_taken     (commit_taken),
        .commit_done      (commit_done),
        .boundary_missed  (boundary_missed),
        .bank_in_use      (bank_in_use),
        .stall_capture    (stall_capture),
        .stall_hold       (stall_hold),
        .tap_req          (tap_req),
        .tap_write        (tap_write),
        .tap_addr         (tap_addr),
        .tap_wdata        (tap_wdata),
        .tap_ack          (tap_ack),
        .tap_rdata        (tap_rdata),
        .test_start       (test_start),
        .test_busy        (test_busy),
        .test_done        (test_done),
        .test_memory_fail (test_memory_fail),
        .test_first_fail  (test_first_fail),
        .test_fail_count  (test_fail_count)
    );

    // ========================================================================
    // Run control
    // ========================================================================

    logic       clearing_q;
    logic [5:0] clear_address_q;
    logic [4:0] drain_q;
    logic       flush_q;
    logic       start_run;
    logic       sequencer_running;

    // Taps are cleared word by word after every datapath reset
    logic clear_clk;

    clock_gate u_gate_clear (
        .clk         (clk),
        .enable      (clearing_q || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clearing_q <= 1'b1;
            clear_address_q <= '0;
        end else begin
            clear_address_q <= clear_address_q + 6'd1;
            if (clear_address_q == 6'd63) begin
                clearing_q <= 1'b0;
            end
        end
    end

    // Copy of the clearing flag for the control side. It changes only on a
    // clock edge, because the flag itself is set by the asynchronous clear.
    logic busy_q;

    always_ff @(posedge clk) begin
        if (!dp_rst_n) begin
            busy_q <= 1'b1;
        end else begin
            busy_q <= clearing_q;
        end
    end

    assign dp_busy = busy_q;

    // STOP lets the running frame finish its tap writes before the flush.
    // The memory self-test flushes the stopped pipeline as it starts and as
    // it ends, which empties the chip buffers. The run control resets
    // synchronously, because the control side reads the run flag. A START
    // comes only while the datapath is stopped, since the crossing holds it
    // while the datapath is stopping.
    assign start_run = !clearing_q && !running_q && !stopping_q && start_cmd;

    logic run_clk;

    clock_gate u_gate_run (
        .clk         (clk),
        .enable      (start_cmd || stop_cmd || stopping_q || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
        if (!dp_rst_n) begin
            running_q <= 1'b0;
            stopping_q <= 1'b0;
            drain_q <= '0;
        end else if (start_run) begin
            running_q <= 1'b1;
        end else if (stop_cmd && running_q) begin
            running_q <= 1'b0;
            stopping_q <= 1'b1;
            drain_q <= 5'(DRAIN_CYCLES);
        end else if (stopping_q) begin
            if (sequencer_running) begin
                drain_q <= 5'(DRAIN_CYCLES);
            end else if (drain_q != 5'd0) begin
                drain_q <= drain_q - 5'd1;
            end else begin
                stopping_q <= 1'b0;
            end
        end
    end

    // Flush pulse
    logic drain_done;

    assign drain_done = stopping_q && !(stop_cmd && running_q) && !sequencer_running && drain_q == 5'd0;

    always_ff @(posedge clk) begin
        if (!dp_rst_n) begin
            flush_q <= 1'b0;
        end else begin
            flush_q <= drain_done || test_flush;
        end
    end

    // ========================================================================
    // Memory self-test
    // ========================================================================

    logic                test_mode;
    logic [7:0]          test_address;
    logic                test_data;
    logic                buffer_test_write;
    logic                buffer_test_read;
    logic                tap_test_enable;
    logic                tap_test_write;
    logic                tap_test_read;
    logic                compare_expected;
    logic                buffer_compare;
    logic                tap_compare;
    logic [MEMORIES-1:0] mismatch;

    memory_test #(
        .TAPS        (PAIRS),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) u_memory_test (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .start            (test_start),
        .flush            (test_flush),
        .busy             (test_busy),
        .done             (test_done),
        .memory_fail      (test_memory_fail),
        .first_fail       (test_first_fail),
        .fail_count       (test_fail_count),
        .test_mode        (test_mode),
        .test_address     (test_address),
        .test_data        (test_data),
        .buffer_write     (buffer_test_write),
        .buffer_read      (buffer_test_read),
        .tap_enable       (tap_test_enable),
        .tap_write        (tap_test_write),
        .tap_read         (tap_test_read),
        .compare_expected (compare_expected),
        .buffer_compare   (buffer_compare),
        .tap_compare      (tap_compare),
        .mismatch         (mismatch)
    );

    // ========================================================================
    // Sample port and raw chip buffers
    // ========================================================================

    logic         raw_push;
    logic [63:0]  raw_data;
    logic         raw_room;
    logic         pair_valid;
    logic [127:0] pair_data;
    logic         pair_take;
    logic [8:0]   raw_count_0;
    logic [8:0]   raw_count_1;
    logic         raw_pop;
    logic [31:0]  raw_pop_data_0;
    logic [31:0]  raw_pop_data_1;

    sample_port u_sample_port (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .scan_en      (scan_en),
        .running      (running_q && !clearing_q && dp_rst_n),
        .flush        (flush_q),
        .s_samp_data  (s_samp_data),
        .s_samp_valid (s_samp_valid),
        .s_samp_ready (s_samp_ready),
        .raw_push     (raw_push),
        .raw_data     (raw_data),
        .raw_room     (raw_room),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .pair_take    (pair_take),
        .stall_hold   (stall_hold),
        .stall_capture(stall_capture)
    );

    assign raw_room = raw_count_0 < 9'd255 && raw_count_1 < 9'd255;

    chip_buffer u_raw_buffer_0 (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .flush            (flush_q),
        .push             (raw_push),
        .push_data        (raw_data[63:32]),
        .pop              (raw_pop),
        .pop_data         (raw_pop_data_0),
        .count            (raw_count_0),
        .test_mode        (test_mode),
        .test_write       (buffer_test_write),
        .test_read        (buffer_test_read),
        .test_address     (test_address),
        .test_data        (test_data),
        .compare_enable   (buffer_compare),
        .compare_expected (compare_expected),
        .mismatch         (mismatch[0])
    );

    chip_buffer u_raw_buffer_1 (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .flush            (flush_q),
        .push             (raw_push),
        .push_data        (raw_data[31:0]),
        .pop              (raw_pop),
        .pop_data         (raw_pop_data_1),
        .count            (raw_count_1),
        .test_mode        (test_mode),
        .test_write       (buffer_test_write),
        .test_read        (buffer_test_read),
        .test_address     (test_address),
        .test_data        (test_data),
        .compare_enable   (buffer_compare),
        .compare_expected (compare_expected),
        .mismatch         (mismatch[1])
    );

    // ========================================================================
    // Input position, slot boundaries and commit capture
    // ========================================================================

    logic [15:0] chip_count_q;
    logic [3:0]  slot_q;
    logic [11:0] slot_chip_q;
    logic [3:0]  start_slot;
    logic [11:0] start_slot_chip;
    logic        commit_busy_q;
    logic        boundary;
    logic        take_commit;

    // Slot of START_POS by comparison with every boundary
    always_comb begin
        start_slot = '0;
        for (int slot = 1; slot <= 14; slot++) begin
            if (start_pos >= 16'(2560 * slot)) begin
                start_slot = 4'(slot);
            end
        end
        start_slot_chip = 12'(start_pos - 16'(2560) * 16'(start_slot));
    end

    assign boundary = slot_chip_q == 12'd0;
    assign take_commit = raw_push && boundary && commit_armed && !commit_busy_q
                      && slot_q == commit_slot;

    logic position_clk;

    clock_gate u_gate_position (
        .clk         (clk),
        .enable      (start_run || raw_push || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            chip_count_q <= '0;
            position_q <= '0;
            slot_q <= '0;
            slot_chip_q <= '0;
        end else if (start_run) begin
            chip_count_q <= '0;
            position_q <= start_pos;
            slot_q <= start_slot;
            slot_chip_q <= start_slot_chip;
        end else begin
            chip_count_q <= chip_count_q + 16'd1;
            position_q <= position_q == LAST_POSITION ? 16'd0 : position_q + 16'd1;
            if (slot_chip_q == LAST_SLOT_CHIP) begin
                slot_chip_q <= '0;
                slot_q <= slot_q == LAST_SLOT ? 4'd0 : slot_q + 4'd1;
            end else begin
                slot_chip_q <= slot_chip_q + 12'd1;
            end
        end
    end

    // Position of the next beat at the port, for the register file. The
    // skid register can hold beats that the chip count has not yet seen.
    // Synchronous reset, as for every register that the control side reads.
    logic port_position_clk;

    clock_gate u_gate_port_position (
        .clk         (clk),
        .enable      (start_run || (s_samp_valid && s_samp_ready) || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_position_clk)
    );

    always_ff @(posedge port_position_clk) begin
        if (!dp_rst_n) begin
            port_position_q <= '0;
        end else if (start_run) begin
            port_position_q <= start_pos;
        end else begin
            port_position_q <= port_position_q == LAST_POSITION ? 16'd0 : port_position_q + 16'd1;
        end
    end

    logic boundary_missed_q;
    logic commit_taken_q;

    // Commit events to the control side, reset synchronously
    always_ff @(posedge clk) begin
        if (!dp_rst_n) begin
            boundary_missed_q <= 1'b0;
            commit_taken_q <= 1'b0;
        end else begin
            commit_taken_q <= take_commit;
            boundary_missed_q <= raw_push && boundary && chip_count_q != 16'd0 && !take_commit;
        end
    end

    assign commit_taken = commit_taken_q;
    assign boundary_missed = boundary_missed_q;

    // Pending set of a taken commit
    logic [3:0]  pending_step_exp_q;
    logic [10:0] pending_pilot_amp_q;
    logic [17:0] pending_srv_x_frame_q;
    logic [17:0] pending_srv_x_load_q;
    logic [17:0] pending_srv_y_load_q;
    logic [17:0] pending_nb_x_frame_q;
    logic [17:0] pending_nb_x_load_q;
    logic [17:0] pending_nb_y_load_q;
    logic [15:0] pending_nb_pos_q;
    logic [15:0] pending_nb_mask_q;
    logic        pending_nb_bank_q;
    logic [15:0] pending_position_q;
    logic [14:0] commit_frame_q;

    // Pending set, reset synchronously because its bank is reported
    logic pending_clk;

    clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (take_commit || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (!dp_rst_n) begin
            pending_step_exp_q <= '0;
            pending_pilot_amp_q <= '0;
            pending_srv_x_frame_q <= '0;
            pending_srv_x_load_q <= '0;
            pending_srv_y_load_q <= '0;
            pending_nb_x_frame_q <= '0;
            pending_nb_x_load_q <= '0;
            pending_nb_y_load_q <= '0;
            pending_nb_pos_q <= '0;
            pending_nb_mask_q <= '0;
            pending_nb_bank_q <= 1'b0;
            pending_position_q <= '0;
            commit_frame_q <= '0;
        end else begin
            pending_step_exp_q <= shadow_step_exp;
            pending_pilot_amp_q <= shadow_pilot_amp;
            pending_srv_x_frame_q <= shadow_srv_x_frame;
            pending_srv_x_load_q <= shadow_srv_x_load;
            pending_srv_y_load_q <= shadow_srv_y_load;
            pending_nb_x_frame_q <= shadow_nb_x_frame;
            pending_nb_x_load_q <= shadow_nb_x_load;
            pending_nb_y_load_q <= shadow_nb_y_load;
            pending_nb_pos_q <= shadow_nb_pos;
            pending_nb_mask_q <= shadow_nb_mask;
            pending_nb_bank_q <= shadow_nb_bank;
            pending_position_q <= position_q;
            commit_frame_q <= chip_count_q[15:1];
        end
    end

    // ========================================================================
    // Frame start
    // ========================================================================

    logic        can_start;
    logic        frame_go;
    logic [14:0] frame_q;
    logic [4:0]  age_q;
    logic        next_matched;
    logic        next_regen;
    logic        next_equalizer;
    logic        next_cancel;
    logic        regen_ready_for_frame;
    logic        cancel_ready_for_frame;
    logic        nb_credit;
    logic        srv_credit;
    logic        service_hold;
    logic [6:0]  row;

    assign next_matched = age_q >= 5'(MATCHED_LAG);
    assign next_regen = age_q >= 5'(REGEN_LAG);
    assign next_equalizer = age_q >= 5'(EQUALIZER_LAG);
    assign next_cancel = age_q >= 5'(CANCEL_LEAD);

    assign frame_go = running_q && can_start && pair_valid && !service_hold
                   && (!next_regen || regen_ready_for_frame)
                   && (!next_cancel || cancel_ready_for_frame)
                   && (!next_matched || nb_credit)
                   && (!next_equalizer || srv_credit);

    logic frame_clk;

    clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (start_run || flush_q || frame_go || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            frame_q <= '0;
            age_q <= '0;
        end else if (start_run || flush_q) begin
            frame_q <= '0;
            age_q <= '0;
        end else begin
            frame_q <= frame_q + 15'd1;
            if (age_q != 5'(EQUALIZER_LAG)) begin
                age_q <= age_q + 5'd1;
            end
        end
    end

    // Flags of the frame in the rows, latched at its start
    logic        frame_matched_q;
    logic        frame_regen_q;
    logic        frame_equalizer_q;
    logic        frame_cancel_q;
    logic [14:0] frame_number_q;
    logic        frame_flags_clk;

    clock_gate u_gate_frame_flags (
        .clk         (clk),
        .enable      (frame_go || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_flags_clk)
    );

    always_ff @(posedge frame_flags_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            frame_matched_q <= 1'b0;
            frame_regen_q <= 1'b0;
            frame_equalizer_q <= 1'b0;
            frame_cancel_q <= 1'b0;
            frame_number_q <= '0;
        end else begin
            frame_matched_q <= next_matched;
            frame_regen_q <= next_regen;
            frame_equalizer_q <= next_equalizer;
            frame_cancel_q <= next_cancel;
            frame_number_q <= frame_q;
        end
    end

    logic row_valid;
    logic at_row_0;
    logic at_row_1;
    logic at_row_2;
    logic at_row_3;

    assign row_valid = sequencer_running;
    assign at_row_0 = row_valid && row == 7'd0;
    assign at_row_1 = row_valid && row == 7'd1;
    assign at_row_2 = row_valid && row == 7'd2;
    assign at_row_3 = row_valid && row == 7'd3;

    // ========================================================================
    // Active parameter sets of the units
    // ========================================================================

    logic        regen_switched_q;
    logic        matched_bank_q;
    logic [15:0] matched_mask_q;
    logic [17:0] matched_x_frame_q;
    logic        regen_bank_q;
    logic [10:0] pilot_amp_q;
    logic [3:0]  step_exp_q;
    logic [17:0] srv_x_frame_q;
    logic        switch_matched;
    logic        switch_regen;
    logic        switch_equalizer;
    logic        next_matched_bank;
    logic        next_regen_bank;
    logic        commit_done_q;

    assign switch_matched = commit_busy_q && frame_q == commit_frame_q + 15'(MATCHED_LAG);
    assign switch_regen = commit_busy_q && frame_q == commit_frame_q + 15'(REGEN_LAG);
    assign switch_equalizer = commit_busy_q && frame_q == commit_frame_q + 15'(EQUALIZER_LAG);
    assign next_matched_bank = switch_matched ? pending_nb_bank_q : matched_bank_q;
    assign next_regen_bank = switch_regen ? pending_nb_bank_q : regen_bank_q;

    // No unit switches at a frame start that meets a new commit, a flush or
    // the STOP of a commit
    logic commit_stop;
    logic switch_frame;

    assign commit_stop = stop_cmd && running_q && commit_busy_q && !regen_switched_q;
    assign switch_frame = frame_go && !take_commit && !flush_q && !commit_stop;

    // Commit state, reset synchronously because the banks in use and the
    // commit done are read by the control side
    always_ff @(posedge clk) begin
        if (!dp_rst_n) begin
            commit_busy_q <= 1'b0;
            regen_switched_q <= 1'b0;
            commit_done_q <= 1'b0;
        end else begin
            commit_done_q <= 1'b0;
            if (take_commit) begin
                commit_busy_q <= 1'b1;
                regen_switched_q <= 1'b0;
            end else if (flush_q) begin
                commit_busy_q <= 1'b0;
            end else if (commit_stop) begin
                // A stopped run reports its commit done, as the regeneration
                // never reaches the commit chip
                commit_done_q <= 1'b1;
                regen_switched_q <= 1'b1;
            end else if (frame_go) begin
                if (switch_regen) begin
                    regen_switched_q <= 1'b1;
                    commit_done_q <= 1'b1;
                end
                if (switch_equalizer) begin
                    commit_busy_q <= 1'b0;
                end
            end
        end
    end

    // Active sets. The gate opens at a start and while a commit is in
    // flight, because every switch needs commit_busy_q.
    logic active_clk;

    clock_gate u_gate_active (
        .clk         (clk),
        .enable      (start_run || commit_busy_q || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (!dp_rst_n) begin
            matched_bank_q <= 1'b0;
            matched_mask_q <= '0;
            matched_x_frame_q <= '0;
            regen_bank_q <= 1'b0;
            pilot_amp_q <= '0;
            step_exp_q <= '0;
            srv_x_frame_q <= '0;
        end else begin
            if (start_run) begin
                matched_bank_q <= shadow_nb_bank;
                matched_mask_q <= shadow_nb_mask;
                matched_x_frame_q <= shadow_nb_x_frame;
                regen_bank_q <= shadow_nb_bank;
                pilot_amp_q <= shadow_pilot_amp;
                step_exp_q <= shadow_step_exp;
                srv_x_frame_q <= shadow_srv_x_frame;
            end
            if (switch_frame && switch_matched) begin
                matched_bank_q <= pending_nb_bank_q;
                matched_mask_q <= pending_nb_mask_q;
                matched_x_frame_q <= pending_nb_x_frame_q;
            end
            if (switch_frame && switch_regen) begin
                regen_bank_q <= pending_nb_bank_q;
            end
            if (switch_frame && switch_equalizer) begin
                pilot_amp_q <= pending_pilot_amp_q;
                step_exp_q <= pending_step_exp_q;
                srv_x_frame_q <= pending_srv_x_frame_q;
            end
        end
    end

    assign commit_done = commit_done_q;

    always_comb begin
        bank_in_use = '0;
        if (running_q) begin
            bank_in_use[matched_bank_q] = 1'b1;
            bank_in_use[regen_bank_q] = 1'b1;
            if (commit_busy_q && !regen_switched_q) begin
                bank_in_use[pending_nb_bank_q] = 1'b1;
            end
        end
    end

    // ========================================================================
    // Code generators
    // ========================================================================

    logic        nb_load;
    logic        nb_advance;
    logic [17:0] nb_load_x;
    logic [17:0] nb_load_y;
    logic [15:0] nb_load_pos;
    logic        nb_zi;
    logic        nb_zq;
    logic [15:0] nb_position;
    logic        nb_commit_load;
    logic        srv_load;
    logic        srv_advance;
    logic [17:0] srv_load_x;
    logic [17:0] srv_load_y;
    logic [15:0] srv_load_pos;
    logic        srv_zi;
    logic        srv_zq;
    logic [15:0] srv_position;
    logic        srv_commit_load;

    // The generator moves to the commit chip by a load instead of a step,
    // at the end of the frame before the unit's switch frame
    assign nb_commit_load = at_row_1 && commit_busy_q
                         && frame_number_q == commit_frame_q + 15'(MATCHED_LAG - 1);
    assign srv_commit_load = at_row_1 && commit_busy_q
                          && frame_number_q == commit_frame_q + 15'(EQUALIZER_LAG - 1);

    assign nb_load = start_run || nb_commit_load;
    assign nb_load_x = start_run ? shadow_nb_x_load : pending_nb_x_load_q;
    assign nb_load_y = start_run ? shadow_nb_y_load : pending_nb_y_load_q;
    assign nb_load_pos = start_run ? shadow_nb_pos : pending_nb_pos_q;
    assign nb_advance = frame_matched_q && (at_row_0 || at_row_1);

    assign srv_load = start_run || srv_commit_load;
    assign srv_load_x = start_run ? shadow_srv_x_load : pending_srv_x_load_q;
    assign srv_load_y = start_run ? shadow_srv_y_load : pending_srv_y_load_q;
    assign srv_load_pos = start_run ? start_pos : pending_position_q;
    assign srv_advance = frame_equalizer_q && (at_row_0 || at_row_1);

    code_generator u_code_generator_nb (
        .clk      (clk),
        .rst_n    (dp_rst_n),
        .scan_en  (scan_en),
        .load     (nb_load),
        .load_x   (nb_load_x),
        .load_y   (nb_load_y),
        .load_pos (nb_load_pos),
        .frame_x  (matched_x_frame_q),
        .advance  (nb_advance),
        .chip_zi  (nb_zi),
        .chip_zq  (nb_zq),
        .position (nb_position)
    );

    code_generator u_code_generator_srv (
        .clk      (clk),
        .rst_n    (dp_rst_n),
        .scan_en  (scan_en),
        .load     (srv_load),
        .load_x   (srv_load_x),
        .load_y   (srv_load_y),
        .load_pos (srv_load_pos),
        .frame_x  (srv_x_frame_q),
        .advance  (srv_advance),
        .chip_zi  (srv_zi),
        .chip_zq  (srv_zq),
        .position (srv_position)
    );

    // ========================================================================
    // Chip attributes that travel with the unit outputs
    // ========================================================================

    // Neighbor code chip, index, block end and mask
    localparam int NB_ATTR = 23;
    // Serving code chip, index and block end
    localparam int SRV_ATTR = 7;

    logic [NB_ATTR-1:0]  nb_attr_q [QUEUE_DEPTH];
    logic [1:0]          nb_attr_write_q;
    logic [1:0]          nb_attr_read_q;
    logic [2:0]          nb_attr_count_q;
    logic [23:0]         nb_z_q [QUEUE_DEPTH];
    logic [1:0]          nb_z_write_q;
    logic [1:0]          nb_z_read_q;
    logic [2:0]          nb_z_count_q;
    logic [2:0]          nb_reserved_q;
    logic                nb_attr_push;
    logic [NB_ATTR-1:0]  nb_attr;
    logic                nb_block_end;
    logic                nb_z_push;
    logic [23:0]         nb_z_value;
    logic                nb_valid;
    logic                nb_ready;
    logic                nb_pop;

    logic [SRV_ATTR-1:0] srv_attr_q [QUEUE_DEPTH];
    logic [1:0]          srv_attr_write_q;
    logic [1:0]          srv_attr_read_q;
    logic [2:0]          srv_attr_count_q;
    logic [23:0]         srv_y_q [QUEUE_DEPTH];
    logic [1:0]          srv_y_write_q;
    logic [1:0]          srv_y_read_q;
    logic [2:0]          srv_y_count_q;
    logic [2:0]          srv_reserved_q;
    logic                srv_attr_push;
    logic [SRV_ATTR-1:0] srv_attr;
    logic                srv_y_push;
    logic [23:0]         srv_y_value;
    logic                srv_valid;
    logic                srv_ready;
    logic                srv_pop;
    logic                error_code_zi_q;
    logic                error_code_zq_q;

    // The block also ends on the chip before a commit chip
    assign nb_block_end = nb_position[3:0] == 4'd15 || nb_commit_load;
    assign nb_attr = {nb_zi, nb_zq, nb_position[3:0], nb_block_end, matched_mask_q};
    assign nb_attr_push = nb_advance;
    assign srv_attr = {srv_zi, srv_zq, srv_position[3:0], srv_position[3:0] == 4'd15};
    assign srv_attr_push = srv_advance;

    assign nb_credit = nb_reserved_q <= 3'(QUEUE_DEPTH - 2);
    assign srv_credit = srv_reserved_q <= 3'(QUEUE_DEPTH - 2);

    // Queue entries
    logic nb_attr_clk;
    logic nb_z_clk;
    logic srv_attr_clk;
    logic srv_y_clk;

    clock_gate u_gate_nb_attr (
        .clk         (clk),
        .enable      ((nb_attr_push && !flush_q) || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (nb_attr_clk)
    );

    clock_gate u_gate_nb_z (
        .clk         (clk),
        .enable      (nb_z_push || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (nb_z_clk)
    );

    clock_gate u_gate_srv_attr (
        .clk         (clk),
        .enable      ((srv_attr_push && !flush_q) || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (srv_attr_clk)
    );

    clock_gate u_gate_srv_y (
        .clk         (clk),
        .enable      (srv_y_push || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (srv_y_clk)
    );

    always_ff @(posedge nb_attr_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                nb_attr_q[index] <= '0;
            end
        end else begin
            nb_attr_q[nb_attr_write_q] <= nb_attr;
        end
    end

    always_ff @(posedge nb_z_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                nb_z_q[index] <= '0;
            end
        end else begin
            nb_z_q[nb_z_write_q] <= nb_z_value;
        end
    end

    always_ff @(posedge srv_attr_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                srv_attr_q[index] <= '0;
            end
        end else begin
            srv_attr_q[srv_attr_write_q] <= srv_attr;
        end
    end

    always_ff @(posedge srv_y_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                srv_y_q[index] <= '0;
            end
        end else begin
            srv_y_q[srv_y_write_q] <= srv_y_value;
        end
    end

    // Queue pointers and counts
    logic nb_queue_clk;
    logic srv_queue_clk;

    clock_gate u_gate_nb_queue (
        .clk         (clk),
        .enable      (flush_q || nb_attr_push || nb_z_push || nb_pop || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (nb_queue_clk)
    );

    clock_gate u_gate_srv_queue (
        .clk         (clk),
        .enable      (flush_q || srv_attr_push || srv_y_push || srv_pop || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (srv_queue_clk)
    );

    always_ff @(posedge nb_queue_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            nb_attr_write_q <= '0;
            nb_attr_read_q <= '0;
            nb_attr_count_q <= '0;
            nb_z_write_q <= '0;
            nb_z_read_q <= '0;
            nb_z_count_q <= '0;
        end else if (flush_q) begin
            nb_attr_write_q <= '0;
            nb_attr_read_q <= '0;
            nb_attr_count_q <= '0;
            nb_z_write_q <= '0;
            nb_z_read_q <= '0;
            nb_z_count_q <= '0;
        end else begin
            if (nb_attr_push) begin
                nb_attr_write_q <= nb_attr_write_q + 2'd1;
            end
            if (nb_z_push) begin
                nb_z_write_q <= nb_z_write_q + 2'd1;
            end
            if (nb_pop) begin
                nb_attr_read_q <= nb_attr_read_q + 2'd1;
                nb_z_read_q <= nb_z_read_q + 2'd1;
            end
            nb_attr_count_q <= nb_attr_count_q + 3'(nb_attr_push) - 3'(nb_pop);
            nb_z_count_q <= nb_z_count_q + 3'(nb_z_push) - 3'(nb_pop);
        end
    end

    always_ff @(posedge srv_queue_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            srv_attr_write_q <= '0;
            srv_attr_read_q <= '0;
            srv_attr_count_q <= '0;
            srv_y_write_q <= '0;
            srv_y_read_q <= '0;
            srv_y_count_q <= '0;
        end else if (flush_q) begin
            srv_attr_write_q <= '0;
            srv_attr_read_q <= '0;
            srv_attr_count_q <= '0;
            srv_y_write_q <= '0;
            srv_y_read_q <= '0;
            srv_y_count_q <= '0;
        end else begin
            if (srv_attr_push) begin
                srv_attr_write_q <= srv_attr_write_q + 2'd1;
            end
            if (srv_y_push) begin
                srv_y_write_q <= srv_y_write_q + 2'd1;
            end
            if (srv_pop) begin
                srv_attr_read_q <= srv_attr_read_q + 2'd1;
                srv_y_read_q <= srv_y_read_q + 2'd1;
            end
            srv_attr_count_q <= srv_attr_count_q + 3'(srv_attr_push) - 3'(srv_pop);
            srv_y_count_q <= srv_y_count_q + 3'(srv_y_push) - 3'(srv_pop);
        end
    end

    // Reservations and error code chip
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            nb_reserved_q <= '0;
            srv_reserved_q <= '0;
            error_code_zi_q <= 1'b0;
            error_code_zq_q <= 1'b0;
        end else if (flush_q) begin
            nb_reserved_q <= '0;
            srv_reserved_q <= '0;
        end else begin
            nb_reserved_q <= nb_reserved_q + ((frame_go && next_matched) ? 3'd2 : 3'd0) - 3'(nb_pop);
            srv_reserved_q <= srv_reserved_q + ((frame_go && next_equalizer) ? 3'd2 : 3'd0) - 3'(srv_pop);
            if (srv_advance && at_row_0) begin
                error_code_zi_q <= srv_zi;
                error_code_zq_q <= srv_zq;
            end
        end
    end

    assign nb_valid = nb_attr_count_q != 3'd0 && nb_z_count_q != 3'd0;
    assign nb_pop = nb_valid && nb_ready;
    assign srv_valid = srv_attr_count_q != 3'd0 && srv_y_count_q != 3'd0;
    assign srv_pop = srv_valid && srv_ready;

    // ========================================================================
    // Regeneration chip stage
    // ========================================================================

    logic        regen_valid;
    logic        regen_ready;
    logic [13:0] regen_chip;
    logic [13:0] regen_stage_q [2];
    logic [1:0]  regen_count_q;
    logic        regen_take;

    assign regen_ready = regen_count_q != 2'd2 && !flush_q;
    assign regen_ready_for_frame = regen_count_q == 2'd2;
    assign regen_take = at_row_2 && frame_regen_q;

    logic regen_stage_clk;

    clock_gate u_gate_regen_stage (
        .clk         (clk),
        .enable      ((regen_valid && regen_ready && !regen_take && !flush_q) || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (regen_stage_clk)
    );

    always_ff @(posedge regen_stage_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            regen_stage_q[0] <= '0;
            regen_stage_q[1] <= '0;
        end else begin
            regen_stage_q[regen_count_q[0]] <= regen_chip;
        end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            regen_count_q <= '0;
        end else if (flush_q || regen_take) begin
            regen_count_q <= '0;
        end else if (regen_valid && regen_ready) begin
            regen_count_q <= regen_count_q + 2'd1;
        end
    end

    // ========================================================================
    // Cancelled chip buffers and stage
    // ========================================================================

    logic        cancel_out_valid;
    logic [31:0] cancel_data_0;
    logic [31:0] cancel_data_1;
    logic [8:0]  cancel_count_0;
    logic [8:0]  cancel_count_1;
    logic        cancel_pop;
    logic [31:0] cancel_pop_data_0;
    logic [31:0] cancel_pop_data_1;
    logic [63:0] cancel_stage_q [2];
    logic [1:0]  cancel_stage_count_q;
    logic        cancel_take;

    chip_buffer u_cancel_buffer_0 (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .flush            (flush_q),
        .push             (cancel_out_valid),
        .push_data        (cancel_data_0),
        .pop              (cancel_pop),
        .pop_data         (cancel_pop_data_0),
        .count            (cancel_count_0),
        .test_mode        (test_mode),
        .test_write       (buffer_test_write),
        .test_read        (buffer_test_read),
        .test_address     (test_address),
        .test_data        (test_data),
        .compare_enable   (buffer_compare),
        .compare_expected (compare_expected),
        .mismatch         (mismatch[2])
    );

    chip_buffer u_cancel_buffer_1 (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .flush            (flush_q),
        .push             (cancel_out_valid),
        .push_data        (cancel_data_1),
        .pop              (cancel_pop),
        .pop_data         (cancel_pop_data_1),
        .count            (cancel_count_1),
        .test_mode        (test_mode),
        .test_write       (buffer_test_write),
        .test_read        (buffer_test_read),
        .test_address     (test_address),
        .test_data        (test_data),
        .compare_enable   (buffer_compare),
        .compare_expected (compare_expected),
        .mismatch         (mismatch[3])
    );

    // Pop data arrives two cycles after the pop
    logic cancel_pop_q;
    logic cancel_pop_qq;

    assign cancel_pop = !flush_q && cancel_count_0 != 9'd0 && cancel_count_1 != 9'd0
                     && 2'(cancel_stage_count_q) + 2'(cancel_pop_q) + 2'(cancel_pop_qq) < 2'd2;
    assign cancel_ready_for_frame = cancel_stage_count_q == 2'd2;
    assign cancel_take = at_row_2 && frame_cancel_q;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cancel_pop_q <= 1'b0;
            cancel_pop_qq <= 1'b0;
            cancel_stage_count_q <= '0;
        end else if (flush_q) begin
            cancel_pop_q <= 1'b0;
            cancel_pop_qq <= 1'b0;
            cancel_stage_count_q <= '0;
        end else begin
            cancel_pop_q <= cancel_pop;
            cancel_pop_qq <= cancel_pop_q;
            if (cancel_take) begin
                cancel_stage_count_q <= 2'(cancel_pop_qq);
            end else if (cancel_pop_qq) begin
                cancel_stage_count_q <= cancel_stage_count_q + 2'd1;
            end
        end
    end

    logic cancel_stage_clk;

    clock_gate u_gate_cancel_stage (
        .clk         (clk),
        .enable      ((cancel_pop_qq && !flush_q) || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (cancel_stage_clk)
    );

    always_ff @(posedge cancel_stage_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cancel_stage_q[0] <= '0;
            cancel_stage_q[1] <= '0;
        end else if (cancel_take) begin
            cancel_stage_q[0] <= {cancel_pop_data_0, cancel_pop_data_1};
        end else begin
            cancel_stage_q[cancel_stage_count_q[0]] <= {cancel_pop_data_0, cancel_pop_data_1};
        end
    end

    // ========================================================================
    // Windows
    // ========================================================================

    logic [17*64-1:0] cancel_window;
    logic [10*64-1:0] raw_window;
    logic [9*14-1:0]  regen_window;
    logic             window_shift;

    assign window_shift = at_row_2;

    // The cancelled window holds only zeros from frame 9 to frame 15 of a
    // run, whatever an earlier run left in it, so the running window power
    // starts again from zero at frame 10
    localparam int POWER_RESTART = 10;

    logic power_restart;

    assign power_restart = flush_q || (frame_go && age_q == 5'(POWER_RESTART));
    assign pair_take = at_row_2;

    logic window_rst_n;

    reset_sync u_reset_sync_window (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (window_rst_n)
    );

    sample_window u_sample_window (
        .clk           (clk),
        .rst_n         (window_rst_n),
        .scan_en       (scan_en),
        .shift         (window_shift),
        .cancel_pair   (frame_cancel_q ? {cancel_stage_q[0], cancel_stage_q[1]} : 128'd0),
        .raw_pair      (pair_data),
        .regen_pair    (frame_regen_q ? {regen_stage_q[0], regen_stage_q[1]} : 28'd0),
        .cancel_window (cancel_window),
        .raw_window    (raw_window),
        .regen_window  (regen_window)
    );

    // ========================================================================
    // Frame sequencer, lanes and tap memories
    // ========================================================================

    logic [PAIRS-1:0]   memory_enable;
    logic [PAIRS-1:0]   memory_write;
    logic [PAIRS*6-1:0] memory_address;
    logic [PAIRS-1:0]   port_free;
    logic [PAIRS-1:0]   equalizer_window;
    logic [LANES-1:0]   op_valid;
    logic [LANES-1:0]   op_read;
    logic [LANES-1:0]   op_update;
    logic [LANES-1:0]   op_conj;
    logic [LANES-1:0]   op_matched;
    logic [LANES-1:0]   op_chip_b;
    logic [LANES-1:0]   op_first;
    logic [LANES*5-1:0] op_select;
    collect_row_t       collect;
    logic               collect_matched;
    logic               collect_regen;
    logic               collect_equalizer;

    frame_sequencer #(
        .LANES (LANES)
    ) u_frame_sequencer (
        .clk               (clk),
        .rst_n             (dp_rst_n),
        .scan_en           (scan_en),
        .frame_start       (frame_go),
        .matched_active    (next_matched),
        .regen_active      (next_regen),
        .equalizer_active  (next_equalizer),
        .matched_bank      (next_matched_bank),
        .regen_bank        (next_regen_bank),
        .can_start         (can_start),
        .running           (sequencer_running),
        .row               (row),
        .memory_enable     (memory_enable),
        .memory_write      (memory_write),
        .memory_address    (memory_address),
        .port_free         (port_free),
        .equalizer_window  (equalizer_window),
        .op_valid          (op_valid),
        .op_read           (op_read),
        .op_update         (op_update),
        .op_conj           (op_conj),
        .op_matched        (op_matched),
        .op_chip_b         (op_chip_b),
        .op_first          (op_first),
        .op_select         (op_select),
        .collect           (collect),
        .collect_matched   (collect_matched),
        .collect_regen     (collect_regen),
        .collect_equalizer (collect_equalizer)
    );

    logic [LANES*100-1:0] accums;
    logic [LANES*32-1:0]  update_words;
    logic [PAIRS*64-1:0]  tap_read_data;
    logic [PAIRS-1:0]     service_enable;
    logic [PAIRS-1:0]     service_write;
    logic [5:0]           service_address;
    logic [63:0]          service_write_data;
    logic [23:0]          error;
    logic [4:0]           shift;
    logic                 service_busy;
    logic                 service_gap;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [CANDIDATES*16-1:0] candidates;

        for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
            localparam candidate_t SOURCE = candidate(LANES, lane, index);

            if (SOURCE.window == 2'd0) begin : g_cancel
                assign candidates[16 * index +: 16] =
                    cancel_window[64 * int'(SOURCE.position) + 16 * (3 - int'(SOURCE.stream)) +: 16];
            end else if (SOURCE.window == 2'd1) begin : g_raw
                assign candidates[16 * index +: 16] =
                    raw_window[64 * int'(SOURCE.position) + 16 * (3 - int'(SOURCE.stream)) +: 16];
            end else begin : g_regen
                logic [13:0] chip;
                assign chip = regen_window[14 * int'(SOURCE.position) +: 14];
                assign candidates[16 * index +: 16] = {chip[13], chip[13:7], chip[6], chip[6:0]};
            end
        end

        // Each lane releases from its own synchronizer, placed beside it, to
        // keep the reset release path short; every region leaves reset
        // within one cycle of the others, long before the taps are cleared.
        logic lane_rst_n;

        reset_sync u_reset_sync_lane (
            .clk       (clk),
            .rst_n_in  (rst_n),
            .scan_mode (scan_mode),
            .rst_n_out (lane_rst_n)
        );

        lane #(
            .CANDIDATES (CANDIDATES)
        ) u_lane (
            .clk         (clk),
            .rst_n       (lane_rst_n),
            .scan_en     (scan_en),
            .op_valid    (op_valid[lane]),
            .op_read     (op_read[lane]),
            .op_update   (op_update[lane]),
            .op_conj     (op_conj[lane]),
            .op_matched  (op_matched[lane]),
            .op_chip_b   (op_chip_b[lane]),
            .op_first    (op_first[lane]),
            .op_select   (op_select[5 * lane +: 5]),
            .candidates  (candidates),
            .tap_word    (tap_read_data[64 * (lane / 2) + 32 * (lane % 2) +: 32]),
            .error       (error),
            .shift       (shift),
            .accum       (accums[100 * lane +: 100]),
            .update_word (update_words[32 * lane +: 32])
        );
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_tap
        logic [63:0] lane_write_data;

        if (2 * pair + 1 < LANES) begin : g_two
            assign lane_write_data = {update_words[32 * (2 * pair + 1) +: 32],
                                      update_words[32 * (2 * pair) +: 32]};
        end else begin : g_one
            assign lane_write_data = {32'd0, update_words[32 * (2 * pair) +: 32]};
        end

        tap_memory u_tap_memory (
            .clk                (clk),
            .rst_n              (dp_rst_n),
            .scan_en            (scan_en),
            .scan_mode          (scan_mode),
            .lane_enable        (memory_enable[pair]),
            .lane_write         (memory_write[pair]),
            .lane_address       (memory_address[6 * pair +: 6]),
            .lane_write_data    (lane_write_data),
            .service_enable     (service_enable[pair]),
            .service_write      (service_write[pair]),
            .service_address    (service_address),
            .service_write_data (service_write_data),
            .read_data          (tap_read_data[64 * pair +: 64]),
            .test_mode          (test_mode),
            .test_enable        (tap_test_enable),
            .test_write         (tap_test_write),
            .test_read          (tap_test_read),
            .test_address       (test_address[5:0]),
            .test_data          (test_data),
            .compare_enable     (tap_compare),
            .compare_expected   (compare_expected),
            .mismatch           (mismatch[4 + pair])
        );
    end

    tap_service #(
        .LANES (LANES)
    ) u_tap_service (
        .clk                (clk),
        .rst_n              (dp_rst_n),
        .scan_en            (scan_en),
        .clearing           (clearing_q),
        .clear_address      (clear_address_q),
        .tap_req            (tap_req),
        .tap_write          (tap_write),
        .tap_addr           (tap_addr),
        .tap_wdata          (tap_wdata),
        .tap_ack            (tap_ack),
        .tap_rdata          (tap_rdata),
        .busy               (service_busy),
        .frame_hold         (service_gap),
        .port_free          (port_free),
        .equalizer_window   (equalizer_window),
        .read_data          (tap_read_data),
        .service_enable     (service_enable),
        .service_write      (service_write),
        .service_address    (service_address),
        .service_write_data (service_write_data)
    );

    // A tap access started while the sequencer is idle keeps the next frame
    // back, so that no frame reads or updates a word in the middle of it
    assign service_hold = service_gap || (!sequencer_running && (service_busy || tap_req));

    // ========================================================================
    // Lane reduction and outputs
    // ========================================================================

    logic        result_valid;
    logic [1:0]  result_kind;
    logic [1:0]  result_stream;
    logic        result_chip_b;
    logic [23:0] result;

    logic reduce_rst_n;

    reset_sync u_reset_sync_reduce (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (reduce_rst_n)
    );

    lane_reduce #(
        .LANES (LANES)
    ) u_lane_reduce (
        .clk               (clk),
        .rst_n             (reduce_rst_n),
        .scan_en           (scan_en),
        .accums            (accums),
        .collect           (collect),
        .collect_matched   (collect_matched),
        .collect_regen     (collect_regen),
        .collect_equalizer (collect_equalizer),
        .result_valid      (result_valid),
        .result_kind       (result_kind),
        .result_stream     (result_stream),
        .result_chip_b     (result_chip_b),
        .result            (result)
    );

    assign nb_z_push = result_valid && result_kind == 2'd1 && !flush_q;
    assign nb_z_value = result;
    assign srv_y_push = result_valid && result_kind == 2'd0 && !flush_q;
    assign srv_y_value = result;

    lms_error u_lms_error (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .scan_en       (scan_en),
        .y_valid       (result_valid && result_kind == 2'd0 && !result_chip_b),
        .y             (result),
        .code_zi       (error_code_zi_q),
        .code_zq       (error_code_zq_q),
        .pilot_amp     (pilot_amp_q),
        .step_exp      (step_exp_q),
        .clear         (power_restart),
        .power_start   (at_row_3),
        .cancel_window (cancel_window),
        .error         (error),
        .shift         (shift)
    );

    // ========================================================================
    // Regenerated samples and cancellation
    // ========================================================================

    logic [15:0] regen_sample_q [4][2];
    logic [2:0]  regen_seen_q;
    logic [2:0]  cancel_step_q;
    logic        cancel_in_valid;
    logic [63:0] cancel_regen;

    // Streams 0 and 1 feed the half of the cancel unit beside cancelled
    // buffer 0, streams 2 and 3 the other, so each pair has a gate of its own
    logic regen_sample_take;

    assign regen_sample_take = result_valid && result_kind == 2'd2 && !flush_q;

    for (genvar half = 0; half < 2; half++) begin : g_regen_sample
        logic        regen_sample_clk;
        logic [15:0] sample_q [2][2];

        clock_gate u_gate_regen_sample (
            .clk         (clk),
            .enable      ((regen_sample_take && result_stream[1] == 1'(half)) || !dp_rst_n),
            .test_enable (scan_en),
            .gated_clk   (regen_sample_clk)
        );

        always_ff @(posedge regen_sample_clk or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                for (int stream = 0; stream < 2; stream++) begin
                    sample_q[stream][0] <= '0;
                    sample_q[stream][1] <= '0;
                end
            end else begin
                sample_q[result_stream[0]][result_chip_b] <= {result[19:12], result[7:0]};
            end
        end

        for (genvar stream = 0; stream < 2; stream++) begin : g_stream
            assign regen_sample_q[2 * half + stream][0] = sample_q[stream][0];
            assign regen_sample_q[2 * half + stream][1] = sample_q[stream][1];
        end
    end

    // After the eighth regenerated sample of a frame the raw chips are
    // popped and both chips pass the cancel unit
    logic cancel_sequence_clk;

    clock_gate u_gate_cancel_sequence (
        .clk         (clk),
        .enable      (flush_q || (result_valid && result_kind == 2'd2) || cancel_step_q != 3'd0 || !dp_rst_n),
        .test_enable (scan_en),
        .gated_clk   (cancel_sequence_clk)
    );

    always_ff @(posedge cancel_sequence_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            regen_seen_q <= '0;
            cancel_step_q <= '0;
        end else if (flush_q) begin
            regen_seen_q <= '0;
            cancel_step_q <= '0;
        end else begin
            if (result_valid && result_kind == 2'd2) begin
                regen_seen_q <= regen_seen_q + 3'd1;
            end
            if (result_valid && result_kind == 2'd2 && regen_seen_q == 3'd7) begin
                cancel_step_q <= 3'd1;
            end else if (cancel_step_q != 3'd0) begin
                cancel_step_q <= cancel_step_q == 3'd4 ? 3'd0 : cancel_step_q + 3'd1;
            end
        end
    end

    assign raw_pop = cancel_step_q == 3'd1 || cancel_step_q == 3'd2;
    assign cancel_in_valid = cancel_step_q == 3'd3 || cancel_step_q == 3'd4;

    always_comb begin
        for (int stream = 0; stream < 4; stream++) begin
            cancel_regen[16 * (3 - stream) +: 16] = regen_sample_q[stream][cancel_step_q == 3'd4];
        end
    end

    cancel_unit u_cancel_unit (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .scan_en       (scan_en),
        .in_valid      (cancel_in_valid),
        .raw_data_0    (raw_pop_data_0),
        .raw_data_1    (raw_pop_data_1),
        .regen_data    (cancel_regen),
        .out_valid     (cancel_out_valid),
        .cancel_data_0 (cancel_data_0),
        .cancel_data_1 (cancel_data_1)
    );

    // ========================================================================
    // Despreader and symbol output
    // ========================================================================

    logic       sym_valid;
    logic       sym_ready;
    logic [9:0] sym_i;
    logic [9:0] sym_q;
    logic [3:0] sym_code;
    logic [NB_ATTR-1:0]  nb_head;
    logic [SRV_ATTR-1:0] srv_head;

    assign nb_head = nb_attr_q[nb_attr_read_q];
    assign srv_head = srv_attr_q[srv_attr_read_q];

    logic despreader_rst_n;

    reset_sync u_reset_sync_despreader (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (despreader_rst_n)
    );

    despreader u_despreader (
        .clk         (clk),
        .rst_n       (despreader_rst_n),
        .scan_en     (scan_en),
        .flush       (flush_q),
        .nb_valid    (nb_valid),
        .nb_ready    (nb_ready),
        .nb_z        (nb_z_q[nb_z_read_q]),
        .nb_zi       (nb_head[22]),
        .nb_zq       (nb_head[21]),
        .nb_index    (nb_head[20:17]),
        .nb_last     (nb_head[16]),
        .nb_mask     (nb_head[15:0]),
        .regen_valid (regen_valid),
        .regen_ready (regen_ready),
        .regen_chip  (regen_chip),
        .srv_valid   (srv_valid),
        .srv_ready   (srv_ready),
        .srv_y       (srv_y_q[srv_y_read_q]),
        .srv_zi      (srv_head[6]),
        .srv_zq      (srv_head[5]),
        .srv_index   (srv_head[4:1]),
        .srv_last    (srv_head[0]),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_code    (sym_code)
    );

    symbol_fifo u_symbol_fifo (
        .clk         (clk),
        .rst_n       (dp_rst_n),
        .scan_en     (scan_en),
        .flush       (flush_q),
        .hold        (clearing_q || !running_q),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_code    (sym_code),
        .m_sym_valid (m_sym_valid),
        .m_sym_ready (m_sym_ready),
        .m_sym_i     (m_sym_i),
        .m_sym_q     (m_sym_q),
        .m_sym_code  (m_sym_code)
    );

endmodule
