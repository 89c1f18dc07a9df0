// ============================================================================
// sample_window.sv
// Cancelled, raw and regeneration chip windows
// ============================================================================

module sample_window (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              shift,

    input  logic [127:0]      cancel_pair,
    input  logic [127:0]      raw_pair,
    input  logic [27:0]       regen_pair,

    output logic [17*64-1:0]  cancel_window,
    output logic [10*64-1:0]  raw_window,
    output logic [9*14-1:0]   regen_window
);

    localparam int CANCEL_CHIPS = 17;
    localparam int RAW_CHIPS = 10;
    localparam int REGEN_CHIPS = 9;

    logic window_clk;

    // Position 0 holds the oldest chip. A shift moves every chip down by two
    // and puts the older chip of the pair in the second newest position.
    // The windows take a clock edge only to shift, so the registers need no
    // load enable. They are not cleared between runs, because each unit
    // starts only after its window has been filled with zeros or new chips.
    logic [63:0] cancel_window_q [CANCEL_CHIPS];
    logic [63:0] raw_window_q [RAW_CHIPS];
    logic [13:0] regen_window_q [REGEN_CHIPS];

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < CANCEL_CHIPS; index++) begin
                cancel_window_q[index] <= '0;
            end
        end else begin
            for (int index = 0; index < CANCEL_CHIPS - 2; index++) begin
                cancel_window_q[index] <= cancel_window_q[index + 2];
            end
            cancel_window_q[CANCEL_CHIPS - 2] <= cancel_pair[127:64];
            cancel_window_q[CANCEL_CHIPS - 1] <= cancel_pair[63:0];
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < RAW_CHIPS; index++) begin
                raw_window_q[index] <= '0;
            end
        end else begin
            for (int index = 0; index < RAW_CHIPS - 2; index++) begin
                raw_window_q[index] <= raw_window_q[index + 2];
            end
            raw_window_q[RAW_CHIPS - 2] <= raw_pair[127:64];
            raw_window_q[RAW_CHIPS - 1] <= raw_pair[63:0];
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < REGEN_CHIPS; index++) begin
                regen_window_q[index] <= '0;
            end
        end else begin
            for (int index = 0; index < REGEN_CHIPS - 2; index++) begin
                regen_window_q[index] <= regen_window_q[index + 2];
            end
            regen_window_q[REGEN_CHIPS - 2] <= regen_pair[27:14];
            regen_window_q[REGEN_CHIPS - 1] <= regen_pair[13:0];
        end
    end

    always_comb begin
        for (int index = 0; index < CANCEL_CHIPS; index++) begin
            cancel_window[64 * index +: 64] = cancel_window_q[index];
        end
        for (int index = 0; index < RAW_CHIPS; index++) begin
            raw_window[64 * index +: 64] = raw_window_q[index];
        end
        for (int index = 0; index < REGEN_CHIPS; index++) begin
            regen_window[14 * index +: 14] = regen_window_q[index];
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (shift || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

endmodule
