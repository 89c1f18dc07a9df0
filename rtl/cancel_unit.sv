// ============================================================================
// cancel_unit.sv
// Raw samples minus regenerated neighbor samples
// ============================================================================

module cancel_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] raw_data_0,
    input  logic [31:0] raw_data_1,
    input  logic [63:0] regen_data,
    output logic        out_valid,
    output logic [31:0] cancel_data_0,
    output logic [31:0] cancel_data_1
);

    logic [63:0] raw_beat;
    logic [63:0] cancel_beat;
    logic        out_valid_q;
    logic [63:0] cancel_q;

    assign raw_beat = {raw_data_0, raw_data_1};

    // One subtractor per stream and part
    for (genvar part = 0; part < 8; part++) begin : g_part
        logic signed [7:0] raw_part;
        logic signed [7:0] regen_part;
        logic signed [8:0] difference;

        assign raw_part = raw_beat[8 * part +: 8];
        assign regen_part = regen_data[8 * part +: 8];
        assign difference = 9'(raw_part) - 9'(regen_part);

        always_comb begin
            if (difference > 9'sd127) begin
                cancel_beat[8 * part +: 8] = 8'sd127;
            end else if (difference < -9'sd128) begin
                cancel_beat[8 * part +: 8] = -8'sd128;
            end else begin
                cancel_beat[8 * part +: 8] = difference[7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= in_valid;
        end
    end

    // One gate for each half, beside the chip buffer that it feeds
    for (genvar half = 0; half < 2; half++) begin : g_beat
        logic        beat_clk;
        logic [31:0] half_q;

        clock_gate u_gate_beat (
            .clk         (clk),
            .enable      (in_valid || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (beat_clk)
        );

        always_ff @(posedge beat_clk or negedge rst_n) begin
            if (!rst_n) begin
                half_q <= '0;
            end else begin
                half_q <= cancel_beat[32 * half +: 32];
            end
        end

        assign cancel_q[32 * half +: 32] = half_q;
    end

    assign out_valid = out_valid_q;
    assign cancel_data_0 = cancel_q[63:32];
    assign cancel_data_1 = cancel_q[31:0];

endmodule
