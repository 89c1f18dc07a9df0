// ============================================================================
// chip_buffer.sv
// Chip word FIFO over one two-port SRAM
// ============================================================================

module chip_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        flush,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic [31:0] pop_data,
    output logic [8:0]  count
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
    logic        word_valid_q;

    // A pop of an empty buffer reads nothing and returns zero
    assign push_taken = push & ~flush;
    assign pop_taken = pop & ~flush & (count_q != 9'd0);

    // Pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
        end else if (flush) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
        end else begin
            if (push_taken) begin
                write_pointer_q <= write_pointer_q + 8'd1;
            end
            if (pop_taken) begin
                read_pointer_q <= read_pointer_q + 8'd1;
            end
            if (push_taken && !pop_taken) begin
                count_q <= count_q + 9'd1;
            end else if (pop_taken && !push_taken) begin
                count_q <= count_q - 9'd1;
            end
        end
    end

    sram_2p_256x32 u_sram_2p (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .write_enable (push_taken),
        .write_addr   (write_pointer_q),
        .write_data   (push_data),
        .read_enable  (pop_taken),
        .read_addr    (read_pointer_q),
        .read_data    (read_data)
    );

    // The macro output is slow, so it goes straight into a flop
    always_ff @(posedge clk or negedge rst_n) begin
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
            word_valid_q <= 1'b0;
        end else begin
            read_issued_q <= pop & ~flush;
            read_good_q <= pop_taken;
            if (flush) begin
                word_valid_q <= 1'b0;
            end else if (read_issued_q) begin
                word_valid_q <= read_good_q;
            end
        end
    end

    assign pop_data = pop_data_q & {32{word_valid_q}};
    assign count = count_q;

    // Protocol checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush !== 1'b0) !(pop && count_q == 9'd0))
        else $error("chip_buffer: pop of an empty buffer");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || flush !== 1'b0) !(push && count_q == DEPTH))
        else $error("chip_buffer: push into a full buffer");

endmodule
