// ============================================================================
// core_memory_test_tb.sv
// Memory self-test against a March C- model with faults
// ============================================================================

`timescale 1ns / 1ps

module core_memory_test_tb;

    localparam real CLK_HALF = 3.635;
    localparam int  MEMORIES = 7;
    localparam int  TEST_CYCLES = 5192;
    localparam int  RANDOM_CASES = 12;

    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_STATUS      = 12'h008;
    localparam logic [11:0] ADDR_TAP_ADDR    = 12'h080;
    localparam logic [11:0] ADDR_TAP_DATA    = 12'h084;
    localparam logic [11:0] ADDR_TEST_STATUS = 12'h090;
    localparam logic [11:0] ADDR_TEST_FAIL   = 12'h094;

    localparam logic [31:0] CTRL_START = 32'h1;
    localparam logic [31:0] CTRL_STOP  = 32'h2;
    localparam logic [31:0] CTRL_TEST  = 32'h4;

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;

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

    logic        s_samp_ready;
    logic [9:0]  m_sym_i;
    logic [9:0]  m_sym_q;
    logic [3:0]  m_sym_code;
    logic        m_sym_valid;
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
        .s_samp_data   (64'd0),
        .s_samp_valid  (1'b0),
        .s_samp_ready  (s_samp_ready),
        .m_sym_i       (m_sym_i),
        .m_sym_q       (m_sym_q),
        .m_sym_code    (m_sym_code),
        .m_sym_valid   (m_sym_valid),
        .m_sym_ready   (1'b1),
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
    // Checks
    // ========================================================================

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("[%0t] CHECK FAILED: %s", $time, message);
        end
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    // Inputs change at a falling clk edge in the middle of a ctl_clk cycle,
    // and the handshakes of the coming ctl_clk edge are sampled there
    task automatic control_slot();
        do begin
            @(negedge clk);
        end while (ctl_clk !== 1'b0);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             output logic [1:0] response);
        bit address_taken;
        bit data_taken;
        bit response_taken;
        control_slot();
        awaddr = address;
        wdata = data;
        awvalid = 1'b1;
        wvalid = 1'b1;
        forever begin
            address_taken = awvalid && awready;
            data_taken = wvalid && wready;
            response_taken = bvalid && bready;
            response = bresp;
            control_slot();
            if (address_taken) awvalid = 1'b0;
            if (data_taken) wvalid = 1'b0;
            if (response_taken) break;
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response);
        bit address_taken;
        bit data_taken;
        control_slot();
        araddr = address;
        arvalid = 1'b1;
        forever begin
            address_taken = arvalid && arready;
            data_taken = rvalid && rready;
            data = rdata;
            response = rresp;
            control_slot();
            if (address_taken) arvalid = 1'b0;
            if (data_taken) break;
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string message);
        logic [1:0] response;
        axi_write(address, data, response);
        check(response === expected, $sformatf("%s: response %0d, expected %0d", message,
                                               response, expected));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response, input string message);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        check(response === expected_response && data === expected,
              $sformatf("%s: 0x%08h response %0d, expected 0x%08h response %0d", message,
                        data, response, expected, expected_response));
    endtask

    // ========================================================================
    // Stuck-at faults in the macro models
    // ========================================================================

    typedef struct {
        int       memory;
        int       address;
        int       bit_index;
        bit       value;
    } fault_t;

    fault_t faults [$];

    function automatic int word_bits(input int memory);
        return memory < 4 ? 32 : 64;
    endfunction

    function automatic int word_count(input int memory);
        return memory < 4 ? 256 : 64;
    endfunction

    // A faulty bit is put back after every rising edge, so every read sees it
    always @(negedge clk) begin
        foreach (faults[index]) begin
            case (faults[index].memory)
                0: u_eqic.u_raw_buffer_0.u_sram_2p.u_sram.i_SRAM_2P_behavioral_bm_bist
                       .mem_arr[faults[index].address][faults[index].bit_index] = faults[index].value;
                1: u_eqic.u_raw_buffer_1.u_sram_2p.u_sram.i_SRAM_2P_behavioral_bm_bist
                       .mem_arr[faults[index].address][faults[index].bit_index] = faults[index].value;
                2: u_eqic.u_cancel_buffer_0.u_sram_2p.u_sram.i_SRAM_2P_behavioral_bm_bist
                       .mem_arr[faults[index].address][faults[index].bit_index] = faults[index].value;
                3: u_eqic.u_cancel_buffer_1.u_sram_2p.u_sram.i_SRAM_2P_behavioral_bm_bist
                       .mem_arr[faults[index].address][faults[index].bit_index] = faults[index].value;
                4: u_eqic.g_tap[0].u_tap_memory.u_sram_1p.u_sram.i_SRAM_1P_behavioral_bm_bist
                       .memory[faults[index].address][faults[index].bit_index] = faults[index].value;
                5: u_eqic.g_tap[1].u_tap_memory.u_sram_1p.u_sram.i_SRAM_1P_behavioral_bm_bist
                       .memory[faults[index].address][faults[index].bit_index] = faults[index].value;
                default: u_eqic.g_tap[2].u_tap_memory.u_sram_1p.u_sram.i_SRAM_1P_behavioral_bm_bist
                       .memory[faults[index].address][faults[index].bit_index] = faults[index].value;
            endcase
        end
    end

    // ========================================================================
    // March C- model
    // ========================================================================

    // Expected TEST_STATUS and TEST_FAIL of one test with the faults present.
    // Each element runs its operations at every address in its direction,
    // and all memories act in the same cycle, so the first failing read in
    // time is found by walking the same order, lowest memory first.
    task automatic march_model(output logic [31:0] status, output logic [31:0] fail_record);
        logic [63:0] words [MEMORIES][256];
        logic [MEMORIES-1:0] memory_fail;
        int  fail_count;
        bit  found;
        logic [14:0] first;

        memory_fail = '0;
        fail_count = 0;
        found = 0;
        first = '0;
        for (int solid = 0; solid < 2; solid++) begin
            for (int element = 0; element < 6; element++) begin
                for (int step = 0; step < 256; step++) begin
                    int  address;
                    bit  background;
                    int  operations;
                    address = (element == 3 || element == 4) ? 255 - step : step;
                    background = solid ? 1'b0 : address[0] ^ address[1];
                    operations = (element == 0 || element == 5) ? 1 : 2;
                    for (int operation = 0; operation < operations; operation++) begin
                        bit read;
                        bit value;
                        read = element != 0 && operation == 0;
                        // Elements 2 and 4 read ~D, elements 1 and 3 write ~D
                        value = background ^ (element == 2 || element == 4 ? read :
                                              element == 1 || element == 3 ? !read : 1'b0);
                        for (int memory = 0; memory < MEMORIES; memory++) begin
                            logic [63:0] word;
                            logic [63:0] pattern;
                            if (address >= word_count(memory)) begin
                                continue;
                            end
                            pattern = value ? {64{1'b1}} >> (64 - word_bits(memory)) : 64'd0;
                            if (read) begin
                                word = words[memory][address];
                                foreach (faults[index]) begin
                                    if (faults[index].memory == memory && faults[index].address == address) begin
                                        word[faults[index].bit_index] = faults[index].value;
                                    end
                                end
                                if (word != pattern) begin
                                    fail_count++;
                                    memory_fail[memory] = 1'b1;
                                    if (!found) begin
                                        found = 1;
                                        first = {8'(address), 3'(element), 1'(solid), 3'(memory)};
                                    end
                                end
                            end else begin
                                words[memory][address] = pattern;
                            end
                        end
                    end
                end
            end
        end
`ifdef WRONG_MODEL
        fail_count++;
`endif
        status = {17'd0, memory_fail, 5'd0, |memory_fail, 1'b1, 1'b0};
        fail_record = found ? {16'(fail_count), first[14:7], 1'b0, first[6:0]} : 32'd0;
    endtask

    // ========================================================================
    // Test runs
    // ========================================================================

    int start_cycle = 0;
    int done_cycle = 0;
    logic busy_seen = 1'b0;

    // Busy time of the controller, sampled between edges
    always @(negedge clk) begin
        if (!busy_seen && u_eqic.u_memory_test.busy) begin
            start_cycle = cycle;
        end
        if (busy_seen && !u_eqic.u_memory_test.busy) begin
            done_cycle = cycle;
        end
        busy_seen = u_eqic.u_memory_test.busy;
    end

    task automatic wait_for_test(input string name);
        logic [31:0] data;
        logic [1:0]  response;
        int          polls;
        polls = 0;
        do begin
            axi_read(ADDR_TEST_STATUS, data, response);
            polls++;
        end while (data[0] === 1'b1 && polls < 5000);
        check(data[1:0] === 2'b10, $sformatf("%s: test ended with DONE, status 0x%08h", name, data));
    endtask

    task automatic run_test(input string name);
        logic [31:0] expected_status;
        logic [31:0] expected_fail;
        logic [31:0] data;
        logic [1:0]  response;
        march_model(expected_status, expected_fail);
        expect_write(ADDR_CTRL, CTRL_TEST, OKAY, {name, ": TEST"});
        axi_read(ADDR_TEST_STATUS, data, response);
        check(data === 32'h1, $sformatf("%s: BUSY alone after the TEST response, 0x%08h", name, data));
        wait_for_test(name);
        check(done_cycle - start_cycle == TEST_CYCLES,
              $sformatf("%s: test took %0d cycles", name, done_cycle - start_cycle));
        expect_read(ADDR_TEST_STATUS, expected_status, OKAY, {name, ": TEST_STATUS"});
        expect_read(ADDR_TEST_FAIL, expected_fail, OKAY, {name, ": TEST_FAIL"});
        $display("%s: status 0x%08h, fail 0x%08h", name, expected_status, expected_fail);
    endtask

    function automatic fault_t random_fault();
        fault_t fault;
        fault.memory = $urandom_range(MEMORIES - 1);
        fault.address = $urandom_range(word_count(fault.memory) - 1);
        fault.bit_index = $urandom_range(word_bits(fault.memory) - 1);
        fault.value = $urandom_range(1);
        return fault;
    endfunction

    // A wrapper's BIST_EN flop dropped for one cycle in mid-test must trip
    // the idle-cycle assertion
`ifdef BAD_ENABLE
    initial begin
        wait (u_eqic.u_memory_test.phase_q == 2 && u_eqic.u_memory_test.element_q == 1);
        @(negedge clk);
        force u_eqic.u_raw_buffer_0.u_sram_2p.write_test_q = 1'b0;
        @(negedge clk);
        release u_eqic.u_raw_buffer_0.u_sram_2p.write_test_q;
    end
`endif

    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] model_status;
        logic [31:0] model_fail;
        int          seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        repeat (100) @(negedge clk);

        // Registers after reset and refused commands
        expect_read(ADDR_TEST_STATUS, 32'h0, OKAY, "TEST_STATUS after reset");
        expect_read(ADDR_TEST_FAIL, 32'h0, OKAY, "TEST_FAIL after reset");
        expect_write(ADDR_CTRL, CTRL_TEST | CTRL_START, SLVERR, "TEST with START");
        expect_write(ADDR_CTRL, CTRL_TEST | CTRL_STOP, SLVERR, "TEST with STOP");
        expect_write(ADDR_TEST_STATUS, 32'hFFFF_FFFF, OKAY, "write of TEST_STATUS");
        expect_read(ADDR_TEST_STATUS, 32'h0, OKAY, "TEST_STATUS after its write");

        // The model against one fault worked out by hand: a stuck-at-1 at
        // bit 5 of raw buffer 1, address 37 (D = 1 on the checkerboard),
        // first fails on the read of ~D in element 2 and fails five reads
        faults = '{'{1, 37, 5, 1'b1}};
        march_model(model_status, model_fail);
        check(model_status == 32'h0000_0206 && model_fail == {16'd5, 8'd37, 1'b0, 3'd2, 1'b0, 3'd1},
              $sformatf("model of the worked fault: 0x%08h 0x%08h", model_status, model_fail));

        // Clean test
        faults = {};
        run_test("clean");
        for (int address = 0; address < 128; address += 7) begin
            expect_write(ADDR_TAP_ADDR, address, OKAY, "TAP_ADDR");
            expect_read(ADDR_TAP_DATA, 32'h0, OKAY, $sformatf("tap %0d after the test", address));
        end
        check(u_eqic.u_raw_buffer_0.count == 0 && u_eqic.u_raw_buffer_1.count == 0
              && u_eqic.u_cancel_buffer_0.count == 0 && u_eqic.u_cancel_buffer_1.count == 0,
              "chip buffers empty after the test");

        // Fixed faults: the worked one, a tap memory, and a tie at one read
        faults = '{'{1, 37, 5, 1'b1}};
        run_test("raw buffer 1 stuck-at-1");
        faults = '{'{6, 2, 63, 1'b0}, '{1, 37, 5, 1'b1}};
        run_test("tap memory 2 stuck-at-0 before raw buffer 1");
        faults = '{'{3, 200, 0, 1'b0}, '{0, 200, 31, 1'b0}};
        run_test("tie of raw buffer 0 and cancelled buffer 1");
        faults = '{'{4, 63, 0, 1'b1}, '{5, 0, 40, 1'b0}};
        run_test("tap memories 0 and 1 at their ends");

        // Random faults
        for (int run = 0; run < RANDOM_CASES; run++) begin
            faults = {};
            repeat ($urandom_range(1, 3)) begin
                faults.push_back(random_fault());
            end
            run_test($sformatf("random %0d", run));
        end
        faults = {};

        // Requests while the test runs
        expect_write(ADDR_TAP_ADDR, 32'd5, OKAY, "TAP_ADDR");
        expect_write(ADDR_CTRL, CTRL_TEST, OKAY, "TEST");
        expect_write(ADDR_CTRL, CTRL_TEST, SLVERR, "TEST while the test runs");
        expect_write(ADDR_CTRL, CTRL_START, SLVERR, "START while the test runs");
        expect_write(ADDR_CTRL, CTRL_STOP, OKAY, "STOP while the test runs");
        expect_write(ADDR_CTRL, CTRL_START | CTRL_STOP, OKAY, "START and STOP while the test runs");
        expect_read(ADDR_TAP_DATA, 32'h0, SLVERR, "TAP_DATA read while the test runs");
        expect_write(ADDR_TAP_DATA, 32'h1, SLVERR, "TAP_DATA write while the test runs");
        expect_read(ADDR_TAP_ADDR, 32'd5, OKAY, "TAP_ADDR after the refused accesses");
        axi_read(ADDR_STATUS, data, response);
        check(data[0] === 1'b0, "not running during the test");
        wait_for_test("requests while the test runs");

        // Datapath reset in mid-test
        faults = '{'{2, 100, 7, 1'b1}};
        expect_write(ADDR_CTRL, CTRL_TEST, OKAY, "TEST before the datapath reset");
        repeat (1500) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        check(u_eqic.u_raw_buffer_0.u_sram_2p.write_test_q === 1'b0
              && u_eqic.g_tap[0].u_tap_memory.u_sram_1p.test_q === 1'b0,
              "BIST_EN low in the datapath reset");
        rst_n = 1'b1;
        repeat (100) @(negedge clk);
        expect_read(ADDR_TEST_STATUS, 32'h0, OKAY, "TEST_STATUS after the datapath reset");
        expect_read(ADDR_TEST_FAIL, 32'h0, OKAY, "TEST_FAIL after the datapath reset");
        expect_write(ADDR_TAP_ADDR, 32'd3, OKAY, "TAP_ADDR");
        expect_read(ADDR_TAP_DATA, 32'h0, OKAY, "tap 3 after the datapath reset");

        // Control reset in mid-test
        march_model(model_status, model_fail);
        expect_write(ADDR_CTRL, CTRL_TEST, OKAY, "TEST before the control reset");
        repeat (1500) @(negedge clk);
        ctl_rst_n = 1'b0;
        repeat (8) @(negedge clk);
        ctl_rst_n = 1'b1;
        repeat (8) @(negedge clk);
        wait_for_test("control reset");
        expect_read(ADDR_TEST_STATUS, model_status, OKAY, "TEST_STATUS after the control reset");
        expect_read(ADDR_TEST_FAIL, model_fail, OKAY, "TEST_FAIL after the control reset");
        faults = {};

        // A run after the test, and TEST while running and stopping
        expect_write(ADDR_CTRL, CTRL_START, OKAY, "START after the test");
        repeat (20) @(negedge clk);
        axi_read(ADDR_STATUS, data, response);
        check(data[0] === 1'b1, "running after START");
        expect_write(ADDR_CTRL, CTRL_TEST, SLVERR, "TEST while running");
        expect_write(ADDR_CTRL, CTRL_STOP, OKAY, "STOP");
        expect_write(ADDR_CTRL, CTRL_TEST, SLVERR, "TEST while stopping");
        repeat (200) @(negedge clk);
        expect_read(ADDR_TEST_STATUS, model_status, OKAY, "TEST_STATUS kept through the run");
        run_test("after a run");

        $display("memory_test: %0d checks, %0d failures", checks, errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("memory_test: watchdog expired");
        $fatal(1, "watchdog");
    end

endmodule
