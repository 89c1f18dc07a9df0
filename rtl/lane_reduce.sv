// ============================================================================
// lane_reduce.sv
// Sums lane partial results and rounds each output
// ============================================================================

module lane_reduce
    import frame_schedule_pkg::*;
#(
    parameter int LANES = 6
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic [LANES*100-1:0] accums,
    input  collect_row_t        collect,
    input  logic                collect_matched,
    input  logic                collect_regen,
    input  logic                collect_equalizer,

    output logic                result_valid,
    output logic [1:0]          result_kind,
    output logic [1:0]          result_stream,
    output logic                result_chip_b,
    output logic [23:0]         result
);

    localparam int ACC_WIDTH = 25;
    localparam int SUM_WIDTH = 28;
    localparam int ACCUMULATORS = accumulator_count(LANES);

    localparam logic [1:0] KIND_Y = 2'd0;
    localparam logic [1:0] KIND_Z = 2'd1;
    localparam logic [1:0] KIND_R = 2'd2;

    // ========================================================================
    // Adder tree
    // ========================================================================

    logic                       take;
    logic signed [SUM_WIDTH-1:0] tree [2];
    logic signed [SUM_WIDTH-1:0] tree_q [2];
    logic                       tree_valid_q;
    logic [1:0]                 tree_kind_q;
    logic [1:0]                 tree_stream_q;
    logic                       tree_chip_b_q;
    logic [1:0]                 tree_index_q;
    logic                       tree_first_q;
    logic                       tree_last_q;

    always_comb begin
        case (collect.kind)
            KIND_Y: take = collect.valid && collect_equalizer;
            KIND_Z: take = collect.valid && collect_matched;
            KIND_R: take = collect.valid && collect_regen;
            default: take = 1'b0;
        endcase
    end

    // Each lane's accumulator of the collected chip, I above Q
    always_comb begin
        for (int part = 0; part < 2; part++) begin
            tree[part] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                logic [49:0] chip;
                chip = collect.chip_b ? accums[100 * lane +: 50] : accums[100 * lane + 50 +: 50];
                if (collect.lanes[lane]) begin
                    tree[part] = tree[part] + SUM_WIDTH'(signed'(chip[25 * (1 - part) +: ACC_WIDTH]));
                end
            end
        end
    end

    logic tree_clk;

    clock_gate u_gate_tree (
        .clk         (clk),
        .enable      (take || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tree_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid_q <= 1'b0;
        end else begin
            tree_valid_q <= take;
        end
    end

    always_ff @(posedge tree_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_q[0] <= '0;
            tree_q[1] <= '0;
            tree_kind_q <= '0;
            tree_stream_q <= '0;
            tree_chip_b_q <= 1'b0;
            tree_index_q <= '0;
            tree_first_q <= 1'b0;
            tree_last_q <= 1'b0;
        end else begin
            tree_q[0] <= tree[0];
            tree_q[1] <= tree[1];
            tree_kind_q <= collect.kind;
            tree_stream_q <= collect.stream;
            tree_chip_b_q <= collect.chip_b;
            tree_index_q <= collect.index;
            tree_first_q <= collect.first;
            tree_last_q <= collect.last;
        end
    end

    // ========================================================================
    // Output accumulators
    // ========================================================================

    logic signed [SUM_WIDTH-1:0] accumulator_q [ACCUMULATORS][2];
    logic signed [SUM_WIDTH-1:0] total [2];
    logic signed [SUM_WIDTH-1:0] final_q [2];
    logic                       final_valid_q;
    logic [1:0]                 final_kind_q;
    logic [1:0]                 final_stream_q;
    logic                       final_chip_b_q;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            total[part] = tree_q[part];
            if (!tree_first_q) begin
                for (int index = 0; index < ACCUMULATORS; index++) begin
                    if (tree_index_q == 2'(index)) begin
                        total[part] = tree_q[part] + accumulator_q[index][part];
                    end
                end
            end
        end
    end

    logic final_clk;
    logic accumulator_clk;

    clock_gate u_gate_final (
        .clk         (clk),
        .enable      ((tree_valid_q && tree_last_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      ((tree_valid_q && !tree_last_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid_q <= 1'b0;
        end else begin
            final_valid_q <= tree_valid_q && tree_last_q;
        end
    end

    always_ff @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_q[0] <= '0;
            final_q[1] <= '0;
            final_kind_q <= '0;
            final_stream_q <= '0;
            final_chip_b_q <= 1'b0;
        end else begin
            final_q[0] <= total[0];
            final_q[1] <= total[1];
            final_kind_q <= tree_kind_q;
            final_stream_q <= tree_stream_q;
            final_chip_b_q <= tree_chip_b_q;
        end
    end

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < ACCUMULATORS; index++) begin
                accumulator_q[index][0] <= '0;
                accumulator_q[index][1] <= '0;
            end
        end else begin
            for (int index = 0; index < ACCUMULATORS; index++) begin
                if (tree_index_q == 2'(index)) begin
                    accumulator_q[index][0] <= total[0];
                    accumulator_q[index][1] <= total[1];
                end
            end
        end
    end

    // ========================================================================
    // Round and saturate
    // ========================================================================

    function automatic logic [11:0] round_saturate(input logic signed [SUM_WIDTH-1:0] value,
                                                   input int shift, input int width);
        logic signed [SUM_WIDTH:0] rounded;
        logic signed [SUM_WIDTH:0] high;
        logic signed [SUM_WIDTH:0] low;
        rounded = ((SUM_WIDTH + 1)'(value) + (SUM_WIDTH + 1)'(1 << (shift - 1))) >>> shift;
        high = (SUM_WIDTH + 1)'((1 << (width - 1)) - 1);
        low = -(SUM_WIDTH + 1)'(1 << (width - 1));
        if (rounded > high) begin
            return 12'(high);
        end else if (rounded < low) begin
            return 12'(low);
        end
        return 12'(rounded);
    endfunction

    logic [23:0] result_q;
    logic        result_valid_q;
    logic [1:0]  result_kind_q;
    logic [1:0]  result_stream_q;
    logic        result_chip_b_q;

    logic result_clk;

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (final_valid_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= final_valid_q;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= '0;
            result_kind_q <= '0;
            result_stream_q <= '0;
            result_chip_b_q <= 1'b0;
        end else begin
            result_kind_q <= final_kind_q;
            result_stream_q <= final_stream_q;
            result_chip_b_q <= final_chip_b_q;
            case (final_kind_q)
                KIND_Y: result_q <= {round_saturate(final_q[0], 9, 12), round_saturate(final_q[1], 9, 12)};
                KIND_Z: result_q <= {round_saturate(final_q[0], 8, 12), round_saturate(final_q[1], 8, 12)};
                default: result_q <= {round_saturate(final_q[0], 4, 8), round_saturate(final_q[1], 4, 8)};
            endcase
        end
    end

    assign result = result_q;
    assign result_valid = result_valid_q;
    assign result_kind = result_kind_q;
    assign result_stream = result_stream_q;
    assign result_chip_b = result_chip_b_q;

endmodule
