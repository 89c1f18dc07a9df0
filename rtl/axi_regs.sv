// ============================================================================
// axi_regs.sv
// AXI4-Lite slave and control register file
// ============================================================================

module axi_regs #(
    parameter int MEMORIES = 7,
    parameter int COUNT_WIDTH = 14
) (
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // AXI4-Lite slave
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

    // Commands and shadow values
    output logic        start_cmd,
    output logic        stop_cmd,
    output logic [15:0] start_pos,
    output logic [3:0]  step_exp,
    output logic [10:0] pilot_amp,
    output logic [17:0] srv_x_frame,
    output logic [17:0] srv_x_load,
    output logic [17:0] srv_y_load,
    output logic [17:0] nb_x_frame,
    output logic [17:0] nb_x_load,
    output logic [17:0] nb_y_load,
    output logic [15:0] nb_pos,
    output logic [15:0] nb_mask,
    output logic        nb_bank,
    output logic        commit_armed,
    output logic [3:0]  commit_slot,

    // Datapath state and events
    input  logic        running,
    input  logic        stopping,
    input  logic        dp_busy,
    input  logic [15:0] position,
    input  logic        commit_taken,
    input  logic        commit_done,
    input  logic        boundary_missed,
    input  logic [1:0]  bank_in_use,
    input  logic        stall_capture,
    output logic        stall_hold,

    // Tap window
    output logic        tap_req,
    output logic        tap_write,
    output logic [6:0]  tap_addr,
    output logic [31:0] tap_wdata,
    input  logic        tap_ack,
    input  logic [31:0] tap_rdata,

    // Memory self-test
    output logic                   test_start,
    input  logic                   test_busy,
    input  logic                   test_done,
    input  logic [MEMORIES-1:0]    test_memory_fail,
    input  logic [14:0]            test_first_fail,
    input  logic [COUNT_WIDTH-1:0] test_fail_count
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CTRL        = 10'h001;
    localparam logic [9:0] ADDR_STATUS      = 10'h002;
    localparam logic [9:0] ADDR_POSITION    = 10'h003;
    localparam logic [9:0] ADDR_START_POS   = 10'h004;
    localparam logic [9:0] ADDR_COMMIT      = 10'h005;
    localparam logic [9:0] ADDR_STEP_EXP    = 10'h008;
    localparam logic [9:0] ADDR_PILOT_AMP   = 10'h009;
    localparam logic [9:0] ADDR_SRV_X_FRAME = 10'h00A;
    localparam logic [9:0] ADDR_SRV_X_LOAD  = 10'h00B;
    localparam logic [9:0] ADDR_SRV_Y_LOAD  = 10'h00C;
    localparam logic [9:0] ADDR_NB_X_FRAME  = 10'h00D;
    localparam logic [9:0] ADDR_NB_X_LOAD   = 10'h00E;
    localparam logic [9:0] ADDR_NB_Y_LOAD   = 10'h00F;
    localparam logic [9:0] ADDR_NB_POS      = 10'h010;
    localparam logic [9:0] ADDR_NB_MASK     = 10'h011;
    localparam logic [9:0] ADDR_NB_BANK     = 10'h012;
    localparam logic [9:0] ADDR_TAP_ADDR    = 10'h020;
    localparam logic [9:0] ADDR_TAP_DATA    = 10'h021;
    localparam logic [9:0] ADDR_TEST_STATUS = 10'h024;
    localparam logic [9:0] ADDR_TEST_FAIL   = 10'h025;

    localparam logic [31:0] ID_VALUE        = 32'h4551_4943;
    localparam logic [15:0] POSITION_LIMIT  = 16'd38399;
    localparam logic [3:0]  SLOT_LIMIT      = 4'd14;

    localparam logic [1:0]  RESP_OKAY       = 2'b00;
    localparam logic [1:0]  RESP_SLVERR     = 2'b10;

    // ========================================================================
    // Datapath reset seen from ctl_clk
    // ========================================================================

    logic dp_reset;
    logic dp_reset_sync;
    logic dp_busy_sync;
    logic dp_busy_sync_q;
    logic dp_in_reset;
    logic dp_reset_event;

    assign dp_reset = ~rst_n;

    regs_synchronizer u_sync_dp_reset (
        .clk      (ctl_clk),
        .rst_n    (ctl_rst_n),
        .data_in  (dp_reset),
        .data_out (dp_reset_sync)
    );

    regs_synchronizer u_sync_dp_busy (
        .clk      (ctl_clk),
        .rst_n    (ctl_rst_n),
        .data_in  (dp_busy),
        .data_out (dp_busy_sync)
    );

    // The rising edge of the clearing flag also counts as a reset, because a
    // reset pulse shorter than one ctl_clk cycle can slip past the first stage.
    assign dp_in_reset    = dp_reset_sync | dp_busy_sync;
    assign dp_reset_event = dp_reset_sync | (dp_busy_sync & ~dp_busy_sync_q);

    // ========================================================================
    // Compute-clock side
    // ========================================================================

    logic command_toggle_q;
    logic command_stop_q;
    logic command_test_q;
    logic command_seen;
    logic command_error;
    logic tap_toggle_q;
    logic tap_write_q;
    logic tap_seen;
    logic tap_error;
    logic [31:0] tap_read_data;
    logic taken_toggle;
    logic done_toggle;
    logic missed_toggle;
    logic [6:0]  tap_addr_q;
    logic [31:0] w_data_q;

    regs_crossing u_crossing (
        .clk             (clk),
        .rst_n           (rst_n),
        .ctl_rst_n       (ctl_rst_n),
        .scan_en         (scan_en),
        .command_toggle  (command_toggle_q),
        .command_stop    (command_stop_q),
        .command_test    (command_test_q),
        .command_seen    (command_seen),
        .command_error   (command_error),
        .start_cmd       (start_cmd),
        .stop_cmd        (stop_cmd),
        .test_start      (test_start),
        .tap_toggle      (tap_toggle_q),
        .tap_write       (tap_write_q),
        .tap_addr        (tap_addr_q),
        .tap_seen        (tap_seen),
        .tap_error       (tap_error),
        .tap_read_data   (tap_read_data),
        .tap_req         (tap_req),
        .tap_ack         (tap_ack),
        .tap_rdata       (tap_rdata),
        .running         (running),
        .stopping        (stopping),
        .test_busy       (test_busy),
        .dp_busy         (dp_busy),
        .bank_in_use     (bank_in_use),
        .commit_taken    (commit_taken),
        .commit_done     (commit_done),
        .boundary_missed (boundary_missed),
        .taken_toggle    (taken_toggle),
        .done_toggle     (done_toggle),
        .missed_toggle   (missed_toggle)
    );

    assign tap_write = tap_write_q;
    assign tap_addr  = tap_addr_q;
    assign tap_wdata = w_data_q;

    // ========================================================================
    // Write and read address capture
    // ========================================================================

    logic       s_axi_awready_q;
    logic       s_axi_wready_q;
    logic       s_axi_bvalid_q;
    logic [1:0] s_axi_bresp_q;
    logic       s_axi_arready_q;
    logic       s_axi_rvalid_q;
    logic [1:0] s_axi_rresp_q;
    logic [31:0] s_axi_rdata_q;

    logic       aw_full_q;
    logic       w_full_q;
    logic       ar_full_q;
    logic [9:0] aw_addr_q;
    logic [9:0] ar_addr_q;

    logic aw_take;
    logic w_take;
    logic ar_take;
    logic b_done;
    logic r_done;
    logic aw_full_next;
    logic w_full_next;
    logic ar_full_next;

    assign aw_take = s_axi_awvalid & s_axi_awready_q;
    assign w_take  = s_axi_wvalid & s_axi_wready_q;
    assign ar_take = s_axi_arvalid & s_axi_arready_q;
    assign b_done  = s_axi_bvalid_q & s_axi_bready;
    assign r_done  = s_axi_rvalid_q & s_axi_rready;

    // A channel takes its next request only after the previous response has
    // been accepted, so one write and one read are held at most.
    assign aw_full_next = (aw_full_q | aw_take) & ~b_done;
    assign w_full_next  = (w_full_q | w_take) & ~b_done;
    assign ar_full_next = (ar_full_q | ar_take) & ~r_done;

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            aw_full_q       <= 1'b0;
            w_full_q        <= 1'b0;
            ar_full_q       <= 1'b0;
            s_axi_awready_q <= 1'b0;
            s_axi_wready_q  <= 1'b0;
            s_axi_arready_q <= 1'b0;
        end else begin
            aw_full_q       <= aw_full_next;
            w_full_q        <= w_full_next;
            ar_full_q       <= ar_full_next;
            s_axi_awready_q <= ~aw_full_next;
            s_axi_wready_q  <= ~w_full_next;
            s_axi_arready_q <= ~ar_full_next;
        end
    end

    logic write_capture_clk;
    logic read_capture_clk;

    clock_gate u_gate_write_capture (
        .clk         (ctl_clk),
        .enable      (aw_take | w_take | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_capture_clk)
    );

    always_ff @(posedge write_capture_clk) begin
        if (!ctl_rst_n) begin
            aw_addr_q <= '0;
            w_data_q  <= '0;
        end else begin
            if (aw_take) begin
                aw_addr_q <= s_axi_awaddr[11:2];
            end
            if (w_take) begin
                w_data_q <= s_axi_wdata;
            end
        end
    end

    clock_gate u_gate_read_capture (
        .clk         (ctl_clk),
        .enable      (ar_take | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_capture_clk)
    );

    always_ff @(posedge read_capture_clk) begin
        if (!ctl_rst_n) begin
            ar_addr_q <= '0;
        end else begin
            ar_addr_q <= s_axi_araddr[11:2];
        end
    end

    // ========================================================================
    // Request scheduling
    // ========================================================================

    typedef enum logic [1:0] {
        EXEC_IDLE,
        EXEC_COMMAND,
        EXEC_TAP
    } exec_state_t;

    exec_state_t exec_state_q;
    logic        exec_read_q;

    logic write_start;
    logic read_start;
    logic write_waiting;

    // A write whose address or data has arrived goes ahead of any read that
    // arrived in the same cycle or later.
    assign write_waiting = (aw_full_q | w_full_q) & ~s_axi_bvalid_q;
    assign write_start   = (exec_state_q == EXEC_IDLE) & aw_full_q & w_full_q & ~s_axi_bvalid_q;
    assign read_start    = (exec_state_q == EXEC_IDLE) & ar_full_q & ~s_axi_rvalid_q & ~write_waiting;

    // ========================================================================
    // Write decode
    // ========================================================================

    logic armed_q;
    logic taken_q;
    logic [3:0] commit_slot_q;

    logic write_shadow_address;
    logic write_mapped;
    logic write_range_ok;
    logic write_refused;
    logic write_to_shadow;
    logic write_start_pos;
    logic write_commit;
    logic write_status;
    logic write_tap_addr;
    logic write_command;
    logic write_tap_data;
    logic command_request;

    always_comb begin
        write_shadow_address = 1'b0;
        write_mapped         = 1'b1;
        write_range_ok       = 1'b1;
        case (aw_addr_q)
            ADDR_STEP_EXP,
            ADDR_PILOT_AMP,
            ADDR_SRV_X_FRAME,
            ADDR_SRV_X_LOAD,
            ADDR_SRV_Y_LOAD,
            ADDR_NB_X_FRAME,
            ADDR_NB_X_LOAD,
            ADDR_NB_Y_LOAD,
            ADDR_NB_MASK,
            ADDR_NB_BANK: begin
                write_shadow_address = 1'b1;
            end
            ADDR_NB_POS: begin
                write_shadow_address = 1'b1;
                write_range_ok       = w_data_q[15:0] <= POSITION_LIMIT;
            end
            ADDR_START_POS: begin
                write_range_ok = w_data_q[15:0] <= POSITION_LIMIT;
            end
            ADDR_COMMIT: begin
                write_range_ok = w_data_q[3:0] <= SLOT_LIMIT;
            end
            ADDR_ID,
            ADDR_CTRL,
            ADDR_STATUS,
            ADDR_POSITION,
            ADDR_TAP_ADDR,
            ADDR_TAP_DATA,
            ADDR_TEST_STATUS,
            ADDR_TEST_FAIL: begin
            end
            default: begin
                write_mapped = 1'b0;
            end
        endcase
    end

    always_comb begin
        write_refused = ~write_mapped | ~write_range_ok;
        if (write_shadow_address & armed_q) begin
            write_refused = 1'b1;
        end
        if ((aw_addr_q == ADDR_COMMIT) & armed_q) begin
            write_refused = 1'b1;
        end
        if (((aw_addr_q == ADDR_CTRL) | (aw_addr_q == ADDR_COMMIT) | (aw_addr_q == ADDR_TAP_DATA)) & dp_in_reset) begin
            write_refused = 1'b1;
        end
        if ((aw_addr_q == ADDR_CTRL) & w_data_q[2] & (w_data_q[0] | w_data_q[1])) begin
            write_refused = 1'b1;
        end
    end

    assign write_to_shadow = write_start & ~write_refused & write_shadow_address;
    assign write_start_pos = write_start & ~write_refused & (aw_addr_q == ADDR_START_POS);
    assign write_commit    = write_start & ~write_refused & (aw_addr_q == ADDR_COMMIT);
    assign write_status    = write_start & ~write_refused & (aw_addr_q == ADDR_STATUS);
    assign write_tap_addr  = write_start & ~write_refused & (aw_addr_q == ADDR_TAP_ADDR);
    assign write_command   = write_start & ~write_refused & (aw_addr_q == ADDR_CTRL);
    assign write_tap_data  = write_start & ~write_refused & (aw_addr_q == ADDR_TAP_DATA);

    // STOP wins when both START and STOP are set. A write of no command bit
    // ends at once.
    assign command_request = write_command & (w_data_q[0] | w_data_q[1] | w_data_q[2]);

    // ========================================================================
    // Read decode
    // ========================================================================

    logic        running_q;
    logic [15:0] position_q;
    logic        commit_done_q;
    logic        boundary_missed_q;
    logic        reset_seen_q;
    logic        input_stalled_q;

    logic                   test_busy_q;
    logic                   test_done_q;
    logic [MEMORIES-1:0]    test_memory_fail_q;
    logic [14:0]            test_first_fail_q;
    logic [COUNT_WIDTH-1:0] test_fail_count_q;

    logic [3:0]  step_exp_q;
    logic [10:0] pilot_amp_q;
    logic [17:0] srv_x_frame_q;
    logic [17:0] srv_x_load_q;
    logic [17:0] srv_y_load_q;
    logic [17:0] nb_x_frame_q;
    logic [17:0] nb_x_load_q;
    logic [17:0] nb_y_load_q;
    logic [15:0] nb_pos_q;
    logic [15:0] nb_mask_q;
    logic        nb_bank_q;
    logic [15:1] start_pos_q;

    logic [31:0] read_value;
    logic        read_mapped;
    logic        read_tap_data;
    logic        read_tap_request;

    always_comb begin
        read_value  = '0;
        read_mapped = 1'b1;
        case (ar_addr_q)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CTRL:        read_value = '0;
            ADDR_STATUS:      read_value = {25'd0, input_stalled_q, dp_in_reset, reset_seen_q,
                                            boundary_missed_q, commit_done_q, armed_q, running_q};
            ADDR_POSITION:    read_value = {16'd0, position_q};
            ADDR_START_POS:   read_value = {16'd0, start_pos_q, 1'b0};
            ADDR_COMMIT:      read_value = {armed_q, 27'd0, commit_slot_q};
            ADDR_STEP_EXP:    read_value = {28'd0, step_exp_q};
            ADDR_PILOT_AMP:   read_value = {21'd0, pilot_amp_q};
            ADDR_SRV_X_FRAME: read_value = {14'd0, srv_x_frame_q};
            ADDR_SRV_X_LOAD:  read_value = {14'd0, srv_x_load_q};
            ADDR_SRV_Y_LOAD:  read_value = {14'd0, srv_y_load_q};
            ADDR_NB_X_FRAME:  read_value = {14'd0, nb_x_frame_q};
            ADDR_NB_X_LOAD:   read_value = {14'd0, nb_x_load_q};
            ADDR_NB_Y_LOAD:   read_value = {14'd0, nb_y_load_q};
            ADDR_NB_POS:      read_value = {16'd0, nb_pos_q};
            ADDR_NB_MASK:     read_value = {16'd0, nb_mask_q};
            ADDR_NB_BANK:     read_value = {31'd0, nb_bank_q};
            ADDR_TAP_ADDR:    read_value = {25'd0, tap_addr_q};
            ADDR_TAP_DATA:    read_value = '0;
            ADDR_TEST_STATUS: read_value = {16'd0, 8'(test_memory_fail_q), 5'd0, |test_memory_fail_q,
                                            test_done_q, test_busy_q};
            ADDR_TEST_FAIL:   read_value = {16'(test_fail_count_q), test_first_fail_q[14:7], 1'b0,
                                            test_first_fail_q[6:0]};
            default:          read_mapped = 1'b0;
        endcase
    end

    assign read_tap_data    = ar_addr_q == ADDR_TAP_DATA;
    assign read_tap_request = read_start & read_tap_data & ~dp_in_reset;

    // ========================================================================
    // Datapath requests and responses
    // ========================================================================

    logic command_finish;
    logic command_withdraw;
    logic tap_finish;
    logic tap_withdraw;
    logic tap_okay;
    logic read_finish;
    logic [31:0] read_result;
    logic [1:0]  read_resp;

    // A request that the compute side has answered before the reset was seen
    // has taken effect, so its answer wins over the withdrawal.
    assign command_finish   = (exec_state_q == EXEC_COMMAND) & (command_seen == command_toggle_q);
    assign command_withdraw = (exec_state_q == EXEC_COMMAND) & ~command_finish & dp_in_reset;
    assign tap_finish       = (exec_state_q == EXEC_TAP) & (tap_seen == tap_toggle_q);
    assign tap_withdraw     = (exec_state_q == EXEC_TAP) & ~tap_finish & dp_in_reset;
    assign tap_okay         = tap_finish & ~tap_error;

    assign read_finish = (read_start & ~read_tap_request)
                       | ((tap_finish | tap_withdraw) & exec_read_q);

    always_comb begin
        if (read_start) begin
            read_result = read_value;
            read_resp   = RESP_OKAY;
            if (~read_mapped | (read_tap_data & dp_in_reset)) begin
                read_result = '0;
                read_resp   = RESP_SLVERR;
            end
        end else if (tap_okay) begin
            read_result = tap_read_data;
            read_resp   = RESP_OKAY;
        end else begin
            read_result = '0;
            read_resp   = RESP_SLVERR;
        end
    end

    // Every change below needs a held request, a response waiting for its
    // handshake or a request in execution
    logic execution_clk;

    clock_gate u_gate_execution (
        .clk         (ctl_clk),
        .enable      (exec_state_q != EXEC_IDLE | aw_full_q | ar_full_q | s_axi_bvalid_q | s_axi_rvalid_q
                      | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (execution_clk)
    );

    always_ff @(posedge execution_clk) begin
        if (!ctl_rst_n) begin
            exec_state_q     <= EXEC_IDLE;
            exec_read_q      <= 1'b0;
            command_toggle_q <= 1'b0;
            command_stop_q   <= 1'b0;
            command_test_q   <= 1'b0;
            tap_toggle_q     <= 1'b0;
            tap_write_q      <= 1'b0;
            s_axi_bvalid_q   <= 1'b0;
            s_axi_bresp_q    <= RESP_OKAY;
            s_axi_rvalid_q   <= 1'b0;
            s_axi_rresp_q    <= RESP_OKAY;
        end else begin
            // Write start
            if (write_start) begin
                if (command_request) begin
                    exec_state_q     <= EXEC_COMMAND;
                    exec_read_q      <= 1'b0;
                    command_toggle_q <= ~command_toggle_q;
                    command_stop_q   <= w_data_q[1];
                    command_test_q   <= w_data_q[2];
                end else if (write_tap_data) begin
                    exec_state_q <= EXEC_TAP;
                    exec_read_q  <= 1'b0;
                    tap_toggle_q <= ~tap_toggle_q;
                    tap_write_q  <= 1'b1;
                end else begin
                    s_axi_bvalid_q <= 1'b1;
                    s_axi_bresp_q  <= write_refused ? RESP_SLVERR : RESP_OKAY;
                end
            end

            // Read start
            if (read_tap_request) begin
                exec_state_q <= EXEC_TAP;
                exec_read_q  <= 1'b1;
                tap_toggle_q <= ~tap_toggle_q;
                tap_write_q  <= 1'b0;
            end

            // Datapath answers, or withdrawal after a datapath reset
            if (command_finish | command_withdraw) begin
                exec_state_q   <= EXEC_IDLE;
                s_axi_bvalid_q <= 1'b1;
                s_axi_bresp_q  <= (command_finish & ~command_error) ? RESP_OKAY : RESP_SLVERR;
            end
            if (command_withdraw) begin
                command_toggle_q <= ~command_toggle_q;
            end
            if ((tap_finish | tap_withdraw) & ~exec_read_q) begin
                s_axi_bvalid_q <= 1'b1;
                s_axi_bresp_q  <= tap_okay ? RESP_OKAY : RESP_SLVERR;
            end
            if (tap_finish | tap_withdraw) begin
                exec_state_q <= EXEC_IDLE;
            end
            if (tap_withdraw) begin
                tap_toggle_q <= ~tap_toggle_q;
            end

            // Read response
            if (read_finish) begin
                s_axi_rvalid_q <= 1'b1;
                s_axi_rresp_q  <= read_resp;
            end

            // Handshakes
            if (b_done) begin
                s_axi_bvalid_q <= 1'b0;
            end
            if (r_done) begin
                s_axi_rvalid_q <= 1'b0;
            end
        end
    end

    logic read_data_clk;

    clock_gate u_gate_read_data (
        .clk         (ctl_clk),
        .enable      (read_finish | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        if (!ctl_rst_n) begin
            s_axi_rdata_q <= '0;
        end else begin
            s_axi_rdata_q <= read_result;
        end
    end

    // The slave resets synchronously, so its handshakes are held low at the
    // edges where the reset acts, or a transfer could be taken and dropped
    assign s_axi_awready = s_axi_awready_q & ctl_rst_n;
    assign s_axi_wready  = s_axi_wready_q & ctl_rst_n;
    assign s_axi_bvalid  = s_axi_bvalid_q & ctl_rst_n;
    assign s_axi_bresp   = s_axi_bresp_q;
    assign s_axi_arready = s_axi_arready_q & ctl_rst_n;
    assign s_axi_rvalid  = s_axi_rvalid_q & ctl_rst_n;
    assign s_axi_rresp   = s_axi_rresp_q;
    assign s_axi_rdata   = s_axi_rdata_q;

    // ========================================================================
    // Commit arm and status
    // ========================================================================

    logic taken_seen_q;
    logic done_seen_q;
    logic missed_seen_q;
    logic taken_event;
    logic done_event;
    logic missed_event;
    logic done_retires_arm;

    assign taken_event  = taken_toggle ^ taken_seen_q;
    assign done_event   = done_toggle ^ done_seen_q;
    assign missed_event = missed_toggle ^ missed_seen_q;

    // A done event retires the arm only when the datapath has taken this arm.
    // The done of a commit taken before a control reset is dropped, so it
    // cannot end a commit armed after that reset.
    assign done_retires_arm = done_event & armed_q & taken_q;

    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            taken_seen_q   <= 1'b0;
            done_seen_q    <= 1'b0;
            missed_seen_q  <= 1'b0;
            dp_busy_sync_q <= 1'b0;
        end else begin
            taken_seen_q   <= taken_toggle;
            done_seen_q    <= done_toggle;
            missed_seen_q  <= missed_toggle;
            dp_busy_sync_q <= dp_busy_sync;
        end
    end

    // The arm and the sticky bits change only with a write held, a datapath
    // reset or an event from the clk side. The control reset opens the gate
    // as well, so that a control reset alone still clears the arm.
    logic commit_clk;

    clock_gate u_gate_commit (
        .clk         (ctl_clk),
        .enable      (aw_full_q | dp_in_reset | taken_event | done_event | missed_event | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        if (!ctl_rst_n) begin
            armed_q           <= 1'b0;
            taken_q           <= 1'b0;
            commit_slot_q     <= '0;
            commit_done_q     <= 1'b0;
            boundary_missed_q <= 1'b0;
            reset_seen_q      <= 1'b0;
        end else begin
            // Commit arm
            if (write_commit) begin
                armed_q       <= 1'b1;
                taken_q       <= 1'b0;
                commit_slot_q <= w_data_q[3:0];
            end else if (dp_in_reset | done_retires_arm) begin
                armed_q <= 1'b0;
                taken_q <= 1'b0;
            end else if (taken_event & armed_q) begin
                taken_q <= 1'b1;
            end

            // Sticky bits: an event in the cycle of a clearing write wins
            if (write_status) begin
                if (w_data_q[2]) begin
                    commit_done_q <= 1'b0;
                end
                if (w_data_q[3]) begin
                    boundary_missed_q <= 1'b0;
                end
                if (w_data_q[4]) begin
                    reset_seen_q <= 1'b0;
                end
            end
            if (done_retires_arm) begin
                commit_done_q <= 1'b1;
            end
            if (missed_event) begin
                boundary_missed_q <= 1'b1;
            end
            if (dp_reset_event) begin
                reset_seen_q <= 1'b1;
            end
        end
    end

    assign commit_armed = armed_q;
    assign commit_slot  = commit_slot_q;

    // Input stall flag
    // It resets asynchronously, unlike the other sticky bits. Release 1.3 drew
    // it on a spare flop, whose group holds no tie-high cell; release 1.4
    // builds it from the RTL and keeps that reset, which the control reset
    // clears as it clears the other bits. The capture
    // on the clk side holds its event until this flag is set, and drops it
    // while the control reset is asserted.
    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            input_stalled_q <= 1'b0;
        end else if (stall_capture) begin
            input_stalled_q <= 1'b1;
        end else if (write_status & w_data_q[6]) begin
            input_stalled_q <= 1'b0;
        end
    end

    assign stall_hold = ctl_rst_n & ~input_stalled_q;

    // ========================================================================
    // Datapath status copies
    // ========================================================================

    // A copy is read only by a read that starts with its address held, so
    // it loads only at the edges that take or hold a read address and still
    // shows that read the previous edge's value. The self-test results live
    // on the clk side, which a control reset leaves alone, so a read after
    // that reset sees them again.
    logic status_clk;

    clock_gate u_gate_status (
        .clk         (ctl_clk),
        .enable      (ar_full_next | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (!ctl_rst_n) begin
            running_q          <= 1'b0;
            position_q         <= '0;
            test_busy_q        <= 1'b0;
            test_done_q        <= 1'b0;
            test_memory_fail_q <= '0;
            test_first_fail_q  <= '0;
            test_fail_count_q  <= '0;
        end else begin
            running_q          <= running;
            position_q         <= position;
            test_busy_q        <= test_busy;
            test_done_q        <= test_done;
            test_memory_fail_q <= test_memory_fail;
            test_first_fail_q  <= test_first_fail;
            test_fail_count_q  <= test_fail_count;
        end
    end

    // ========================================================================
    // Register file
    // ========================================================================

    logic registers_clk;

    clock_gate u_gate_registers (
        .clk         (ctl_clk),
        .enable      (write_to_shadow | write_start_pos | write_tap_addr | tap_okay | !ctl_rst_n),
        .test_enable (scan_en),
        .gated_clk   (registers_clk)
    );

    always_ff @(posedge registers_clk) begin
        if (!ctl_rst_n) begin
            step_exp_q    <= '0;
            pilot_amp_q   <= '0;
            srv_x_frame_q <= '0;
            srv_x_load_q  <= '0;
            srv_y_load_q  <= '0;
            nb_x_frame_q  <= '0;
            nb_x_load_q   <= '0;
            nb_y_load_q   <= '0;
            nb_pos_q      <= '0;
            nb_mask_q     <= '0;
            nb_bank_q     <= 1'b0;
            start_pos_q   <= '0;
            tap_addr_q    <= '0;
        end else begin
            if (write_to_shadow) begin
                case (aw_addr_q)
                    ADDR_STEP_EXP:    step_exp_q    <= w_data_q[3:0];
                    ADDR_PILOT_AMP:   pilot_amp_q   <= w_data_q[10:0];
                    ADDR_SRV_X_FRAME: srv_x_frame_q <= w_data_q[17:0];
                    ADDR_SRV_X_LOAD:  srv_x_load_q  <= w_data_q[17:0];
                    ADDR_SRV_Y_LOAD:  srv_y_load_q  <= w_data_q[17:0];
                    ADDR_NB_X_FRAME:  nb_x_frame_q  <= w_data_q[17:0];
                    ADDR_NB_X_LOAD:   nb_x_load_q   <= w_data_q[17:0];
                    ADDR_NB_Y_LOAD:   nb_y_load_q   <= w_data_q[17:0];
                    ADDR_NB_POS:      nb_pos_q      <= w_data_q[15:0];
                    ADDR_NB_MASK:     nb_mask_q     <= w_data_q[15:0];
                    ADDR_NB_BANK:     nb_bank_q     <= w_data_q[0];
                    default: begin
                    end
                endcase
            end
            if (write_start_pos) begin
                start_pos_q <= w_data_q[15:1];
            end
            if (write_tap_addr) begin
                tap_addr_q <= w_data_q[6:0];
            end
            if (tap_okay) begin
                tap_addr_q <= tap_addr_q + 7'd1;
            end
        end
    end

    assign start_pos   = {start_pos_q, 1'b0};
    assign step_exp    = step_exp_q;
    assign pilot_amp   = pilot_amp_q;
    assign srv_x_frame = srv_x_frame_q;
    assign srv_x_load  = srv_x_load_q;
    assign srv_y_load  = srv_y_load_q;
    assign nb_x_frame  = nb_x_frame_q;
    assign nb_x_load   = nb_x_load_q;
    assign nb_y_load   = nb_y_load_q;
    assign nb_pos      = nb_pos_q;
    assign nb_mask     = nb_mask_q;
    assign nb_bank     = nb_bank_q;

endmodule
