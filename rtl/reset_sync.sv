// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic stage_q;
    logic sync_q;

    // Assertion is synchronized as well as release, so every clear in the
    // domain is launched by a clock edge and never reaches the other domain
    // at an arbitrary time
    always_ff @(posedge clk) begin
        stage_q <= rst_n_in;
        sync_q <= stage_q;
    end

    // Scan drives the reset straight from the port so that ATPG controls it
    assign rst_n_out = scan_mode ? rst_n_in : sync_q;

endmodule
