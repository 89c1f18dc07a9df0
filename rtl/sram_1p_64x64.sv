// ============================================================================
// sram_1p_64x64.sv
// Single-port 64x64 SRAM
// ============================================================================

module sram_1p_64x64 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic access;

    // Scan shift must never touch the array
    assign access = enable & ~scan_mode;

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
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
