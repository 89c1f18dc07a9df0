// ============================================================================
// sram_1p_64x64.sv
// Single-port 64x64 SRAM
// ============================================================================

module sram_1p_64x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [5:0]  test_address,
    input  logic        test_data
);

    logic access;
    logic test_access;
    logic test_q;
    logic test_mode_active;

    // Scan shift must never touch the array
    assign access = enable & ~scan_mode;
    assign test_access = test_enable & ~scan_mode;

    // BIST_EN from a flop beside the pins, cleared one cycle after the
    // datapath reset has cleared the enables
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            test_q <= 1'b0;
        end else begin
            test_q <= test_mode;
        end
    end

    assign test_mode_active = test_q & ~scan_mode;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (access & write),
        .A_REN       (access & ~write),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (test_mode_active),
        .A_BIST_MEN  (test_access),
        .A_BIST_WEN  (test_write),
        .A_BIST_REN  (test_read),
        .A_BIST_ADDR (test_address),
        .A_BIST_DIN  ({64{test_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // No access in the cycle before or after a BIST_EN change
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(test_mode_active) |-> !(access || test_access)
                                                && !$past(access || test_access))
        else $error("sram_1p_64x64: access beside a BIST_EN change");
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
                     $changed(test_mode_active) |=> !(access || test_access))
        else $error("sram_1p_64x64: access after a BIST_EN change");

endmodule
