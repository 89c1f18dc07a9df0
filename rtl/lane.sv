// ============================================================================
// lane.sv
// Complex multiply-accumulate lane with tap update
// ============================================================================

module lane #(
    parameter int CANDIDATES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       op_valid,
    input  logic                       op_read,
    input  logic                       op_update,
    input  logic                       op_conj,
    input  logic                       op_matched,
    input  logic                       op_chip_b,
    input  logic                       op_first,
    input  logic [4:0]                 op_select,
    input  logic [CANDIDATES*16-1:0]   candidates,
    input  logic [31:0]                tap_word,
    input  logic [23:0]                error,
    input  logic [4:0]                 shift,

    output logic [99:0]                accum,
    output logic [31:0]                update_word
);

    localparam int ACC_WIDTH = 25;
    localparam int PRODUCT_WIDTH = 21;

    logic lane_clk;
    logic active;

    // ========================================================================
    // Operand stage
    // ========================================================================

    logic signed [11:0] operand_tap_q [2];
    logic signed [7:0]  operand_sample_q [2];
    logic [31:0]        tap_hold_q;
    logic               mul_valid_q;
    logic               mul_update_q;
    logic               mul_conj_q;
    logic               mul_matched_q;
    logic               mul_chip_b_q;
    logic               mul_first_q;

    logic [15:0]        sample;

    always_comb begin
        sample = '0;
        for (int index = 0; index < CANDIDATES; index++) begin
            if (op_select == 5'(index)) begin
                sample = candidates[16 * index +: 16];
            end
        end
    end

    // The tap memory read register may take a tap-window read in the next
    // cycle, so the second operation of a read uses the lane's own copy
    logic [31:0] tap;

    assign tap = op_read ? tap_word : tap_hold_q;

    // Operand and product registers load on every edge of the lane clock.
    // Only the stages marked valid are used.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_tap_q[0] <= '0;
            operand_tap_q[1] <= '0;
            operand_sample_q[0] <= '0;
            operand_sample_q[1] <= '0;
        end else begin
            if (op_update) begin
                operand_tap_q[0] <= signed'(error[23:12]);
                operand_tap_q[1] <= signed'(error[11:0]);
            end else begin
                operand_tap_q[0] <= signed'(tap[31:20]);
                operand_tap_q[1] <= signed'(tap[15:4]);
            end
            operand_sample_q[0] <= signed'(sample[15:8]);
            operand_sample_q[1] <= signed'(sample[7:0]);
        end
    end

    logic tap_hold_clk;

    clock_gate u_gate_tap_hold (
        .clk         (clk),
        .enable      ((op_valid && op_read) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_hold_clk)
    );

    always_ff @(posedge tap_hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_hold_q <= '0;
        end else begin
            tap_hold_q <= tap_word;
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_valid_q <= 1'b0;
            mul_update_q <= 1'b0;
            mul_conj_q <= 1'b0;
            mul_matched_q <= 1'b0;
            mul_chip_b_q <= 1'b0;
            mul_first_q <= 1'b0;
        end else begin
            mul_valid_q <= op_valid;
            mul_update_q <= op_update;
            mul_conj_q <= op_conj;
            mul_matched_q <= op_matched;
            mul_chip_b_q <= op_chip_b;
            mul_first_q <= op_first;
        end
    end

    // ========================================================================
    // Multiply stage
    // ========================================================================

    logic signed [PRODUCT_WIDTH-1:0] product_q [2];
    logic signed [19:0] partial_ii;
    logic signed [19:0] partial_qq;
    logic signed [19:0] partial_iq;
    logic signed [19:0] partial_qi;
    logic signed [PRODUCT_WIDTH-1:0] product_i;
    logic signed [PRODUCT_WIDTH-1:0] product_q_part;
    logic               acc_valid_q;
    logic               acc_update_q;
    logic               acc_chip_b_q;
    logic               acc_first_q;

    assign partial_ii = operand_tap_q[0] * operand_sample_q[0];
    assign partial_qq = operand_tap_q[1] * operand_sample_q[1];
    assign partial_iq = operand_tap_q[0] * operand_sample_q[1];
    assign partial_qi = operand_tap_q[1] * operand_sample_q[0];

    // Conjugation only changes the signs of the partial products, as the
    // matched filter takes conj(h) x and the update e conj(x)
    always_comb begin
        if (mul_conj_q) begin
            product_i = PRODUCT_WIDTH'(partial_ii) + PRODUCT_WIDTH'(partial_qq);
        end else begin
            product_i = PRODUCT_WIDTH'(partial_ii) - PRODUCT_WIDTH'(partial_qq);
        end
        if (mul_matched_q) begin
            product_q_part = PRODUCT_WIDTH'(partial_iq) - PRODUCT_WIDTH'(partial_qi);
        end else if (mul_update_q) begin
            product_q_part = PRODUCT_WIDTH'(partial_qi) - PRODUCT_WIDTH'(partial_iq);
        end else begin
            product_q_part = PRODUCT_WIDTH'(partial_iq) + PRODUCT_WIDTH'(partial_qi);
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q[0] <= '0;
            product_q[1] <= '0;
        end else begin
            product_q[0] <= product_i;
            product_q[1] <= product_q_part;
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid_q <= 1'b0;
            acc_update_q <= 1'b0;
            acc_chip_b_q <= 1'b0;
            acc_first_q <= 1'b0;
        end else begin
            acc_valid_q <= mul_valid_q;
            acc_update_q <= mul_update_q;
            acc_chip_b_q <= mul_chip_b_q;
            acc_first_q <= mul_first_q;
        end
    end

    // ========================================================================
    // Accumulate stage
    // ========================================================================

    logic signed [ACC_WIDTH-1:0] accum_a_q [2];
    logic signed [ACC_WIDTH-1:0] accum_b_q [2];
    logic signed [ACC_WIDTH-1:0] base [2];
    logic signed [ACC_WIDTH-1:0] addend [2];
    logic signed [ACC_WIDTH-1:0] sum [2];
    logic                        accumulate;

    assign accumulate = acc_valid_q && !acc_update_q;

    assign addend[0] = ACC_WIDTH'(product_q[0]);
    assign addend[1] = ACC_WIDTH'(product_q[1]);

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            if (acc_first_q) begin
                base[part] = '0;
            end else if (acc_chip_b_q) begin
                base[part] = accum_b_q[part];
            end else begin
                base[part] = accum_a_q[part];
            end
            sum[part] = base[part] + addend[part];
        end
    end

    logic accum_a_clk;
    logic accum_b_clk;

    clock_gate u_gate_accum_a (
        .clk         (clk),
        .enable      ((accumulate && !acc_chip_b_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (accum_a_clk)
    );

    clock_gate u_gate_accum_b (
        .clk         (clk),
        .enable      ((accumulate && acc_chip_b_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (accum_b_clk)
    );

    always_ff @(posedge accum_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            accum_a_q[0] <= '0;
            accum_a_q[1] <= '0;
        end else begin
            accum_a_q[0] <= sum[0];
            accum_a_q[1] <= sum[1];
        end
    end

    always_ff @(posedge accum_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            accum_b_q[0] <= '0;
            accum_b_q[1] <= '0;
        end else begin
            accum_b_q[0] <= sum[0];
            accum_b_q[1] <= sum[1];
        end
    end

    // A finished group stays in its accumulator for at least the cycle after
    // its last accumulation, when the lane reduction collects it
    assign accum = {accum_a_q[0], accum_a_q[1], accum_b_q[0], accum_b_q[1]};

    // ========================================================================
    // Tap update
    // ========================================================================

    logic [31:0] update_q;
    logic signed [PRODUCT_WIDTH-1:0] rounded [2];
    logic signed [15:0] old_tap [2];
    logic signed [21:0] new_tap [2];
    logic [4:0]  shift_less;

    assign old_tap[0] = signed'(tap_hold_q[31:16]);
    assign old_tap[1] = signed'(tap_hold_q[15:0]);

    // Shifting by s - 1 and then halving with a carry rounds half up, as
    // floor((p + 2^(s-1)) / 2^s) does. Shifts beyond 21 give zero either way.
    assign shift_less = (shift > 5'd22) ? 5'd21 : shift - 5'd1;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            if (shift == 5'd0) begin
                rounded[part] = product_q[part];
            end else begin
                rounded[part] = ((product_q[part] >>> shift_less) + PRODUCT_WIDTH'(1)) >>> 1;
            end
            new_tap[part] = 22'(old_tap[part]) + 22'(rounded[part]);
        end
    end

    function automatic logic [15:0] saturate16(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'h7fff;
        end else if (value < -22'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // The tap memory writes the result only in the cycle after the update's
    // accumulate stage, and both lanes of a pair update in the same rows
    logic update_clk;

    clock_gate u_gate_update (
        .clk         (clk),
        .enable      ((acc_valid_q && acc_update_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_q <= '0;
        end else begin
            update_q <= {saturate16(new_tap[0]), saturate16(new_tap[1])};
        end
    end

    assign update_word = update_q;

    // ========================================================================
    // Stage clock gate
    // ========================================================================

    // Operands, products and stage flags load on almost every edge of a
    // frame, so they share one gate, open while any stage holds an operation
    assign active = op_valid || mul_valid_q || acc_valid_q;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

endmodule
