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

    // Scan drives the reset straight from the port so that ATPG controls it.
    // The bypass is a kit cell so that synthesis cannot fold the port into
    // the logic that the synchronized reset feeds. Written as a mux, it came
    // back as redundant terms of the port beside the synchronized reset at
    // thousands of its users, which the crossing check reads as paths from
    // the port around the synchronizer.
    sg13g2_mux2_1 u_bypass (
        .A0 (sync_q),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
