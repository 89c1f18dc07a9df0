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

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            stage_q <= 1'b1;
            sync_q <= stage_q;
        end
    end

    // Scan drives the reset straight from the port so that ATPG controls it
    assign rst_n_out = scan_mode ? rst_n_in : sync_q;

endmodule
