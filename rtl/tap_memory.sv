// ============================================================================
// tap_memory.sv
// Tap memory of one lane pair with registered read data
// ============================================================================

module tap_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    input  logic        lane_enable,
    input  logic        lane_write,
    input  logic [5:0]  lane_address,
    input  logic [63:0] lane_write_data,

    input  logic        service_enable,
    input  logic        service_write,
    input  logic [5:0]  service_address,
    input  logic [63:0] service_write_data,

    output logic [63:0] read_data,

    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [5:0]  test_address,
    input  logic        test_data,
    input  logic        compare_enable,
    input  logic        compare_expected,
    output logic        mismatch
);

    logic        enable;
    logic        write;
    logic [5:0]  address;
    logic [63:0] write_data;
    logic [63:0] macro_data;
    logic [63:0] read_data_q;

    // Lane accesses and service accesses are scheduled into distinct cycles
    assign enable = lane_enable | service_enable;
    assign write = lane_enable ? lane_write : service_write;
    assign address = lane_enable ? lane_address : service_address;
    assign write_data = lane_enable ? lane_write_data : service_write_data;

    sram_1p_64x64 u_sram_1p (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .enable       (enable),
        .write        (write),
        .addr         (address),
        .write_data   (write_data),
        .read_data    (macro_data),
        .test_mode    (test_mode),
        .test_enable  (test_enable),
        .test_write   (test_write),
        .test_read    (test_read),
        .test_address (test_address),
        .test_data    (test_data)
    );

    // The macro output goes straight into the read data register. Its users
    // take it two cycles after their own access. The macro holds its output
    // between reads, so the register loads only at the edge after a read of
    // either port. Until the first read after a reset it holds zero instead
    // of the stale output, which no user reads.
    logic read_issued_q;
    logic read_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
        end else begin
            read_issued_q <= (enable && !write) || test_read;
        end
    end

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_issued_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_q <= '0;
        end else begin
            read_data_q <= macro_data;
        end
    end

    assign read_data = read_data_q;

    // Self-test compare on the read data register
    logic mismatch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_q <= 1'b0;
        end else begin
            mismatch_q <= compare_enable && (compare_expected ? !(&read_data_q) : |read_data_q);
        end
    end

    assign mismatch = mismatch_q;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lane_enable && service_enable))
        else $error("two accesses to one tap memory in a cycle");

endmodule
