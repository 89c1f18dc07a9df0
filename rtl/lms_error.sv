// ============================================================================
// lms_error.sv
// Pilot error, window power and normalized step
// ============================================================================

module lms_error (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              y_valid,
    input  logic [23:0]       y,
    input  logic              code_zi,
    input  logic              code_zq,
    input  logic [10:0]       pilot_amp,
    input  logic [3:0]        step_exp,

    input  logic              clear,
    input  logic              power_start,
    input  logic [17*64-1:0]  cancel_window,

    output logic [23:0]       error,
    output logic [4:0]        shift
);

    localparam int POSITIONS = 16;
    localparam int STEP_BIAS = 13;

    // ========================================================================
    // Error against the pilot
    // ========================================================================

    // The pilot symbol is (1 + j) scrambled, so each part of the reference
    // is zero or twice the amplitude
    logic signed [12:0] twice;
    logic signed [12:0] reference [2];
    logic signed [13:0] difference [2];
    logic [23:0]        error_q;

    assign twice = signed'({1'b0, pilot_amp, 1'b0});

    always_comb begin
        if (code_zi == code_zq) begin
            reference[0] = '0;
            reference[1] = code_zi ? -twice : twice;
        end else begin
            reference[0] = code_zi ? -twice : twice;
            reference[1] = '0;
        end
        difference[0] = 14'(reference[0]) - 14'(signed'(y[23:12]));
        difference[1] = 14'(reference[1]) - 14'(signed'(y[11:0]));
    end

    function automatic logic [11:0] saturate12(input logic signed [13:0] value);
        if (value > 14'sd2047) begin
            return 12'h7ff;
        end else if (value < -14'sd2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    logic error_clk;

    clock_gate u_gate_error (
        .clk         (clk),
        .enable      (y_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q <= '0;
        end else begin
            error_q <= {saturate12(difference[0]), saturate12(difference[1])};
        end
    end

    assign error = error_q;

    // ========================================================================
    // Window power
    // ========================================================================

    // The power over positions 0 to 15 is kept as a running sum. After a
    // shift by two chips it gains positions 14 and 15 and loses the two chips
    // that were at positions 0 and 1, whose power was taken in the frame
    // before. One complex sample is squared per cycle, first for positions 14
    // and 15 and then for positions 0 and 1. The sum is exact, so it never
    // drifts, and it restarts from zero while the window holds only zeros.
    localparam int STEPS = 16;

    logic        counting_q;
    logic [3:0]  step_q;
    logic [3:0]  step;
    logic        sampling;
    logic        part_valid_q;
    logic [3:0]  part_step_q;
    logic [15:0] part_q;
    logic [17:0] sum_q;
    logic [17:0] leaving_q;
    logic [21:0] power_q;
    logic        power_done_q;
    logic [4:0]  position;
    logic [15:0] sample;
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    logic [15:0] part;

    assign sampling = power_start || counting_q;
    assign step = power_start ? 4'd0 : step_q;

    always_comb begin
        case (step[3:2])
            2'd0: position = 5'd14;
            2'd1: position = 5'd15;
            2'd2: position = 5'd0;
            default: position = 5'd1;
        endcase
        sample = '0;
        for (int index = 0; index < POSITIONS; index++) begin
            for (int stream = 0; stream < 4; stream++) begin
                if (position == 5'(index) && step[1:0] == 2'(stream)) begin
                    sample = cancel_window[64 * index + 16 * (3 - stream) +: 16];
                end
            end
        end
        sample_i = signed'(sample[15:8]);
        sample_q = signed'(sample[7:0]);
        part = 16'(sample_i * sample_i) + 16'(sample_q * sample_q);
    end

    logic power_update;
    logic leaving_update;

    assign power_update = part_valid_q && part_step_q == 4'd8;
    assign leaving_update = part_valid_q && part_step_q == 4'd15;

    // Step counter and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting_q <= 1'b0;
            step_q <= '0;
            part_valid_q <= 1'b0;
            power_done_q <= 1'b0;
        end else if (clear) begin
            counting_q <= 1'b0;
            part_valid_q <= 1'b0;
            power_done_q <= 1'b0;
        end else begin
            if (power_start) begin
                counting_q <= 1'b1;
                step_q <= 4'd1;
            end else if (counting_q) begin
                counting_q <= step_q != 4'(STEPS - 1);
                step_q <= step_q + 4'd1;
            end
            part_valid_q <= sampling;
            power_done_q <= power_update;
        end
    end

    // Squared sample
    logic part_clk;

    clock_gate u_gate_part (
        .clk         (clk),
        .enable      (sampling || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    // A part taken at a clear edge is never summed, because the clear drops
    // part_valid_q
    always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_step_q <= '0;
            part_q <= '0;
        end else begin
            part_step_q <= step;
            part_q <= part;
        end
    end

    // Entering chips, then the running sum, then the leaving chips
    logic sum_clk;
    logic leaving_clk;
    logic power_clk;

    clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (clear || part_valid_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_gate_leaving (
        .clk         (clk),
        .enable      (clear || leaving_update || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (leaving_clk)
    );

    clock_gate u_gate_power (
        .clk         (clk),
        .enable      (clear || power_update || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
        end else if (clear) begin
            sum_q <= '0;
        end else if (part_step_q == 4'd0 || part_step_q == 4'd8) begin
            sum_q <= 18'(part_q);
        end else begin
            sum_q <= sum_q + 18'(part_q);
        end
    end

    always_ff @(posedge leaving_clk or negedge rst_n) begin
        if (!rst_n) begin
            leaving_q <= '0;
        end else if (clear) begin
            leaving_q <= '0;
        end else begin
            leaving_q <= sum_q + 18'(part_q);
        end
    end

    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_q <= '0;
        end else if (clear) begin
            power_q <= '0;
        end else begin
            power_q <= power_q - 22'(leaving_q) + 22'(sum_q);
        end
    end

    // ========================================================================
    // Normalized step
    // ========================================================================

    logic [4:0] leading;
    logic [5:0] exponent;
    logic [4:0] shift_q;

    always_comb begin
        leading = '0;
        for (int bit_index = 0; bit_index < 22; bit_index++) begin
            if (power_q[bit_index]) begin
                leading = 5'(bit_index);
            end
        end
    end

    assign exponent = 6'(leading) + 6'(step_exp);

    logic shift_clk;

    clock_gate u_gate_shift (
        .clk         (clk),
        .enable      (power_done_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= '0;
        end else begin
            shift_q <= (exponent > 6'(STEP_BIAS)) ? 5'(exponent - 6'(STEP_BIAS)) : 5'd0;
        end
    end

    assign shift = shift_q;

endmodule
