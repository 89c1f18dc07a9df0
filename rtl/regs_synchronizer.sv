// ============================================================================
// regs_synchronizer.sv
// Two-flop level synchronizer that resets low
// ============================================================================

module regs_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    output logic data_out
);

    logic stage_one_q;
    logic stage_two_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_one_q <= 1'b0;
            stage_two_q <= 1'b0;
        end else begin
            stage_one_q <= data_in;
            stage_two_q <= stage_one_q;
        end
    end

    assign data_out = stage_two_q;

endmodule
