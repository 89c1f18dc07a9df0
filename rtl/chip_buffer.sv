// ============================================================================
// chip_buffer.sv
// Chip word FIFO over one two-port SRAM
// ============================================================================

module chip_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        flush,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic [31:0] pop_data,
    output logic [8:0]  count,

    input  logic        test_mode,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [7:0]  test_address,
    input  logic        test_data,
    input  logic        compare_enable,
    input  logic        compare_expected,
    output logic        mismatch
);

    localparam logic [8:0] DEPTH = 9'd256;

    logic [7:0]  write_pointer_q;
    logic [7:0]  read_pointer_q;
    logic [8:0]  count_q;
    logic [31:0] read_data;
    logic [31:0] pop_data_q;
    logic        push_taken;
    logic        pop_taken;
    logic        read_issued_q;
    logic        read_good_q;
    logic        test_read_q;
    logic        word_valid_q;
    logic        read_clk;

    // A pop of an empty buffer reads nothing and returns zero
    assign push_taken = push & ~flush;
    assign pop_taken = pop & ~flush & (count_q != 9'd0);

    // Pointers and fill level, each clocked only when a flush or its own
    // side changes it, so that each gate stands beside its port of the SRAM
    logic write_clk;
    logic pointer_read_clk;
    logic count_clk;

    clock_gate u_gate_write_pointer (
        .clk         (clk),
        .enable      (flush || push_taken || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    clock_gate u_gate_read_pointer (
        .clk         (clk),
        .enable      (flush || pop_taken || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer_read_clk)
    );

    clock_gate u_gate_count (
        .clk         (clk),
        .enable      (flush || push_taken || pop_taken || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
        end else if (flush) begin
            write_pointer_q <= '0;
        end else begin
            write_pointer_q <= write_pointer_q + 8'd1;
        end
    end

    always_ff @(posedge pointer_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_q <= '0;
        end else if (flush) begin
            read_pointer_q <= '0;
        end else begin
            read_pointer_q <= read_pointer_q + 8'd1;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (flush) begin
            count_q <= '0;
        end else if (push_taken && !pop_taken) begin
            count_q <= count_q + 9'd1;
        end else if (pop_taken && !push_taken) begin
            count_q <= count_q - 9'd1;
        end
    end

    sram_2p_256x32 u_sram_2p (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .write_enable (push_taken),
        .write_addr   (write_pointer_q),
        .write_data   (push_data),
        .read_enable  (pop_taken),
        .read_addr    (read_pointer_q),
        .read_data    (read_data),
        .test_mode    (test_mode),
        .test_write   (test_write),
        .test_read    (test_read),
        .test_address (test_address),
        .test_data    (test_data)
    );

    // The macro output is slow, so it goes straight into a flop. Port B's
    // output changes only at a read, functional or self-test, so the read
    // register is clocked in the cycle after one; its readers are the pop
    // data and the self-test compare.
    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_good_q || test_read_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_data_q <= '0;
        end else begin
            pop_data_q <= read_data;
        end
    end

    // Words not read since reset or flush show as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            read_good_q <= 1'b0;
            test_read_q <= 1'b0;
            word_valid_q <= 1'b0;
        end else begin
            read_issued_q <= pop & ~flush;
            read_good_q <= pop_taken;
            test_read_q <= test_read;
            if (flush) begin
                word_valid_q <= 1'b0;
            end else if (read_issued_q) begin
                word_valid_q <= read_good_q;
            end
        end
    end

    assign pop_data = pop_data_q & {32{word_valid_q}};
    assign count = count_q;

    // Self-test compare on the read register. Every bit of a test word
    // holds the expected bit, so one reduction of each polarity is enough.
    logic mismatch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_q <= 1'b0;
        end else begin
            mismatch_q <= compare_enable && (compare_expected ? !(&pop_data_q) : |pop_data_q);
        end
    end

    assign mismatch = mismatch_q;

    // Protocol checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush !== 1'b0) !(pop && count_q == 9'd0))
        else $error("chip_buffer: pop of an empty buffer");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush !== 1'b0) !(push && count_q == DEPTH))
        else $error("chip_buffer: push into a full buffer");

endmodule
