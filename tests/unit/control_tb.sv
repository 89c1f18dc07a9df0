// ============================================================================
// control_tb.sv
// Unit testbench of the control register file
// ============================================================================

`timescale 1ps / 1ps

module control_tb;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam int CLK_HALF  = 3635;
    localparam int CLK_FIRST = 3635;

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic rst_n_pin = 1'b0;
    logic ctl_rst_n_pin = 1'b0;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b0;

    // ctl_clk toggles on every clk rise. Both clocks change in one process,
    // so no flop of either domain sees the other's edge a step late.
    initial begin
        forever begin
            #CLK_HALF;
            clk = ~clk;
            if (clk) begin
                ctl_clk = ~ctl_clk;
            end
        end
    end

    logic dp_rst_n;
    logic ctl_rst_n;

    reset_sync u_reset_sync_dp (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .scan_mode (scan_mode),
        .rst_n_out (dp_rst_n)
    );

    reset_sync u_reset_sync_ctl (
        .clk       (ctl_clk),
        .rst_n_in  (ctl_rst_n_pin),
        .scan_mode (scan_mode),
        .rst_n_out (ctl_rst_n)
    );

    // A clk rise is aligned when ctl_clk rises with it.
    function automatic bit clk_aligned();
        return ((($time - CLK_FIRST) / (2 * CLK_HALF)) % 2) == 0;
    endfunction

    // ========================================================================
    // Device under test
    // ========================================================================

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic        start_cmd;
    logic        stop_cmd;
    logic [15:0] start_pos;
    logic [3:0]  step_exp;
    logic [10:0] pilot_amp;
    logic [17:0] srv_x_frame;
    logic [17:0] srv_x_load;
    logic [17:0] srv_y_load;
    logic [17:0] nb_x_frame;
    logic [17:0] nb_x_load;
    logic [17:0] nb_y_load;
    logic [15:0] nb_pos;
    logic [15:0] nb_mask;
    logic        nb_bank;
    logic        commit_armed;
    logic [3:0]  commit_slot;

    logic        running;
    logic        dp_busy;
    logic [15:0] position = 16'd0;
    logic        commit_taken = 1'b0;
    logic        commit_done = 1'b0;
    logic        boundary_missed = 1'b0;
    logic [1:0]  bank_in_use = 2'b00;

    logic        tap_req;
    logic        tap_write;
    logic [6:0]  tap_addr;
    logic [31:0] tap_wdata;
    logic        tap_ack;
    logic [31:0] tap_rdata;

    axi_regs u_axi_regs (
        .ctl_clk          (ctl_clk),
        .ctl_rst_n        (ctl_rst_n),
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (awaddr),
        .s_axi_awvalid    (awvalid),
        .s_axi_awready    (awready),
        .s_axi_wdata      (wdata),
        .s_axi_wstrb      (4'b0001),
        .s_axi_wvalid     (wvalid),
        .s_axi_wready     (wready),
        .s_axi_bresp      (bresp),
        .s_axi_bvalid     (bvalid),
        .s_axi_bready     (bready),
        .s_axi_araddr     (araddr),
        .s_axi_arvalid    (arvalid),
        .s_axi_arready    (arready),
        .s_axi_rdata      (rdata),
        .s_axi_rresp      (rresp),
        .s_axi_rvalid     (rvalid),
        .s_axi_rready     (rready),
        .start_cmd        (start_cmd),
        .stop_cmd         (stop_cmd),
        .start_pos        (start_pos),
        .step_exp         (step_exp),
        .pilot_amp        (pilot_amp),
        .srv_x_frame      (srv_x_frame),
        .srv_x_load       (srv_x_load),
        .srv_y_load       (srv_y_load),
        .nb_x_frame       (nb_x_frame),
        .nb_x_load        (nb_x_load),
        .nb_y_load        (nb_y_load),
        .nb_pos           (nb_pos),
        .nb_mask          (nb_mask),
        .nb_bank          (nb_bank),
        .commit_armed     (commit_armed),
        .commit_slot      (commit_slot),
        .running          (running),
        .stopping         (1'b0),
        .dp_busy          (dp_busy),
        .position         (position),
        .commit_taken     (commit_taken),
        .commit_done      (commit_done),
        .boundary_missed  (boundary_missed),
        .bank_in_use      (bank_in_use),
        .tap_req          (tap_req),
        .tap_write        (tap_write),
        .tap_addr         (tap_addr),
        .tap_wdata        (tap_wdata),
        .tap_ack          (tap_ack),
        .tap_rdata        (tap_rdata),
        .test_start       (),
        .test_busy        (1'b0),
        .test_done        (1'b0),
        .test_memory_fail (7'd0),
        .test_first_fail  (15'd0),
        .test_fail_count  (14'd0)
    );

    // ========================================================================
    // Datapath model
    // ========================================================================

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // Run state and tap clearing
    logic running_q;
    int   clear_count;
    int   start_count = 0;
    int   stop_count = 0;
    int   pulse_cycles = 0;

    logic busy_q;

    // The clear count is cleared asynchronously as inside the datapath. The
    // run flag and the copy of the clearing flag are read by the control
    // side, so they reset synchronously.
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            clear_count <= 64;
        end else if (clear_count != 0) begin
            clear_count <= clear_count - 1;
        end
    end

    always @(posedge clk) begin
        if (!dp_rst_n) begin
            running_q <= 1'b0;
            busy_q    <= 1'b1;
        end else begin
            busy_q <= clear_count != 0;
            if (start_cmd) begin
                running_q <= 1'b1;
            end
            if (stop_cmd) begin
                running_q <= 1'b0;
            end
        end
    end

    assign running = running_q;
    assign dp_busy = busy_q;

    // Commands and the values that a start copies
    logic [15:0] active_start_pos;
    logic [17:0] active_srv_x_load;
    logic [15:0] active_nb_mask;
    logic        previous_start;
    logic        previous_stop;

    // Pulses are counted on their rising edge, so a pulse that a reset cuts
    // short still counts as a command that acted.
    always @(posedge start_cmd) begin
        start_count++;
    end

    always @(posedge stop_cmd) begin
        stop_count++;
    end

    always @(posedge clk) begin
        if (start_cmd) begin
            active_start_pos  <= start_pos;
            active_srv_x_load <= srv_x_load;
            active_nb_mask    <= nb_mask;
        end
        if ((start_cmd && previous_start) || (stop_cmd && previous_stop)) begin
            pulse_cycles++;
        end
        previous_start <= start_cmd;
        previous_stop  <= stop_cmd;
    end

    // Tap memory with one free port slot every slot_period cycles
    logic [31:0] tap_memory [128];
    int          slot_period = 3;
    int          cycle = 0;
    int          read_wait;
    logic        read_ack_q;
    logic [31:0] read_data_q;
    logic        slot_free;
    logic        write_ack;
    logic        previous_req;
    logic        previous_write;
    logic [6:0]  previous_addr;
    logic [31:0] previous_wdata;
    int          tap_writes = 0;

    assign slot_free = slot_period > 0 && (cycle % (slot_period > 0 ? slot_period : 1)) == 0;
    assign write_ack = tap_req && tap_write && slot_free && read_wait == 0;
    logic        stray_ack = 1'b0;

    assign tap_ack   = write_ack || read_ack_q || stray_ack;
    assign tap_rdata = read_data_q;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!dp_rst_n) begin
            for (int index = 0; index < 128; index++) begin
                tap_memory[index] = '0;
            end
            read_wait   <= 0;
            read_ack_q  <= 1'b0;
            read_data_q <= '0;
        end else begin
            read_ack_q <= 1'b0;
            if (write_ack) begin
                tap_memory[tap_addr] = tap_wdata;
                tap_writes++;
            end
            if (read_wait == 0 && !read_ack_q && tap_req && !tap_write && slot_free) begin
                read_wait   <= 2;
                read_data_q <= tap_memory[tap_addr];
            end
            if (read_wait == 2) begin
                read_wait <= 1;
            end
            if (read_wait == 1) begin
                read_wait  <= 0;
                read_ack_q <= 1'b1;
            end
        end
    end

    // The request and its payload hold until the answer, and no request is
    // shown while the datapath is in reset or clearing.
    always @(posedge clk) begin
        if (tap_req && dp_busy) begin
            check(1'b0, "tap request while the datapath clears");
        end
        if (dp_rst_n && previous_req && tap_req) begin
            check(tap_write == previous_write && tap_addr == previous_addr
                  && (!tap_write || tap_wdata == previous_wdata),
                  "tap request changed while waiting");
        end
        previous_req   <= tap_req && !tap_ack;
        previous_write <= tap_write;
        previous_addr  <= tap_addr;
        previous_wdata <= tap_wdata;
    end

    // A clearing write of BOUNDARY_MISSED that meets the event in one cycle
    // must leave the bit set.
    int   coincide_hits = 0;
    logic coincide_q = 1'b0;

    always @(posedge ctl_clk) begin
        if (coincide_q) begin
            coincide_hits++;
            check(u_axi_regs.boundary_missed_q, "event lost beside a clearing write");
        end
        coincide_q <= u_axi_regs.write_status && u_axi_regs.missed_event && u_axi_regs.w_data_q[3];
    end

    // Commit pulses, each one clk cycle long. The testbench drives them 1 ps
    // after the clk edge, as a flop of the datapath would.
    int taken_count = 0;
    logic [3:0] taken_slot;

    task automatic wait_clk_edge(input bit aligned);
        @(posedge clk);
        while (clk_aligned() != aligned) begin
            @(posedge clk);
        end
        #1;
    endtask

    task automatic end_pulses();
        @(posedge clk);
        #1;
        commit_taken    = 1'b0;
        commit_done     = 1'b0;
        boundary_missed = 1'b0;
    endtask

    task automatic pulse_on(input bit aligned, input int which);
        wait_clk_edge(aligned);
        case (which)
            0: commit_taken = 1'b1;
            1: commit_done = 1'b1;
            default: boundary_missed = 1'b1;
        endcase
        end_pulses();
    endtask

    // A slot boundary reaches the input: take the armed commit or miss it.
    task automatic boundary(input bit aligned);
        wait_clk_edge(aligned);
        if (commit_armed) begin
            taken_count++;
            taken_slot = commit_slot;
            commit_taken = 1'b1;
        end else begin
            boundary_missed = 1'b1;
        end
        end_pulses();
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    // Inputs change just after a falling ctl_clk edge, and outputs are read
    // there, so a handshake happens at the next rising edge exactly when
    // valid and ready are both seen high.

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] STATUS      = 12'h008;
    localparam logic [11:0] POSITION    = 12'h00C;
    localparam logic [11:0] START_POS   = 12'h010;
    localparam logic [11:0] COMMIT      = 12'h014;
    localparam logic [11:0] STEP_EXP    = 12'h020;
    localparam logic [11:0] PILOT_AMP   = 12'h024;
    localparam logic [11:0] SRV_X_FRAME = 12'h028;
    localparam logic [11:0] SRV_X_LOAD  = 12'h02C;
    localparam logic [11:0] SRV_Y_LOAD  = 12'h030;
    localparam logic [11:0] NB_X_FRAME  = 12'h034;
    localparam logic [11:0] NB_X_LOAD   = 12'h038;
    localparam logic [11:0] NB_Y_LOAD   = 12'h03C;
    localparam logic [11:0] NB_POS      = 12'h040;
    localparam logic [11:0] NB_MASK     = 12'h044;
    localparam logic [11:0] NB_BANK     = 12'h048;
    localparam logic [11:0] TAP_ADDR    = 12'h080;
    localparam logic [11:0] TAP_DATA    = 12'h084;

    localparam logic [31:0] RUNNING_BIT   = 32'h01;
    localparam logic [31:0] ARMED_BIT     = 32'h02;
    localparam logic [31:0] DONE_BIT      = 32'h04;
    localparam logic [31:0] MISSED_BIT    = 32'h08;
    localparam logic [31:0] RESET_BIT     = 32'h10;
    localparam logic [31:0] IN_RESET_BIT  = 32'h20;

    // A control reset ends the transfer, however short its pulse.
    bit aborted;
    bit control_reset_seen;
    int held_cycles;

    // The master is reset with the block: a transfer that started after the
    // pin fell still ends when the synchronized reset acts.
    always @(negedge ctl_rst_n_pin or negedge ctl_rst_n) begin
        control_reset_seen = 1'b1;
    end

    task automatic send_address_write(input logic [11:0] address, input int lead);
        repeat (lead) @(negedge ctl_clk);
        awaddr  = address;
        awvalid = 1'b1;
        while (!awready) begin
            @(negedge ctl_clk);
            if (control_reset_seen) begin
                aborted = 1'b1;
                awvalid = 1'b0;
                return;
            end
        end
        @(posedge ctl_clk);
        #1 awvalid = 1'b0;
    endtask

    task automatic send_write_data(input logic [31:0] data, input int lead);
        repeat (lead) @(negedge ctl_clk);
        wdata  = data;
        wvalid = 1'b1;
        while (!wready) begin
            @(negedge ctl_clk);
            if (control_reset_seen) begin
                aborted = 1'b1;
                wvalid = 1'b0;
                return;
            end
        end
        @(posedge ctl_clk);
        #1 wvalid = 1'b0;
    endtask

    // order 0: address and data together, 1: address first, 2: data first
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input int order, input int bready_delay, output logic [1:0] resp);
        aborted = 1'b0;
        control_reset_seen = 1'b0;
        @(negedge ctl_clk);
        fork
            send_address_write(address, order == 2 ? 2 : 0);
            send_write_data(data, order == 1 ? 2 : 0);
        join
        resp = 2'bxx;
        if (aborted) begin
            return;
        end
        held_cycles = 0;
        @(negedge ctl_clk);
        while (!bvalid || held_cycles < bready_delay) begin
            if (bvalid) begin
                held_cycles++;
            end
            @(negedge ctl_clk);
            if (control_reset_seen) begin
                aborted = 1'b1;
                return;
            end
        end
        bready = 1'b1;
        resp   = bresp;
        @(posedge ctl_clk);
        #1 bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, input int rready_delay,
                            output logic [31:0] data, output logic [1:0] resp);
        aborted = 1'b0;
        control_reset_seen = 1'b0;
        @(negedge ctl_clk);
        araddr  = address;
        arvalid = 1'b1;
        while (!arready) begin
            @(negedge ctl_clk);
            if (control_reset_seen) begin
                aborted = 1'b1;
                arvalid = 1'b0;
                return;
            end
        end
        @(posedge ctl_clk);
        #1 arvalid = 1'b0;
        held_cycles = 0;
        @(negedge ctl_clk);
        while (!rvalid || held_cycles < rready_delay) begin
            if (rvalid) begin
                held_cycles++;
                check(rdata == data || held_cycles == 1, "read data changed while held");
                data = rdata;
            end
            @(negedge ctl_clk);
            if (control_reset_seen) begin
                aborted = 1'b1;
                return;
            end
        end
        rready = 1'b1;
        data   = rdata;
        resp   = rresp;
        @(posedge ctl_clk);
        #1 rready = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string message);
        logic [1:0] resp;
        axi_write(address, data, 0, 0, resp);
        check(resp === expected, $sformatf("%s: write 0x%03h response %0d", message, address, resp));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                               input logic [1:0] expected, input string message);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(address, 0, data, resp);
        check(resp === expected && data === expected_data,
              $sformatf("%s: read 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d",
                        message, address, data, resp, expected_data, expected));
    endtask

    task automatic read_value(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] resp;
        axi_read(address, 0, data, resp);
        check(resp === OKAY, $sformatf("read 0x%03h response %0d", address, resp));
    endtask

    task automatic wait_ctl(input int count);
        repeat (count) @(negedge ctl_clk);
    endtask

    task automatic wait_clear_end();
        logic [31:0] status;
        status = IN_RESET_BIT;
        while ((status & IN_RESET_BIT) != 0) begin
            read_value(STATUS, status);
        end
    endtask

    task automatic clear_sticky();
        write_expect(STATUS, DONE_BIT | MISSED_BIT | RESET_BIT, OKAY, "sticky clear");
    endtask

    task automatic datapath_reset(input int cycles);
        #1000 rst_n_pin = 1'b0;
        repeat (cycles) @(posedge clk);
        #1 rst_n_pin = 1'b1;
    endtask

    // ========================================================================
    // Request scoreboard
    // ========================================================================

    // The slave taking a CTRL command or a TAP_DATA access on the bus grants
    // one credit. A command pulse or a served tap request spends it, and the
    // response, or an edge at which either synchronized reset is low, takes
    // back what is left. A pulse or request without a credit is an event
    // that software never issued.
    bit          command_credit = 1'b0;
    bit          command_credit_stop = 1'b0;
    bit          tap_write_credit = 1'b0;
    logic [31:0] tap_write_credit_data;
    bit          tap_write_served = 1'b0;
    bit          tap_read_credit = 1'b0;
    int          false_events = 0;

    bit          bus_aw_taken = 1'b0;
    bit          bus_w_taken = 1'b0;
    logic [11:0] bus_awaddr;
    logic [31:0] bus_wdata;
    int          reset_edges = 0;

    function automatic bit same_word(input logic [11:0] address, input logic [11:0] register);
        return address[11:2] == register[11:2];
    endfunction

    task automatic false_event(input string message);
        false_events++;
        check(1'b0, message);
    endtask

    // Bus side and handshakes in reset
    always @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            reset_edges++;
            if (awready || wready || arready || bvalid || rvalid) begin
                check(1'b0, $sformatf("handshake output high at an edge in control reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                      awready, wready, arready, bvalid, rvalid));
            end
            bus_aw_taken = 1'b0;
            bus_w_taken  = 1'b0;
        end else begin
            if (bvalid && bready) begin
                command_credit   = 1'b0;
                tap_write_credit = 1'b0;
            end
            if (rvalid && rready) begin
                tap_read_credit = 1'b0;
            end
            if (awvalid && awready) begin
                bus_aw_taken = 1'b1;
                bus_awaddr   = awaddr;
            end
            if (wvalid && wready) begin
                bus_w_taken = 1'b1;
                bus_wdata   = wdata;
            end
            if (bus_aw_taken && bus_w_taken) begin
                bus_aw_taken = 1'b0;
                bus_w_taken  = 1'b0;
                if (same_word(bus_awaddr, CTRL) && bus_wdata[1:0] != 2'b00) begin
                    command_credit      = 1'b1;
                    command_credit_stop = bus_wdata[1];
                end
                if (same_word(bus_awaddr, TAP_DATA)) begin
                    tap_write_credit      = 1'b1;
                    tap_write_credit_data = bus_wdata;
                    tap_write_served      = 1'b0;
                end
            end
            if (arvalid && arready && same_word(araddr, TAP_DATA)) begin
                tap_read_credit = 1'b1;
            end
        end
    end

    // Datapath side
    always @(posedge clk) begin
        if (start_cmd || stop_cmd) begin
            if (!command_credit || (start_cmd && stop_cmd) || stop_cmd != command_credit_stop) begin
                false_event(stop_cmd ? "STOP pulse that software did not issue" : "START pulse that software did not issue");
            end
            command_credit = 1'b0;
        end
        if (tap_req && tap_write) begin
            if (!tap_write_credit || tap_wdata !== tap_write_credit_data) begin
                false_event($sformatf("tap write request that software did not issue, data 0x%08h", tap_wdata));
            end
            if (tap_ack) begin
                tap_write_credit = 1'b0;
                tap_write_served = 1'b1;
            end
        end
        if (tap_req && !tap_write) begin
            if (!tap_read_credit) begin
                false_event("tap read request that software did not issue");
            end
            if (tap_ack) begin
                tap_read_credit = 1'b0;
            end
        end
        if (!ctl_rst_n || !dp_rst_n) begin
            if (tap_req) begin
                false_event("tap request at an edge where a synchronized reset is low");
            end
            command_credit   = 1'b0;
            tap_write_credit = 1'b0;
            tap_read_credit  = 1'b0;
        end
    end

    // Bad input for the scoreboard: a datapath reset clears the clk-side
    // copies of the request toggles, which splits every pair left at 1
    bit split_toggles = 1'b0;

    initial begin
        split_toggles = $test$plusargs("split_toggles");
    end

    always @(negedge dp_rst_n) begin
        if (split_toggles) begin
            @(posedge clk);
            force u_axi_regs.u_crossing.command_seen_q = 1'b0;
            force u_axi_regs.u_crossing.tap_seen_q = 1'b0;
            @(posedge clk);
            release u_axi_regs.u_crossing.command_seen_q;
            release u_axi_regs.u_crossing.tap_seen_q;
        end
    end

    // ========================================================================
    // Crossing signals move only at their own clock edges
    // ========================================================================

    // Every level that one domain launches towards the other, and every bus
    // output, may change only at a rising edge of its own clock. An
    // asynchronous clear would show here as a change between edges.
    time last_clk_edge = 0;
    time last_ctl_edge = 0;
    int  off_edge_changes = 0;

    always @(posedge clk) begin
        last_clk_edge = $time;
    end

    always @(posedge ctl_clk) begin
        last_ctl_edge = $time;
    end

    always @(ctl_rst_n or start_pos or step_exp or pilot_amp or srv_x_frame or srv_x_load
             or srv_y_load or nb_x_frame or nb_x_load or nb_y_load or nb_pos or nb_mask or nb_bank
             or commit_armed or commit_slot or tap_write or tap_addr or tap_wdata
             or u_axi_regs.command_toggle_q or u_axi_regs.command_stop_q or u_axi_regs.tap_toggle_q
             or awready or wready or arready or bvalid or bresp or rvalid or rresp or rdata) begin
        if ($time > 0 && $time != last_ctl_edge) begin
            off_edge_changes++;
            check(1'b0, "ctl_clk level or bus output changed between ctl_clk edges");
        end
    end

    always @(dp_rst_n or start_cmd or stop_cmd or tap_req or u_axi_regs.command_seen
             or u_axi_regs.tap_seen or u_axi_regs.tap_error or u_axi_regs.tap_read_data
             or u_axi_regs.taken_toggle or u_axi_regs.done_toggle or u_axi_regs.missed_toggle) begin
        if ($time > 0 && $time != last_clk_edge) begin
            off_edge_changes++;
            check(1'b0, "clk level changed between clk edges");
        end
    end

    // ========================================================================
    // Tests
    // ========================================================================

    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [31:0] memory_copy [128];
    int          count_before;

    task automatic save_memory();
        for (int index = 0; index < 128; index++) begin
            memory_copy[index] = tap_memory[index];
        end
    endtask

    function automatic bit memory_unchanged();
        for (int index = 0; index < 128; index++) begin
            if (memory_copy[index] !== tap_memory[index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Power-up: no transfer while the control side is in reset
    // ------------------------------------------------------------------------

    task automatic test_power_up();
        $display("test: power-up");
        awaddr  = TAP_ADDR;
        awvalid = 1'b1;
        wdata   = 32'h0000_0011;
        wvalid  = 1'b1;
        araddr  = ID;
        arvalid = 1'b1;
        // The port is low from the start, so the reset acts at the second
        // ctl_clk rise. Before that edge the outputs are unknown in four
        // states, and the interface gives them no value.
        repeat (2) @(posedge ctl_clk);
        repeat (5) begin
            @(negedge ctl_clk);
            check(!awready && !wready && !arready && !bvalid && !rvalid, "ready or valid during control reset");
        end

        // Control reset ends first, with the datapath still in reset. The
        // write and read held across the release complete normally.
        @(negedge ctl_clk);
        ctl_rst_n_pin = 1'b1;
        while (!(awready && wready)) begin
            check(!bvalid, "response before the write was accepted");
            @(negedge ctl_clk);
        end
        check(arready, "read not accepted with the write");
        @(posedge ctl_clk);
        #1 awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        while (!bvalid) @(negedge ctl_clk);
        check(bresp == OKAY, "write held across control reset");
        bready = 1'b1;
        @(posedge ctl_clk);
        #1 bready = 1'b0;
        while (!rvalid) @(negedge ctl_clk);
        check(rdata == 32'h4551_4943 && rresp == OKAY, "ID read held across control reset");
        rready = 1'b1;
        @(posedge ctl_clk);
        #1 rready = 1'b0;
        read_expect(TAP_ADDR, 32'h11, OKAY, "write held across control reset landed");

        read_value(STATUS, status);
        check(status == (RESET_BIT | IN_RESET_BIT), $sformatf("status in datapath reset 0x%02h", status));
        write_expect(CTRL, 32'h1, SLVERR, "CTRL while in reset");
        write_expect(TAP_DATA, 32'h1234, SLVERR, "TAP_DATA write while in reset");
        read_expect(TAP_DATA, 32'h0, SLVERR, "TAP_DATA read while in reset");
        write_expect(COMMIT, 32'h2, SLVERR, "COMMIT while in reset");
        read_expect(TAP_ADDR, 32'h11, OKAY, "TAP_ADDR unchanged by refused accesses");
        read_expect(COMMIT, 32'h0, OKAY, "COMMIT unchanged");
        check(start_count == 0, "START acted in reset");

        @(negedge clk);
        rst_n_pin = 1'b1;
        wait_clear_end();
        read_value(STATUS, status);
        check(status == RESET_BIT, $sformatf("status after clear 0x%02h", status));
        clear_sticky();
        read_expect(STATUS, 32'h0, OKAY, "sticky bits cleared");
    endtask

    // ------------------------------------------------------------------------
    // Register map, field widths, write orders and held responses
    // ------------------------------------------------------------------------

    task automatic test_registers();
        $display("test: register map");
        read_expect(ID, 32'h4551_4943, OKAY, "ID");
        write_expect(ID, 32'h0, OKAY, "ID write ignored");
        read_expect(ID, 32'h4551_4943, OKAY, "ID after write");

        write_expect(STEP_EXP, 32'hFFFF_FFFF, OKAY, "STEP_EXP");
        write_expect(PILOT_AMP, 32'hFFFF_FFFF, OKAY, "PILOT_AMP");
        write_expect(SRV_X_FRAME, 32'hFFFF_FFFF, OKAY, "SRV_X_FRAME");
        write_expect(SRV_X_LOAD, 32'hFFFF_FFFF, OKAY, "SRV_X_LOAD");
        write_expect(SRV_Y_LOAD, 32'hFFFF_FFFF, OKAY, "SRV_Y_LOAD");
        write_expect(NB_X_FRAME, 32'hFFFF_FFFF, OKAY, "NB_X_FRAME");
        write_expect(NB_X_LOAD, 32'hFFFF_FFFF, OKAY, "NB_X_LOAD");
        write_expect(NB_Y_LOAD, 32'hFFFF_FFFF, OKAY, "NB_Y_LOAD");
        write_expect(NB_MASK, 32'hFFFF_FFFF, OKAY, "NB_MASK");
        write_expect(NB_BANK, 32'hFFFF_FFFF, OKAY, "NB_BANK");
        write_expect(TAP_ADDR, 32'hFFFF_FFFF, OKAY, "TAP_ADDR");
        read_expect(STEP_EXP, 32'hF, OKAY, "STEP_EXP width");
        read_expect(PILOT_AMP, 32'h7FF, OKAY, "PILOT_AMP width");
        read_expect(SRV_X_FRAME, 32'h3FFFF, OKAY, "SRV_X_FRAME width");
        read_expect(SRV_X_LOAD, 32'h3FFFF, OKAY, "SRV_X_LOAD width");
        read_expect(SRV_Y_LOAD, 32'h3FFFF, OKAY, "SRV_Y_LOAD width");
        read_expect(NB_X_FRAME, 32'h3FFFF, OKAY, "NB_X_FRAME width");
        read_expect(NB_X_LOAD, 32'h3FFFF, OKAY, "NB_X_LOAD width");
        read_expect(NB_Y_LOAD, 32'h3FFFF, OKAY, "NB_Y_LOAD width");
        read_expect(NB_MASK, 32'hFFFF, OKAY, "NB_MASK width");
        read_expect(NB_BANK, 32'h1, OKAY, "NB_BANK width");
        read_expect(TAP_ADDR, 32'h7F, OKAY, "TAP_ADDR width");
        check(step_exp == 4'hF && pilot_amp == 11'h7FF && srv_x_frame == 18'h3FFFF
              && nb_mask == 16'hFFFF && nb_bank, "shadow outputs");

        // Position ranges
        write_expect(START_POS, 32'd38399, OKAY, "START_POS odd");
        read_expect(START_POS, 32'd38398, OKAY, "START_POS bit 0 reads zero");
        check(start_pos == 16'd38398, "start_pos output");
        write_expect(START_POS, 32'd38400, SLVERR, "START_POS above range");
        read_expect(START_POS, 32'd38398, OKAY, "START_POS unchanged");
        write_expect(NB_POS, 32'd38399, OKAY, "NB_POS top");
        write_expect(NB_POS, 32'd38400, SLVERR, "NB_POS above range");
        read_expect(NB_POS, 32'd38399, OKAY, "NB_POS unchanged");

        // Unmapped addresses
        write_expect(12'h018, 32'h1, SLVERR, "unmapped write 0x018");
        write_expect(12'h04C, 32'h1, SLVERR, "unmapped write 0x04C");
        write_expect(12'h088, 32'h1, SLVERR, "unmapped write 0x088");
        write_expect(12'hFFC, 32'h1, SLVERR, "unmapped write 0xFFC");
        read_expect(12'h018, 32'h0, SLVERR, "unmapped read 0x018");
        read_expect(12'h07C, 32'h0, SLVERR, "unmapped read 0x07C");
        read_expect(12'hFFC, 32'h0, SLVERR, "unmapped read 0xFFC");
        read_expect(CTRL, 32'h0, OKAY, "CTRL reads zero");

        // Position and running state
        position = 16'd1234;
        wait_ctl(2);
        read_expect(POSITION, 32'd1234, OKAY, "POSITION");

        // Address before data, data before address, held responses
        axi_write(STEP_EXP, 32'h3, 1, 0, resp);
        check(resp == OKAY, "address first");
        read_expect(STEP_EXP, 32'h3, OKAY, "address first value");
        axi_write(STEP_EXP, 32'h5, 2, 0, resp);
        check(resp == OKAY, "data first");
        read_expect(STEP_EXP, 32'h5, OKAY, "data first value");
        axi_write(STEP_EXP, 32'h6, 0, 5, resp);
        check(resp == OKAY && held_cycles == 5, "write response held five cycles");
        axi_read(STEP_EXP, 4, data, resp);
        check(resp == OKAY && data == 32'h6 && held_cycles == 4, "read response held four cycles");

        for (int index = 0; index < 12; index++) begin
            write_expect(SRV_X_LOAD, 32'h1000 + index, OKAY, "back to back");
        end
        read_expect(SRV_X_LOAD, 32'h100B, OKAY, "back to back value");

        // Unaligned byte addresses select their word
        write_expect(12'h021, 32'h7, OKAY, "unaligned STEP_EXP");
        read_expect(12'h023, 32'h7, OKAY, "unaligned read");
    endtask

    // ------------------------------------------------------------------------
    // Write and read valid in the same cycle
    // ------------------------------------------------------------------------

    task automatic test_same_cycle();
        logic [1:0] write_resp;
        $display("test: write and read in one cycle");
        fork
            axi_write(TAP_ADDR, 32'h2A, 0, 0, write_resp);
            axi_read(TAP_ADDR, 0, data, read_resp);
        join
        check(write_resp == OKAY && read_resp == OKAY && data == 32'h2A, "write served before read");

        fork
            axi_write(START_POS, 32'h100, 1, 0, write_resp);
            axi_read(START_POS, 0, data, read_resp);
        join
        check(write_resp == OKAY && data == 32'h100, "write address first served before read");

        // A read accepted one cycle ahead of the write is served first.
        fork
            axi_read(TAP_ADDR, 0, data, read_resp);
            begin
                @(negedge ctl_clk);
                axi_write(TAP_ADDR, 32'h15, 0, 0, write_resp);
            end
        join
        check(data == 32'h2A && write_resp == OKAY, "earlier read served first");
        read_expect(TAP_ADDR, 32'h15, OKAY, "later write landed");
    endtask

    // ------------------------------------------------------------------------
    // START and STOP
    // ------------------------------------------------------------------------

    task automatic test_commands();
        $display("test: start and stop");
        write_expect(START_POS, 32'd2000, OKAY, "START_POS");
        write_expect(SRV_X_LOAD, 32'h2_1234, OKAY, "SRV_X_LOAD");
        write_expect(NB_MASK, 32'h00F0, OKAY, "NB_MASK");
        write_expect(CTRL, 32'h0, OKAY, "CTRL without a command");
        check(start_count == 0 && stop_count == 0, "empty CTRL acted");

        write_expect(CTRL, 32'h1, OKAY, "START");
        check(start_count == 1, $sformatf("START pulses %0d", start_count));
        check(active_start_pos == 16'd2000 && active_srv_x_load == 18'h2_1234 && active_nb_mask == 16'h00F0,
              "shadow values copied at START");
        read_value(STATUS, status);
        check((status & RUNNING_BIT) != 0, "RUNNING after START");

        write_expect(CTRL, 32'h1, OKAY, "START while running");
        wait_ctl(4);
        check(start_count == 1, "START while running acted");

        write_expect(CTRL, 32'h2, OKAY, "STOP");
        check(stop_count == 1, "STOP pulse");
        read_value(STATUS, status);
        check((status & RUNNING_BIT) == 0, "stopped");
        write_expect(CTRL, 32'h2, OKAY, "STOP while stopped");
        wait_ctl(4);
        check(stop_count == 1, "STOP while stopped acted");

        write_expect(CTRL, 32'h1, OKAY, "second START");
        write_expect(CTRL, 32'h3, OKAY, "START and STOP together");
        wait_ctl(4);
        check(start_count == 2 && stop_count == 2, "both bits act as STOP");
        check(pulse_cycles == 0, "command pulse longer than one cycle");
    endtask

    // ------------------------------------------------------------------------
    // Commits and boundary events on both clk parities
    // ------------------------------------------------------------------------

    task automatic run_commit(input bit taken_aligned, input bit done_aligned, input logic [3:0] slot);
        write_expect(COMMIT, {28'd0, slot}, OKAY, "arm");
        read_expect(COMMIT, {1'b1, 27'd0, slot}, OKAY, "COMMIT readback");
        check(commit_armed && commit_slot == slot, "arm outputs");
        write_expect(NB_BANK, 32'h0, SLVERR, "shadow write while armed");
        write_expect(COMMIT, 32'h3, SLVERR, "COMMIT while armed");
        read_expect(COMMIT, {1'b1, 27'd0, slot}, OKAY, "COMMIT unchanged");
        read_expect(NB_BANK, 32'h1, OKAY, "shadow unchanged");

        boundary(taken_aligned);
        check(taken_slot == slot, "slot seen at the boundary");
        wait_ctl(3);
        read_value(STATUS, status);
        check((status & (ARMED_BIT | DONE_BIT)) == ARMED_BIT, "armed until done");
        pulse_on(done_aligned, 1);
        wait_ctl(3);
        read_value(STATUS, status);
        check((status & (ARMED_BIT | DONE_BIT | MISSED_BIT)) == DONE_BIT,
              $sformatf("done on parity %0d/%0d, status 0x%02h", taken_aligned, done_aligned, status));
        check(!commit_armed, "arm output cleared");
        write_expect(NB_BANK, 32'h1, OKAY, "shadow write after done");

        // Each sticky bit clears alone.
        boundary(taken_aligned);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | DONE_BIT | MISSED_BIT, OKAY, "done and missed");
        write_expect(STATUS, DONE_BIT, OKAY, "clear COMMIT_DONE");
        read_expect(STATUS, RUNNING_BIT | MISSED_BIT, OKAY, "COMMIT_DONE cleared alone");
        write_expect(STATUS, MISSED_BIT, OKAY, "clear BOUNDARY_MISSED");
        read_expect(STATUS, RUNNING_BIT, OKAY, "BOUNDARY_MISSED cleared");
    endtask

    task automatic test_commits();
        $display("test: commits");
        write_expect(NB_BANK, 32'h1, OKAY, "NB_BANK");
        write_expect(CTRL, 32'h1, OKAY, "START");
        write_expect(COMMIT, 32'hF, SLVERR, "slot 15");
        write_expect(COMMIT, 32'h1F, SLVERR, "slot field 15");
        read_expect(COMMIT, 32'h0, OKAY, "no arm after refused slot");
        run_commit(1'b1, 1'b1, 4'd14);
        run_commit(1'b0, 1'b0, 4'd0);
        run_commit(1'b1, 1'b0, 4'd7);
        run_commit(1'b0, 1'b1, 4'd3);

        // Boundaries without an arm, on both parities
        boundary(1'b1);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | MISSED_BIT, OKAY, "missed on aligned edge");
        clear_sticky();
        boundary(1'b0);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | MISSED_BIT, OKAY, "missed between edges");
        clear_sticky();

        // A clearing write never loses an event of the same cycle. The sweep
        // moves the event across the write until the two meet.
        for (int offset = 0; offset < 10; offset++) begin
            fork
                write_expect(STATUS, MISSED_BIT, OKAY, "clear with event");
                begin
                    @(negedge ctl_clk);
                    repeat (offset) @(posedge clk);
                    pulse_on(offset % 2 == 0, 2);
                end
            join
            wait_ctl(3);
            clear_sticky();
        end
        check(coincide_hits > 0, "event never met a clearing write");
    endtask

    // ------------------------------------------------------------------------
    // Tap window
    // ------------------------------------------------------------------------

    task automatic test_taps();
        $display("test: tap window");
        write_expect(TAP_ADDR, 32'h0, OKAY, "TAP_ADDR");
        for (int index = 0; index < 4; index++) begin
            write_expect(TAP_DATA, 32'hA000_0000 + index, OKAY, "equalizer tap write");
        end
        read_expect(TAP_ADDR, 32'h4, OKAY, "address increments");
        check(tap_memory[2] == 32'hA000_0002, "tap stored");
        write_expect(TAP_ADDR, 32'h1, OKAY, "TAP_ADDR");
        read_expect(TAP_DATA, 32'hA000_0001, OKAY, "tap read");
        read_expect(TAP_DATA, 32'hA000_0002, OKAY, "tap read next");
        read_expect(TAP_ADDR, 32'h3, OKAY, "address after reads");

        write_expect(TAP_ADDR, 32'h7F, OKAY, "TAP_ADDR 127");
        write_expect(TAP_DATA, 32'h7F7F_7F7F, OKAY, "last tap");
        read_expect(TAP_ADDR, 32'h0, OKAY, "address wraps");

        // Neighbor bank 0 in use while running, with a free slot in every
        // cycle so that a request shown to the slot logic would be served
        bank_in_use = 2'b01;
        slot_period = 1;
        save_memory();
        write_expect(TAP_ADDR, 32'd64, OKAY, "bank 0 address");
        write_expect(TAP_DATA, 32'hDEAD_0000, SLVERR, "write to bank in use");
        read_expect(TAP_ADDR, 32'd64, OKAY, "address kept after refusal");
        check(memory_unchanged(), "bank in use written");
        read_expect(TAP_DATA, 32'h0, OKAY, "read of bank in use");
        write_expect(TAP_ADDR, 32'd96, OKAY, "bank 1 address");
        write_expect(TAP_DATA, 32'hB1B1_0000, OKAY, "write to free bank");
        check(tap_memory[96] == 32'hB1B1_0000, "free bank written");
        slot_period = 3;

        // The bank is checked when the request arrives, so a write that
        // passed is served after its bank comes into use.
        slot_period = 0;
        write_expect(TAP_ADDR, 32'd97, OKAY, "bank 1 address");
        fork
            write_expect(TAP_DATA, 32'hB1B1_0001, OKAY, "bank came into use while waiting");
            begin
                repeat (12) @(posedge clk);
                bank_in_use = 2'b11;
                repeat (12) @(posedge clk);
                slot_period = 3;
            end
        join
        check(tap_memory[97] == 32'hB1B1_0001, "checked write served");
        read_expect(TAP_ADDR, 32'd98, OKAY, "address after checked write");

        // A bank in use while stopped accepts writes.
        write_expect(CTRL, 32'h2, OKAY, "STOP");
        write_expect(TAP_DATA, 32'hB1B1_0002, OKAY, "write to bank while stopped");
        check(tap_memory[98] == 32'hB1B1_0002, "stopped bank written");
        bank_in_use = 2'b00;
    endtask

    // ------------------------------------------------------------------------
    // Datapath reset alone
    // ------------------------------------------------------------------------

    task automatic test_datapath_reset();
        $display("test: datapath reset");
        write_expect(CTRL, 32'h1, OKAY, "START");
        write_expect(COMMIT, 32'h5, OKAY, "arm");
        write_expect(TAP_ADDR, 32'd10, OKAY, "TAP_ADDR");

        // Tap write waiting when the reset asserts
        slot_period = 0;
        fork
            write_expect(TAP_DATA, 32'hCAFE_0001, SLVERR, "waiting tap write");
            begin
                repeat (10) @(posedge clk);
                datapath_reset(3);
            end
        join
        check(!commit_armed, "arm cleared by datapath reset");
        read_value(STATUS, status);
        check((status & (RESET_BIT | ARMED_BIT | RUNNING_BIT)) == RESET_BIT,
              $sformatf("status after datapath reset 0x%02h", status));
        read_expect(TAP_ADDR, 32'd10, OKAY, "address kept after waiting write");
        read_expect(NB_BANK, 32'h1, OKAY, "shadow kept");
        read_expect(START_POS, 32'd2000, OKAY, "START_POS kept");
        slot_period = 3;
        wait_clear_end();
        repeat (40) @(posedge clk);
        check(tap_memory[10] == 32'h0, "waiting write landed after the reset");

        // The next write after a withdrawn one is checked again.
        write_expect(CTRL, 32'h1, OKAY, "START after withdrawn write");
        bank_in_use = 2'b01;
        slot_period = 1;
        save_memory();
        write_expect(TAP_ADDR, 32'd70, OKAY, "bank 0 address");
        write_expect(TAP_DATA, 32'hDEAD_0001, SLVERR, "bank in use after withdrawn write");
        check(memory_unchanged(), "bank in use written after withdrawn write");
        bank_in_use = 2'b00;
        write_expect(TAP_ADDR, 32'd10, OKAY, "TAP_ADDR");

        // Tap read waiting when the reset asserts
        slot_period = 0;
        fork
            read_expect(TAP_DATA, 32'h0, SLVERR, "waiting tap read");
            begin
                repeat (9) @(posedge clk);
                datapath_reset(2);
            end
        join
        slot_period = 3;

        // First cycle after the reset pin releases: still clearing
        wait_clear_end();
        count_before = start_count;
        fork
            datapath_reset(4);
            begin
                @(posedge rst_n_pin);
                write_expect(CTRL, 32'h1, SLVERR, "START in first cycle after rst_n");
            end
        join
        write_expect(NB_MASK, 32'h0F0F, OKAY, "shadow write while clearing");
        read_expect(TAP_ADDR, 32'd10, OKAY, "address kept after waiting read");

        // First access once DP_IN_RESET reads low
        wait_clear_end();
        write_expect(CTRL, 32'h1, OKAY, "START after clear");
        check(start_count == count_before + 1, "one START after clear");
        boundary(1'b0);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | MISSED_BIT | RESET_BIT, OKAY, "missed after reset");
        write_expect(STATUS, MISSED_BIT | RUNNING_BIT | IN_RESET_BIT, OKAY, "clear BOUNDARY_MISSED");
        read_expect(STATUS, RUNNING_BIT | RESET_BIT, OKAY, "DP_RESET_SEEN kept");
        write_expect(STATUS, RESET_BIT, OKAY, "clear DP_RESET_SEEN");
        read_expect(STATUS, RUNNING_BIT, OKAY, "DP_RESET_SEEN cleared");
        write_expect(CTRL, 32'h2, OKAY, "STOP");

        // Sweep the reset across a command: either it acted once before the
        // reset and ended OKAY, or it ended SLVERR and never acted.
        for (int offset = 0; offset < 12; offset++) begin
            int starts;
            starts = start_count;
            fork
                axi_write(CTRL, 32'h1, 0, 0, resp);
                begin
                    @(negedge ctl_clk);
                    repeat (offset) @(posedge clk);
                    datapath_reset(1 + offset % 3);
                end
            join
            wait_clear_end();
            repeat (20) @(posedge clk);
            check((resp == OKAY && start_count == starts + 1) || (resp == SLVERR && start_count == starts),
                  $sformatf("START across reset at offset %0d: response %0d, pulses %0d", offset, resp,
                            start_count - starts));
        end

        // Sweep the reset across a tap write in the same way.
        for (int offset = 0; offset < 12; offset++) begin
            int writes;
            write_expect(TAP_ADDR, 32'd20, OKAY, "TAP_ADDR");
            writes = tap_writes;
            fork
                axi_write(TAP_DATA, 32'h5555_0000 + offset, 0, 0, resp);
                begin
                    @(negedge ctl_clk);
                    repeat (offset) @(posedge clk);
                    datapath_reset(1 + offset % 3);
                end
            join
            wait_clear_end();
            repeat (20) @(posedge clk);
            read_value(TAP_ADDR, data);
            check(((resp == OKAY && data == 32'd21) || (resp == SLVERR && data == 32'd20)) && tap_memory[20] == 0,
                  $sformatf("tap write across reset at offset %0d: response %0d, address %0d", offset, resp, data));
        end
        clear_sticky();

        // Every request state against a reset of eight cycles or more, after
        // an even and an odd number of requests
        reset_sweep(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Control reset alone
    // ------------------------------------------------------------------------

    task automatic control_reset_pin(input int cycles);
        ctl_rst_n_pin = 1'b0;
        repeat (cycles) @(posedge ctl_clk);
        #1 ctl_rst_n_pin = 1'b1;
    endtask

    task automatic test_control_reset();
        int starts;
        int stops;
        $display("test: control reset");
        write_expect(CTRL, 32'h1, OKAY, "START");
        write_expect(TAP_ADDR, 32'd30, OKAY, "TAP_ADDR");
        write_expect(TAP_DATA, 32'h3030_3030, OKAY, "tap 30");
        write_expect(TAP_ADDR, 32'd31, OKAY, "TAP_ADDR");
        save_memory();
        starts = start_count;
        stops  = stop_count;

        // Tap write waiting when the control reset asserts
        slot_period = 0;
        fork
            begin
                axi_write(TAP_DATA, 32'h3131_3131, 0, 0, resp);
                check(aborted, "write survived the control reset");
            end
            begin
                repeat (12) @(posedge clk);
                control_reset_pin(2);
            end
        join
        awvalid = 1'b0;
        wvalid = 1'b0;
        slot_period = 3;
        repeat (30) @(posedge clk);
        check(!tap_req, "tap request left after control reset");
        check(memory_unchanged(), "tap memory changed by control reset");
        check(running && start_count == starts && stop_count == stops, "datapath disturbed by control reset");
        check(start_pos == 0 && nb_bank == 0 && nb_mask == 0 && srv_x_load == 0 && !commit_armed,
              "shadow outputs after control reset");
        read_expect(TAP_ADDR, 32'h0, OKAY, "TAP_ADDR after control reset");
        read_expect(NB_MASK, 32'h0, OKAY, "NB_MASK after control reset");
        read_expect(STATUS, RUNNING_BIT, OKAY, "status after control reset");

        // An access in the first ctl_clk cycle after the control reset ends
        fork
            control_reset_pin(3);
            begin
                @(posedge ctl_rst_n);
                write_expect(NB_POS, 32'd777, OKAY, "write in first cycle after control reset");
            end
        join
        read_expect(NB_POS, 32'd777, OKAY, "first write landed");
        fork
            control_reset_pin(3);
            begin
                @(posedge ctl_rst_n);
                read_expect(ID, 32'h4551_4943, OKAY, "read in first cycle after control reset");
            end
        join
        check(running && start_count == starts, "datapath disturbed by second control reset");

        // A commit taken before a control reset completes in the datapath,
        // and its done neither sets COMMIT_DONE nor ends a later arm.
        write_expect(COMMIT, 32'h9, OKAY, "arm");
        boundary(1'b0);
        control_reset_pin(2);
        wait_ctl(4);
        write_expect(COMMIT, 32'hA, OKAY, "arm after control reset");
        pulse_on(1'b1, 1);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | ARMED_BIT, OKAY, "old done ignored");
        boundary(1'b1);
        check(taken_slot == 4'hA, "new arm taken");
        pulse_on(1'b0, 1);
        wait_ctl(3);
        read_expect(STATUS, RUNNING_BIT | DONE_BIT, OKAY, "new commit done");
        clear_sticky();

        // Sweep the control reset across a STOP: at most one pulse, and no
        // pulse once the reset has asserted.
        for (int offset = 0; offset < 8; offset++) begin
            if (!running) begin
                write_expect(CTRL, 32'h1, OKAY, "START");
            end
            stops = stop_count;
            fork
                axi_write(CTRL, 32'h2, 0, 0, resp);
                begin
                    @(negedge ctl_clk);
                    repeat (offset) @(posedge clk);
                    control_reset_pin(1);
                end
            join
            awvalid = 1'b0;
            wvalid = 1'b0;
            repeat (20) @(posedge clk);
            check(stop_count - stops <= 1 && running == (stop_count == stops),
                  $sformatf("STOP across control reset at offset %0d", offset));
            check(aborted || (resp == OKAY && stop_count == stops + 1),
                  $sformatf("STOP answered across control reset at offset %0d", offset));
            wait_ctl(2);
        end
        check(pulse_cycles == 0, "command pulse longer than one cycle");

        // Every request state against a reset of more than five cycles, after
        // an even and an odd number of requests
        reset_sweep(1'b1);
        control_reset_held(1'b1);
        control_reset_held(1'b0);
        check(pulse_cycles == 0, "command pulse longer than one cycle");
    endtask

    // ------------------------------------------------------------------------
    // Toggle pairs and requests across one reset
    // ------------------------------------------------------------------------

    typedef enum int {
        NO_REQUEST,
        START_REQUEST,
        STOP_REQUEST,
        TAP_WRITE,
        TAP_READ
    } request_t;

    // Resets that acted on the clk side while a request toggle was pending,
    // by domain (1 for the control reset) and parity
    int pending_commands [2][2];
    int pending_taps [2][2];

    task automatic set_running(input bit value);
        if (running != value) begin
            write_expect(CTRL, value ? 32'h1 : 32'h2, OKAY, "START or STOP");
        end
    endtask

    // Both request pairs and the BOUNDARY_MISSED pair are brought to the
    // parity with requests and events that change nothing else, so that an
    // odd count leaves every toggle and its copy at 1.
    task automatic set_parity(input bit odd);
        slot_period = 1;
        while (u_axi_regs.command_toggle_q != odd) begin
            write_expect(CTRL, running ? 32'h1 : 32'h2, OKAY, "command without effect");
        end
        while (u_axi_regs.tap_toggle_q != odd) begin
            read_value(TAP_DATA, data);
        end
        while (u_axi_regs.u_crossing.missed_toggle_q != odd) begin
            boundary(1'b0);
        end
        wait_ctl(3);
        clear_sticky();
        check(u_axi_regs.command_seen == odd && u_axi_regs.tap_seen == odd && u_axi_regs.missed_seen_q == odd,
              $sformatf("toggle pairs not settled at parity %0d", odd));
    endtask

    function automatic string domain_name(input bit control);
        if (control) begin
            return "control";
        end
        return "datapath";
    endfunction

    function automatic bit memory_matches_copy();
        for (int index = 0; index < 128; index++) begin
            if (memory_copy[index] !== tap_memory[index]) begin
                $display("    tap %0d: 0x%08h, expected 0x%08h", index, tap_memory[index], memory_copy[index]);
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // One reset pin falls offset clk edges after the start, while the request
    // goes out on the bus two ctl_clk cycles after the start. With hold set
    // the tap window has no free slot, and the pin falls after the first
    // (offset 1) or second (offset 0) clk edge of a ctl_clk cycle once the
    // request waits at the slot logic. Without a request the pin falls in
    // the same way.
    task automatic reset_across(input bit control, input request_t request, input bit odd,
                                input bit run, input int offset, input bit hold);
        string       label;
        int          starts;
        int          stops;
        logic [1:0]  request_resp;
        logic [31:0] request_data;
        logic [31:0] tap_value;
        bit          request_aborted;
        bit          written_before;
        bit          expect_running;

        label = $sformatf("%s reset, %s, parity %0d, running %0d, offset %0d", domain_name(control),
                          request.name(), odd, run, offset);
        if (hold) begin
            label = {label, ", request waiting"};
        end
        set_running(run);
        set_parity(odd);
        write_expect(TAP_ADDR, 32'd40, OKAY, "TAP_ADDR");
        save_memory();
        starts = start_count;
        stops  = stop_count;
        tap_value = {8'hC5, 7'(offset), control, 7'(request), odd, 7'd0, run};
        slot_period = hold ? 0 : 1;
        request_resp = 2'bxx;
        request_aborted = 1'b0;
        tap_write_served = 1'b0;

        // Request and reset
        @(negedge ctl_clk);
        fork
            begin
                @(negedge ctl_clk);
                case (request)
                    START_REQUEST: axi_write(CTRL, 32'h1, 0, 0, request_resp);
                    STOP_REQUEST:  axi_write(CTRL, 32'h2, 0, 0, request_resp);
                    TAP_WRITE:     axi_write(TAP_DATA, tap_value, 0, 0, request_resp);
                    TAP_READ:      axi_read(TAP_DATA, 0, request_data, request_resp);
                    default: begin
                    end
                endcase
                request_aborted = request != NO_REQUEST && aborted;
            end
            begin
                if (hold) begin
                    wait (tap_req);
                end
                if (hold || request == NO_REQUEST) begin
                    wait_clk_edge(offset % 2 == 1);
                end else begin
                    repeat (offset) @(posedge clk);
                end
                #1000;
                if (control) begin
                    ctl_rst_n_pin = 1'b0;
                    @(negedge ctl_rst_n);
                end else begin
                    rst_n_pin = 1'b0;
                    @(negedge dp_rst_n);
                end
                @(posedge clk);
                pending_commands[control][odd] += int'(u_axi_regs.u_crossing.command_pending);
                pending_taps[control][odd] += int'(u_axi_regs.u_crossing.tap_pending);
                if (control) begin
                    repeat (4 + offset % 2) @(posedge ctl_clk);
                    wait_clk_edge(offset % 2 == 0);
                    #1000 ctl_rst_n_pin = 1'b1;
                end else begin
                    repeat (5 + offset % 2) @(posedge clk);
                    #1000 rst_n_pin = 1'b1;
                end
            end
        join
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        written_before = tap_write_served;
        slot_period = 1;

        if (control) begin
            // The first request after the release is a tap write, served at
            // address 0. A request that was waiting when the reset acted
            // never reaches the slot logic.
            @(posedge ctl_rst_n);
            write_expect(TAP_DATA, ~tap_value, OKAY, {label, ": first request after release"});
            repeat (30) @(posedge clk);
            if (request == TAP_WRITE && written_before) begin
                memory_copy[40] = tap_value;
            end
            memory_copy[0] = ~tap_value;
            check(memory_matches_copy(), {label, ": tap memory"});
            read_expect(TAP_ADDR, 32'd1, OKAY, {label, ": TAP_ADDR after reset and one write"});

            // A completed command has acted, an aborted one at most once
            expect_running = run;
            if (start_count != starts) begin
                expect_running = 1'b1;
            end
            if (stop_count != stops) begin
                expect_running = 1'b0;
            end
            check(running == expect_running && (start_count - starts) + (stop_count - stops) <= 1,
                  $sformatf("%s: running %b, %0d START and %0d STOP pulses", label, running,
                            start_count - starts, stop_count - stops));
            if (!request_aborted && request == START_REQUEST) begin
                check(request_resp == OKAY && start_count == starts + (run ? 0 : 1),
                      {label, ": START answered before the reset"});
            end
            if (!request_aborted && request == STOP_REQUEST) begin
                check(request_resp == OKAY && stop_count == stops + (run ? 1 : 0),
                      {label, ": STOP answered before the reset"});
            end
            if (!request_aborted && request == TAP_WRITE) begin
                check(request_resp == OKAY && written_before, {label, ": tap write answered before the reset"});
            end
            if (hold) begin
                check(request_aborted && !written_before, {label, ": waiting request ended by the reset"});
            end
            read_expect(STATUS, running ? RUNNING_BIT : 32'h0, OKAY, {label, ": no event after the reset"});
        end else begin
            // A request that the datapath had not answered ends with SLVERR
            // and changes nothing. The tap clear wipes the memory, and no
            // tap write lands after it.
            if (hold) begin
                check(request_resp == SLVERR, {label, ": waiting request withdrawn"});
            end
            if (request == START_REQUEST || request == STOP_REQUEST) begin
                check(request_resp == OKAY || (start_count == starts && stop_count == stops),
                      $sformatf("%s: response %0d, %0d START and %0d STOP pulses", label, request_resp,
                                start_count - starts, stop_count - stops));
            end
            wait_clear_end();
            repeat (30) @(posedge clk);
            for (int index = 0; index < 128; index++) begin
                memory_copy[index] = '0;
            end
            check(memory_matches_copy(), {label, ": tap memory after the clear"});
            check(!running && start_count - starts <= 1 && stop_count - stops <= 1,
                  $sformatf("%s: running %b after the clear", label, running));
            if (request == TAP_WRITE || request == TAP_READ) begin
                read_expect(TAP_ADDR, request_resp == OKAY ? 32'd41 : 32'd40, OKAY,
                            $sformatf("%s: TAP_ADDR after response %0d", label, request_resp));
            end
            read_expect(STATUS, RESET_BIT, OKAY, {label, ": no event after the reset"});

            // First requests once the clear has ended
            write_expect(TAP_ADDR, 32'd0, OKAY, "TAP_ADDR");
            write_expect(TAP_DATA, ~tap_value, OKAY, {label, ": first tap write after the clear"});
            check(tap_memory[0] == ~tap_value, {label, ": first tap write landed"});
            clear_sticky();
        end
    endtask

    // A response waiting when the control reset acts is dropped. A write and
    // a read held on the bus from inside the reset are taken after it, the
    // write first.
    task automatic control_reset_held(input bit aligned);
        string label;
        label = "control reset in the second clk cycle";
        if (aligned) begin
            label = "control reset in the first clk cycle";
        end
        fork
            axi_write(NB_MASK, 32'h0F0F, 0, 1000, resp);
            begin
                wait (bvalid);
                wait_clk_edge(aligned);
                #1000 ctl_rst_n_pin = 1'b0;
            end
        join
        check(aborted && bready == 1'b0, {label, ": waiting response survived"});
        wait (!ctl_rst_n);
        @(negedge ctl_clk);
        awaddr  = NB_POS;
        awvalid = 1'b1;
        wdata   = 32'd700 + aligned;
        wvalid  = 1'b1;
        araddr  = NB_POS;
        arvalid = 1'b1;
        repeat (4) @(posedge ctl_clk);
        wait_clk_edge(!aligned);
        #1000 ctl_rst_n_pin = 1'b1;

        @(negedge ctl_clk);
        while (!(awready && wready)) begin
            check(!bvalid && !rvalid && !arready, {label, ": response or read taken before the write"});
            @(negedge ctl_clk);
        end
        check(arready, {label, ": read not taken with the write"});
        @(posedge ctl_clk);
        #1 awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        while (!bvalid) begin
            @(negedge ctl_clk);
        end
        check(bresp == OKAY, {label, ": held write"});
        bready = 1'b1;
        @(posedge ctl_clk);
        #1 bready = 1'b0;
        while (!rvalid) begin
            @(negedge ctl_clk);
        end
        check(rdata == 32'd700 + aligned && rresp == OKAY, $sformatf("%s: held read gave %0d", label, rdata));
        rready = 1'b1;
        @(posedge ctl_clk);
        #1 rready = 1'b0;
        read_expect(NB_MASK, 32'h0, OKAY, {label, ": NB_MASK after reset"});
    endtask

    task automatic reset_sweep(input bit control);
        string domain;
        domain = domain_name(control);
        for (int odd = 0; odd < 2; odd++) begin
            for (int run = 0; run < 2; run++) begin
                for (int phase = 0; phase < 2; phase++) begin
                    reset_across(control, NO_REQUEST, 1'(odd), 1'(run), phase, 1'b0);
                    reset_across(control, TAP_WRITE, 1'(odd), 1'(run), phase, 1'b1);
                    reset_across(control, TAP_READ, 1'(odd), 1'(run), phase, 1'b1);
                end
                for (int offset = 0; offset < 14; offset++) begin
                    reset_across(control, START_REQUEST, 1'(odd), 1'(run), offset, 1'b0);
                    reset_across(control, STOP_REQUEST, 1'(odd), 1'(run), offset, 1'b0);
                    reset_across(control, TAP_WRITE, 1'(odd), 1'(run), offset, 1'b0);
                    reset_across(control, TAP_READ, 1'(odd), 1'(run), offset, 1'b0);
                end
            end
        end
        for (int odd = 0; odd < 2; odd++) begin
            $display("control_tb: %s reset, parity %0d: %0d resets met a pending command, %0d a pending tap request",
                     domain, odd, pending_commands[control][odd], pending_taps[control][odd]);
            check(pending_commands[control][odd] > 0 && pending_taps[control][odd] > 0,
                  $sformatf("%s reset at parity %0d met no pending command or tap request", domain, odd));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        test_power_up();

        // Bad input for the RTL's own check: an answer with no request
        if ($test$plusargs("stray_ack")) begin
            wait_clk_edge(1'b0);
            stray_ack = 1'b1;
            @(posedge clk);
            #1 stray_ack = 1'b0;
            wait_ctl(4);
        end

        test_registers();
        test_same_cycle();
        test_commands();
        test_commits();
        test_taps();
        test_datapath_reset();
        test_control_reset();
        wait_ctl(4);
        check(reset_edges > 0 && false_events == 0 && off_edge_changes == 0,
              $sformatf("%0d ctl_clk edges in control reset, %0d false events, %0d changes between edges",
                        reset_edges, false_events, off_edge_changes));
        $display("control_tb: %0d ctl_clk edges in control reset checked for handshakes", reset_edges);
        if (errors != 0) begin
            $fatal(1, "control_tb: %0d of %0d checks failed", errors, checks);
        end
        $display("control_tb: PASS, %0d checks", checks);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "control_tb: time-out");
    end

endmodule
