// ============================================================================
// memory_test.sv
// March C- self-test of the chip buffers and tap memories
// ============================================================================

module memory_test #(
    parameter int TAPS = 3,
    parameter int MEMORIES = 4 + TAPS,
    parameter int COUNT_WIDTH = 14
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   start,
    output logic                   flush,
    output logic                   busy,
    output logic                   done,
    output logic [MEMORIES-1:0]    memory_fail,
    output logic [14:0]            first_fail,
    output logic [COUNT_WIDTH-1:0] fail_count,

    output logic                   test_mode,
    output logic [7:0]             test_address,
    output logic                   test_data,
    output logic                   buffer_write,
    output logic                   buffer_read,
    output logic                   tap_enable,
    output logic                   tap_write,
    output logic                   tap_read,
    output logic                   compare_expected,
    output logic                   buffer_compare,
    output logic                   tap_compare,
    input  logic [MEMORIES-1:0]    mismatch
);

    typedef enum logic [2:0] {
        IDLE,
        ENTRY,
        MARCH,
        CLEAR,
        EXIT
    } phase_t;

    localparam logic [7:0] LAST_ADDRESS = 8'd255;
    localparam logic [7:0] LAST_TAP_ADDRESS = 8'd63;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    // Entry and exit take four cycles each. The entry flush acts, the mode
    // flop sets, and the wrappers' BIST_EN flops change between two cycles
    // with no access. The exit clears the mode first and ends on the edge
    // at which its flush acts.
    localparam logic [7:0] ENTRY_LAST = 8'd2;
    localparam logic [7:0] EXIT_FLUSH = 8'd3;
    localparam logic [7:0] EXIT_LAST = 8'd4;

    // ========================================================================
    // Sequence
    // ========================================================================

    phase_t     phase_q;
    logic       solid_q;
    logic [2:0] element_q;
    logic [7:0] address_q;
    logic       write_half_q;

    logic paired;
    logic downward;
    logic turn;
    logic last_address;
    logic march_read;
    logic march_write;
    logic inverted;
    logic background;
    logic tap_range;
    logic finish;

    // Elements 1 to 4 read and then write each address, 3 and 4 run downward
    assign paired = element_q != 3'd0 && element_q != LAST_ELEMENT;
    assign downward = element_q == 3'd3 || element_q == 3'd4;
    assign turn = element_q == 3'd2 || element_q == 3'd4;
    assign last_address = downward ? address_q == 8'd0 : address_q == LAST_ADDRESS;

    assign march_read = phase_q == MARCH && element_q != 3'd0 && !write_half_q;
    assign march_write = phase_q == MARCH && (element_q == 3'd0 || write_half_q);

    // Reads of elements 2 and 4 and writes of elements 1 and 3 take ~D
    assign inverted = element_q != 3'd0 && element_q[0] == write_half_q;
    assign background = !solid_q && (address_q[0] ^ address_q[1]);
    assign tap_range = address_q[7:6] == 2'b00;
    assign finish = phase_q == EXIT && address_q == EXIT_LAST;

    // The controller's clock runs only from start to the end of the exit
    // phase, and while the reset holds so that the results clear. Between
    // tests the issue and compare flops keep the values of the exit phase,
    // which the wrappers ignore with BIST_EN low.
    logic running;
    logic test_clk;

    assign running = phase_q != IDLE || start || !rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= IDLE;
            solid_q <= 1'b0;
            element_q <= '0;
            address_q <= '0;
            write_half_q <= 1'b0;
        end else begin
            case (phase_q)
                IDLE: begin
                    if (start) begin
                        phase_q <= ENTRY;
                        solid_q <= 1'b0;
                        element_q <= '0;
                        address_q <= '0;
                        write_half_q <= 1'b0;
                    end
                end
                ENTRY: begin
                    if (address_q == ENTRY_LAST) begin
                        phase_q <= MARCH;
                        address_q <= '0;
                    end else begin
                        address_q <= address_q + 8'd1;
                    end
                end
                MARCH: begin
                    if (paired && !write_half_q) begin
                        write_half_q <= 1'b1;
                    end else begin
                        write_half_q <= 1'b0;

                        // The address stays where an element turns, and
                        // wraps into the next element otherwise
                        if (!(last_address && turn)) begin
                            address_q <= downward ? address_q - 8'd1 : address_q + 8'd1;
                        end

                        if (last_address) begin
                            if (element_q != LAST_ELEMENT) begin
                                element_q <= element_q + 3'd1;
                            end else if (!solid_q) begin
                                solid_q <= 1'b1;
                                element_q <= '0;
                            end else begin
                                phase_q <= CLEAR;
                            end
                        end
                    end
                end
                CLEAR: begin
                    if (address_q == LAST_TAP_ADDRESS) begin
                        phase_q <= EXIT;
                        address_q <= '0;
                    end else begin
                        address_q <= address_q + 8'd1;
                    end
                end
                EXIT: begin
                    address_q <= address_q + 8'd1;
                    if (finish) begin
                        phase_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Memory operation
    // ========================================================================

    logic       mode_q;
    logic [7:0] test_address_q;
    logic       test_data_q;
    logic       buffer_write_q;
    logic       buffer_read_q;
    logic       tap_enable_q;
    logic       tap_write_q;
    logic       tap_read_q;
    logic [2:0] element_issue_q;
    logic       solid_issue_q;

    // These flops drive the macro pins across the die, with nothing after
    // them but the scan_mode gate in the wrappers. A read loads the data
    // flop with the value it expects.
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= 1'b0;
            test_address_q <= '0;
            test_data_q <= 1'b0;
            buffer_write_q <= 1'b0;
            buffer_read_q <= 1'b0;
            tap_enable_q <= 1'b0;
            tap_write_q <= 1'b0;
            tap_read_q <= 1'b0;
            element_issue_q <= '0;
            solid_issue_q <= 1'b0;
        end else begin
            mode_q <= phase_q == ENTRY || phase_q == MARCH || phase_q == CLEAR;
            test_address_q <= address_q;
            test_data_q <= phase_q == MARCH && (background ^ inverted);
            buffer_write_q <= march_write;
            buffer_read_q <= march_read;
            tap_enable_q <= tap_range && (march_read || march_write || phase_q == CLEAR);
            tap_write_q <= tap_range && (march_write || phase_q == CLEAR);
            tap_read_q <= tap_range && march_read;
            element_issue_q <= element_q;
            solid_issue_q <= solid_q;
        end
    end

    assign test_mode = mode_q;
    assign test_address = test_address_q;
    assign test_data = test_data_q;
    assign buffer_write = buffer_write_q;
    assign buffer_read = buffer_read_q;
    assign tap_enable = tap_enable_q;
    assign tap_write = tap_write_q;
    assign tap_read = tap_read_q;

    // ========================================================================
    // Compare timing
    // ========================================================================

    // The macro reads one cycle after issue and the wrapper registers the
    // data a cycle later, so the compare enable and the expected bit reach
    // the wrappers two cycles after issue. The mismatch flops answer one
    // cycle after that, and the record of the read follows them.
    localparam int RECORD_STAGES = 3;

    logic       expected_q [2];
    logic       buffer_compare_q [2];
    logic       tap_compare_q [2];
    logic [7:0] address_record_q [RECORD_STAGES];
    logic [2:0] element_record_q [RECORD_STAGES];
    logic       solid_record_q [RECORD_STAGES];

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 2; stage++) begin
                expected_q[stage] <= 1'b0;
                buffer_compare_q[stage] <= 1'b0;
                tap_compare_q[stage] <= 1'b0;
            end
            for (int stage = 0; stage < RECORD_STAGES; stage++) begin
                address_record_q[stage] <= '0;
                element_record_q[stage] <= '0;
                solid_record_q[stage] <= 1'b0;
            end
        end else begin
            expected_q[0] <= test_data_q;
            expected_q[1] <= expected_q[0];
            buffer_compare_q[0] <= buffer_read_q;
            buffer_compare_q[1] <= buffer_compare_q[0];
            tap_compare_q[0] <= tap_read_q;
            tap_compare_q[1] <= tap_compare_q[0];

            address_record_q[0] <= test_address_q;
            element_record_q[0] <= element_issue_q;
            solid_record_q[0] <= solid_issue_q;
            for (int stage = 1; stage < RECORD_STAGES; stage++) begin
                address_record_q[stage] <= address_record_q[stage - 1];
                element_record_q[stage] <= element_record_q[stage - 1];
                solid_record_q[stage] <= solid_record_q[stage - 1];
            end
        end
    end

    assign compare_expected = expected_q[1];
    assign buffer_compare = buffer_compare_q[1];
    assign tap_compare = tap_compare_q[1];

    // ========================================================================
    // Results
    // ========================================================================

    localparam int READS_WIDTH = $clog2(MEMORIES + 1);

    logic [2:0]             lowest_failing;
    logic [READS_WIDTH-1:0] failing_reads;
    logic [READS_WIDTH-1:0] failing_reads_q;
    logic                   busy_q;
    logic                   done_q;
    logic [MEMORIES-1:0]    memory_fail_q;
    logic [14:0]            first_fail_q;
    logic [COUNT_WIDTH-1:0] fail_count_q;

    always_comb begin
        lowest_failing = '0;
        for (int memory = MEMORIES - 1; memory >= 0; memory--) begin
            if (mismatch[memory]) begin
                lowest_failing = 3'(memory);
            end
        end
        failing_reads = '0;
        for (int memory = 0; memory < MEMORIES; memory++) begin
            failing_reads = failing_reads + READS_WIDTH'(mismatch[memory]);
        end
    end

    // The count adds one cycle after the flags, to keep the long mismatch
    // nets out of the adder path
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            failing_reads_q <= '0;
        end else begin
            failing_reads_q <= failing_reads;
        end
    end

    // Synchronous reset, because the control side reads the results
    always_ff @(posedge test_clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
            memory_fail_q <= '0;
            first_fail_q <= '0;
            fail_count_q <= '0;
        end else if (start) begin
            busy_q <= 1'b1;
            done_q <= 1'b0;
            memory_fail_q <= '0;
            first_fail_q <= '0;
            fail_count_q <= '0;
        end else begin
            if (finish) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
            end
            memory_fail_q <= memory_fail_q | mismatch;
            if (memory_fail_q == '0 && mismatch != '0) begin
                first_fail_q <= {address_record_q[RECORD_STAGES - 1],
                                 element_record_q[RECORD_STAGES - 1],
                                 solid_record_q[RECORD_STAGES - 1],
                                 lowest_failing};
            end
            fail_count_q <= fail_count_q + COUNT_WIDTH'(failing_reads_q);
        end
    end

    assign flush = start || (phase_q == EXIT && address_q == EXIT_FLUSH);
    assign busy = busy_q;
    assign done = done_q;
    assign memory_fail = memory_fail_q;
    assign first_fail = first_fail_q;
    assign fail_count = fail_count_q;

    // A test starts only from idle, and never reads and writes in one cycle
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> phase_q == IDLE && !busy_q)
        else $error("memory_test: start while a test runs");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(buffer_read_q && buffer_write_q) && !(tap_read_q && tap_write_q))
        else $error("memory_test: read and write issued together");

endmodule
