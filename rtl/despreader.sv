// ============================================================================
// despreader.sv
// Time-shared Hadamard despreader for both cells
// ============================================================================

module despreader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    input  logic        nb_valid,
    output logic        nb_ready,
    input  logic [23:0] nb_z,
    input  logic        nb_zi,
    input  logic        nb_zq,
    input  logic [3:0]  nb_index,
    input  logic        nb_last,
    input  logic [15:0] nb_mask,

    output logic        regen_valid,
    input  logic        regen_ready,
    output logic [13:0] regen_chip,

    input  logic        srv_valid,
    output logic        srv_ready,
    input  logic [23:0] srv_y,
    input  logic        srv_zi,
    input  logic        srv_zq,
    input  logic [3:0]  srv_index,
    input  logic        srv_last,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [9:0]  sym_i,
    output logic [9:0]  sym_q,
    output logic [3:0]  sym_code
);

    localparam int NB = 0;
    localparam int SRV = 1;

    localparam logic [1:0] TAG_IDLE = 2'd0;
    localparam logic [1:0] TAG_NB = 2'd1;
    localparam logic [1:0] TAG_SRV = 2'd2;

    // ========================================================================
    // Chip collection, one block per cell
    // ========================================================================

    // Stream inputs as arrays
    logic        in_valid [2];
    logic        in_ready [2];
    logic [25:0] in_chip [2];
    logic [3:0]  in_index [2];
    logic        in_last [2];

    assign in_valid[NB] = nb_valid;
    assign in_chip[NB] = {nb_z, nb_zi, nb_zq};
    assign in_index[NB] = nb_index;
    assign in_last[NB] = nb_last;
    assign nb_ready = in_ready[NB];

    assign in_valid[SRV] = srv_valid;
    assign in_chip[SRV] = {srv_y, srv_zi, srv_zq};
    assign in_index[SRV] = srv_index;
    assign in_last[SRV] = srv_last;
    assign srv_ready = in_ready[SRV];

    logic [25:0] collect_entry [2][16];
    logic [15:0] collect_filled [2];
    logic        collect_closed [2];
    logic [3:0]  collect_first [2];
    logic [3:0]  collect_latest [2];
    logic        feed_done [2];
    logic        collect_move_last [2];
    logic [3:0]  feed_index;
    logic [1:0]  feed_source;
    logic        step;
    logic [1:0]  hold_clk;

    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
        logic        hold_valid_q;
        logic [25:0] hold_chip_q;
        logic [3:0]  hold_index_q;
        logic        hold_last_q;
        logic        move;
        logic        accept;
        logic [15:0] filled_q;
        logic        closed_q;
        logic [3:0]  first_q;
        logic [3:0]  latest_q;
        logic        block_clk;

        // Input register, refilled while its chip moves on
        assign move = hold_valid_q & ~closed_q & ~flush;
        assign in_ready[stream] = ~hold_valid_q | ~closed_q;
        assign accept = in_valid[stream] && in_ready[stream] && !flush;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hold_valid_q <= 1'b0;
            end else if (flush) begin
                hold_valid_q <= 1'b0;
            end else if (in_valid[stream] && in_ready[stream]) begin
                hold_valid_q <= 1'b1;
            end else if (move) begin
                hold_valid_q <= 1'b0;
            end
        end

        clock_gate u_gate_hold (
            .clk         (clk),
            .enable      (accept || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (hold_clk[stream])
        );

        always_ff @(posedge hold_clk[stream] or negedge rst_n) begin
            if (!rst_n) begin
                hold_chip_q <= '0;
                hold_index_q <= '0;
                hold_last_q <= 1'b0;
            end else begin
                hold_chip_q <= in_chip[stream];
                hold_index_q <= in_index[stream];
                hold_last_q <= in_last[stream];
            end
        end

        // Block storage by chip index, one clock gate per entry
        for (genvar entry = 0; entry < 16; entry++) begin : g_entry
            logic        entry_clk;
            logic [25:0] entry_q;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((move && hold_index_q == 4'(entry)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_q <= '0;
                end else begin
                    entry_q <= hold_chip_q;
                end
            end

            assign collect_entry[stream][entry] = entry_q;
        end

        // Block state
        assign feed_done[stream] = step
                                 && feed_index == 4'd15
                                 && feed_source == 2'(stream + 1);

        clock_gate u_gate_block (
            .clk         (clk),
            .enable      (flush || feed_done[stream] || move || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (block_clk)
        );

        always_ff @(posedge block_clk or negedge rst_n) begin
            if (!rst_n) begin
                filled_q <= '0;
                closed_q <= 1'b0;
                first_q <= '0;
                latest_q <= '0;
            end else if (flush || feed_done[stream]) begin
                filled_q <= '0;
                closed_q <= 1'b0;
            end else begin
                filled_q[hold_index_q] <= 1'b1;
                closed_q <= hold_last_q;
                latest_q <= hold_index_q;
                if (filled_q == '0) begin
                    first_q <= hold_index_q;
                end
            end
        end

        assign collect_move_last[stream] = move & hold_last_q;
        assign collect_filled[stream] = filled_q;
        assign collect_closed[stream] = closed_q;
        assign collect_first[stream] = first_q;
        assign collect_latest[stream] = latest_q;

        // Block order checks
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                         move |-> filled_q == '0 || hold_index_q == latest_q + 4'd1)
            else $error("despreader: chip index out of order in a block");
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                         move && hold_index_q == 4'd15 |-> hold_last_q)
            else $error("despreader: chip at index 15 does not end its block");
    end

    // Mask of the last neighbor chip
    logic [15:0] nb_hold_mask_q;
    logic [15:0] nb_block_mask_q;
    logic        block_mask_clk;

    // Loads with the neighbor input register, so it takes that register's gate
    always_ff @(posedge hold_clk[NB] or negedge rst_n) begin
        if (!rst_n) begin
            nb_hold_mask_q <= '0;
        end else begin
            nb_hold_mask_q <= nb_mask;
        end
    end

    clock_gate u_gate_block_mask (
        .clk         (clk),
        .enable      (collect_move_last[NB] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (block_mask_clk)
    );

    always_ff @(posedge block_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            nb_block_mask_q <= '0;
        end else begin
            nb_block_mask_q <= nb_hold_mask_q;
        end
    end

    // ========================================================================
    // Slot control of the transform
    // ========================================================================

    // Each slot feeds one block in 16 steps. Code k leaves the last stage
    // 12 + k steps after the slot starts, so one older slot is tracked.
    logic [3:0]  step_count_q;
    logic [1:0]  feed_tag_q;
    logic [1:0]  history_q;
    logic        in_flight;
    logic        boundary;
    logic [1:0]  choice;
    logic        slot_start;
    logic [3:0]  out_code;
    logic [1:0]  out_tag;
    logic        out_ok;
    logic        out_symbol;
    logic        nb_entry_free;
    logic        slot_clk;

    // With nothing in flight the stages hold only idle slots, so a block may
    // start at any count instead of waiting for count 0.
    assign in_flight = feed_tag_q != TAG_IDLE
                     || (history_q != TAG_IDLE && step_count_q < 4'd12);

    // The neighbor decisions have a deadline, the regeneration pair of a
    // later frame, and the serving symbols have none. A closed neighbor
    // block therefore takes the transform from a serving block that is still
    // being fed, while none of that block's codes has left the last stage
    // and no older slot is leaving it. The serving block stays closed in its
    // collector and is fed again from index 0 after the neighbor block.
    logic preempt;

    assign preempt = feed_tag_q == TAG_SRV && step_count_q < 4'd12
                   && history_q == TAG_IDLE && collect_closed[NB] && nb_entry_free;
    assign boundary = step_count_q == 4'd0 || !in_flight || preempt;

    always_comb begin
        if (collect_closed[NB] && nb_entry_free) begin
            choice = TAG_NB;
        end else if (collect_closed[SRV]) begin
            choice = TAG_SRV;
        end else begin
            choice = TAG_IDLE;
        end
    end

    assign slot_start = boundary && choice != TAG_IDLE;
    assign feed_source = boundary ? choice : feed_tag_q;
    assign feed_index = boundary ? 4'd0 : step_count_q;

    // Output side of the last stage
    assign out_code = step_count_q + 4'd4;
    assign out_tag = step_count_q >= 4'd12 ? feed_tag_q : history_q;
    assign out_symbol = out_tag == TAG_SRV && out_code != 4'd0;

    logic sym_valid_q;

    assign out_ok = !out_symbol || !sym_valid_q || sym_ready;
    assign step = out_ok && (in_flight || slot_start) && !flush;

    clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (flush || step || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count_q <= '0;
            feed_tag_q <= TAG_IDLE;
            history_q <= TAG_IDLE;
        end else if (flush) begin
            step_count_q <= '0;
            feed_tag_q <= TAG_IDLE;
            history_q <= TAG_IDLE;
        end else begin
            step_count_q <= feed_index + 4'd1;
            if (feed_index == 4'd15) begin
                feed_tag_q <= TAG_IDLE;
                history_q <= feed_source;
            end else begin
                feed_tag_q <= feed_source;
                if (!in_flight) begin
                    history_q <= TAG_IDLE;
                end
            end
        end
    end

    // ========================================================================
    // Transform pipeline
    // ========================================================================

    logic fht_clk;

    clock_gate u_clock_gate_fht (
        .clk         (clk),
        .enable      (step || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fht_clk)
    );

    // The block enters in bit-reversed index order, so that the codes leave
    // in order. The first butterfly pairs chips 2m and 2m + 1 and is formed
    // straight from the stored block, sums in steps 0 to 7 and differences
    // in steps 8 to 15, so it needs no delay line.
    logic [3:0]  pair_index;
    logic [25:0] even_chip;
    logic [25:0] odd_chip;
    logic        even_filled;
    logic        odd_filled;

    assign pair_index = {feed_index[0], feed_index[1], feed_index[2], 1'b0};

    always_comb begin
        if (feed_source == TAG_SRV) begin
            even_chip = collect_entry[SRV][pair_index];
            odd_chip = collect_entry[SRV][pair_index | 4'd1];
            even_filled = collect_filled[SRV][pair_index];
            odd_filled = collect_filled[SRV][pair_index | 4'd1];
        end else if (feed_source == TAG_NB) begin
            even_chip = collect_entry[NB][pair_index];
            odd_chip = collect_entry[NB][pair_index | 4'd1];
            even_filled = collect_filled[NB][pair_index];
            odd_filled = collect_filled[NB][pair_index | 4'd1];
        end else begin
            even_chip = '0;
            odd_chip = '0;
            even_filled = 1'b0;
            odd_filled = 1'b0;
        end
    end

    // Descramble: u = z * conj(S), S = (1 - 2 zi, 1 - 2 zq)
    logic signed [13:0] even_i;
    logic signed [13:0] even_q;
    logic signed [13:0] odd_i;
    logic signed [13:0] odd_q;
    logic signed [13:0] even_i_q;
    logic signed [13:0] even_q_q;
    logic signed [13:0] odd_i_q;
    logic signed [13:0] odd_q_q;
    logic               difference_q;

    function automatic logic signed [13:0] descramble_i(input logic [25:0] chip);
        logic signed [13:0] part_i;
        logic signed [13:0] part_q;
        part_i = 14'(signed'(chip[25:14]));
        part_q = 14'(signed'(chip[13:2]));
        return (chip[1] ? -part_i : part_i) + (chip[0] ? -part_q : part_q);
    endfunction

    function automatic logic signed [13:0] descramble_q(input logic [25:0] chip);
        logic signed [13:0] part_i;
        logic signed [13:0] part_q;
        part_i = 14'(signed'(chip[25:14]));
        part_q = 14'(signed'(chip[13:2]));
        return (chip[1] ? -part_q : part_q) + (chip[0] ? part_i : -part_i);
    endfunction

    assign even_i = even_filled ? descramble_i(even_chip) : 14'sd0;
    assign even_q = even_filled ? descramble_q(even_chip) : 14'sd0;
    assign odd_i = odd_filled ? descramble_i(odd_chip) : 14'sd0;
    assign odd_q = odd_filled ? descramble_q(odd_chip) : 14'sd0;

    always_ff @(posedge fht_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_i_q <= '0;
            even_q_q <= '0;
            odd_i_q <= '0;
            odd_q_q <= '0;
            difference_q <= 1'b0;
        end else begin
            even_i_q <= even_i;
            even_q_q <= even_q;
            odd_i_q <= odd_i;
            odd_q_q <= odd_q;
            difference_q <= feed_index[3];
        end
    end

    // First butterfly, span 8 in the reordered block
    logic signed [17:0] stage_in_i [1:4];
    logic signed [17:0] stage_in_q [1:4];
    logic signed [14:0] first_i_q;
    logic signed [14:0] first_q_q;

    always_ff @(posedge fht_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_i_q <= '0;
            first_q_q <= '0;
        end else if (difference_q) begin
            first_i_q <= 15'(even_i_q) - 15'(odd_i_q);
            first_q_q <= 15'(even_q_q) - 15'(odd_q_q);
        end else begin
            first_i_q <= 15'(even_i_q) + 15'(odd_i_q);
            first_q_q <= 15'(even_q_q) + 15'(odd_q_q);
        end
    end

    assign stage_in_i[1] = 18'(first_i_q);
    assign stage_in_q[1] = 18'(first_q_q);

    // Delay-feedback butterflies, spans 4, 2 and 1. Stage s sees index
    // step_count - OFFSET[s] and writes its result in place.
    localparam int OFFSET [1:3] = '{2, 7, 10};

    for (genvar stage = 1; stage < 4; stage++) begin : g_stage
        localparam int SPAN = 8 >> stage;
        localparam int WIDTH = 15 + stage;

        logic signed [WIDTH-1:0] delay_i_q [SPAN];
        logic signed [WIDTH-1:0] delay_q_q [SPAN];
        logic signed [WIDTH-1:0] out_i_q;
        logic signed [WIDTH-1:0] out_q_q;
        logic signed [WIDTH-1:0] new_i;
        logic signed [WIDTH-1:0] new_q;
        logic signed [WIDTH-1:0] old_i;
        logic signed [WIDTH-1:0] old_q;
        logic [3:0]              index;
        logic                    second_half;

        // Stage s pairs the indexes that differ in bit 3 - s
        assign index = step_count_q - 4'(OFFSET[stage]);
        assign second_half = |(index & (4'd8 >> stage));
        assign new_i = WIDTH'(stage_in_i[stage]);
        assign new_q = WIDTH'(stage_in_q[stage]);
        assign old_i = delay_i_q[0];
        assign old_q = delay_q_q[0];

        always_ff @(posedge fht_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int slot = 0; slot < SPAN; slot++) begin
                    delay_i_q[slot] <= '0;
                    delay_q_q[slot] <= '0;
                end
                out_i_q <= '0;
                out_q_q <= '0;
            end else begin
                for (int slot = 0; slot < SPAN - 1; slot++) begin
                    delay_i_q[slot] <= delay_i_q[slot + 1];
                    delay_q_q[slot] <= delay_q_q[slot + 1];
                end
                if (second_half) begin
                    out_i_q <= old_i + new_i;
                    out_q_q <= old_q + new_q;
                    delay_i_q[SPAN - 1] <= old_i - new_i;
                    delay_q_q[SPAN - 1] <= old_q - new_q;
                end else begin
                    out_i_q <= old_i;
                    out_q_q <= old_q;
                    delay_i_q[SPAN - 1] <= new_i;
                    delay_q_q[SPAN - 1] <= new_q;
                end
            end
        end

        assign stage_in_i[stage + 1] = 18'(out_i_q);
        assign stage_in_q[stage + 1] = 18'(out_q_q);
    end

    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    assign sum_i = stage_in_i[4];
    assign sum_q = stage_in_q[4];

    // ========================================================================
    // Serving symbols
    // ========================================================================

    logic signed [12:0] rounded_i;
    logic signed [12:0] rounded_q;
    logic [9:0]         symbol_i;
    logic [9:0]         symbol_q;
    logic [9:0]         sym_i_q;
    logic [9:0]         sym_q_q;
    logic [3:0]         sym_code_q;
    logic               load_symbol;
    logic               symbol_clk;

    assign rounded_i = 13'((19'(sum_i) + 19'sd32) >>> 6);
    assign rounded_q = 13'((19'(sum_q) + 19'sd32) >>> 6);

    always_comb begin
        if (rounded_i > 13'sd511) begin
            symbol_i = 10'h1ff;
        end else if (rounded_i < -13'sd512) begin
            symbol_i = 10'h200;
        end else begin
            symbol_i = rounded_i[9:0];
        end
        if (rounded_q > 13'sd511) begin
            symbol_q = 10'h1ff;
        end else if (rounded_q < -13'sd512) begin
            symbol_q = 10'h200;
        end else begin
            symbol_q = rounded_q[9:0];
        end
    end

    assign load_symbol = step && out_symbol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid_q <= 1'b0;
        end else if (flush) begin
            sym_valid_q <= 1'b0;
        end else if (load_symbol) begin
            sym_valid_q <= 1'b1;
        end else if (sym_ready) begin
            sym_valid_q <= 1'b0;
        end
    end

    clock_gate u_gate_symbol (
        .clk         (clk),
        .enable      (load_symbol || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_i_q <= '0;
            sym_q_q <= '0;
            sym_code_q <= '0;
        end else begin
            sym_i_q <= symbol_i;
            sym_q_q <= symbol_q;
            sym_code_q <= out_code;
        end
    end

    assign sym_valid = sym_valid_q;
    assign sym_i = sym_i_q;
    assign sym_q = sym_q_q;
    assign sym_code = sym_code_q;

    // ========================================================================
    // Neighbor decisions, three blocks queued for regeneration
    // ========================================================================

    // A commit closes a block early and starts a short one. The tail of the
    // old block, the short block and the next full block can then all wait
    // for the regeneration, and with two entries the full block would hold
    // the collector, fill the neighbor queue and stop the frames for good.
    localparam int ENTRIES = 3;

    logic [ENTRIES-1:0] entry_busy_q;
    logic [ENTRIES-1:0] entry_decided_q;
    logic [1:0]  alloc_pointer_q;
    logic [1:0]  decide_pointer_q;
    logic [1:0]  read_pointer_q;
    logic [31:0] entry_code_q [ENTRIES];
    logic [3:0]  entry_first_q [ENTRIES];
    logic [3:0]  entry_last_q [ENTRIES];
    logic [15:0] entry_mask_q [ENTRIES];
    logic [15:0] entry_negative_i_q [ENTRIES];
    logic [15:0] entry_negative_q_q [ENTRIES];
    logic [31:0] block_code;
    logic        alloc;
    logic        decide;
    logic        release_entry;
    logic        queue_clk;
    logic        entry_block_clk;
    logic        entry_decision_clk;

    function automatic logic [1:0] next_entry(input logic [1:0] pointer);
        return pointer == 2'(ENTRIES - 1) ? 2'd0 : pointer + 2'd1;
    endfunction

    // The pointers count 0, 1, 2 and never reach 3, but a plain index of the
    // three entries by a two-bit pointer reads past their end there, which
    // simulation gives as x and synthesis as any value. Each read therefore
    // selects by a case whose default is the last entry.
    logic        alloc_busy;
    logic        read_decided;
    logic [31:0] read_code;
    logic [3:0]  read_first;
    logic [3:0]  read_last;
    logic [15:0] read_mask;
    logic [15:0] read_negative_i;
    logic [15:0] read_negative_q;

    always_comb begin
        case (alloc_pointer_q)
            2'd0:    alloc_busy = entry_busy_q[0];
            2'd1:    alloc_busy = entry_busy_q[1];
            default: alloc_busy = entry_busy_q[2];
        endcase
    end

    always_comb begin
        case (read_pointer_q)
            2'd0: begin
                read_decided = entry_decided_q[0];
                read_code = entry_code_q[0];
                read_first = entry_first_q[0];
                read_last = entry_last_q[0];
                read_mask = entry_mask_q[0];
                read_negative_i = entry_negative_i_q[0];
                read_negative_q = entry_negative_q_q[0];
            end
            2'd1: begin
                read_decided = entry_decided_q[1];
                read_code = entry_code_q[1];
                read_first = entry_first_q[1];
                read_last = entry_last_q[1];
                read_mask = entry_mask_q[1];
                read_negative_i = entry_negative_i_q[1];
                read_negative_q = entry_negative_q_q[1];
            end
            default: begin
                read_decided = entry_decided_q[2];
                read_code = entry_code_q[2];
                read_first = entry_first_q[2];
                read_last = entry_last_q[2];
                read_mask = entry_mask_q[2];
                read_negative_i = entry_negative_i_q[2];
                read_negative_q = entry_negative_q_q[2];
            end
        endcase
    end

    assign nb_entry_free = !alloc_busy;
    assign alloc = step && slot_start && choice == TAG_NB;
    assign decide = step && out_tag == TAG_NB;

    for (genvar index = 0; index < 16; index++) begin : g_code
        assign block_code[2 * index +: 2] = collect_entry[NB][index][1:0];
    end

    // Queue state
    clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (flush || alloc || (decide && out_code == 4'd15) || release_entry || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_busy_q <= '0;
            entry_decided_q <= '0;
            alloc_pointer_q <= '0;
            decide_pointer_q <= '0;
            read_pointer_q <= '0;
        end else if (flush) begin
            entry_busy_q <= '0;
            entry_decided_q <= '0;
            alloc_pointer_q <= '0;
            decide_pointer_q <= '0;
            read_pointer_q <= '0;
        end else begin
            if (alloc) begin
                entry_busy_q[alloc_pointer_q] <= 1'b1;
                alloc_pointer_q <= next_entry(alloc_pointer_q);
            end
            if (decide) begin
                if (out_code == 4'd15) begin
                    entry_decided_q[decide_pointer_q] <= 1'b1;
                    decide_pointer_q <= next_entry(decide_pointer_q);
                end
            end
            if (release_entry) begin
                entry_busy_q[read_pointer_q] <= 1'b0;
                entry_decided_q[read_pointer_q] <= 1'b0;
                read_pointer_q <= next_entry(read_pointer_q);
            end
        end
    end

    // Block of an allocated entry
    clock_gate u_gate_entry_block (
        .clk         (clk),
        .enable      (alloc || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_block_clk)
    );

    always_ff @(posedge entry_block_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                entry_code_q[entry] <= '0;
                entry_first_q[entry] <= '0;
                entry_last_q[entry] <= '0;
                entry_mask_q[entry] <= '0;
            end
        end else begin
            entry_code_q[alloc_pointer_q] <= block_code;
            entry_first_q[alloc_pointer_q] <= collect_first[NB];
            entry_last_q[alloc_pointer_q] <= collect_latest[NB];
            entry_mask_q[alloc_pointer_q] <= nb_block_mask_q;
        end
    end

    // Decisions, one code per step
    clock_gate u_gate_entry_decision (
        .clk         (clk),
        .enable      (decide || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_decision_clk)
    );

    always_ff @(posedge entry_decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                entry_negative_i_q[entry] <= '0;
                entry_negative_q_q[entry] <= '0;
            end
        end else begin
            entry_negative_i_q[decide_pointer_q][out_code] <= sum_i[17];
            entry_negative_q_q[decide_pointer_q][out_code] <= sum_q[17];
        end
    end

    // ========================================================================
    // Regeneration chips
    // ========================================================================

    // v(i) = M - 2 N, M the codes in the mask, N those whose decision times
    // w_k(i) is -1
    logic        started_q;
    logic [3:0]  next_index_q;
    logic [3:0]  regen_index;
    logic [15:0] code_sign;
    logic [15:0] negative_i;
    logic [15:0] negative_q;
    logic [4:0]  mask_count;
    logic [4:0]  negative_count_i;
    logic [4:0]  negative_count_q;
    logic        issue;
    logic signed [6:0] spread_full_i;
    logic signed [6:0] spread_full_q;
    logic        spread_valid_q;
    logic signed [5:0] spread_i_q;
    logic signed [5:0] spread_q_q;
    logic        spread_zi_q;
    logic        spread_zq_q;
    logic        regen_valid_q;
    logic [13:0] regen_chip_q;
    logic        regen_load;
    logic        spread_load;
    logic        regen_issue_clk;
    logic        regen_chip_clk;

    assign regen_index = started_q ? next_index_q : read_first;

    for (genvar code = 0; code < 16; code++) begin : g_walsh
        localparam logic [3:0] REVERSED = {(code & 1) != 0, (code & 2) != 0,
                                           (code & 4) != 0, (code & 8) != 0};
        assign code_sign[code] = ^(REVERSED & regen_index);
    end

    assign negative_i = read_mask & (read_negative_i ^ code_sign);
    assign negative_q = read_mask & (read_negative_q ^ code_sign);
    assign mask_count = $countones(read_mask);
    assign negative_count_i = $countones(negative_i);
    assign negative_count_q = $countones(negative_q);

    assign spread_full_i = signed'({2'b00, mask_count}) - signed'({1'b0, negative_count_i, 1'b0});
    assign spread_full_q = signed'({2'b00, mask_count}) - signed'({1'b0, negative_count_q, 1'b0});

    assign regen_load = !regen_valid_q || regen_ready;
    assign spread_load = !spread_valid_q || regen_load;
    assign issue = read_decided && spread_load && !flush;
    assign release_entry = issue && regen_index == read_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q <= 1'b0;
        end else if (flush || release_entry) begin
            started_q <= 1'b0;
        end else if (issue) begin
            started_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread_valid_q <= 1'b0;
        end else if (flush) begin
            spread_valid_q <= 1'b0;
        end else if (spread_load) begin
            spread_valid_q <= issue;
        end
    end

    // Chip index and spread values of an issued chip
    clock_gate u_gate_regen_issue (
        .clk         (clk),
        .enable      (issue || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (regen_issue_clk)
    );

    always_ff @(posedge regen_issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index_q <= '0;
            spread_i_q <= '0;
            spread_q_q <= '0;
            spread_zi_q <= 1'b0;
            spread_zq_q <= 1'b0;
        end else begin
            if (!release_entry) begin
                next_index_q <= regen_index + 4'd1;
            end
            spread_i_q <= spread_full_i[5:0];
            spread_q_q <= spread_full_q[5:0];
            spread_zi_q <= read_code[2 * regen_index + 1];
            spread_zq_q <= read_code[2 * regen_index];
        end
    end

    // Rescramble: c = v * S
    logic signed [6:0] wide_i;
    logic signed [6:0] wide_q;
    logic signed [6:0] term_vi;
    logic signed [6:0] term_vq;
    logic signed [6:0] term_vqi;
    logic signed [6:0] term_viq;
    logic signed [6:0] chip_out_i;
    logic signed [6:0] chip_out_q;

    assign wide_i = 7'(spread_i_q);
    assign wide_q = 7'(spread_q_q);
    assign term_vi = spread_zi_q ? -wide_i : wide_i;
    assign term_vq = spread_zq_q ? wide_q : -wide_q;
    assign term_viq = spread_zq_q ? -wide_i : wide_i;
    assign term_vqi = spread_zi_q ? -wide_q : wide_q;
    assign chip_out_i = term_vi + term_vq;
    assign chip_out_q = term_viq + term_vqi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_valid_q <= 1'b0;
        end else if (flush) begin
            regen_valid_q <= 1'b0;
        end else if (regen_load) begin
            regen_valid_q <= spread_valid_q;
        end
    end

    clock_gate u_gate_regen_chip (
        .clk         (clk),
        .enable      ((regen_load && spread_valid_q && !flush) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (regen_chip_clk)
    );

    always_ff @(posedge regen_chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_chip_q <= '0;
        end else begin
            regen_chip_q <= {chip_out_i, chip_out_q};
        end
    end

    assign regen_valid = regen_valid_q;
    assign regen_chip = regen_chip_q;

endmodule
