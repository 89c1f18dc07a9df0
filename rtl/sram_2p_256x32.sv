// ============================================================================
// sram_2p_256x32.sv
// Two-port 256x32 SRAM, port A writes, port B reads
// ============================================================================

module sram_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,

    input  logic        test_mode,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [7:0]  test_address,
    input  logic        test_data
);

    logic write_active;
    logic read_active;
    logic test_write_active;
    logic test_read_active;
    logic write_test_q;
    logic read_test_q;
    logic write_test_mode;
    logic read_test_mode;

    // Scan shift must never write or read the array
    assign write_active = write_enable & ~scan_mode;
    assign read_active = read_enable & ~scan_mode;
    assign test_write_active = test_write & ~scan_mode;
    assign test_read_active = test_read & ~scan_mode;

    // BIST_EN of each port from a flop beside the pins. The synchronous
    // clear lets the enables, which the datapath reset clears at once, go
    // idle one cycle before BIST_EN falls.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_test_q <= 1'b0;
            read_test_q <= 1'b0;
        end else begin
            write_test_q <= test_mode;
            read_test_q <= test_mode;
        end
    end

    assign write_test_mode = write_test_q & ~scan_mode;
    assign read_test_mode = read_test_q & ~scan_mode;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write_active),
        .A_WEN       (write_active),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (write_test_mode),
        .A_BIST_MEN  (test_write_active),
        .A_BIST_WEN  (1'b1),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (test_address),
        .A_BIST_DIN  ({32{test_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_active),
        .B_WEN       (1'b0),
        .B_REN       (read_active),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (read_test_mode),
        .B_BIST_MEN  (test_read_active),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b1),
        .B_BIST_ADDR (test_address),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   ({32{1'b1}})
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // No access in the cycle before or after a BIST_EN change
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(write_test_mode) |-> !(write_active || test_write_active)
                                               && !$past(write_active || test_write_active))
        else $error("sram_2p_256x32: port A access beside a BIST_EN change");
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(read_test_mode) |-> !(read_active || test_read_active)
                                              && !$past(read_active || test_read_active))
        else $error("sram_2p_256x32: port B access beside a BIST_EN change");
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(write_test_mode) |=> !(write_active || test_write_active))
        else $error("sram_2p_256x32: port A access after a BIST_EN change");
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(read_test_mode) |=> !(read_active || test_read_active))
        else $error("sram_2p_256x32: port B access after a BIST_EN change");

    // The macro has no conflict handling, so no cycle writes one port and
    // reads the other at one address
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !((write_test_mode ? test_write_active : write_active)
                       && (read_test_mode ? test_read_active : read_active)
                       && (write_test_mode ? test_address : write_addr)
                          == (read_test_mode ? test_address : read_addr)))
        else $error("sram_2p_256x32: write and read of one address in one cycle");

endmodule
