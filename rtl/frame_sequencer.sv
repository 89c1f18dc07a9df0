// ============================================================================
// frame_sequencer.sv
// Frame row counter and static lane schedule
// ============================================================================

module frame_sequencer
    import frame_schedule_pkg::*;
#(
    parameter int LANES = 6,
    parameter int PAIRS = pair_count(LANES),
    parameter int UPDATE_LOOP_LIMIT = 14
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    frame_start,
    input  logic                    matched_active,
    input  logic                    regen_active,
    input  logic                    equalizer_active,
    input  logic                    matched_bank,
    input  logic                    regen_bank,

    output logic                    can_start,
    output logic                    running,
    output logic [6:0]              row,

    // Tap memory accesses, one cycle after the row
    output logic [PAIRS-1:0]        memory_enable,
    output logic [PAIRS-1:0]        memory_write,
    output logic [PAIRS*6-1:0]      memory_address,
    output logic [PAIRS-1:0]        port_free,
    output logic [PAIRS-1:0]        equalizer_window,

    // Lane operand controls, three cycles after the row
    output logic [LANES-1:0]        op_valid,
    output logic [LANES-1:0]        op_read,
    output logic [LANES-1:0]        op_update,
    output logic [LANES-1:0]        op_conj,
    output logic [LANES-1:0]        op_matched,
    output logic [LANES-1:0]        op_chip_b,
    output logic [LANES-1:0]        op_first,
    output logic [LANES*5-1:0]      op_select,

    // Lane reduction controls, six cycles after the row
    output collect_row_t            collect,
    output logic                    collect_matched,
    output logic                    collect_regen,
    output logic                    collect_equalizer
);

    localparam int FRAME = frame_cycles(LANES);
    localparam int OPERAND_STAGES = 3;
    localparam int COLLECT_STAGES = 6;

    // ========================================================================
    // Row counter
    // ========================================================================

    logic       running_q;
    logic [6:0] row_q;
    logic       matched_active_q;
    logic       regen_active_q;
    logic       equalizer_active_q;
    logic       matched_bank_q;
    logic       regen_bank_q;
    logic       last_row;

    assign last_row = row_q == 7'(FRAME - 1);
    assign can_start = !running_q || last_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            row_q <= '0;
        end else if (frame_start && can_start) begin
            running_q <= 1'b1;
            row_q <= '0;
        end else if (running_q) begin
            if (last_row) begin
                running_q <= 1'b0;
                row_q <= '0;
            end else begin
                row_q <= row_q + 7'd1;
            end
        end
    end

    // Frame flags. The gate opens on can_start alone, which comes straight
    // from the row counter, to keep the frame start out of its enable.
    logic flags_clk;

    clock_gate u_gate_flags (
        .clk         (clk),
        .enable      (can_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            matched_active_q <= 1'b0;
            regen_active_q <= 1'b0;
            equalizer_active_q <= 1'b0;
            matched_bank_q <= 1'b0;
            regen_bank_q <= 1'b0;
        end else if (frame_start && can_start) begin
            matched_active_q <= matched_active;
            regen_active_q <= regen_active;
            equalizer_active_q <= equalizer_active;
            matched_bank_q <= matched_bank;
            regen_bank_q <= regen_bank;
        end
    end

    assign running = running_q;
    assign row = row_q;

    // ========================================================================
    // Tap memory rows
    // ========================================================================

    memory_row_t memory_entry [PAIRS];
    logic [PAIRS-1:0] enable_q;
    logic [PAIRS-1:0] write_q;
    logic [5:0]       address_q [PAIRS];

    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            memory_entry[pair] = memory_row(LANES, pair, row_q);
            port_free[pair] = !running_q || memory_entry[pair].free;
            equalizer_window[pair] = !running_q || memory_entry[pair].equalizer_window;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
            write_q <= '0;
            for (int pair = 0; pair < PAIRS; pair++) begin
                address_q[pair] <= '0;
            end
        end else begin
            for (int pair = 0; pair < PAIRS; pair++) begin
                if (running_q && memory_entry[pair].read) begin
                    enable_q[pair] <= 1'b1;
                    write_q[pair] <= 1'b0;
                    case (memory_entry[pair].region)
                        2'd1: address_q[pair] <= (matched_bank_q ? 6'd32 : 6'd16) + 6'(memory_entry[pair].word);
                        2'd2: address_q[pair] <= (regen_bank_q ? 6'd32 : 6'd16) + 6'(memory_entry[pair].word);
                        default: address_q[pair] <= 6'(memory_entry[pair].word);
                    endcase
                end else if (running_q && memory_entry[pair].write && equalizer_active_q) begin
                    enable_q[pair] <= 1'b1;
                    write_q[pair] <= 1'b1;
                    address_q[pair] <= 6'(memory_entry[pair].word);
                end else begin
                    enable_q[pair] <= 1'b0;
                    write_q[pair] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            memory_address[6 * pair +: 6] = address_q[pair];
        end
    end

    assign memory_enable = enable_q;
    assign memory_write = write_q;

    // ========================================================================
    // Lane controls
    // ========================================================================

    // One word of controls per lane: valid, read, update, conj, matched,
    // chip b, first, then the operand select
    localparam int LANE_BITS = 12;

    logic [LANE_BITS-1:0] lane_stage_q [OPERAND_STAGES][LANES];
    logic [LANE_BITS-1:0] lane_entry [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            slot_row_t slot;
            slot = slot_row(LANES, lane / 2, row_q);
            if (!running_q) begin
                slot = '0;
            end
            lane_entry[lane] = {slot.valid, slot.read, slot.update, slot.conj_sample, slot.matched,
                                slot.chip_b, slot.first, select_row(LANES, lane, row_q)};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < OPERAND_STAGES; stage++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_stage_q[stage][lane] <= '0;
                end
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_stage_q[0][lane] <= lane_entry[lane];
                for (int stage = 1; stage < OPERAND_STAGES; stage++) begin
                    lane_stage_q[stage][lane] <= lane_stage_q[stage - 1][lane];
                end
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [LANE_BITS-1:0] word;
            word = lane_stage_q[OPERAND_STAGES - 1][lane];
            op_valid[lane] = word[11];
            op_read[lane] = word[10];
            op_update[lane] = word[9];
            op_conj[lane] = word[8];
            op_matched[lane] = word[7];
            op_chip_b[lane] = word[6];
            op_first[lane] = word[5];
            op_select[5 * lane +: 5] = word[4:0];
        end
    end

    // ========================================================================
    // Collection controls
    // ========================================================================

    collect_row_t collect_stage_q [COLLECT_STAGES];
    logic [2:0]   flags_stage_q [COLLECT_STAGES];
    collect_row_t collect_entry;
    collect_row_t collect_in [COLLECT_STAGES];
    logic [2:0]   flags_in [COLLECT_STAGES];

    always_comb begin
        collect_entry = collect_row(LANES, row_q);
        if (!running_q) begin
            collect_entry = '0;
        end
    end

    assign collect_in[0] = collect_entry;
    assign flags_in[0] = {matched_active_q, regen_active_q, equalizer_active_q};

    for (genvar stage = 1; stage < COLLECT_STAGES; stage++) begin : g_collect_in
        assign collect_in[stage] = collect_stage_q[stage - 1];
        assign flags_in[stage] = flags_stage_q[stage - 1];
    end

    // A stage loads only when a valid row enters or leaves it. Empty rows are
    // all zero, so the row stays exact. The flags are read only with a valid
    // row and may keep an older frame's value.
    for (genvar stage = 0; stage < COLLECT_STAGES; stage++) begin : g_collect
        logic         collect_clk;
        collect_row_t collect_q;
        logic [2:0]   flags_q;

        clock_gate u_gate_collect (
            .clk         (clk),
            .enable      (collect_in[stage].valid || collect_q.valid || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (collect_clk)
        );

        always_ff @(posedge collect_clk or negedge rst_n) begin
            if (!rst_n) begin
                collect_q <= '0;
                flags_q <= '0;
            end else begin
                collect_q <= collect_in[stage];
                flags_q <= flags_in[stage];
            end
        end

        assign collect_stage_q[stage] = collect_q;
        assign flags_stage_q[stage] = flags_q;
    end

    assign collect = collect_stage_q[COLLECT_STAGES - 1];
    assign collect_matched = flags_stage_q[COLLECT_STAGES - 1][2];
    assign collect_regen = flags_stage_q[COLLECT_STAGES - 1][1];
    assign collect_equalizer = flags_stage_q[COLLECT_STAGES - 1][0];

    // ========================================================================
    // Update loop bound
    // ========================================================================

    // The count starts at the collection of the last chip-2f partial sum,
    // one cycle after that chip's last product, and stops at the first
    // update write of the frame.
    logic       loop_running_q;
    logic [5:0] loop_count_q;
    logic       loop_write;

    assign loop_write = |(enable_q & write_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_running_q <= 1'b0;
            loop_count_q <= '0;
        end else if (collect.valid && collect.kind == 2'd0 && !collect.chip_b && collect.last
                     && collect_equalizer) begin
            loop_running_q <= 1'b1;
            loop_count_q <= 6'd2;
        end else if (loop_running_q && loop_write) begin
            loop_running_q <= 1'b0;
        end else if (loop_running_q && loop_count_q != 6'h3f) begin
            loop_count_q <= loop_count_q + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && loop_running_q && loop_write) begin
            assert (loop_count_q <= 6'(UPDATE_LOOP_LIMIT))
                else $error("update loop took %0d cycles", loop_count_q);
        end
    end

endmodule
