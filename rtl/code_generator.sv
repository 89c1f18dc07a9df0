// ============================================================================
// code_generator.sv
// Downlink Gold scrambling code generator
// ============================================================================

module code_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [17:0] load_x,
    input  logic [17:0] load_y,
    input  logic [15:0] load_pos,
    input  logic [17:0] frame_x,
    input  logic        advance,
    output logic        chip_zi,
    output logic        chip_zq,
    output logic [15:0] position
);

    localparam logic [15:0] LAST_POSITION = 16'd38399;

    logic [17:0] x_q;
    logic [17:0] y_q;
    logic [15:0] position_q;
    logic [17:0] x_step;
    logic [17:0] y_step;
    logic        frame_end;
    logic        state_clk;

    // Next state
    assign x_step = {x_q[0] ^ x_q[7], x_q[17:1]};
    assign y_step = {y_q[0] ^ y_q[5] ^ y_q[7] ^ y_q[10], y_q[17:1]};
    assign frame_end = position_q == LAST_POSITION;

    clock_gate u_gate_state (
        .clk         (clk),
        .enable      (load || advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_q <= '0;
            y_q <= '0;
            position_q <= '0;
        end else if (load) begin
            x_q <= load_x;
            y_q <= load_y;
            position_q <= load_pos;
        end else if (frame_end) begin
            x_q <= frame_x;
            y_q <= '1;
            position_q <= '0;
        end else begin
            x_q <= x_step;
            y_q <= y_step;
            position_q <= position_q + 16'd1;
        end
    end

    // Chip of the current state
    assign chip_zi = x_q[0] ^ y_q[0];
    assign chip_zq = x_q[4] ^ x_q[6] ^ x_q[15]
                   ^ y_q[5] ^ y_q[6] ^ y_q[8] ^ y_q[9] ^ y_q[10]
                   ^ y_q[11] ^ y_q[12] ^ y_q[13] ^ y_q[14] ^ y_q[15];
    assign position = position_q;

endmodule
